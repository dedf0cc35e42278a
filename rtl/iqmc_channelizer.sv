// ============================================================================
// iqmc_channelizer.sv    Carrier mixers and decimators for both streams
// ============================================================================

module iqmc_channelizer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [15:0] pass_freq,
  input  logic [5:0]  pass_lag,
  input  logic        replay_begin,
  input  logic        replay_valid,
  input  logic        replay_last,
  input  logic [31:0] replay_ref,
  input  logic [31:0] replay_obs,
  output logic [31:0] chan_ref_down,
  output logic [31:0] chan_ref_up,
  output logic [31:0] chan_obs_down,
  output logic [31:0] chan_obs_up,
  output logic        chan_last,
  output logic        chan_toggle
);

  // ==========================================================================
  // Sample tags
  // ==========================================================================

  logic       busy;
  logic [2:0] group_index;
  logic       tag_start_1;
  logic       tag_end_1;
  logic       tag_last_1;
  logic       tag_start_2;
  logic       tag_end_2;
  logic       tag_last_2;
  logic       tag_end_3;
  logic       tag_last_3;

  always_ff @(posedge clk) begin
    if (rst || replay_begin) begin
      group_index <= 3'd0;
    end else if (replay_valid) begin
      group_index <= group_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_start_1 <= 1'b0;
      tag_end_1   <= 1'b0;
      tag_last_1  <= 1'b0;
      tag_start_2 <= 1'b0;
      tag_end_2   <= 1'b0;
      tag_last_2  <= 1'b0;
      tag_end_3   <= 1'b0;
      tag_last_3  <= 1'b0;
    end else begin
      tag_start_1 <= replay_valid & (group_index == 3'd0);
      tag_end_1   <= replay_valid & (group_index == 3'd7);
      tag_last_1  <= replay_valid & replay_last;
      tag_start_2 <= tag_start_1;
      tag_end_2   <= tag_end_1;
      tag_last_2  <= tag_last_1;
      tag_end_3   <= tag_end_2;
      tag_last_3  <= tag_last_2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (replay_begin) begin
      busy <= 1'b1;
    end else if (tag_end_3 && tag_last_3) begin
      busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Oscillator phases
  // ==========================================================================

  // The mixer group runs from the start of a pass to its last output.
  logic mix_clk;

  iqmc_clock_gate u_gate_mix (
    .clk         (clk),
    .enable      (busy | replay_begin | rst),
    .test_enable (scan_en),
    .gated_clk   (mix_clk)
  );

  // observation phase starts at (8 * lag * FREQ) mod 2^16
  logic [12:0] lag_product;
  logic [15:0] lag_phase;
  logic [15:0] ref_phase;
  logic [15:0] obs_phase;

  assign lag_product = 13'(pass_lag * pass_freq[12:0]);
  assign lag_phase   = {lag_product[12:0], 3'd0};

  always_ff @(posedge mix_clk) begin
    if (replay_begin) begin
      ref_phase <= 16'd0;
      obs_phase <= lag_phase;
    end else if (replay_valid) begin
      ref_phase <= ref_phase + pass_freq;
      obs_phase <= obs_phase + pass_freq;
    end
  end

  // ==========================================================================
  // Streams
  // ==========================================================================

  logic [15:0] ref_down_i;
  logic [15:0] ref_down_q;
  logic [15:0] ref_up_i;
  logic [15:0] ref_up_q;
  logic [15:0] obs_down_i;
  logic [15:0] obs_down_q;
  logic [15:0] obs_up_i;
  logic [15:0] obs_up_q;

  iqmc_channelizer_stream u_ref (
    .clk         (mix_clk),
    .sample      (replay_ref),
    .theta       (ref_phase[15:6]),
    .group_start (tag_start_2),
    .down_i      (ref_down_i),
    .down_q      (ref_down_q),
    .up_i        (ref_up_i),
    .up_q        (ref_up_q)
  );

  iqmc_channelizer_stream u_obs (
    .clk         (mix_clk),
    .sample      (replay_obs),
    .theta       (obs_phase[15:6]),
    .group_start (tag_start_2),
    .down_i      (obs_down_i),
    .down_q      (obs_down_q),
    .up_i        (obs_up_i),
    .up_q        (obs_up_q)
  );

  // ==========================================================================
  // Decimated outputs
  // ==========================================================================

  logic output_clk;

  iqmc_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (tag_end_3 | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    chan_ref_down <= {ref_down_i, ref_down_q};
    chan_ref_up   <= {ref_up_i, ref_up_q};
    chan_obs_down <= {obs_down_i, obs_down_q};
    chan_obs_up   <= {obs_up_i, obs_up_q};
  end

  // The toggle changes on the same edge as the data, so the correlator
  // takes both as an ordinary single-cycle path.
  always_ff @(posedge clk) begin
    if (rst) begin
      chan_toggle <= 1'b0;
      chan_last   <= 1'b0;
    end else if (tag_end_3) begin
      chan_toggle <= ~chan_toggle;
      chan_last   <= tag_last_3;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The boxcar sums take no enable, so the eight samples of a group must
  // arrive on consecutive cycles.
  replay_contiguous : assert property (@(posedge clk) disable iff (rst)
    replay_valid || group_index == 3'd0)
    else $error("channelizer replay has a gap inside a group");

  replay_aligned : assert property (@(posedge clk) disable iff (rst)
    !(replay_valid && replay_last) || group_index == 3'd7)
    else $error("channelizer pass length is not a multiple of 8");

endmodule
