// ============================================================================
// iqmc_fourstate_shift_tb.sv    Unknown outputs after scan shift and reset
// ============================================================================

`timescale 1ns / 1ps

// The RTL has no scan chains, since they are stitched into the netlist after
// placement. Shift mode here holds every clock gate open through its test
// enable, holds the dividers and carries scan_clk on every tree, while every
// data input is unknown. That leaves the flops in the state that shifted
// data would, unknown, and shows that the resets that follow reach every
// flop that a control output or a ring read depends on, gated groups
// included. It cannot show anything about the chains themselves or the scan
// flops' own reset behaviour, which only the netlist has.
module iqmc_fourstate_shift_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam realtime CORE_PERIOD  = 0.8889ns;
  localparam realtime RING_PERIOD  = 10ns;
  localparam realtime SCAN_PERIOD  = 10ns;
  localparam int      SHIFT_CYCLES = 320;
  localparam int      CORE_RESET   = 36;
  localparam int      RING_RESET   = 3;
  localparam realtime TIME_LIMIT   = 400us;

  localparam logic [15:0] ID            = 16'h0000;
  localparam logic [15:0] CTRL          = 16'h0002;
  localparam logic [15:0] STATUS        = 16'h0003;
  localparam logic [15:0] EVENTS        = 16'h0004;
  localparam logic [15:0] COUNTS        = 16'h0005;
  localparam logic [15:0] CARRIER_EN    = 16'h0008;
  localparam logic [15:0] LAGS          = 16'h0009;
  localparam logic [15:0] SETTLE        = 16'h000C;
  localparam logic [15:0] RESTART_LIMIT = 16'h000D;
  localparam logic [15:0] FREQ          = 16'h0010;
  localparam logic [15:0] TAP           = 16'h0020;
  localparam logic [15:0] DC            = 16'h0028;
  localparam logic [15:0] TAP_LOAD      = 16'h0029;
  localparam logic [15:0] BASIS         = 16'h2000;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'bx;
  logic        rst_ring_n = 1'bx;
  logic        test_mode = 1'bx;
  logic        scan_en = 1'bx;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;
  logic [31:0] tx_in_data = 'x;
  logic        tx_in_valid = 1'bx;
  logic [31:0] tx_out_data;
  logic        tx_out_valid;
  logic [31:0] obs_in_data = 'x;
  logic        obs_in_valid = 1'bx;
  logic [7:0]  ring_in_data = 'x;
  logic        ring_in_valid = 1'bx;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;

  iqmc dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tx_in_data     (tx_in_data),
    .tx_in_valid    (tx_in_valid),
    .tx_out_data    (tx_out_data),
    .tx_out_valid   (tx_out_valid),
    .obs_in_data    (obs_in_data),
    .obs_in_valid   (obs_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // The ring and scan clocks start with odd offsets, since they are
  // asynchronous to clk_core
  initial begin
    #3.7ns;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  initial begin
    #1.3ns;
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // --------------------------------------------------------------------------
  // Unknown outputs
  // --------------------------------------------------------------------------

  // Icarus gives $isunknown of a concatenation as 1, so unknown bits are
  // found by reduction instead. Each output is judged from the first rising
  // edge of its clock after its reset is asserted.
  bit  core_judged;
  bit  ring_judged;
  int  core_edges;
  int  ring_edges;
  int  core_unknown;
  int  ring_unknown;
  int  scan_unknown;
  int  shift_unknown;
  bit  traffic_on;

  initial $timeformat(-9, 1, " ns", 12);

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) core_judged = 1'b1;
    if (core_judged) core_edges++;
  end

  always @(posedge clk_ring) begin
    if (rst_ring_n === 1'b0) ring_judged = 1'b1;
    if (ring_judged) ring_edges++;
  end

  // Unknown outputs in shift mode show that the start state is unknown
  always @(negedge clk_core) begin
    if (test_mode === 1'b1 && (^{tx_out_valid, tx_out_data} === 1'bx)) begin
      shift_unknown++;
    end
    if (core_edges >= 1 && (^{tx_out_valid, tx_out_data} === 1'bx)) begin
      core_unknown++;
      if (core_unknown <= 10) begin
        $display("UNKNOWN %t tx_out_valid %b tx_out_data %h", $realtime, tx_out_valid, tx_out_data);
      end
    end
    if (core_edges >= 1 && (^scan_out === 1'bx)) begin
      scan_unknown++;
      if (scan_unknown <= 10) begin
        $display("UNKNOWN %t scan_out %h", $realtime, scan_out);
      end
    end
  end

  always @(negedge clk_ring) begin
    if (ring_edges >= 1 && (ring_out_valid === 1'bx || ring_out_valid === 1'bz || (ring_out_valid === 1'b1 && ^ring_out_data === 1'bx))) begin
      ring_unknown++;
      if (ring_unknown <= 10) begin
        $display("UNKNOWN %t ring_out_valid %b ring_out_data %h", $realtime, ring_out_valid, ring_out_data);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample streams
  // --------------------------------------------------------------------------

  // Data is unknown in every cycle without valid. Gaps stop while an
  // estimate captures. The observation is the conjugate of the reference,
  // a pure image, so that the estimate moves the taps.
  bit gaps_on = 1'b1;

  function automatic logic [31:0] random_sample();
    return {16'($urandom_range(12000) - 6000), 16'($urandom_range(12000) - 6000)};
  endfunction

  always @(posedge clk_core) begin
    #(CORE_PERIOD / 4);
    if (traffic_on) begin
      tx_in_valid  = !gaps_on || ($urandom_range(7) != 0);
      obs_in_valid = !gaps_on || ($urandom_range(7) != 0);
      tx_in_data   = tx_in_valid ? random_sample() : 'x;
      obs_in_data  = obs_in_valid ? random_sample() : 'x;
      if (tx_in_valid && obs_in_valid) begin
        obs_in_data = {tx_in_data[31:16], -tx_in_data[15:0]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring master
  // --------------------------------------------------------------------------

  logic [2:0]  ring_status;
  logic [31:0] ring_data;
  int          ring_errors;

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    logic [7:0] request [7];
    logic [7:0] response [7];
    int         length;
    int         received;
    int         waited;

    request[0] = {1'b0, write, 6'd0};
    request[1] = address[15:8];
    request[2] = address[7:0];
    request[3] = data[31:24];
    request[4] = data[23:16];
    request[5] = data[15:8];
    request[6] = data[7:0];
    length = write ? 7 : 3;

    for (int i = 0; i < length; i++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data  = request[i];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;

    received = 0;
    waited = 0;
    while (received < 7 && waited < 200) begin
      @(posedge clk_ring);
      waited++;
      if (ring_out_valid === 1'b1) begin
        response[received] = ring_out_data;
        received++;
      end
    end

    if (received < 7) begin
      $display("ERROR ring access %h: no response", address);
      ring_errors++;
      ring_status = 'x;
      ring_data = 'x;
      return;
    end
    ring_status = response[0][2:0];
    ring_data = {response[3], response[4], response[5], response[6]};
    if (ring_status !== 3'd0 || ^ring_data === 1'bx) begin
      $display("ERROR ring access %h: status %b data %h", address, ring_status, ring_data);
      ring_errors++;
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value);
    ring_access(1'b0, address, '0);
    if (ring_status === 3'd0 && ring_data !== value) begin
      $display("ERROR %h reads %h after the resets, %h expected", address, ring_data, value);
      ring_errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int polls;

    // Shift mode from an unknown state, long enough to fill a chain of the
    // netlist (about 4,600 flops over 16 chains), with every data input unknown
    #2ns;
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(negedge scan_clk);
      scan_in = 'x;
    end

    // Back to functional mode, then both resets at their minimum length,
    // each released on its own clock
    @(negedge scan_clk);
    scan_en = 1'b0;
    @(negedge scan_clk);
    test_mode = 1'b0;
    scan_in = '0;
    tx_in_valid = 1'b0;
    obs_in_valid = 1'b0;
    ring_in_valid = 1'b0;
    @(posedge clk_core);
    #(CORE_PERIOD / 4);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET) @(posedge clk_core);
        #(CORE_PERIOD / 4);
        rst_core_n = 1'b1;
        traffic_on = 1'b1;
      end
      begin
        repeat (RING_RESET) @(posedge clk_ring);
        #(RING_PERIOD / 4);
        rst_ring_n = 1'b1;
      end
    join

    // Requests meet the core reset for up to 60 ns after rst_core_n rises
    repeat (8) @(posedge clk_ring);

    // Status and shadow at their reset values
    expect_read(ID,       32'h4951_4D43);
    expect_read(STATUS,   32'h0);
    expect_read(CTRL,     32'h0);
    expect_read(EVENTS,   32'h0);
    expect_read(COUNTS,   32'h0);
    expect_read(TAP,      32'h0);
    expect_read(TAP + 1,  32'h0);
    expect_read(TAP + 2,  32'h0);
    expect_read(DC,       32'h0);
    expect_read(TAP_LOAD, 32'h0);

    // One short estimate over lags 0 and 1 of carrier 0, so that the merge
    // runs on step registers that only the reset has set
    ring_access(1'b1, BASIS,     32'h0000_7000);
    ring_access(1'b1, BASIS + 1, 32'h0000_0000);
    ring_access(1'b1, BASIS + 2, 32'h0000_7000);
    ring_access(1'b1, BASIS + 3, 32'h0000_0000);
    ring_access(1'b1, FREQ,          32'h0000_1000);
    ring_access(1'b1, LAGS,          32'h0000_0100);
    ring_access(1'b1, SETTLE,        32'h0000_0010);
    ring_access(1'b1, RESTART_LIMIT, 32'h0000_0000);
    ring_access(1'b1, CARRIER_EN,    32'h0000_0001);
    gaps_on = 1'b0;
    ring_access(1'b1, CTRL, 32'h0000_0001);
    ring_access(1'b1, CTRL, 32'h0000_0000);

    polls = 0;
    do begin
      repeat (50) @(posedge clk_ring);
      ring_access(1'b0, EVENTS, '0);
      polls++;
    end while (ring_data[0] !== 1'b1 && polls < 400);
    if (ring_data[1:0] !== 2'b11) begin
      $display("ERROR estimate did not complete and load: EVENTS %h", ring_data);
      ring_errors++;
    end

    ring_access(1'b0, STATUS, '0);
    ring_access(1'b0, DC, '0);
    for (int k = 2; k >= 0; k--) begin
      ring_access(1'b0, TAP + 16'(k), '0);
    end
    $display("estimate done at %0.1f us, tap 0 now %h", $realtime / 1us, ring_data);
    if (ring_data === '0) begin
      $display("ERROR the estimate left tap 0 at 0");
      ring_errors++;
    end

    // The new taps are in force for the rest of the run
    gaps_on = 1'b1;
    repeat (400) @(posedge clk_core);
    $display("fourstate: %0d scan_clk cycles of shift with tx_out unknown in %0d clk_core cycles, then %0d clk_core and %0d clk_ring edges after reset, %0d, %0d and %0d with an unknown output, %0d ring errors",
             SHIFT_CYCLES, shift_unknown, core_edges, ring_edges, core_unknown, ring_unknown, scan_unknown, ring_errors);
    if (shift_unknown == 0) begin
      $display("ERROR tx_out was never unknown in shift mode, so the start state was not unknown");
    end
    if (shift_unknown > 0 && core_unknown == 0 && ring_unknown == 0 && scan_unknown == 0 && ring_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $display("BENCH FAIL watchdog at %t", $realtime);
    $finish;
  end

endmodule
