// ============================================================================
// iqmc_sram_gate.sv    SRAM clock gate, open in its access cycles
// ============================================================================

module iqmc_sram_gate (
  input  logic clk,
  input  logic rst,
  input  logic ce,
  input  logic test_enable,
  output logic gated_clk
);

  // The macro takes ce on the edge that the gate passes, so ce itself opens
  // the gate. The reset term follows the rule of every functional gate.
  iqmc_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce | rst),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

endmodule
