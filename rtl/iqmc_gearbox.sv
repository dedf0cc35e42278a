// ============================================================================
// iqmc_gearbox.sv    Capture counter and clk_half word packing
// ============================================================================

module iqmc_gearbox (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         half_first,
  input  logic [31:0]  ref_data,
  input  logic         ref_valid,
  input  logic [31:0]  obs_in_data,
  input  logic         obs_in_valid,
  input  logic         capture_arm,
  output logic [127:0] pack_data,
  output logic [8:0]   pack_addr,
  output logic         pack_last,
  output logic         pack_valid,
  output logic [15:0]  capture_restarts
);

  // ==========================================================================
  // Arming and sample counter
  // ==========================================================================

  logic        arm_q;
  logic        armed;
  logic        obs_valid;
  logic [31:0] obs_data;
  logic [9:0]  pair_count;
  logic        complete;
  logic        pending;

  logic pair_valid;
  logic counting;
  logic take;
  logic take_even;
  logic take_odd;
  logic gap;
  logic pack_load;

  assign pair_valid = ref_valid & obs_valid;
  assign counting   = arm_q & armed & ~complete;
  assign take       = counting & pair_valid;
  assign take_even  = take & ~pair_count[0];
  assign take_odd   = take & pair_count[0];
  assign gap        = counting & ~pair_valid & (pair_count != 10'd0);
  assign pack_load  = half_first & (take_odd | pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      arm_q     <= 1'b0;
      armed     <= 1'b0;
      obs_valid <= 1'b0;
    end else begin
      arm_q     <= capture_arm;
      armed     <= arm_q;
      obs_valid <= obs_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    obs_data <= obs_in_data;
  end

  always_ff @(posedge clk) begin
    if (rst || !arm_q || gap) begin
      pair_count <= 10'd0;
    end else if (take) begin
      pair_count <= pair_count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !arm_q) begin
      complete <= 1'b0;
    end else if (take && pair_count == 10'd1023) begin
      complete <= 1'b1;
    end
  end

  // restart count
  always_ff @(posedge clk) begin
    if (rst || (arm_q && !armed)) begin
      capture_restarts <= 16'd0;
    end else if (gap && capture_restarts != 16'hffff) begin
      capture_restarts <= capture_restarts + 16'd1;
    end
  end

  // ==========================================================================
  // Word handover to clk_half
  // ==========================================================================

  // A word completed in a cycle with half_first at 0 waits one cycle in
  // hold_odd, so the pack register only ever loads at the clk_core edge
  // after a clk_half edge. The core-to-half hold relaxation relies on it.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      pending <= take_odd & ~half_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_valid <= 1'b0;
    end else if (half_first) begin
      pack_valid <= take_odd | pending;
    end
  end

  // ==========================================================================
  // Sample and pack registers
  // ==========================================================================

  // The group runs only while a capture is armed.
  logic sample_clk;

  iqmc_clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (arm_q | armed | rst),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  logic [63:0] hold_even;
  logic [63:0] hold_odd;
  logic [8:0]  hold_addr;

  always_ff @(posedge sample_clk) begin
    if (take_even) begin
      hold_even <= {obs_data, ref_data};
    end
  end

  always_ff @(posedge sample_clk) begin
    if (take_odd && !half_first) begin
      hold_odd  <= {obs_data, ref_data};
      hold_addr <= pair_count[9:1];
    end
  end

  // pack word from bit 0: reference even and odd, observation even and odd
  always_ff @(posedge sample_clk) begin
    if (rst) begin
      pack_last <= 1'b0;
    end else if (pack_load) begin
      pack_last <= pending ? &hold_addr : &pair_count[9:1];
    end
  end

  always_ff @(posedge sample_clk) begin
    if (pack_load) begin
      if (pending) begin
        pack_data <= {hold_odd[63:32], hold_even[63:32], hold_odd[31:0], hold_even[31:0]};
        pack_addr <= hold_addr;
      end else begin
        pack_data <= {obs_data, hold_even[63:32], ref_data, hold_even[31:0]};
        pack_addr <= pair_count[9:1];
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  pack_phase : assert property (@(posedge clk) disable iff (rst)
    !pack_load || half_first)
    else $error("gearbox pack register loaded on a clk_half edge");

  pending_phase : assert property (@(posedge clk) disable iff (rst)
    !pending || (half_first && !take_odd))
    else $error("gearbox held word met a second word");

endmodule
