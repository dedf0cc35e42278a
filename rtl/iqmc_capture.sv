// ============================================================================
// iqmc_capture.sv    Capture SRAM writes and pass replay
// ============================================================================

module iqmc_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         capture_arm,
  input  logic [127:0] pack_data,
  input  logic [8:0]   pack_addr,
  input  logic         pack_last,
  input  logic         pack_valid,
  output logic         capture_done,
  input  logic         pass_start,
  input  logic [5:0]   pass_lag,
  output logic [3:0]   cap_ref_ce,
  output logic [3:0]   cap_ref_we,
  output logic [7:0]   cap_ref_addr,
  output logic [127:0] cap_ref_wdata,
  input  logic [127:0] cap_ref_rdata,
  output logic [3:0]   cap_obs_ce,
  output logic [3:0]   cap_obs_we,
  output logic [7:0]   cap_obs_addr,
  output logic [127:0] cap_obs_wdata,
  input  logic [127:0] cap_obs_rdata,
  output logic         replay_begin,
  output logic         replay_valid,
  output logic         replay_last,
  output logic [31:0]  replay_ref,
  output logic [31:0]  replay_obs
);

  // ==========================================================================
  // Capture writes
  // ==========================================================================

  logic arm_q;
  logic write_valid;
  logic write_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      arm_q       <= 1'b0;
      write_valid <= 1'b0;
      write_last  <= 1'b0;
    end else begin
      arm_q       <= capture_arm;
      write_valid <= pack_valid;
      write_last  <= pack_valid & pack_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !arm_q) begin
      capture_done <= 1'b0;
    end else if (write_valid && write_last) begin
      capture_done <= 1'b1;
    end
  end

  // The word register loads only when the gearbox offers a word.
  logic write_clk;

  iqmc_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (pack_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  logic [127:0] write_data;
  logic [8:0]   write_addr;

  always_ff @(posedge write_clk) begin
    write_data <= pack_data;
    write_addr <= pack_addr;
  end

  // ==========================================================================
  // Replay counters
  // ==========================================================================

  logic       start_seen;
  logic       reading;
  logic [9:0] ref_sample;
  logic [9:0] obs_sample;
  logic       begin_pass;

  assign begin_pass = pass_start & ~start_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen   <= 1'b0;
      replay_begin <= 1'b0;
    end else begin
      start_seen   <= pass_start;
      replay_begin <= begin_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (begin_pass) begin
      reading <= 1'b1;
    end else if (obs_sample == 10'd1023) begin
      reading <= 1'b0;
    end
  end

  // observation runs 8 * lag samples ahead of the reference
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_sample <= 10'd0;
      obs_sample <= 10'd0;
    end else if (begin_pass) begin
      ref_sample <= 10'd0;
      obs_sample <= {1'b0, pass_lag, 3'd0};
    end else if (reading) begin
      ref_sample <= ref_sample + 10'd1;
      obs_sample <= obs_sample + 10'd1;
    end
  end

  // ==========================================================================
  // SRAM ports
  // ==========================================================================

  // Sample s of a stream lives in SRAM {s[9], s[0]} at word s[8:1]. A pack
  // word carries an even and an odd sample, so it writes two SRAMs.
  logic [3:0] write_select;
  logic [3:0] ref_select;
  logic [3:0] obs_select;

  assign write_select = {write_addr[8], write_addr[8], ~write_addr[8], ~write_addr[8]};
  assign ref_select   = 4'b0001 << {ref_sample[9], ref_sample[0]};
  assign obs_select   = 4'b0001 << {obs_sample[9], obs_sample[0]};

  always_comb begin
    if (write_valid) begin
      cap_ref_ce   = write_select;
      cap_obs_ce   = write_select;
      cap_ref_we   = write_select;
      cap_obs_we   = write_select;
      cap_ref_addr = write_addr[7:0];
      cap_obs_addr = write_addr[7:0];
    end else begin
      cap_ref_ce   = reading ? ref_select : 4'b0000;
      cap_obs_ce   = reading ? obs_select : 4'b0000;
      cap_ref_we   = 4'b0000;
      cap_obs_we   = 4'b0000;
      cap_ref_addr = ref_sample[8:1];
      cap_obs_addr = obs_sample[8:1];
    end
  end

  assign cap_ref_wdata = {write_data[63:32], write_data[31:0], write_data[63:32], write_data[31:0]};
  assign cap_obs_wdata = {write_data[127:96], write_data[95:64], write_data[127:96], write_data[95:64]};

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic       read_valid;
  logic       read_last;
  logic [1:0] ref_bank;
  logic [1:0] obs_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid   <= 1'b0;
      read_last    <= 1'b0;
      replay_valid <= 1'b0;
      replay_last  <= 1'b0;
    end else begin
      read_valid   <= reading;
      read_last    <= reading & (obs_sample == 10'd1023);
      replay_valid <= read_valid;
      replay_last  <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    ref_bank <= {ref_sample[9], ref_sample[0]};
    obs_bank <= {obs_sample[9], obs_sample[0]};
  end

  logic replay_clk;

  iqmc_clock_gate u_gate_replay (
    .clk         (clk),
    .enable      (read_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_ref <= cap_ref_rdata[32 * ref_bank +: 32];
    replay_obs <= cap_obs_rdata[32 * obs_bank +: 32];
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  write_read_overlap : assert property (@(posedge clk) disable iff (rst)
    !(write_valid && reading))
    else $error("capture write met a pass replay");

endmodule
