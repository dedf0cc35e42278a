// ============================================================================
// iqmc_clkgen.sv    Clock dividers, scan clock muxes, half phase
// ============================================================================

module iqmc_clkgen (
  input  logic clk_core,
  input  logic clk_ring,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic div_rst,
  output logic clk_core_tree,
  output logic clk_half_tree,
  output logic clk_qtr_tree,
  output logic clk_ring_tree,
  output logic half_first
);

  // --------------------------------------------------------------------------
  // Dividers
  // --------------------------------------------------------------------------

  // Both flops sit ahead of the core tree and are clock sources only. The
  // quarter divider toggles only on edges where the half divider rises, so
  // clk_qtr rises together with clk_half from any start state.
  logic u_div_half;
  logic u_div_qtr;

  always_ff @(posedge clk_core) begin
    if (div_rst) begin
      u_div_half <= 1'b0;
    end else begin
      u_div_half <= ~u_div_half;
    end
  end

  always_ff @(posedge clk_core) begin
    if (div_rst) begin
      u_div_qtr <= 1'b0;
    end else if (!u_div_half) begin
      u_div_qtr <= ~u_div_qtr;
    end
  end

  // --------------------------------------------------------------------------
  // Tree roots
  // --------------------------------------------------------------------------

  iqmc_clock_mux u_mux_core (
    .clk_func    (clk_core),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_core_tree)
  );

  iqmc_clock_mux u_mux_half (
    .clk_func    (u_div_half),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_half_tree)
  );

  iqmc_clock_mux u_mux_qtr (
    .clk_func    (u_div_qtr),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_qtr_tree)
  );

  iqmc_clock_mux u_mux_ring (
    .clk_func    (clk_ring),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_ring_tree)
  );

  // --------------------------------------------------------------------------
  // Half phase on the core tree
  // --------------------------------------------------------------------------

  // Mirrors u_div_half from a core-tree flop, so core logic never times
  // against the early divider output.
  always_ff @(posedge clk_core_tree) begin
    if (div_rst) begin
      half_first <= 1'b0;
    end else begin
      half_first <= ~half_first;
    end
  end

endmodule
