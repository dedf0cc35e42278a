// ============================================================================
// iqmc_correlator.sv    Correlation sums, live words and freeze copy
// ============================================================================

module iqmc_correlator (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          pass_start,
  input  logic [1:0]    pass_carrier,
  input  logic [5:0]    pass_lag,
  input  logic          pass_accumulate,
  output logic          pass_done,
  input  logic [31:0]   chan_ref_down,
  input  logic [31:0]   chan_ref_up,
  input  logic [31:0]   chan_obs_down,
  input  logic [31:0]   chan_obs_up,
  input  logic          chan_last,
  input  logic          chan_toggle,
  input  logic          copy_start,
  input  logic [3:0]    copy_carriers,
  input  logic [5:0]    copy_first,
  input  logic [5:0]    copy_last,
  output logic          copy_done,
  output logic [3:0]    frozen_we,
  output logic [5:0]    frozen_addr,
  output logic [255:0]  frozen_wdata,
  output logic [3:0]    live_ce,
  output logic          live_we,
  output logic [5:0]    live_addr,
  output logic [255:0]  live_wdata,
  input  logic [1023:0] live_rdata
);

  // ==========================================================================
  // Pass sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    READ,
    FINISH,
    WRITE
  } pass_state_t;

  pass_state_t pass_state;
  logic [1:0]  finish_step;
  logic        toggle_seen;
  logic        detect;
  logic        load_operands;
  logic        last_operand;
  logic [1:0]  term;
  logic        multiplying;
  logic        product_valid;
  logic        product_last;
  logic        finishing;

  assign detect        = chan_toggle ^ toggle_seen;
  assign load_operands = (pass_state == RUN) & detect;
  assign finishing     = pass_state == FINISH;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_state  <= IDLE;
      finish_step <= 2'd0;
    end else if (pass_start) begin
      pass_state  <= RUN;
      finish_step <= 2'd0;
    end else begin
      case (pass_state)
        RUN: begin
          if (product_valid && product_last) begin
            pass_state <= READ;
          end
        end
        READ: begin
          pass_state <= FINISH;
        end
        FINISH: begin
          finish_step <= finish_step + 2'd1;
          if (finish_step == 2'd3) begin
            pass_state <= WRITE;
          end
        end
        default: begin
          pass_state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= pass_state == WRITE;
    end
  end

  // A decimated sample is held for four clk_qtr edges after its toggle,
  // so the operands are copied at the first of them.
  always_ff @(posedge clk) begin
    if (rst) begin
      toggle_seen  <= 1'b0;
      last_operand <= 1'b0;
    end else begin
      toggle_seen <= chan_toggle;
      if (load_operands) begin
        last_operand <= chan_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      term          <= 2'd0;
      multiplying   <= 1'b0;
      product_valid <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      if (load_operands) begin
        term        <= 2'd0;
        multiplying <= 1'b1;
      end else if (multiplying) begin
        term        <= term + 2'd1;
        multiplying <= term != 2'd3;
      end
      product_valid <= multiplying;
      product_last  <= multiplying & last_operand & (term == 2'd3);
    end
  end

  // ==========================================================================
  // Complex product
  // ==========================================================================

  logic operand_clk;
  logic product_clk;

  iqmc_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (load_operands | rst),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  iqmc_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (multiplying | rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  logic [31:0] ref_down;
  logic [31:0] ref_up;
  logic [31:0] obs_down;
  logic [31:0] obs_up;

  always_ff @(posedge operand_clk) begin
    ref_down <= chan_ref_down;
    ref_up   <= chan_ref_up;
    obs_down <= chan_obs_down;
    obs_up   <= chan_obs_up;
  end

  // Terms 0 to 3 are O+ R+*, O- R+, O+ R- and O- R-*.
  logic [31:0]        obs_operand;
  logic [31:0]        ref_operand;
  logic               conjugate;
  logic signed [15:0] obs_i;
  logic signed [15:0] obs_q;
  logic signed [15:0] ref_i;
  logic signed [15:0] ref_q;
  logic [32:0]        total_i;
  logic [32:0]        total_q;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;

  assign obs_operand = term[0] ? obs_up : obs_down;
  assign ref_operand = term[1] ? ref_up : ref_down;
  assign conjugate   = ~(term[0] ^ term[1]);
  assign obs_i       = obs_operand[31:16];
  assign obs_q       = obs_operand[15:0];
  assign ref_i       = ref_operand[31:16];
  assign ref_q       = ref_operand[15:0];

  // I is ii + qq in a conjugate term and ii - qq otherwise
  iqmc_product_sum #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .TERMS   (2)
  ) u_product_i (
    .a      ({obs_q, obs_i}),
    .b      ({ref_q, ref_i}),
    .negate ({~conjugate, 1'b0}),
    .total  (total_i)
  );

  // Q is qi - iq in a conjugate term and qi + iq otherwise
  iqmc_product_sum #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .TERMS   (2)
  ) u_product_q (
    .a      ({obs_i, obs_q}),
    .b      ({ref_q, ref_i}),
    .negate ({conjugate, 1'b0}),
    .total  (total_q)
  );

  // The decimated samples stay within 23,170 in magnitude, so every sum
  // fits in 32 bits and its top bit is dropped.
  always_ff @(posedge product_clk) begin
    product_i <= total_i[31:0];
    product_q <= total_q[31:0];
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // The four sums rotate through one adder per part. Each accumulation
  // step adds to the head and moves it to the tail, so after four steps
  // the order is restored. The sums start at 2^11, the rounding constant
  // of the final shift by 12.
  logic accumulate_clk;

  iqmc_clock_gate u_gate_accumulate (
    .clk         (clk),
    .enable      (pass_start | product_valid | finishing | rst),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  localparam logic signed [39:0] ROUND = 40'sd2048;

  logic signed [39:0] sum_i [4];
  logic signed [39:0] sum_q [4];
  logic        [1:0]  read_carrier;
  logic        [255:0] live_word;
  logic        [63:0]  old_part;
  logic signed [39:0] head_i;
  logic signed [39:0] head_q;
  logic signed [39:0] addend_i;
  logic signed [39:0] addend_q;

  assign live_word = live_rdata[256 * read_carrier +: 256];
  assign old_part  = pass_accumulate ? live_word[64 * finish_step +: 64] : 64'd0;

  // At the end of a pass each part becomes (v + 2^11) >>> 12, plus the
  // old word in accumulate mode. A pass stays below 2^37 before the shift
  // and 16 captures below 2^30 after it, so no result saturates.
  always_comb begin
    if (finishing) begin
      head_i   = sum_i[0] >>> 12;
      head_q   = sum_q[0] >>> 12;
      addend_i = 40'($signed(old_part[63:32]));
      addend_q = 40'($signed(old_part[31:0]));
    end else begin
      head_i   = sum_i[0];
      head_q   = sum_q[0];
      addend_i = 40'(product_i);
      addend_q = 40'(product_q);
    end
  end

  always_ff @(posedge accumulate_clk) begin
    if (pass_start) begin
      for (int k = 0; k < 4; k++) begin
        sum_i[k] <= ROUND;
        sum_q[k] <= ROUND;
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        sum_i[k] <= sum_i[k + 1];
        sum_q[k] <= sum_q[k + 1];
      end
      sum_i[3] <= head_i + addend_i;
      sum_q[3] <= head_q + addend_q;
    end
  end

  // sum k of a live word in bits 64k+63 to 64k, I above Q
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      live_wdata[64 * k +: 64] = {sum_i[k][31:0], sum_q[k][31:0]};
    end
  end

  // ==========================================================================
  // Freeze copy
  // ==========================================================================

  logic       copying;
  logic [1:0] copy_carrier;
  logic [5:0] copy_lag;
  logic       copy_issue;
  logic       copy_next;
  logic       copy_final;
  logic       read_copy;
  logic       read_final;
  logic       write_final;

  // A LAST below FIRST is taken as FIRST, so a carrier ends at the first
  // lag at or beyond copy_last.
  assign copy_issue = copying & copy_carriers[copy_carrier];
  assign copy_next  = ~copy_issue | (copy_lag >= copy_last);
  assign copy_final = copying & copy_next & (copy_carrier == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      copying      <= 1'b0;
      copy_carrier <= 2'd0;
      copy_lag     <= 6'd0;
    end else if (copy_start) begin
      copying      <= 1'b1;
      copy_carrier <= 2'd0;
      copy_lag     <= copy_first;
    end else if (copying) begin
      if (copy_next) begin
        copying      <= ~copy_final;
        copy_carrier <= copy_carrier + 2'd1;
        copy_lag     <= copy_first;
      end else begin
        copy_lag <= copy_lag + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Live SRAM ports
  // ==========================================================================

  logic [1:0] port_carrier;
  logic       issue_read;
  logic       issue_write;

  assign issue_read  = (pass_state == RUN) & product_valid & product_last & pass_accumulate;
  assign issue_write = finishing & (finish_step == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      live_ce      <= 4'd0;
      live_we      <= 1'b0;
      live_addr    <= 6'd0;
      port_carrier <= 2'd0;
      read_copy    <= 1'b0;
      read_final   <= 1'b0;
    end else begin
      if (copy_issue) begin
        live_ce <= 4'b0001 << copy_carrier;
      end else if (issue_read || issue_write) begin
        live_ce <= 4'b0001 << pass_carrier;
      end else begin
        live_ce <= 4'd0;
      end
      live_we      <= issue_write;
      live_addr    <= copying ? copy_lag : pass_lag;
      port_carrier <= copying ? copy_carrier : pass_carrier;
      read_copy    <= copy_issue;
      read_final   <= copy_final;
    end
  end

  // ==========================================================================
  // Frozen SRAM ports
  // ==========================================================================

  // The frozen write follows its live read by one cycle and takes the
  // read data straight from the live macro.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_carrier <= 2'd0;
      frozen_we    <= 4'd0;
      frozen_addr  <= 6'd0;
      write_final  <= 1'b0;
      copy_done    <= 1'b0;
    end else begin
      read_carrier <= port_carrier;
      frozen_we    <= read_copy ? 4'b0001 << port_carrier : 4'd0;
      frozen_addr  <= live_addr;
      write_final  <= read_final;
      copy_done    <= write_final;
    end
  end

  assign frozen_wdata = live_word;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  pass_copy_overlap : assert property (@(posedge clk) disable iff (rst)
    !(copying && pass_state != IDLE))
    else $error("correlator freeze copy met a pass");

  product_range : assert property (@(posedge clk) disable iff (rst || scan_en)
    !multiplying || (total_i[32] == total_i[31] && total_q[32] == total_q[31]))
    else $error("correlator product sum outside 32 bits");

  sample_spacing : assert property (@(posedge clk) disable iff (rst)
    !load_operands || !multiplying || term == 2'd3)
    else $error("correlator sample arrived within four clk_qtr cycles");

endmodule
