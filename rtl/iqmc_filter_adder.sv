// ============================================================================
// iqmc_filter_adder.sv    Carry-select final adder with look-ahead
// ============================================================================

// Built as in "GALOP: A Generalized VLSI Architecture for Ultrafast Carry
// Originate-Propagate Adders", sections III and IV. Each bit keeps
// propagate = a ^ b and originate = a, so two groups combine in one mux.
module iqmc_filter_adder #(
  parameter int WIDTH = 35,
  parameter int BLOCK = 4
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  input  logic             carry_in,
  output logic [WIDTH-1:0] total
);

  localparam int BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;
  localparam int PADDED = BLOCKS * BLOCK;
  localparam int LEVELS = $clog2(BLOCKS);

  logic [PADDED-1:0] propagate;
  logic [PADDED-1:0] originate;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PADDED-1:0] padded_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BLOCKS-1:0] block_carry;
  logic [BLOCKS-1:0] group_propagate [LEVELS+1];
  logic [BLOCKS-1:0] group_originate [LEVELS+1];

  assign propagate = PADDED'(augend ^ addend);
  assign originate = PADDED'(augend);

  // ==========================================================================
  // Block signals and sums for both carries in
  // ==========================================================================

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    localparam int LOW = b * BLOCK;

    logic [BLOCK-1:0] chain_propagate;
    logic [BLOCK-1:0] chain_originate;
    logic [BLOCK-1:0] carry_zero;
    logic [BLOCK-1:0] carry_one;
    logic [BLOCK-1:0] sum_zero;
    logic [BLOCK-1:0] sum_one;

    assign chain_propagate[0] = propagate[LOW];
    assign chain_originate[0] = originate[LOW];
    assign carry_zero[0] = 1'b0;
    assign carry_one[0] = 1'b1;

    for (genvar i = 1; i < BLOCK; i++) begin : g_chain
      assign chain_propagate[i] = chain_propagate[i-1] & propagate[LOW+i];
      assign chain_originate[i] = propagate[LOW+i] ? chain_originate[i-1] : originate[LOW+i];
      assign carry_zero[i] = propagate[LOW+i-1] ? carry_zero[i-1] : originate[LOW+i-1];
      assign carry_one[i] = propagate[LOW+i-1] ? carry_one[i-1] : originate[LOW+i-1];
    end

    assign sum_zero = propagate[LOW +: BLOCK] ^ carry_zero;
    assign sum_one = propagate[LOW +: BLOCK] ^ carry_one;
    assign group_propagate[0][b] = chain_propagate[BLOCK-1];
    assign group_originate[0][b] = chain_originate[BLOCK-1];
    assign padded_total[LOW +: BLOCK] = block_carry[b] ? sum_one : sum_zero;
  end

  // ==========================================================================
  // Look-ahead tree over blocks
  // ==========================================================================

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int SPAN = 1 << l;

    for (genvar b = 0; b < BLOCKS; b++) begin : g_node
      if (b >= SPAN) begin : g_merge
        assign group_propagate[l+1][b] = group_propagate[l][b] & group_propagate[l][b-SPAN];
        assign group_originate[l+1][b] = group_propagate[l][b] ? group_originate[l][b-SPAN]
                                                               : group_originate[l][b];
      end else begin : g_pass
        assign group_propagate[l+1][b] = group_propagate[l][b];
        assign group_originate[l+1][b] = group_originate[l][b];
      end
    end
  end

  // A group that propagates throughout passes the carry in
  assign block_carry[0] = carry_in;

  for (genvar b = 1; b < BLOCKS; b++) begin : g_carry
    assign block_carry[b] = group_propagate[LEVELS][b-1] ? carry_in : group_originate[LEVELS][b-1];
  end

  assign total = padded_total[WIDTH-1:0];

endmodule
