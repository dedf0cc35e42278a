// ============================================================================
// scan_shift_sim.sv    Shift bench for every scan chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_sim;

  localparam realtime SCAN_PERIOD = 10ns;
  localparam int      MARGIN      = 64;
  localparam int      MAX_CYCLES  = 4096;
  localparam int      ALL_TREES   = -1;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [31:0] tx_out_data;
  wire         tx_out_valid;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;

  iqmc dut (
    .clk_core       (1'b0),
    .clk_ring       (1'b0),
    .scan_clk       (scan_clk),
    .rst_core_n     (1'b1),
    .rst_ring_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tx_in_data     (32'd0),
    .tx_in_valid    (1'b0),
    .tx_out_data    (tx_out_data),
    .tx_out_valid   (tx_out_valid),
    .obs_in_data    (32'd0),
    .obs_in_valid   (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // Chain table and tree roots of this netlist
  `include "chains.svh"

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  logic [MAX_CYCLES-1:0] sent     [CHAIN_COUNT];
  logic [MAX_CYCLES-1:0] received [CHAIN_COUNT];
  logic [31:0]           lfsr     [CHAIN_COUNT];
  bit                    shifts_on_all [CHAIN_COUNT];
  int                    failures;

  // scan_in changes and scan_out is read at the falling edge, half a period
  // away from the rising edge that shifts
  task automatic shift(input int cycles);
    for (int t = 0; t < cycles; t++) begin
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        received[chain][t] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][t] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b1;
    end
    #(SCAN_PERIOD / 2);
    scan_clk = 1'b0;
  endtask

  // A chain of n flops returns its input n cycles later, inverted when n is odd
  function automatic bit flushed(input int chain, input int delay, input bit inverted, input int cycles);
    for (int t = delay; t < cycles; t++) begin
      if (received[chain][t] !== (sent[chain][t - delay] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string measured(input int chain, input int cycles);
    int    unknown;
    string result;

    unknown = 0;
    for (int t = chain_length(chain); t < cycles; t++) begin
      if (received[chain][t] !== 1'b0 && received[chain][t] !== 1'b1) unknown++;
    end
    if (unknown > 0) begin
      return $sformatf("scan_out[%0d] is unknown in %0d of the last %0d cycles", chain, unknown,
                       cycles - chain_length(chain));
    end

    // Icarus crashes on a return from inside these loops
    result = "passes no pattern";
    for (int delay = 1; delay <= cycles - MARGIN / 2 && result == "passes no pattern"; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (flushed(chain, delay, inverted, cycles)) begin
          result = $sformatf("shifts through %0d stages with polarity %0d", delay, inverted);
        end
      end
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  // Every tree at once is the real shift. One tree at a time then shows a
  // chain that needs a second tree, which mixes clock domains.
  task automatic run_phase(input int active);
    int    cycles;
    int    length;
    string phase;

    if (active == ALL_TREES) begin
      phase = "all trees";
    end else begin
      phase = {domain_name(active), " tree alone"};
    end
    cycles = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (active == ALL_TREES || chain_domain(chain) == active) begin
        cycles = chain_length(chain) + MARGIN > cycles ? chain_length(chain) + MARGIN : cycles;
      end
    end
    hold_trees(active);
    shift(cycles);

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (active != ALL_TREES && chain_domain(chain) != active) continue;
      length = chain_length(chain);
      if (flushed(chain, length, length % 2, cycles)) begin
        $display("chain %2d  %-4s  %4d flops  %s: flushed", chain, domain_name(chain_domain(chain)), length, phase);
        if (active == ALL_TREES) shifts_on_all[chain] = 1'b1;
      end else if (active != ALL_TREES && shifts_on_all[chain]) begin
        $display("FAIL chain %0d (%s, %0d flops), %s: %s, so the chain mixes clock domains", chain,
                 domain_name(chain_domain(chain)), length, phase, measured(chain, cycles));
        failures++;
      end else begin
        $display("FAIL chain %0d (%s, %0d flops), %s: %s", chain, domain_name(chain_domain(chain)), length,
                 phase, measured(chain, cycles));
        failures++;
      end
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr[chain] = 32'h1234_5678 + 32'h9E37_79B9 * (chain + 1);
    end
    if (max_length() + MARGIN > MAX_CYCLES) begin
      $display("FAIL a chain of %0d flops is longer than the bench allows", max_length());
      $display("BENCH FAIL");
      $finish;
    end

    run_phase(ALL_TREES);
    for (int domain = 0; domain < DOMAIN_COUNT; domain++) begin
      run_phase(domain);
    end

    $display("scan_shift_sim: %0d chains, %0d failures", CHAIN_COUNT, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
