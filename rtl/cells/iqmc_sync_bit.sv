// ============================================================================
// iqmc_sync_bit.sv    Two-flop synchronizer with asynchronous reset
// ============================================================================

module iqmc_sync_bit #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // The cell has only QN, so the first stage holds d inverted and the second
  // restores it. Each stage is therefore cleared or preset to opposite values.
  logic first_n;

  logic first_reset_n;
  logic first_set_n;
  logic second_reset_n;
  logic second_set_n;

  assign first_reset_n  = RESET_VALUE ? 1'b1 : rst_n;
  assign first_set_n    = RESET_VALUE ? rst_n : 1'b1;
  assign second_reset_n = RESET_VALUE ? rst_n : 1'b1;
  assign second_set_n   = RESET_VALUE ? 1'b1 : rst_n;

  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (d),
    .RESETN (first_reset_n),
    .SETN   (first_set_n),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (second_reset_n),
    .SETN   (second_set_n),
    .QN     (q)
  );

endmodule
