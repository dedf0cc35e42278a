// ============================================================================
// iqmc_merge.sv    Image response, tap projection and shadow taps
// ============================================================================

module iqmc_merge #(
  parameter int NUM_TAPS = 4
) (
  input  logic                     clk,
  input  logic                     rst,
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
  localparam int TAP_BITS    = $clog2(NUM_TAPS);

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
    MERGE_ENTRY   = 3'd1,
    MERGE_STEP    = 3'd2,
    MERGE_UPDATE  = 3'd3,
    MERGE_COMMIT  = 3'd4
  } merge_t;

  // Steps of one {carrier, lag} entry
  localparam logic [3:0] STEP_LATCH = 4'd0;
  localparam logic [3:0] STEP_HIGH  = 4'd1;
  localparam logic [3:0] STEP_LOW   = 4'd2;
  localparam logic [3:0] STEP_ADD   = 4'd3;
  localparam logic [3:0] STEP_ROUND = 4'd4;
  localparam logic [3:0] STEP_TAP   = 4'd5;
  localparam logic [3:0] STEP_LAST  = 4'(5 + NUM_TAPS);

  merge_t      merge;
  logic [3:0]  step;
  logic [1:0]  carrier;
  logic [5:0]  lag;
  logic [2:0]  tap;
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

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  logic [1:0]  source;
  logic        partner;
  logic signed [31:0] h_i;
  logic signed [31:0] h_q;
  logic [63:0] basis_word;
  logic [16:0] recip;

  assign partner     = merge_partners[carrier];
  assign source      = partner ? merge_pass_of[2*carrier +: 2] : carrier;
  assign recip       = recip_table[lag];

  // S1 of a pass carrier, S2 of its pass carrier for a partner
  always_ff @(posedge clk) begin
    if (merge == MERGE_STEP && step == STEP_LATCH) begin
      if (partner) begin
        h_i <= frozen_sram_rdata[256*source + 160 +: 32];
        h_q <= frozen_sram_rdata[256*source + 128 +: 32];
      end else begin
        h_i <= frozen_sram_rdata[256*source + 96 +: 32];
        h_q <= frozen_sram_rdata[256*source + 64 +: 32];
      end
      basis_word <= basis_sram_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Shared multipliers
  // --------------------------------------------------------------------------

  // Two 18x18 products per cycle serve the response (h split into a signed
  // high half and an unsigned low half) and every tap of the projection.
  logic signed [17:0] multiplier_i;
  logic signed [17:0] multiplier_q;
  logic signed [17:0] multiplicand;
  logic signed [35:0] product_i;
  logic signed [35:0] product_q;
  logic signed [15:0] r_i;
  logic signed [15:0] r_q;
  logic signed [FIELD_WIDTH-1:0] basis_field;
  logic [3:0]  tap_step;

  assign tap_step = step - STEP_TAP;

  always_comb begin
    basis_field = '0;
    for (int k = 0; k < NUM_TAPS; k++) begin
      if (tap_step == 4'(k)) begin
        basis_field = basis_word[FIELD_WIDTH*k +: FIELD_WIDTH];
      end
    end
  end

  always_comb begin
    if (step == STEP_HIGH) begin
      multiplier_i = 18'(signed'(h_i[31:16]));
      multiplier_q = 18'(signed'(h_q[31:16]));
      multiplicand = 18'(recip);
    end else if (step == STEP_LOW) begin
      multiplier_i = {2'b00, h_i[15:0]};
      multiplier_q = {2'b00, h_q[15:0]};
      multiplicand = 18'(recip);
    end else begin
      multiplier_i = 18'(r_i);
      multiplier_q = 18'(r_q);
      multiplicand = 18'(basis_field);
    end
  end

  always_ff @(posedge clk) begin
    product_i <= multiplier_i * multiplicand;
    product_q <= multiplier_q * multiplicand;
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  localparam logic signed [49:0] RESPONSE_HALF = 50'sd1 <<< 22;

  logic signed [49:0] sum_i;
  logic signed [49:0] sum_q;
  logic signed [49:0] rounded_i;
  logic signed [49:0] rounded_q;

  assign rounded_i = (sum_i + RESPONSE_HALF) >>> 23;
  assign rounded_q = (sum_q + RESPONSE_HALF) >>> 23;

  function automatic logic signed [15:0] saturate16(input logic signed [49:0] value);
    if (value > 50'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -50'sd32768) begin
      return -16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (merge == MERGE_STEP) begin
      if (step == STEP_LOW) begin
        sum_i <= 50'(product_i) <<< 16;
        sum_q <= 50'(product_q) <<< 16;
      end
      if (step == STEP_ADD) begin
        sum_i <= sum_i + 50'(product_i);
        sum_q <= sum_q + 50'(product_q);
      end
      if (step == STEP_ROUND) begin
        r_i <= saturate16(rounded_i);
        r_q <= saturate16(rounded_q);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Step-size update
  // --------------------------------------------------------------------------

  logic signed [39:0] g_i [NUM_TAPS];
  logic signed [39:0] g_q [NUM_TAPS];
  logic [4:0]  shift;
  logic signed [40:0] half_step;
  logic signed [40:0] g_tap_i;
  logic signed [40:0] g_tap_q;
  logic signed [40:0] change_i;
  logic signed [40:0] change_q;
  logic signed [40:0] difference_i;
  logic signed [40:0] difference_q;
  logic signed [15:0] updated_i;
  logic signed [15:0] updated_q;
  logic signed [15:0] tap_now_i;
  logic signed [15:0] tap_now_q;

  assign shift     = 5'(FIELD_WIDTH - 1) + {1'b0, merge_step};
  assign half_step = 41'sd1 <<< (shift - 5'd1);
  assign g_tap_i   = 41'(g_i[tap[TAP_BITS-1:0]]);
  assign g_tap_q   = 41'(g_q[tap[TAP_BITS-1:0]]);
  assign change_i  = (g_tap_i + half_step) >>> shift;
  assign change_q  = (g_tap_q + half_step) >>> shift;
  assign tap_now_i = shadow_taps[32*tap + 16 +: 16];
  assign tap_now_q = shadow_taps[32*tap +: 16];
  assign difference_i = 41'(tap_now_i) - change_i;
  assign difference_q = 41'(tap_now_q) - change_q;
  assign updated_i = saturate16(50'(difference_i));
  assign updated_q = saturate16(50'(difference_q));

  // --------------------------------------------------------------------------
  // Projection sums
  // --------------------------------------------------------------------------

  logic [3:0]  accumulate_step;

  // Product of tap k is ready one step after its operands
  assign accumulate_step = step - STEP_TAP - 4'd1;

  // One adder pair serves every tap, since one tap accumulates per cycle
  logic signed [39:0] g_pick_i;
  logic signed [39:0] g_pick_q;
  logic signed [39:0] g_sum_i;
  logic signed [39:0] g_sum_q;

  always_comb begin
    g_pick_i = g_i[0];
    g_pick_q = g_q[0];
    for (int k = 1; k < NUM_TAPS; k++) begin
      if (accumulate_step == 4'(k)) begin
        g_pick_i = g_i[k];
        g_pick_q = g_q[k];
      end
    end
  end

  assign g_sum_i = g_pick_i + 40'(product_i);
  assign g_sum_q = g_pick_q + 40'(product_q);

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_TAPS; k++) begin
      if (merge_start) begin
        g_i[k] <= 40'sd0;
        g_q[k] <= 40'sd0;
      end else if (merge == MERGE_STEP && step > STEP_TAP && accumulate_step == 4'(k)) begin
        g_i[k] <= g_sum_i;
        g_q[k] <= g_sum_q;
      end else if (merge == MERGE_UPDATE && tap == 3'(k)) begin
        g_i[k] <= 40'(updated_i);
        g_q[k] <= 40'(updated_q);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Merge control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      merge      <= MERGE_IDLE;
      step       <= STEP_LATCH;
      carrier    <= 2'd0;
      lag        <= 6'd0;
      tap        <= 3'd0;
      merge_done <= 1'b0;
    end else begin
      merge_done <= 1'b0;
      if (merge_abort) begin
        merge <= MERGE_IDLE;
      end else begin
        case (merge)
          MERGE_IDLE: begin
            if (merge_start) begin
              carrier <= carrier_first;
              lag     <= merge_lag_first;
              tap     <= 3'd0;
              merge   <= merge_t'((merge_carriers == 4'd0) ? MERGE_UPDATE : MERGE_ENTRY);
            end
          end

          MERGE_ENTRY: begin
            step  <= STEP_LATCH;
            merge <= MERGE_STEP;
          end

          MERGE_STEP: begin
            step <= step + 4'd1;
            if (step == STEP_LAST) begin
              if (entry_last) begin
                merge <= MERGE_UPDATE;
              end else begin
                if (lag == merge_lag_last) begin
                  carrier <= carrier_next;
                  lag     <= merge_lag_first;
                end else begin
                  lag <= lag + 6'd1;
                end
                merge <= MERGE_ENTRY;
              end
            end
          end

          MERGE_UPDATE: begin
            tap <= tap + 3'd1;
            if (tap == 3'(NUM_TAPS - 1)) begin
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

  logic [1:0]  read_carrier;
  logic [255:0] read_word;

  assign read_word = frozen_sram_rdata[256*read_carrier +: 256];

  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_carrier   <= access_addr[10:9];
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
        KIND_FROZEN:   access_rdata <= read_word[32*read_select +: 32];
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

  logic merge_read;
  logic merge_write;

  assign merge_read  = (merge == MERGE_ENTRY) & ~merge_abort;
  assign merge_write = (merge == MERGE_STEP) & (step == STEP_TAP) & ~merge_abort;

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
      frozen_sram_addr       = lag;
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
    basis_sram_addr  = merge_read ? {carrier, lag} : access_addr[8:1];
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

endmodule
