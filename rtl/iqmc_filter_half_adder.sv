// ============================================================================
// iqmc_filter_half_adder.sv    2:2 compressor of the filter tree
// ============================================================================

module iqmc_filter_half_adder (
  input  logic a,
  input  logic b,
  output logic sum,
  output logic carry
);

  assign sum = a ^ b;
  assign carry = a & b;

endmodule
