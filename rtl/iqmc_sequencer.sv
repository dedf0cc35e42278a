// ============================================================================
// iqmc_sequencer.sv    Estimate phases, carrier pairing and pass order
// ============================================================================

module iqmc_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        config_run,
  input  logic [3:0]  config_carrier_en,
  input  logic [5:0]  config_lag_first,
  input  logic [5:0]  config_lag_last,
  input  logic [3:0]  config_captures,
  input  logic [3:0]  config_step,
  input  logic [15:0] config_settle,
  input  logic [7:0]  config_restart_limit,
  input  logic [63:0] config_freq,
  input  logic        config_abort_write,
  output logic        status_busy,
  output logic [2:0]  status_phase,
  output logic        event_done,
  output logic        event_loaded,
  output logic        event_aborted,
  output logic        event_capture_fail,
  output logic [15:0] restarts,
  output logic        capture_arm,
  input  logic        capture_done,
  input  logic [15:0] capture_restarts,
  output logic        pass_start,
  output logic [1:0]  pass_carrier,
  output logic [5:0]  pass_lag,
  output logic [15:0] pass_freq,
  output logic        pass_accumulate,
  input  logic        pass_done,
  output logic        copy_start,
  output logic [3:0]  copy_carriers,
  output logic [5:0]  copy_first,
  output logic [5:0]  copy_last,
  input  logic        copy_done,
  output logic        merge_start,
  output logic        merge_abort,
  output logic [3:0]  merge_carriers,
  output logic [3:0]  merge_partners,
  output logic [7:0]  merge_pass_of,
  output logic [5:0]  merge_lag_first,
  output logic [5:0]  merge_lag_last,
  output logic [3:0]  merge_step,
  input  logic        merge_done,
  output logic        load_start,
  input  logic        load_done
);

  // --------------------------------------------------------------------------
  // States
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    SEQ_IDLE        = 4'd0,
    SEQ_ARM         = 4'd1,
    SEQ_CAPTURE     = 4'd2,
    SEQ_PASS_START  = 4'd3,
    SEQ_PASS_WAIT   = 4'd4,
    SEQ_FREEZE      = 4'd5,
    SEQ_FREEZE_WAIT = 4'd6,
    SEQ_MERGE       = 4'd7,
    SEQ_MERGE_WAIT  = 4'd8,
    SEQ_LOAD        = 4'd9,
    SEQ_LOAD_WAIT   = 4'd10,
    SEQ_SETTLE      = 4'd11,
    SEQ_STOP        = 4'd12,
    SEQ_RESTART     = 4'd13
  } sequence_t;

  sequence_t state;

  // --------------------------------------------------------------------------
  // Mirrored pairs of the live configuration
  // --------------------------------------------------------------------------

  logic [3:0] pair_partner;
  logic [7:0] pair_pass_of;
  logic [3:0] pair_taken;
  logic       pair_found;

  always_comb begin
    pair_partner = 4'd0;
    pair_taken   = 4'd0;
    pair_pass_of = 8'b11_10_01_00;
    pair_found   = 1'b0;
    for (int c = 0; c < 4; c++) begin
      pair_found = 1'b0;
      for (int c2 = 0; c2 < 4; c2++) begin
        if (c2 > c && config_carrier_en[c] && !pair_taken[c] && !pair_found
            && config_carrier_en[c2] && !pair_taken[c2]
            && config_freq[16*c2 +: 16] == 16'(16'd0 - config_freq[16*c +: 16])) begin
          pair_found           = 1'b1;
          pair_taken[c]        = 1'b1;
          pair_taken[c2]       = 1'b1;
          pair_partner[c2]     = 1'b1;
          pair_pass_of[2*c2 +: 2] = 2'(c);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Copy of the configuration for one estimate
  // --------------------------------------------------------------------------

  logic [3:0]  estimate_carriers;
  logic [3:0]  estimate_partners;
  logic [7:0]  estimate_pass_of;
  logic [63:0] estimate_freq;
  logic [5:0]  estimate_first;
  logic [5:0]  estimate_last;
  logic [3:0]  estimate_captures;
  logic [3:0]  estimate_step;
  logic [15:0] estimate_settle;
  logic [7:0]  estimate_limit;
  logic        estimate_begin;

  always_ff @(posedge clk) begin
    if (rst) begin
      estimate_carriers <= 4'd0;
      estimate_partners <= 4'd0;
      estimate_pass_of  <= 8'd0;
      estimate_freq     <= 64'd0;
      estimate_first    <= 6'd0;
      estimate_last     <= 6'd0;
      estimate_captures <= 4'd0;
      estimate_step     <= 4'd0;
      estimate_settle   <= 16'd0;
      estimate_limit    <= 8'd0;
    end else if (estimate_begin) begin
      estimate_carriers <= config_carrier_en;
      estimate_partners <= pair_partner;
      estimate_pass_of  <= pair_pass_of;
      estimate_freq     <= config_freq;
      estimate_first    <= config_lag_first;
      estimate_last     <= (config_lag_last < config_lag_first) ? config_lag_first : config_lag_last;
      estimate_captures <= config_captures;
      estimate_step     <= config_step;
      estimate_settle   <= config_settle;
      estimate_limit    <= config_restart_limit;
    end
  end

  logic [3:0] pass_carriers;

  assign pass_carriers = estimate_carriers & ~estimate_partners;

  assign copy_carriers   = pass_carriers;
  assign copy_first      = estimate_first;
  assign copy_last       = estimate_last;
  assign merge_carriers  = estimate_carriers;
  assign merge_partners  = estimate_partners;
  assign merge_pass_of   = estimate_pass_of;
  assign merge_lag_first = estimate_first;
  assign merge_lag_last  = estimate_last;
  assign merge_step      = estimate_step;

  // --------------------------------------------------------------------------
  // Datapath activity
  // --------------------------------------------------------------------------

  // An abort leaves a pass or a freeze copy running. The next estimate waits
  // for it, because the capture SRAMs must not be armed during a replay.
  logic pass_running;
  logic copy_running;
  logic datapath_quiet;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_running <= 1'b0;
    end else if (pass_start) begin
      pass_running <= 1'b1;
    end else if (pass_done) begin
      pass_running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_running <= 1'b0;
    end else if (copy_start) begin
      copy_running <= 1'b1;
    end else if (copy_done) begin
      copy_running <= 1'b0;
    end
  end

  assign datapath_quiet = ~pass_running & ~copy_running & ~capture_done;

  // --------------------------------------------------------------------------
  // Restart count
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      restarts <= 16'd0;
    end else begin
      restarts <= capture_restarts;
    end
  end

  // The count still shows the previous capture for a few clk_core cycles
  // after arming, so the limit is checked only from the fourth cycle on.
  logic [1:0] arm_age;
  logic       limit_reached;

  always_ff @(posedge clk) begin
    if (rst) begin
      arm_age <= 2'd0;
    end else if (state != SEQ_CAPTURE) begin
      arm_age <= 2'd0;
    end else if (arm_age != 2'd3) begin
      arm_age <= arm_age + 2'd1;
    end
  end

  assign limit_reached = (estimate_limit != 8'd0) & (arm_age == 2'd3)
                       & (restarts >= 16'(estimate_limit));

  // --------------------------------------------------------------------------
  // Phase sequence
  // --------------------------------------------------------------------------

  logic [3:0]  capture_index;
  logic [15:0] settle_count;
  logic        abort;
  logic        last_lag;
  logic [3:0]  carriers_after;
  logic [1:0]  next_carrier;
  logic        more_carriers;

  assign abort       = config_abort_write & (status_phase >= 3'd1) & (status_phase <= 3'd4);
  assign merge_abort = abort;
  assign last_lag = pass_lag == estimate_last;

  always_comb begin
    carriers_after = 4'd0;
    for (int c = 0; c < 4; c++) begin
      carriers_after[c] = pass_carriers[c] & (c > int'(pass_carrier));
    end
  end

  always_comb begin
    next_carrier = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (carriers_after[c]) begin
        next_carrier = 2'(c);
      end
    end
  end

  assign more_carriers = carriers_after != 4'd0;

  logic [1:0] first_carrier;

  always_comb begin
    first_carrier = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (pass_carriers[c]) begin
        first_carrier = 2'(c);
      end
    end
  end

  // After an abort with RUN set, the new estimate is owed whatever RUN does
  // while the aborted pass or copy drains.
  assign estimate_begin = (((state == SEQ_IDLE) | (state == SEQ_SETTLE & settle_count == 16'd0)) & config_run
                        | (state == SEQ_RESTART)) & datapath_quiet;

  always_ff @(posedge clk) begin
    if (rst) begin
      state              <= SEQ_IDLE;
      capture_arm        <= 1'b0;
      capture_index      <= 4'd0;
      pass_start         <= 1'b0;
      pass_carrier       <= 2'd0;
      pass_lag           <= 6'd0;
      pass_accumulate    <= 1'b0;
      copy_start         <= 1'b0;
      merge_start        <= 1'b0;
      load_start         <= 1'b0;
      settle_count       <= 16'd0;
      event_done         <= 1'b0;
      event_loaded       <= 1'b0;
      event_aborted      <= 1'b0;
      event_capture_fail <= 1'b0;
    end else begin
      pass_start         <= 1'b0;
      copy_start         <= 1'b0;
      merge_start        <= 1'b0;
      load_start         <= 1'b0;
      event_done         <= 1'b0;
      event_loaded       <= 1'b0;
      event_aborted      <= 1'b0;
      event_capture_fail <= 1'b0;

      if (abort) begin
        state         <= sequence_t'(config_run ? SEQ_RESTART : SEQ_IDLE);
        capture_arm   <= 1'b0;
        event_aborted <= 1'b1;
      end else begin
        case (state)
          SEQ_IDLE, SEQ_RESTART: begin
            if (estimate_begin) begin
              capture_index <= 4'd0;
              state         <= SEQ_ARM;
            end
          end

          SEQ_ARM: begin
            if (!capture_done) begin
              capture_arm <= 1'b1;
              state       <= SEQ_CAPTURE;
            end
          end

          SEQ_CAPTURE: begin
            if (limit_reached) begin
              capture_arm        <= 1'b0;
              event_capture_fail <= 1'b1;
              state              <= SEQ_STOP;
            end else if (capture_done) begin
              capture_arm     <= 1'b0;
              pass_carrier    <= first_carrier;
              pass_lag        <= estimate_first;
              pass_accumulate <= capture_index != 4'd0;
              state           <= SEQ_PASS_START;
            end
          end

          SEQ_PASS_START: begin
            if (pass_carriers == 4'd0) begin
              state <= SEQ_PASS_WAIT;
            end else begin
              pass_start <= 1'b1;
              state      <= SEQ_PASS_WAIT;
            end
          end

          SEQ_PASS_WAIT: begin
            if (pass_carriers == 4'd0 || pass_done) begin
              if (pass_carriers != 4'd0 && !last_lag) begin
                pass_lag <= pass_lag + 6'd1;
                state    <= SEQ_PASS_START;
              end else if (pass_carriers != 4'd0 && more_carriers) begin
                pass_carrier <= next_carrier;
                pass_lag     <= estimate_first;
                state        <= SEQ_PASS_START;
              end else if (capture_index != estimate_captures) begin
                capture_index <= capture_index + 4'd1;
                state         <= SEQ_ARM;
              end else begin
                state <= SEQ_FREEZE;
              end
            end
          end

          SEQ_FREEZE: begin
            if (pass_carriers == 4'd0) begin
              state <= SEQ_MERGE;
            end else begin
              copy_start <= 1'b1;
              state      <= SEQ_FREEZE_WAIT;
            end
          end

          SEQ_FREEZE_WAIT: begin
            if (copy_done) begin
              state <= SEQ_MERGE;
            end
          end

          SEQ_MERGE: begin
            merge_start <= 1'b1;
            state       <= SEQ_MERGE_WAIT;
          end

          SEQ_MERGE_WAIT: begin
            if (merge_done) begin
              state <= SEQ_LOAD;
            end
          end

          SEQ_LOAD: begin
            load_start <= 1'b1;
            state      <= SEQ_LOAD_WAIT;
          end

          SEQ_LOAD_WAIT: begin
            if (load_done) begin
              event_loaded <= 1'b1;
              settle_count <= estimate_settle;
              state        <= SEQ_SETTLE;
            end
          end

          SEQ_SETTLE: begin
            if (settle_count != 16'd0) begin
              settle_count <= settle_count - 16'd1;
            end else begin
              event_done <= 1'b1;
              if (estimate_begin) begin
                capture_index <= 4'd0;
                state         <= SEQ_ARM;
              end else begin
                state <= SEQ_IDLE;
              end
            end
          end

          SEQ_STOP: begin
            state <= SEQ_IDLE;
          end

          default: state <= SEQ_IDLE;
        endcase
      end
    end
  end

  assign pass_freq = estimate_freq[16*pass_carrier +: 16];

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_comb begin
    case (state)
      SEQ_ARM, SEQ_CAPTURE:                             status_phase = 3'd1;
      SEQ_PASS_START, SEQ_PASS_WAIT:                    status_phase = 3'd2;
      SEQ_FREEZE, SEQ_FREEZE_WAIT:                      status_phase = 3'd3;
      SEQ_MERGE, SEQ_MERGE_WAIT:                        status_phase = 3'd4;
      SEQ_LOAD, SEQ_LOAD_WAIT:                          status_phase = 3'd5;
      SEQ_SETTLE:                                       status_phase = 3'd6;
      default:                                          status_phase = 3'd0;
    endcase
  end

  assign status_busy = (state != SEQ_IDLE) & (state != SEQ_STOP);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst) !pass_start || !pass_running)
    else $error("pass started while the datapath is busy");

  assert property (@(posedge clk) disable iff (rst) !capture_arm || !pass_running)
    else $error("capture armed during a replay");

endmodule
