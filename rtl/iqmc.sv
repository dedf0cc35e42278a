// ============================================================================
// iqmc.sv    Nausori-IQMC transmit IQ imbalance corrector
// ============================================================================

module iqmc #(
  parameter int NUM_TAPS = 3
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // scan_in reaches the chains only after scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,
  input  logic [31:0] tx_in_data,
  input  logic        tx_in_valid,
  output logic [31:0] tx_out_data,
  output logic        tx_out_valid,
  input  logic [31:0] obs_in_data,
  input  logic        obs_in_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk_core_tree;
  logic clk_half_tree;
  logic clk_qtr_tree;
  logic clk_ring_tree;
  logic half_first;
  logic div_rst;
  logic rst_core;
  logic rst_half;
  logic rst_qtr;
  logic rst_ring;
  logic rst_handshake_ring;
  logic rst_handshake_qtr;
  logic rst_ring_qtr;
  logic core_reset_ring;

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

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Transmit path
  // --------------------------------------------------------------------------

  logic [31:0]            ref_data;
  logic                   ref_valid;
  logic [NUM_TAPS*32-1:0] active_taps;
  logic [31:0]            active_dc;
  logic [NUM_TAPS*32-1:0] shadow_taps;
  logic [31:0]            shadow_dc;
  logic                   load_req;
  logic                   load_ack;

  iqmc_filter #(.NUM_TAPS(NUM_TAPS)) u_filter (
    .clk          (clk_core_tree),
    .rst          (rst_core),
    .tx_in_data   (tx_in_data),
    .tx_in_valid  (tx_in_valid),
    .tx_out_data  (tx_out_data),
    .tx_out_valid (tx_out_valid),
    .ref_data     (ref_data),
    .ref_valid    (ref_valid),
    .active_taps  (active_taps),
    .active_dc    (active_dc)
  );

  iqmc_tap_ctrl #(.NUM_TAPS(NUM_TAPS)) u_tap_ctrl (
    .clk         (clk_core_tree),
    .rst         (rst_core),
    .shadow_taps (shadow_taps),
    .shadow_dc   (shadow_dc),
    .load_req    (load_req),
    .load_ack    (load_ack),
    .active_taps (active_taps),
    .active_dc   (active_dc)
  );

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  logic         capture_arm;
  logic         capture_done;
  logic [15:0]  capture_restarts;
  logic [127:0] pack_data;
  logic [8:0]   pack_addr;
  logic         pack_last;
  logic         pack_valid;

  iqmc_gearbox u_gearbox (
    .clk              (clk_core_tree),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .half_first       (half_first),
    .ref_data         (ref_data),
    .ref_valid        (ref_valid),
    .obs_in_data      (obs_in_data),
    .obs_in_valid     (obs_in_valid),
    .capture_arm      (capture_arm),
    .pack_data        (pack_data),
    .pack_addr        (pack_addr),
    .pack_last        (pack_last),
    .pack_valid       (pack_valid),
    .capture_restarts (capture_restarts)
  );

  logic         pass_start;
  logic [1:0]   pass_carrier;
  logic [5:0]   pass_lag;
  logic [15:0]  pass_freq;
  logic         pass_accumulate;
  logic         pass_done;
  logic [3:0]   cap_ref_ce;
  logic [3:0]   cap_ref_we;
  logic [7:0]   cap_ref_addr;
  logic [127:0] cap_ref_wdata;
  logic [127:0] cap_ref_rdata;
  logic [3:0]   cap_obs_ce;
  logic [3:0]   cap_obs_we;
  logic [7:0]   cap_obs_addr;
  logic [127:0] cap_obs_wdata;
  logic [127:0] cap_obs_rdata;
  logic         replay_begin;
  logic         replay_valid;
  logic         replay_last;
  logic [31:0]  replay_ref;
  logic [31:0]  replay_obs;

  iqmc_capture u_capture (
    .clk           (clk_half_tree),
    .rst           (rst_half),
    .scan_en       (scan_en),
    .capture_arm   (capture_arm),
    .pack_data     (pack_data),
    .pack_addr     (pack_addr),
    .pack_last     (pack_last),
    .pack_valid    (pack_valid),
    .capture_done  (capture_done),
    .pass_start    (pass_start),
    .pass_lag      (pass_lag),
    .cap_ref_ce    (cap_ref_ce),
    .cap_ref_we    (cap_ref_we),
    .cap_ref_addr  (cap_ref_addr),
    .cap_ref_wdata (cap_ref_wdata),
    .cap_ref_rdata (cap_ref_rdata),
    .cap_obs_ce    (cap_obs_ce),
    .cap_obs_we    (cap_obs_we),
    .cap_obs_addr  (cap_obs_addr),
    .cap_obs_wdata (cap_obs_wdata),
    .cap_obs_rdata (cap_obs_rdata),
    .replay_begin  (replay_begin),
    .replay_valid  (replay_valid),
    .replay_last   (replay_last),
    .replay_ref    (replay_ref),
    .replay_obs    (replay_obs)
  );

  // Capture SRAMs, index {s[9], s[0]} of sample s

  iqmc_sram_256x32 u_cap_ref_0 (
    .clk   (clk_half_tree),
    .ce    (cap_ref_ce[0]),
    .we    (cap_ref_we[0]),
    .addr  (cap_ref_addr),
    .wdata (cap_ref_wdata[31:0]),
    .rdata (cap_ref_rdata[31:0])
  );

  iqmc_sram_256x32 u_cap_ref_1 (
    .clk   (clk_half_tree),
    .ce    (cap_ref_ce[1]),
    .we    (cap_ref_we[1]),
    .addr  (cap_ref_addr),
    .wdata (cap_ref_wdata[63:32]),
    .rdata (cap_ref_rdata[63:32])
  );

  iqmc_sram_256x32 u_cap_ref_2 (
    .clk   (clk_half_tree),
    .ce    (cap_ref_ce[2]),
    .we    (cap_ref_we[2]),
    .addr  (cap_ref_addr),
    .wdata (cap_ref_wdata[95:64]),
    .rdata (cap_ref_rdata[95:64])
  );

  iqmc_sram_256x32 u_cap_ref_3 (
    .clk   (clk_half_tree),
    .ce    (cap_ref_ce[3]),
    .we    (cap_ref_we[3]),
    .addr  (cap_ref_addr),
    .wdata (cap_ref_wdata[127:96]),
    .rdata (cap_ref_rdata[127:96])
  );

  iqmc_sram_256x32 u_cap_obs_0 (
    .clk   (clk_half_tree),
    .ce    (cap_obs_ce[0]),
    .we    (cap_obs_we[0]),
    .addr  (cap_obs_addr),
    .wdata (cap_obs_wdata[31:0]),
    .rdata (cap_obs_rdata[31:0])
  );

  iqmc_sram_256x32 u_cap_obs_1 (
    .clk   (clk_half_tree),
    .ce    (cap_obs_ce[1]),
    .we    (cap_obs_we[1]),
    .addr  (cap_obs_addr),
    .wdata (cap_obs_wdata[63:32]),
    .rdata (cap_obs_rdata[63:32])
  );

  iqmc_sram_256x32 u_cap_obs_2 (
    .clk   (clk_half_tree),
    .ce    (cap_obs_ce[2]),
    .we    (cap_obs_we[2]),
    .addr  (cap_obs_addr),
    .wdata (cap_obs_wdata[95:64]),
    .rdata (cap_obs_rdata[95:64])
  );

  iqmc_sram_256x32 u_cap_obs_3 (
    .clk   (clk_half_tree),
    .ce    (cap_obs_ce[3]),
    .we    (cap_obs_we[3]),
    .addr  (cap_obs_addr),
    .wdata (cap_obs_wdata[127:96]),
    .rdata (cap_obs_rdata[127:96])
  );

  // --------------------------------------------------------------------------
  // Channelizer and correlator
  // --------------------------------------------------------------------------

  logic [31:0] chan_ref_down;
  logic [31:0] chan_ref_up;
  logic [31:0] chan_obs_down;
  logic [31:0] chan_obs_up;
  logic        chan_last;
  logic        chan_toggle;

  iqmc_channelizer u_channelizer (
    .clk           (clk_half_tree),
    .rst           (rst_half),
    .scan_en       (scan_en),
    .pass_freq     (pass_freq),
    .pass_lag      (pass_lag),
    .replay_begin  (replay_begin),
    .replay_valid  (replay_valid),
    .replay_last   (replay_last),
    .replay_ref    (replay_ref),
    .replay_obs    (replay_obs),
    .chan_ref_down (chan_ref_down),
    .chan_ref_up   (chan_ref_up),
    .chan_obs_down (chan_obs_down),
    .chan_obs_up   (chan_obs_up),
    .chan_last     (chan_last),
    .chan_toggle   (chan_toggle)
  );

  logic          copy_start;
  logic [3:0]    copy_carriers;
  logic [5:0]    copy_first;
  logic [5:0]    copy_last;
  logic          copy_done;
  logic [3:0]    frozen_we;
  logic [5:0]    frozen_addr;
  logic [255:0]  frozen_wdata;
  logic [3:0]    live_ce;
  logic          live_we;
  logic [5:0]    live_addr;
  logic [255:0]  live_wdata;
  logic [1023:0] live_rdata;

  iqmc_correlator u_correlator (
    .clk             (clk_qtr_tree),
    .rst             (rst_qtr),
    .scan_en         (scan_en),
    .pass_start      (pass_start),
    .pass_carrier    (pass_carrier),
    .pass_lag        (pass_lag),
    .pass_accumulate (pass_accumulate),
    .pass_done       (pass_done),
    .chan_ref_down   (chan_ref_down),
    .chan_ref_up     (chan_ref_up),
    .chan_obs_down   (chan_obs_down),
    .chan_obs_up     (chan_obs_up),
    .chan_last       (chan_last),
    .chan_toggle     (chan_toggle),
    .copy_start      (copy_start),
    .copy_carriers   (copy_carriers),
    .copy_first      (copy_first),
    .copy_last       (copy_last),
    .copy_done       (copy_done),
    .frozen_we       (frozen_we),
    .frozen_addr     (frozen_addr),
    .frozen_wdata    (frozen_wdata),
    .live_ce         (live_ce),
    .live_we         (live_we),
    .live_addr       (live_addr),
    .live_wdata      (live_wdata),
    .live_rdata      (live_rdata)
  );

  // Live correlation SRAMs, one per carrier

  logic corr_live_0_clk;

  iqmc_sram_gate u_gate_corr_live_0 (
    .clk         (clk_qtr_tree),
    .rst         (rst_qtr),
    .ce          (live_ce[0]),
    .test_enable (scan_en),
    .gated_clk   (corr_live_0_clk)
  );

  iqmc_sram_64x256 u_corr_live_0 (
    .clk   (corr_live_0_clk),
    .ce    (live_ce[0]),
    .we    (live_we),
    .addr  (live_addr),
    .wdata (live_wdata),
    .rdata (live_rdata[255:0])
  );

  logic corr_live_1_clk;

  iqmc_sram_gate u_gate_corr_live_1 (
    .clk         (clk_qtr_tree),
    .rst         (rst_qtr),
    .ce          (live_ce[1]),
    .test_enable (scan_en),
    .gated_clk   (corr_live_1_clk)
  );

  iqmc_sram_64x256 u_corr_live_1 (
    .clk   (corr_live_1_clk),
    .ce    (live_ce[1]),
    .we    (live_we),
    .addr  (live_addr),
    .wdata (live_wdata),
    .rdata (live_rdata[511:256])
  );

  logic corr_live_2_clk;

  iqmc_sram_gate u_gate_corr_live_2 (
    .clk         (clk_qtr_tree),
    .rst         (rst_qtr),
    .ce          (live_ce[2]),
    .test_enable (scan_en),
    .gated_clk   (corr_live_2_clk)
  );

  iqmc_sram_64x256 u_corr_live_2 (
    .clk   (corr_live_2_clk),
    .ce    (live_ce[2]),
    .we    (live_we),
    .addr  (live_addr),
    .wdata (live_wdata),
    .rdata (live_rdata[767:512])
  );

  logic corr_live_3_clk;

  iqmc_sram_gate u_gate_corr_live_3 (
    .clk         (clk_qtr_tree),
    .rst         (rst_qtr),
    .ce          (live_ce[3]),
    .test_enable (scan_en),
    .gated_clk   (corr_live_3_clk)
  );

  iqmc_sram_64x256 u_corr_live_3 (
    .clk   (corr_live_3_clk),
    .ce    (live_ce[3]),
    .we    (live_we),
    .addr  (live_addr),
    .wdata (live_wdata),
    .rdata (live_rdata[1023:768])
  );

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------

  logic          merge_start;
  logic          merge_abort;
  logic [3:0]    merge_carriers;
  logic [3:0]    merge_partners;
  logic [7:0]    merge_pass_of;
  logic [5:0]    merge_lag_first;
  logic [5:0]    merge_lag_last;
  logic [3:0]    merge_step;
  logic          merge_done;
  logic          load_start;
  logic          load_done;
  logic          load_pending;
  logic          status_busy;
  logic [2:0]    status_phase;
  logic [3:0]    frozen_sram_ce;
  logic [3:0]    frozen_sram_we;
  logic [5:0]    frozen_sram_addr;
  logic [255:0]  frozen_sram_wdata;
  logic [1023:0] frozen_sram_rdata;
  logic          response_sram_ce;
  logic          response_sram_we;
  logic [7:0]    response_sram_addr;
  logic [31:0]   response_sram_wdata;
  logic [31:0]   response_sram_rdata;
  logic          basis_sram_ce;
  logic          basis_sram_we;
  logic [7:0]    basis_sram_addr;
  logic [63:0]   basis_sram_wdata;
  logic [63:0]   basis_sram_rdata;
  logic          access_valid;
  logic          access_write;
  logic [15:0]   access_addr;
  logic [63:0]   access_wdata;
  logic          access_done;
  logic [2:0]    access_status;
  logic [31:0]   access_rdata;

  iqmc_merge #(.NUM_TAPS(NUM_TAPS)) u_merge (
    .clk                 (clk_qtr_tree),
    .rst                 (rst_qtr),
    .scan_en             (scan_en),
    .merge_start         (merge_start),
    .merge_abort         (merge_abort),
    .merge_carriers      (merge_carriers),
    .merge_partners      (merge_partners),
    .merge_pass_of       (merge_pass_of),
    .merge_lag_first     (merge_lag_first),
    .merge_lag_last      (merge_lag_last),
    .merge_step          (merge_step),
    .merge_done          (merge_done),
    .load_start          (load_start),
    .load_done           (load_done),
    .estimate_busy       (status_busy),
    .estimate_phase      (status_phase),
    .frozen_we           (frozen_we),
    .frozen_addr         (frozen_addr),
    .frozen_wdata        (frozen_wdata),
    .frozen_sram_ce      (frozen_sram_ce),
    .frozen_sram_we      (frozen_sram_we),
    .frozen_sram_addr    (frozen_sram_addr),
    .frozen_sram_wdata   (frozen_sram_wdata),
    .frozen_sram_rdata   (frozen_sram_rdata),
    .response_sram_ce    (response_sram_ce),
    .response_sram_we    (response_sram_we),
    .response_sram_addr  (response_sram_addr),
    .response_sram_wdata (response_sram_wdata),
    .response_sram_rdata (response_sram_rdata),
    .basis_sram_ce       (basis_sram_ce),
    .basis_sram_we       (basis_sram_we),
    .basis_sram_addr     (basis_sram_addr),
    .basis_sram_wdata    (basis_sram_wdata),
    .basis_sram_rdata    (basis_sram_rdata),
    .shadow_taps         (shadow_taps),
    .shadow_dc           (shadow_dc),
    .load_req            (load_req),
    .load_ack            (load_ack),
    .load_pending        (load_pending),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_status       (access_status),
    .access_rdata        (access_rdata)
  );

  // Frozen correlation SRAMs, one per carrier

  logic corr_frozen_0_clk;

  iqmc_sram_gate u_gate_corr_frozen_0 (
    .clk         (clk_qtr_tree),
    .rst         (rst_qtr),
    .ce          (frozen_sram_ce[0]),
    .test_enable (scan_en),
    .gated_clk   (corr_frozen_0_clk)
  );

  iqmc_sram_64x256 u_corr_frozen_0 (
    .clk   (corr_frozen_0_clk),
    .ce    (frozen_sram_ce[0]),
    .we    (frozen_sram_we[0]),
    .addr  (frozen_sram_addr),
    .wdata (frozen_sram_wdata),
    .rdata (frozen_sram_rdata[255:0])
  );

  logic corr_frozen_1_clk;

  iqmc_sram_gate u_gate_corr_frozen_1 (
    .clk         (clk_qtr_tree),
    .rst         (rst_qtr),
    .ce          (frozen_sram_ce[1]),
    .test_enable (scan_en),
    .gated_clk   (corr_frozen_1_clk)
  );

  iqmc_sram_64x256 u_corr_frozen_1 (
    .clk   (corr_frozen_1_clk),
    .ce    (frozen_sram_ce[1]),
    .we    (frozen_sram_we[1]),
    .addr  (frozen_sram_addr),
    .wdata (frozen_sram_wdata),
    .rdata (frozen_sram_rdata[511:256])
  );

  logic corr_frozen_2_clk;

  iqmc_sram_gate u_gate_corr_frozen_2 (
    .clk         (clk_qtr_tree),
    .rst         (rst_qtr),
    .ce          (frozen_sram_ce[2]),
    .test_enable (scan_en),
    .gated_clk   (corr_frozen_2_clk)
  );

  iqmc_sram_64x256 u_corr_frozen_2 (
    .clk   (corr_frozen_2_clk),
    .ce    (frozen_sram_ce[2]),
    .we    (frozen_sram_we[2]),
    .addr  (frozen_sram_addr),
    .wdata (frozen_sram_wdata),
    .rdata (frozen_sram_rdata[767:512])
  );

  logic corr_frozen_3_clk;

  iqmc_sram_gate u_gate_corr_frozen_3 (
    .clk         (clk_qtr_tree),
    .rst         (rst_qtr),
    .ce          (frozen_sram_ce[3]),
    .test_enable (scan_en),
    .gated_clk   (corr_frozen_3_clk)
  );

  iqmc_sram_64x256 u_corr_frozen_3 (
    .clk   (corr_frozen_3_clk),
    .ce    (frozen_sram_ce[3]),
    .we    (frozen_sram_we[3]),
    .addr  (frozen_sram_addr),
    .wdata (frozen_sram_wdata),
    .rdata (frozen_sram_rdata[1023:768])
  );

  logic resp_table_clk;

  iqmc_sram_gate u_gate_resp_table (
    .clk         (clk_qtr_tree),
    .rst         (rst_qtr),
    .ce          (response_sram_ce),
    .test_enable (scan_en),
    .gated_clk   (resp_table_clk)
  );

  iqmc_sram_256x32 u_resp_table (
    .clk   (resp_table_clk),
    .ce    (response_sram_ce),
    .we    (response_sram_we),
    .addr  (response_sram_addr),
    .wdata (response_sram_wdata),
    .rdata (response_sram_rdata)
  );

  logic basis_table_clk;

  iqmc_sram_gate u_gate_basis_table (
    .clk         (clk_qtr_tree),
    .rst         (rst_qtr),
    .ce          (basis_sram_ce),
    .test_enable (scan_en),
    .gated_clk   (basis_table_clk)
  );

  iqmc_sram_256x64 u_basis_table (
    .clk   (basis_table_clk),
    .ce    (basis_sram_ce),
    .we    (basis_sram_we),
    .addr  (basis_sram_addr),
    .wdata (basis_sram_wdata),
    .rdata (basis_sram_rdata)
  );

  // --------------------------------------------------------------------------
  // Sequencer and registers
  // --------------------------------------------------------------------------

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
  logic        event_done;
  logic        event_loaded;
  logic        event_aborted;
  logic        event_capture_fail;
  logic [15:0] restarts;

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
    .capture_restarts     (capture_restarts),
    .pass_start           (pass_start),
    .pass_carrier         (pass_carrier),
    .pass_lag             (pass_lag),
    .pass_freq            (pass_freq),
    .pass_accumulate      (pass_accumulate),
    .pass_done            (pass_done),
    .copy_start           (copy_start),
    .copy_carriers        (copy_carriers),
    .copy_first           (copy_first),
    .copy_last            (copy_last),
    .copy_done            (copy_done),
    .merge_start          (merge_start),
    .merge_abort          (merge_abort),
    .merge_carriers       (merge_carriers),
    .merge_partners       (merge_partners),
    .merge_pass_of        (merge_pass_of),
    .merge_lag_first      (merge_lag_first),
    .merge_lag_last       (merge_lag_last),
    .merge_step           (merge_step),
    .merge_done           (merge_done),
    .load_start           (load_start),
    .load_done            (load_done)
  );

  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [2:0]  ack_status;
  logic [31:0] ack_rdata;
  logic        store_toggle;

  iqmc_regs #(.NUM_TAPS(NUM_TAPS)) u_regs (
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
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_status        (access_status),
    .access_rdata         (access_rdata)
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  iqmc_ring_node u_ring_node (
    .clk            (clk_ring_tree),
    .rst            (rst_ring),
    .rst_handshake  (rst_handshake_ring),
    .core_reset     (core_reset_ring),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .ack_status     (ack_status),
    .ack_rdata      (ack_rdata),
    .store_toggle   (store_toggle)
  );

endmodule
