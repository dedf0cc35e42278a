// ============================================================================
// iqmc_full_adder_cell.sv    Full adder on an LVT kit cell
// ============================================================================

module iqmc_full_adder_cell (
  input  logic a,
  input  logic b,
  input  logic c,
  output logic sum_n,
  output logic carry_n
);

  FAx1_ASAP7_75t_L u_cell (
    .A   (a),
    .B   (b),
    .CI  (c),
    .CON (carry_n),
    .SN  (sum_n)
  );

endmodule
