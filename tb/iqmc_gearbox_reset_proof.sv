// ============================================================================
// iqmc_gearbox_reset_proof.sv    Gearbox against a changed copy from reset
// ============================================================================

module iqmc_gearbox_reset_proof #(
  parameter bit TEST_MODE = 1'b0
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic        scan_en,
  input  logic [31:0] ref_data,
  input  logic        ref_valid,
  input  logic [31:0] obs_in_data,
  input  logic        obs_in_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        capture_done,
  input  logic        pass_done,
  input  logic        copy_done,
  input  logic        merge_done,
  input  logic        load_done,
  input  logic        load_pending,
  input  logic        access_done,
  input  logic [2:0]  access_status,
  input  logic [31:0] access_rdata,
  input  logic        basis_sram_we
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // The mode holds for the whole run. In scan mode every tree runs on
  // scan_clk and half_first stays low, so only capture_restarts can move.
  logic test_mode;
  logic div_rst;
  logic clk_core_tree;
  logic clk_half_tree;
  logic clk_qtr_tree;
  logic clk_ring_tree;
  logic half_first;
  logic rst_core;
  logic rst_half;
  logic rst_qtr;
  logic rst_ring;
  logic rst_handshake_ring;
  logic rst_handshake_qtr;
  logic rst_ring_qtr;
  logic core_reset_ring;

  assign test_mode = TEST_MODE;

  iqmc_clkgen u_clkgen (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .div_rst       (div_rst),
    .clk_core_tree (clk_core_tree),
    .clk_half_tree (clk_half_tree),
    .clk_qtr_tree  (clk_qtr_tree),
    .clk_ring_tree (clk_ring_tree),
    .half_first    (half_first)
  );

  iqmc_rstgen u_rstgen (
    .clk_core_tree      (clk_core_tree),
    .clk_half_tree      (clk_half_tree),
    .clk_qtr_tree       (clk_qtr_tree),
    .clk_ring_tree      (clk_ring_tree),
    .rst_core_n         (rst_core_n),
    .rst_ring_n         (rst_ring_n),
    .test_mode          (test_mode),
    .div_rst            (div_rst),
    .rst_core           (rst_core),
    .rst_half           (rst_half),
    .rst_qtr            (rst_qtr),
    .rst_ring           (rst_ring),
    .rst_handshake_ring (rst_handshake_ring),
    .rst_handshake_qtr  (rst_handshake_qtr),
    .rst_ring_qtr       (rst_ring_qtr),
    .core_reset_ring    (core_reset_ring)
  );

  // ==========================================================================
  // Registers and ring node
  // ==========================================================================

  // The configuration comes from the register file and the ring node, since
  // a free RUN can rise between the qtr and core reset releases, which the
  // block cannot do. RUN is cleared by the qtr reset, and a ring write reaches
  // it only after core_reset_ring falls. The ring and the merge's access and
  // load status stay free.
  logic        config_run;
  logic [3:0]  config_carrier_en;
  logic [5:0]  config_lag_first;
  logic [5:0]  config_lag_last;
  logic [3:0]  config_captures;
  logic [3:0]  config_step;
  logic [15:0] config_settle;
  logic [7:0]  config_restart_limit;
  logic [63:0] config_freq;
  logic        config_abort_write;
  logic        status_busy;
  logic [2:0]  status_phase;
  logic        event_done;
  logic        event_loaded;
  logic        event_aborted;
  logic        event_capture_fail;
  logic [15:0] restarts;
  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [2:0]  ack_status;
  logic [31:0] ack_rdata;
  logic        store_toggle;

  // The script reads iqmc_regs with NUM_TAPS at 3, as the block has it.
  iqmc_regs u_regs (
    .clk                  (clk_qtr_tree),
    .rst                  (rst_qtr),
    .rst_handshake        (rst_handshake_qtr),
    .rst_ring             (rst_ring_qtr),
    .req_toggle           (req_toggle),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .ack_toggle           (ack_toggle),
    .ack_status           (ack_status),
    .ack_rdata            (ack_rdata),
    .store_toggle         (store_toggle),
    .basis_sram_we        (basis_sram_we),
    .config_run           (config_run),
    .config_carrier_en    (config_carrier_en),
    .config_lag_first     (config_lag_first),
    .config_lag_last      (config_lag_last),
    .config_captures      (config_captures),
    .config_step          (config_step),
    .config_settle        (config_settle),
    .config_restart_limit (config_restart_limit),
    .config_freq          (config_freq),
    .config_abort_write   (config_abort_write),
    .status_busy          (status_busy),
    .status_phase         (status_phase),
    .load_pending         (load_pending),
    .capture_restarts     (restarts),
    .event_done           (event_done),
    .event_loaded         (event_loaded),
    .event_aborted        (event_aborted),
    .event_capture_fail   (event_capture_fail),
    .access_valid         (),
    .access_write         (),
    .access_addr          (),
    .access_wdata         (),
    .access_done          (access_done),
    .access_status        (access_status),
    .access_rdata         (access_rdata)
  );

  iqmc_ring_node u_ring_node (
    .clk            (clk_ring_tree),
    .rst            (rst_ring),
    .rst_handshake  (rst_handshake_ring),
    .core_reset     (core_reset_ring),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (),
    .ring_out_valid (),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .ack_status     (ack_status),
    .ack_rdata      (ack_rdata),
    .store_toggle   (store_toggle)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // One sequencer and register file serve both gearboxes, fed back from the
  // design's capture_restarts. capture_arm is a flop, so until the first
  // cycle in which the two gearboxes' outputs differ, a second sequencer and
  // register file fed from the changed copy would be in the same state as
  // these. Sharing them neither hides a difference nor makes one up. The
  // done inputs stay free, so capture_arm covers whatever the capture,
  // correlator and merge can make the sequencer do.
  logic        capture_arm;
  logic [15:0] capture_restarts [2];

  iqmc_sequencer u_sequencer (
    .clk                  (clk_qtr_tree),
    .rst                  (rst_qtr),
    .config_run           (config_run),
    .config_carrier_en    (config_carrier_en),
    .config_lag_first     (config_lag_first),
    .config_lag_last      (config_lag_last),
    .config_captures      (config_captures),
    .config_step          (config_step),
    .config_settle        (config_settle),
    .config_restart_limit (config_restart_limit),
    .config_freq          (config_freq),
    .config_abort_write   (config_abort_write),
    .status_busy          (status_busy),
    .status_phase         (status_phase),
    .event_done           (event_done),
    .event_loaded         (event_loaded),
    .event_aborted        (event_aborted),
    .event_capture_fail   (event_capture_fail),
    .restarts             (restarts),
    .capture_arm          (capture_arm),
    .capture_done         (capture_done),
    .capture_restarts     (capture_restarts[0]),
    .pass_start           (),
    .pass_carrier         (),
    .pass_lag             (),
    .pass_freq            (),
    .pass_accumulate      (),
    .pass_done            (pass_done),
    .copy_start           (),
    .copy_carriers        (),
    .copy_first           (),
    .copy_last            (),
    .copy_done            (copy_done),
    .merge_start          (),
    .merge_abort          (),
    .merge_carriers       (),
    .merge_partners       (),
    .merge_pass_of        (),
    .merge_lag_first      (),
    .merge_lag_last       (),
    .merge_step           (),
    .merge_done           (merge_done),
    .load_start           (),
    .load_done            (load_done)
  );

  // ==========================================================================
  // Gearbox and its changed copy
  // ==========================================================================

  logic [127:0] pack_data [2];
  logic [8:0]   pack_addr [2];
  logic         pack_last [2];
  logic         pack_valid [2];

  iqmc_gearbox u_design (
    .clk              (clk_core_tree),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .half_first       (half_first),
    .ref_data         (ref_data),
    .ref_valid        (ref_valid),
    .obs_in_data      (obs_in_data),
    .obs_in_valid     (obs_in_valid),
    .capture_arm      (capture_arm),
    .pack_data        (pack_data[0]),
    .pack_addr        (pack_addr[0]),
    .pack_last        (pack_last[0]),
    .pack_valid       (pack_valid[0]),
    .capture_restarts (capture_restarts[0])
  );

  iqmc_gearbox_changed u_changed (
    .clk              (clk_core_tree),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .half_first       (half_first),
    .ref_data         (ref_data),
    .ref_valid        (ref_valid),
    .obs_in_data      (obs_in_data),
    .obs_in_valid     (obs_in_valid),
    .capture_arm      (capture_arm),
    .pack_data        (pack_data[1]),
    .pack_addr        (pack_addr[1]),
    .pack_last        (pack_last[1]),
    .pack_valid       (pack_valid[1]),
    .capture_restarts (capture_restarts[1])
  );

  // ==========================================================================
  // Outputs equal in every cycle
  // ==========================================================================

  always_comb begin
    outputs_equal : assert (pack_data[0] == pack_data[1] && pack_addr[0] == pack_addr[1] &&
                            pack_last[0] == pack_last[1] && pack_valid[0] == pack_valid[1] &&
                            capture_restarts[0] == capture_restarts[1]);
  end

endmodule
