// ============================================================================
// iqmc_rstgen.sv    Reset synchronizers and distribution per clock
// ============================================================================

module iqmc_rstgen (
  input  logic clk_core_tree,
  input  logic clk_half_tree,
  input  logic clk_qtr_tree,
  input  logic clk_ring_tree,
  input  logic rst_core_n,
  input  logic rst_ring_n,
  input  logic test_mode,
  output logic div_rst,
  output logic rst_core,
  output logic rst_half,
  output logic rst_qtr,
  output logic rst_ring,
  output logic rst_handshake_ring,
  output logic rst_handshake_qtr,
  output logic rst_ring_qtr,
  output logic core_reset_ring
);

  logic either_reset_n;

  assign either_reset_n = rst_core_n & rst_ring_n;

  // --------------------------------------------------------------------------
  // Core domain and divider hold
  // --------------------------------------------------------------------------

  // Four stages put the first accepted sample on the fourth clk_core edge
  // after the one that first sees rst_core_n high.
  logic core_hold;

  iqmc_sync_bit #(.RESET_VALUE(1'b1)) u_sync_core_first (
    .clk   (clk_core_tree),
    .rst_n (rst_core_n),
    .d     (1'b0),
    .q     (core_hold)
  );

  iqmc_sync_bit #(.RESET_VALUE(1'b1)) u_sync_core_last (
    .clk   (clk_core_tree),
    .rst_n (rst_core_n),
    .d     (core_hold),
    .q     (rst_core)
  );

  // The dividers stay stopped for the whole core reset and restart one edge
  // before rst_core falls. A divider that ran during the reset would need a
  // known state before any reset edge, which a reset held from power-up
  // cannot give. The half and qtr flops take their reset at the restart.
  logic div_hold;

  always_ff @(posedge clk_core_tree) begin
    div_hold <= core_hold;
  end

  assign div_rst = div_hold | test_mode;

  // --------------------------------------------------------------------------
  // Divided domains
  // --------------------------------------------------------------------------

  iqmc_sync_bit #(.RESET_VALUE(1'b1)) u_sync_half (
    .clk   (clk_half_tree),
    .rst_n (rst_core_n),
    .d     (1'b0),
    .q     (rst_half)
  );

  iqmc_sync_bit #(.RESET_VALUE(1'b1)) u_sync_qtr (
    .clk   (clk_qtr_tree),
    .rst_n (rst_core_n),
    .d     (1'b0),
    .q     (rst_qtr)
  );

  iqmc_sync_bit #(.RESET_VALUE(1'b1)) u_sync_handshake_qtr (
    .clk   (clk_qtr_tree),
    .rst_n (either_reset_n),
    .d     (1'b0),
    .q     (rst_handshake_qtr)
  );

  // Clears only the record of stored ring writes, which must outlast a core
  // reset until the ring node has read it.
  iqmc_sync_bit #(.RESET_VALUE(1'b1)) u_sync_ring_qtr (
    .clk   (clk_qtr_tree),
    .rst_n (rst_ring_n),
    .d     (1'b0),
    .q     (rst_ring_qtr)
  );

  // --------------------------------------------------------------------------
  // Ring domain
  // --------------------------------------------------------------------------

  // The extra stage releases the node on the third clk_ring edge after
  // rst_ring_n is seen high, while the OR keeps the assertion immediate.
  logic ring_sync;
  logic ring_delay;

  iqmc_sync_bit #(.RESET_VALUE(1'b1)) u_sync_ring (
    .clk   (clk_ring_tree),
    .rst_n (rst_ring_n),
    .d     (1'b0),
    .q     (ring_sync)
  );

  always_ff @(posedge clk_ring_tree) begin
    ring_delay <= ring_sync;
  end

  assign rst_ring = ring_sync | ring_delay;

  iqmc_sync_bit #(.RESET_VALUE(1'b1)) u_sync_handshake_ring (
    .clk   (clk_ring_tree),
    .rst_n (either_reset_n),
    .d     (1'b0),
    .q     (rst_handshake_ring)
  );

  // Core reset seen by the ring node. Four clk_ring stages hold it 30 to
  // 40 ns past the release, which outlasts the qtr-side handshake reset
  // (about 18 ns) and stays inside the 60 ns that the ring allows.
  logic core_ring_first;

  iqmc_sync_bit #(.RESET_VALUE(1'b1)) u_sync_core_ring_first (
    .clk   (clk_ring_tree),
    .rst_n (rst_core_n),
    .d     (1'b0),
    .q     (core_ring_first)
  );

  iqmc_sync_bit #(.RESET_VALUE(1'b1)) u_sync_core_ring_last (
    .clk   (clk_ring_tree),
    .rst_n (rst_core_n),
    .d     (core_ring_first),
    .q     (core_reset_ring)
  );

endmodule
