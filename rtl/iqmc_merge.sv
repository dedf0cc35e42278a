// ============================================================================
// iqmc_merge.sv    Image response, tap projection and shadow taps
// ============================================================================

module iqmc_merge #(
  parameter int NUM_TAPS = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     merge_start,
  input  logic                     merge_abort,
  input  logic [3:0]               merge_carriers,
  input  logic [3:0]               merge_partners,
  input  logic [7:0]               merge_pass_of,
  input  logic [5:0]               merge_lag_first,
  input  logic [5:0]               merge_lag_last,
  input  logic [3:0]               merge_step,
  output logic                     merge_done,
  input  logic                     load_start,
  output logic                     load_done,
  input  logic                     estimate_busy,
  input  logic [2:0]               estimate_phase,
  input  logic [3:0]               frozen_we,
  input  logic [5:0]               frozen_addr,
  input  logic [255:0]             frozen_wdata,
  output logic [3:0]               frozen_sram_ce,
  output logic [3:0]               frozen_sram_we,
  output logic [5:0]               frozen_sram_addr,
  output logic [255:0]             frozen_sram_wdata,
  input  logic [1023:0]            frozen_sram_rdata,
  output logic                     response_sram_ce,
  output logic                     response_sram_we,
  output logic [7:0]               response_sram_addr,
  output logic [31:0]              response_sram_wdata,
  input  logic [31:0]              response_sram_rdata,
  output logic                     basis_sram_ce,
  output logic                     basis_sram_we,
  output logic [7:0]               basis_sram_addr,
  output logic [63:0]              basis_sram_wdata,
  input  logic [63:0]              basis_sram_rdata,
  output logic [NUM_TAPS*32-1:0]   shadow_taps,
  output logic [31:0]              shadow_dc,
  output logic                     load_req,
  input  logic                     load_ack,
  output logic                     load_pending,
  input  logic                     access_valid,
  input  logic                     access_write,
  input  logic [15:0]              access_addr,
  input  logic [63:0]              access_wdata,
  output logic                     access_done,
  output logic [2:0]               access_status,
  output logic [31:0]              access_rdata
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int FIELD_WIDTH = (NUM_TAPS <= 4) ? 16 : ((NUM_TAPS == 5) ? 12 : 10);

  localparam logic [2:0] STATUS_OK   = 3'd0;
  localparam logic [2:0] STATUS_BUSY = 3'd2;

  function automatic logic [16:0] recip_of(input int lag);
    return 17'(((1 << 24) + (128 - lag)) / (2 * (128 - lag)));
  endfunction

  logic [16:0] recip_table [64];

  for (genvar lag = 0; lag < 64; lag++) begin : g_recip
    assign recip_table[lag] = recip_of(lag);
  end

  // --------------------------------------------------------------------------
  // Merge sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    MERGE_IDLE    = 3'd0,
    MERGE_LATCH   = 3'd1,
    MERGE_STEP    = 3'd2,
    MERGE_UPDATE  = 3'd3,
    MERGE_COMMIT  = 3'd4,
    MERGE_DRAIN   = 3'd5
  } merge_t;

  // Product slots of one {carrier, lag} entry
  localparam logic [3:0] STEP_I_HIGH  = 4'd0;
  localparam logic [3:0] STEP_I_LOW   = 4'd1;
  localparam logic [3:0] STEP_Q_HIGH  = 4'd2;
  localparam logic [3:0] STEP_Q_LOW   = 4'd3;
  localparam logic [3:0] STEP_PROJECT = 4'd4;
  localparam logic [3:0] STEP_WRITE   = 4'd6;
  localparam logic [3:0] STEP_READ    = 4'(2 + 2 * NUM_TAPS);
  localparam logic [3:0] STEP_LAST    = 4'(3 + 2 * NUM_TAPS);

  merge_t      merge;
  logic [3:0]  step;
  logic [1:0]  carrier;
  logic [5:0]  lag;
  logic        final_entry;
  logic        entry_last;
  logic        carrier_more;
  logic [1:0]  carrier_next;
  logic [1:0]  carrier_first;
  logic [3:0]  carriers_after;

  always_comb begin
    carriers_after = 4'd0;
    for (int c = 0; c < 4; c++) begin
      carriers_after[c] = merge_carriers[c] & (c > int'(carrier));
    end
  end

  always_comb begin
    carrier_next  = 2'd0;
    carrier_first = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (carriers_after[c]) begin
        carrier_next = 2'(c);
      end
      if (merge_carriers[c]) begin
        carrier_first = 2'(c);
      end
    end
  end

  assign carrier_more = carriers_after != 4'd0;
  assign entry_last   = (lag == merge_lag_last) & ~carrier_more;

  // Slot of a projection product or a tap update, I taps first
  logic [3:0]  slot;
  logic        quadrature;
  logic [3:0]  slot_tap;

  assign slot       = step - STEP_PROJECT;
  assign quadrature = slot >= 4'(NUM_TAPS);
  assign slot_tap   = quadrature ? slot - 4'(NUM_TAPS) : slot;

  // --------------------------------------------------------------------------
  // Merge register gate
  // --------------------------------------------------------------------------

  // The ring reaches none of the gated registers, so the enable needs no
  // ring request term.
  logic arithmetic_enable;
  logic arithmetic_clk;

  assign arithmetic_enable = merge_start | (merge != MERGE_IDLE) | rst;

  iqmc_clock_gate u_gate_arithmetic (
    .clk         (clk),
    .enable      (arithmetic_enable),
    .test_enable (scan_en),
    .gated_clk   (arithmetic_clk)
  );

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  logic [1:0]  entry_carrier;
  logic [5:0]  entry_lag;
  logic [1:0]  source;
  logic        partner;
  logic signed [31:0] h_i;
  logic signed [31:0] h_q;
  logic [63:0] basis_word;
  logic [16:0] recip;
  logic        operand_load;
  logic [1:0]  frozen_carrier;
  logic [255:0] frozen_word;

  // The first read goes out with merge_start, before carrier and lag are
  // loaded.
  assign entry_carrier = (merge == MERGE_IDLE) ? carrier_first : carrier;
  assign entry_lag     = (merge == MERGE_IDLE) ? merge_lag_first : lag;

  assign partner     = merge_partners[carrier];
  assign source      = merge_partners[entry_carrier] ? merge_pass_of[2*entry_carrier +: 2] : entry_carrier;
  assign recip       = recip_table[lag];

  // One word select serves the merge and the ring, since they never read
  // the frozen macros in the same estimate phase.
  assign frozen_word = frozen_sram_rdata[256*frozen_carrier +: 256];

  // S1 of a pass carrier, S2 of its pass carrier for a partner
  always_ff @(posedge arithmetic_clk) begin
    if (operand_load) begin
      if (partner) begin
        h_i <= frozen_word[160 +: 32];
        h_q <= frozen_word[128 +: 32];
      end else begin
        h_i <= frozen_word[96 +: 32];
        h_q <= frozen_word[64 +: 32];
      end
      basis_word <= basis_sram_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Shared multiplier
  // --------------------------------------------------------------------------

  // One 18x18 product per cycle serves I and Q in turn: the response (h
  // split into a signed high half and an unsigned low half), then every
  // tap of the projection.
  logic signed [17:0] multiplier;
  logic signed [17:0] multiplicand;
  logic        [35:0] product_total;
  logic signed [35:0] product;
  logic signed [15:0] r_i;
  logic signed [15:0] r_q;
  logic signed [FIELD_WIDTH-1:0] basis_field;

  always_comb begin
    basis_field = '0;
    for (int k = 0; k < NUM_TAPS; k++) begin
      if (slot_tap == 4'(k)) begin
        basis_field = basis_word[FIELD_WIDTH*k +: FIELD_WIDTH];
      end
    end
  end

  always_comb begin
    case (step)
      STEP_I_HIGH: multiplier = 18'(signed'(h_i[31:16]));
      STEP_I_LOW:  multiplier = {2'b00, h_i[15:0]};
      STEP_Q_HIGH: multiplier = 18'(signed'(h_q[31:16]));
      STEP_Q_LOW:  multiplier = {2'b00, h_q[15:0]};
      default:     multiplier = quadrature ? 18'(r_q) : 18'(r_i);
    endcase
  end

  assign multiplicand = (step < STEP_PROJECT) ? 18'(recip) : 18'(basis_field);

  iqmc_product_sum #(
    .A_WIDTH (18),
    .B_WIDTH (18),
    .TERMS   (1)
  ) u_product (
    .a      (multiplier),
    .b      (multiplicand),
    .negate (1'b0),
    .total  (product_total)
  );

  // Loaded on every open gate edge, and read only in the slot after its
  // operands
  always_ff @(posedge arithmetic_clk) begin
    product <= product_total;
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  localparam logic signed [49:0] RESPONSE_HALF = 50'sd1 <<< 22;

  logic signed [49:0] sum_i;
  logic signed [49:0] sum_q;
  logic signed [49:0] sum_pick;
  logic signed [49:0] sum_next;
  logic signed [49:0] rounded;
  logic        sum_i_load;
  logic        sum_q_load;
  logic        r_i_load;
  logic        r_q_load;

  function automatic logic signed [15:0] saturate16(input logic signed [49:0] value);
    if (value > 50'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -50'sd32768) begin
      return -16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // The product of a slot is in the register during the next slot
  assign sum_i_load = (merge == MERGE_STEP) & ((step == STEP_I_HIGH + 4'd1) | (step == STEP_I_LOW + 4'd1));
  assign sum_q_load = (merge == MERGE_STEP) & ((step == STEP_Q_HIGH + 4'd1) | (step == STEP_Q_LOW + 4'd1));
  assign r_i_load   = (merge == MERGE_STEP) & (step == STEP_I_LOW + 4'd2);
  assign r_q_load   = (merge == MERGE_STEP) & (step == STEP_Q_LOW + 4'd2);

  // One adder and one rounding serve I in slots 2 and 3, Q in slots 4 and 5
  assign sum_pick = step[2] ? sum_q : sum_i;
  assign sum_next = step[0] ? (50'(product) <<< 16) : (sum_pick + 50'(product));
  assign rounded  = (sum_pick + RESPONSE_HALF) >>> 23;

  always_ff @(posedge arithmetic_clk) begin
    if (sum_i_load) begin
      sum_i <= sum_next;
    end
    if (sum_q_load) begin
      sum_q <= sum_next;
    end
    if (r_i_load) begin
      r_i <= saturate16(rounded);
    end
    if (r_q_load) begin
      r_q <= saturate16(rounded);
    end
  end

  // --------------------------------------------------------------------------
  // Step-size update
  // --------------------------------------------------------------------------

  localparam int SCALED_WIDTH = 42 - FIELD_WIDTH;

  logic signed [39:0] g_i [NUM_TAPS];
  logic signed [39:0] g_q [NUM_TAPS];
  logic signed [SCALED_WIDTH-1:0] scaled;
  logic signed [SCALED_WIDTH-1:0] change_floor;
  logic        change_round;
  logic signed [SCALED_WIDTH-1:0] difference;
  logic signed [15:0] updated;
  logic signed [15:0] tap_now;

  always_comb begin
    tap_now = '0;
    for (int k = 0; k < NUM_TAPS; k++) begin
      if (slot_tap == 4'(k)) begin
        tap_now = quadrature ? shadow_taps[32*k +: 16] : shadow_taps[32*k + 16 +: 16];
      end
    end
  end

  // (g + 2^(sh-1)) >>> sh equals (z >>> 1) + z[0] for z = g >>> (sh-1), so
  // the update takes one shift and one adder.
  assign scaled       = SCALED_WIDTH'(g_i[0] >>> (FIELD_WIDTH - 2)) >>> merge_step;
  assign change_floor = scaled >>> 1;
  assign change_round = ~scaled[0];
  assign difference   = SCALED_WIDTH'(tap_now) + ~change_floor + SCALED_WIDTH'(change_round);
  assign updated      = saturate16(50'(difference));

  // --------------------------------------------------------------------------
  // Projection sums
  // --------------------------------------------------------------------------

  // The sums form one ring, g_i(0) first and g_q(NUM_TAPS-1) last, that
  // turns once per entry and once in the update, so g_i(0) always holds the
  // sum of the current slot and the adder needs no select.
  logic        accumulate;
  logic        rotate;
  logic signed [39:0] g_sum;
  logic signed [39:0] g_next;

  assign rotate = accumulate | (merge == MERGE_UPDATE);
  assign g_sum  = g_i[0] + 40'(product);
  assign g_next = (merge == MERGE_UPDATE) ? 40'(updated) : g_sum;

  always_ff @(posedge arithmetic_clk) begin
    for (int k = 0; k < NUM_TAPS; k++) begin
      if (merge_start) begin
        g_i[k] <= 40'sd0;
        g_q[k] <= 40'sd0;
      end else if (rotate) begin
        g_i[k] <= (k == NUM_TAPS - 1) ? g_q[0] : g_i[(k + 1) % NUM_TAPS];
        g_q[k] <= (k == NUM_TAPS - 1) ? g_next : g_q[(k + 1) % NUM_TAPS];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Merge control
  // --------------------------------------------------------------------------

  logic merge_read;
  logic merge_write;

  assign merge_read  = ~merge_abort & ((merge == MERGE_IDLE & merge_start & merge_carriers != 4'd0)
                                     | (merge == MERGE_STEP & step == STEP_READ & ~final_entry));
  assign merge_write = (merge == MERGE_STEP) & (step == STEP_WRITE) & ~merge_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_load <= 1'b0;
      accumulate   <= 1'b0;
    end else begin
      operand_load <= merge_read;
      accumulate   <= (merge == MERGE_STEP) & (step >= STEP_PROJECT) & ~merge_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge       <= MERGE_IDLE;
      step        <= STEP_I_HIGH;
      carrier     <= 2'd0;
      lag         <= 6'd0;
      final_entry <= 1'b0;
      merge_done  <= 1'b0;
    end else begin
      merge_done <= 1'b0;
      if (merge_abort) begin
        merge <= MERGE_IDLE;
      end else begin
        case (merge)
          MERGE_IDLE: begin
            if (merge_start) begin
              carrier     <= carrier_first;
              lag         <= merge_lag_first;
              final_entry <= 1'b0;
              step        <= STEP_PROJECT;
              merge       <= merge_t'((merge_carriers == 4'd0) ? MERGE_UPDATE : MERGE_LATCH);
            end
          end

          MERGE_LATCH: begin
            step  <= STEP_I_HIGH;
            merge <= MERGE_STEP;
          end

          // The next entry is read during the last two slots of this one
          MERGE_STEP: begin
            step <= step + 4'd1;
            if (step == STEP_WRITE) begin
              if (entry_last) begin
                final_entry <= 1'b1;
              end else if (lag == merge_lag_last) begin
                carrier <= carrier_next;
                lag     <= merge_lag_first;
              end else begin
                lag <= lag + 6'd1;
              end
            end
            if (step == STEP_LAST) begin
              if (final_entry) begin
                merge <= MERGE_DRAIN;
              end else begin
                step <= STEP_I_HIGH;
              end
            end
          end

          MERGE_DRAIN: begin
            step  <= STEP_PROJECT;
            merge <= MERGE_UPDATE;
          end

          MERGE_UPDATE: begin
            step <= step + 4'd1;
            if (step == STEP_LAST) begin
              merge <= MERGE_COMMIT;
            end
          end

          MERGE_COMMIT: begin
            merge_done <= 1'b1;
            merge      <= MERGE_IDLE;
          end

          default: merge <= MERGE_IDLE;
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring access
  // --------------------------------------------------------------------------

  logic is_tap;
  logic is_dc;
  logic is_tap_load;
  logic is_response;
  logic is_basis;
  logic is_frozen;
  logic refuse;
  logic tap_locked;
  logic [2:0] access_tap;

  assign is_tap      = access_addr[15:3] == 13'h0004;
  assign is_dc       = access_addr == 16'h0028;
  assign is_tap_load = access_addr == 16'h0029;
  assign is_response = access_addr[15:8] == 8'h10;
  assign is_basis    = access_addr[15:9] == 7'h10;
  assign is_frozen   = access_addr[15:11] == 5'h08;
  assign access_tap  = access_addr[2:0];
  assign tap_locked  = estimate_busy | load_pending;

  always_comb begin
    refuse = 1'b0;
    if ((is_tap || is_dc || is_tap_load) && access_write && tap_locked) begin
      refuse = 1'b1;
    end
    if ((is_basis || is_response) && estimate_phase == 3'd4) begin
      refuse = 1'b1;
    end
    if (is_frozen && (estimate_phase == 3'd3 || estimate_phase == 3'd4)) begin
      refuse = 1'b1;
    end
  end

  logic ring_go;
  logic ring_frozen_read;
  logic ring_response_read;
  logic ring_basis_read;
  logic ring_basis_write;
  logic ring_load;

  assign ring_go            = access_valid & ~refuse;
  assign ring_frozen_read   = ring_go & is_frozen;
  assign ring_response_read = ring_go & is_response;
  assign ring_basis_read    = ring_go & is_basis & ~access_write;
  assign ring_basis_write   = ring_go & is_basis & access_write & access_addr[0];
  assign ring_load          = ring_go & is_tap_load & access_write & access_wdata[32];

  // Read data is selected one cycle after the SRAM read
  logic        read_pending;
  logic [2:0]  read_select;
  logic [1:0]  read_kind;
  logic [31:0] register_rdata;
  logic        refused;

  localparam logic [1:0] KIND_REGISTER = 2'd0;
  localparam logic [1:0] KIND_FROZEN   = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_BASIS    = 2'd3;

  always_comb begin
    register_rdata = 32'd0;
    if (is_tap) begin
      register_rdata = shadow_taps[32*access_tap +: 32];
    end
    if (is_dc) begin
      register_rdata = shadow_dc;
    end
    if (is_tap_load) begin
      register_rdata[0] = load_pending;
    end
  end

  // Word select follows the frozen read of the previous cycle
  always_ff @(posedge clk) begin
    if (merge_read) begin
      frozen_carrier <= source;
    end else if (ring_frozen_read) begin
      frozen_carrier <= access_addr[10:9];
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_select    <= access_addr[2:0];
      refused        <= refuse;
      if (is_frozen) begin
        read_kind <= KIND_FROZEN;
      end else if (is_response) begin
        read_kind <= KIND_RESPONSE;
      end else if (is_basis) begin
        read_kind <= KIND_BASIS;
      end else begin
        read_kind <= KIND_REGISTER;
      end
      access_rdata <= register_rdata;
    end else if (read_pending) begin
      case (read_kind)
        KIND_FROZEN:   access_rdata <= frozen_word[32*read_select +: 32];
        KIND_RESPONSE: access_rdata <= response_sram_rdata;
        KIND_BASIS:    access_rdata <= read_select[0] ? basis_sram_rdata[63:32] : basis_sram_rdata[31:0];
        default:       ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      access_done  <= 1'b0;
    end else begin
      read_pending <= access_valid;
      access_done  <= read_pending;
    end
  end

  assign access_status = refused ? STATUS_BUSY : STATUS_OK;

  // --------------------------------------------------------------------------
  // Shadow taps and DC term
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_taps <= '0;
      shadow_dc   <= 32'd0;
    end else if (merge == MERGE_COMMIT && !merge_abort) begin
      for (int k = 0; k < NUM_TAPS; k++) begin
        shadow_taps[32*k +: 32] <= {g_i[k][15:0], g_q[k][15:0]};
      end
    end else if (ring_go && access_write && is_tap) begin
      for (int k = 0; k < NUM_TAPS; k++) begin
        if (access_tap == 3'(k)) begin
          shadow_taps[32*k +: 32] <= access_wdata[63:32];
        end
      end
    end else if (ring_go && access_write && is_dc) begin
      shadow_dc <= access_wdata[63:32];
    end
  end

  // --------------------------------------------------------------------------
  // SRAM ports
  // --------------------------------------------------------------------------

  // Freeze writes land only in the freeze phase, and never once an abort
  // is seen.
  logic [3:0] copy_we;

  assign copy_we = frozen_we & {4{(estimate_phase == 3'd3) & ~merge_abort}};

  always_comb begin
    frozen_sram_ce    = copy_we;
    frozen_sram_we    = copy_we;
    frozen_sram_addr  = frozen_addr;
    frozen_sram_wdata = frozen_wdata;
    if (merge_read) begin
      frozen_sram_ce[source] = 1'b1;
      frozen_sram_addr       = entry_lag;
    end else if (ring_frozen_read) begin
      frozen_sram_ce[access_addr[10:9]] = 1'b1;
      frozen_sram_addr                  = access_addr[8:3];
    end
  end

  always_comb begin
    response_sram_ce    = ring_response_read | merge_write;
    response_sram_we    = merge_write;
    response_sram_addr  = merge_write ? {carrier, lag} : access_addr[7:0];
    response_sram_wdata = {r_i, r_q};
  end

  always_comb begin
    basis_sram_ce    = merge_read | ring_basis_read | ring_basis_write;
    basis_sram_we    = ring_basis_write & ~merge_read;
    basis_sram_addr  = merge_read ? {entry_carrier, entry_lag} : access_addr[8:1];
    basis_sram_wdata = access_wdata;
  end

  // --------------------------------------------------------------------------
  // Tap load handshake
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    LOAD_IDLE    = 2'd0,
    LOAD_SETTLE  = 2'd1,
    LOAD_REQUEST = 2'd2,
    LOAD_RELEASE = 2'd3
  } load_t;

  load_t load;
  logic  load_from_estimate;

  always_ff @(posedge clk) begin
    if (rst) begin
      load               <= LOAD_IDLE;
      load_req           <= 1'b0;
      load_done          <= 1'b0;
      load_from_estimate <= 1'b0;
    end else begin
      load_done <= 1'b0;
      case (load)
        LOAD_IDLE: begin
          if (load_start || ring_load) begin
            load_from_estimate <= load_start;
            load               <= LOAD_SETTLE;
          end
        end

        // The shadow has been still for one cycle when the request rises
        LOAD_SETTLE: begin
          load_req <= 1'b1;
          load     <= LOAD_REQUEST;
        end

        LOAD_REQUEST: begin
          if (load_ack) begin
            load_req <= 1'b0;
            load     <= LOAD_RELEASE;
          end
        end

        LOAD_RELEASE: begin
          if (!load_ack) begin
            load_done <= load_from_estimate;
            load      <= LOAD_IDLE;
          end
        end

        default: load <= LOAD_IDLE;
      endcase
    end
  end

  assign load_pending = load != LOAD_IDLE;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst)
                   !load_pending || !(merge == MERGE_COMMIT || (ring_go && access_write && (is_tap || is_dc))))
    else $error("shadow written during a tap load");

  assert property (@(posedge clk) disable iff (rst)
                   !(access_valid && (is_frozen || is_response || is_basis) && !refuse) || !(merge_read || merge_write))
    else $error("ring access met a merge SRAM cycle");

  gated_write_enable : assert property (@(posedge clk) disable iff (rst)
                   !(operand_load || sum_i_load || sum_q_load || r_i_load || r_q_load || rotate || merge_start)
                   || arithmetic_enable)
    else $error("merge register written behind a closed gate");

endmodule
