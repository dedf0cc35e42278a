// ============================================================================
// iqmc_fourstate_tb.sv    Unknown outputs after reset from an all-X start
// ============================================================================

`timescale 1ns / 1ps

module iqmc_fourstate_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam realtime CORE_PERIOD = 0.8889ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam int      CORE_RESET  = 36;
  localparam int      RING_RESET  = 3;
  localparam realtime TIME_LIMIT  = 400us;

  localparam logic [15:0] ID            = 16'h0000;
  localparam logic [15:0] CTRL          = 16'h0002;
  localparam logic [15:0] EVENTS        = 16'h0004;
  localparam logic [15:0] CARRIER_EN    = 16'h0008;
  localparam logic [15:0] LAGS          = 16'h0009;
  localparam logic [15:0] SETTLE        = 16'h000C;
  localparam logic [15:0] RESTART_LIMIT = 16'h000D;
  localparam logic [15:0] FREQ          = 16'h0010;
  localparam logic [15:0] TAP           = 16'h0020;
  localparam logic [15:0] BASIS         = 16'h2000;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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

  // The ring clock starts with an odd offset, since it is asynchronous to clk_core
  initial begin
    #3.7ns;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // --------------------------------------------------------------------------
  // Unknown outputs
  // --------------------------------------------------------------------------

  // Icarus gives $isunknown of a concatenation as 1, so unknown bits are found
  // by reduction instead. Outputs are judged from the first rising edge of their clock after the
  // reset is asserted, which is time 0 here
  int  core_edges;
  int  ring_edges;
  int  core_unknown;
  int  ring_unknown;
  bit  traffic_on;

  initial $timeformat(-9, 1, " ns", 12);

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_ring) ring_edges++;

  always @(negedge clk_core) begin
    if (core_edges >= 1 && (^{tx_out_valid, tx_out_data} === 1'bx)) begin
      core_unknown++;
      if (core_unknown <= 10) begin
        $display("UNKNOWN %t tx_out_valid %b tx_out_data %h", $realtime, tx_out_valid, tx_out_data);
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
  // estimate captures, since a capture needs 1,024 gap-free pairs. The
  // observation is the conjugate of the reference, a pure image, so that the
  // estimate moves the taps.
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

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int polls;

    // Both resets at their minimum length, each released on its own clock
    repeat (CORE_RESET) @(posedge clk_core);
    #(CORE_PERIOD / 4);
    rst_core_n = 1'b1;
    traffic_on = 1'b1;
    repeat (RING_RESET) @(posedge clk_ring);
    #(RING_PERIOD / 4);
    rst_ring_n = 1'b1;
    ring_in_valid = 1'b0;

    // Requests meet the core reset for up to 60 ns after rst_core_n rises
    repeat (8) @(posedge clk_ring);

    // One short estimate over lags 0 and 1 of carrier 0, so that every SRAM
    // word the merge reads was written after power-up
    ring_access(1'b0, ID, '0);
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

    // Estimate done and taps loaded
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

    ring_access(1'b0, TAP, '0);
    $display("estimate done at %0.1f us, tap 0 now %h", $realtime / 1us, ring_data);
    if (ring_data === '0) begin
      $display("ERROR the estimate left tap 0 at 0");
      ring_errors++;
    end

    // The new taps are in force for the rest of the run
    gaps_on = 1'b1;
    repeat (400) @(posedge clk_core);
    $display("fourstate: %0d clk_core and %0d clk_ring edges, %0d and %0d with an unknown output, %0d ring errors",
             core_edges, ring_edges, core_unknown, ring_unknown, ring_errors);
    if (core_unknown == 0 && ring_unknown == 0 && ring_errors == 0) begin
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
