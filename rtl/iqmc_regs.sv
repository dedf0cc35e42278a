// ============================================================================
// iqmc_regs.sv    Register map and qtr end of the ring handshake
// ============================================================================

module iqmc_regs #(
  parameter int NUM_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_handshake,
  input  logic        rst_ring,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [2:0]  ack_status,
  output logic [31:0] ack_rdata,
  output logic        store_toggle,
  input  logic        basis_sram_we,
  output logic        config_run,
  output logic [3:0]  config_carrier_en,
  output logic [5:0]  config_lag_first,
  output logic [5:0]  config_lag_last,
  output logic [3:0]  config_captures,
  output logic [3:0]  config_step,
  output logic [15:0] config_settle,
  output logic [7:0]  config_restart_limit,
  output logic [63:0] config_freq,
  output logic        config_abort_write,
  input  logic        status_busy,
  input  logic [2:0]  status_phase,
  input  logic        load_pending,
  input  logic [15:0] capture_restarts,
  input  logic        event_done,
  input  logic        event_loaded,
  input  logic        event_aborted,
  input  logic        event_capture_fail,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [63:0] access_wdata,
  input  logic        access_done,
  input  logic [2:0]  access_status,
  input  logic [31:0] access_rdata
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [2:0]  STATUS_OK   = 3'd0;
  localparam logic [2:0]  STATUS_ADDR = 3'd1;
  localparam logic [31:0] ID_VALUE    = 32'h4951_4D43;
  localparam int          FIELD_WIDTH = (NUM_TAPS <= 4) ? 16 : ((NUM_TAPS == 5) ? 12 : 10);

  // F = 16 does not fit PARAMS[7:4], so the field takes bit 8 as its MSB.
  localparam logic [31:0] PARAMS_VALUE = {23'd0, 5'(FIELD_WIDTH), 4'(NUM_TAPS)};

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    ACCESS_IDLE   = 2'd0,
    ACCESS_DECODE = 2'd1,
    ACCESS_MERGE  = 2'd2,
    ACCESS_ACK    = 2'd3
  } access_t;

  access_t     access;
  logic        req_sync;
  logic        req_seen;
  logic        local_write;
  logic [15:0] local_addr;
  logic [31:0] local_wdata;

  iqmc_sync_bit u_sync_req (
    .clk   (clk),
    .rst_n (~rst_handshake),
    .d     (req_toggle),
    .q     (req_sync)
  );

  // Ring address, data and write bit have been stable since well before the
  // toggle, so they are taken on the edge after it is seen.
  always_ff @(posedge clk) begin
    if (access == ACCESS_IDLE && req_sync != req_seen) begin
      local_write <= req_write;
      local_addr  <= req_addr;
      local_wdata <= req_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic is_id;
  logic is_params;
  logic is_ctrl;
  logic is_status;
  logic is_events;
  logic is_counts;
  logic is_carrier_en;
  logic is_lags;
  logic is_captures;
  logic is_step;
  logic is_settle;
  logic is_restart_limit;
  logic is_freq;
  logic is_tap;
  logic is_dc;
  logic is_tap_load;
  logic is_response;
  logic is_basis;
  logic is_frozen;
  logic is_read_only;
  logic is_merge;
  logic is_mapped;

  assign is_id            = local_addr == 16'h0000;
  assign is_params        = local_addr == 16'h0001;
  assign is_ctrl          = local_addr == 16'h0002;
  assign is_status        = local_addr == 16'h0003;
  assign is_events        = local_addr == 16'h0004;
  assign is_counts        = local_addr == 16'h0005;
  assign is_carrier_en    = local_addr == 16'h0008;
  assign is_lags          = local_addr == 16'h0009;
  assign is_captures      = local_addr == 16'h000A;
  assign is_step          = local_addr == 16'h000B;
  assign is_settle        = local_addr == 16'h000C;
  assign is_restart_limit = local_addr == 16'h000D;
  assign is_freq          = local_addr[15:2] == 14'h0004;
  assign is_tap           = (local_addr[15:3] == 13'h0004) & (local_addr[2:0] < 3'(NUM_TAPS));
  assign is_dc            = local_addr == 16'h0028;
  assign is_tap_load      = local_addr == 16'h0029;
  assign is_response      = local_addr[15:8] == 8'h10;
  assign is_basis         = local_addr[15:9] == 7'h10;
  assign is_frozen        = local_addr[15:11] == 5'h08;

  assign is_read_only = is_id | is_params | is_status | is_counts | is_response | is_frozen;
  assign is_merge     = is_tap | is_dc | is_tap_load | is_response | is_basis | is_frozen;
  assign is_mapped    = is_read_only | is_merge | is_ctrl | is_events | is_carrier_en | is_lags
                      | is_captures | is_step | is_settle | is_restart_limit | is_freq;

  logic address_error;
  logic local_access;
  logic write_local;

  assign address_error = ~is_mapped | (local_write & is_read_only);
  assign local_access  = (access == ACCESS_DECODE) & ~address_error & ~is_merge;
  assign write_local   = local_access & local_write;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      config_carrier_en    <= 4'd0;
      config_lag_first     <= 6'd0;
      config_lag_last      <= 6'd63;
      config_captures      <= 4'd0;
      config_step          <= 4'd4;
      config_settle        <= 16'd256;
      config_restart_limit <= 8'd16;
      config_freq          <= 64'd0;
    end else if (write_local) begin
      if (is_carrier_en) begin
        config_carrier_en <= local_wdata[3:0];
      end
      if (is_lags) begin
        config_lag_first <= local_wdata[5:0];
        config_lag_last  <= local_wdata[13:8];
      end
      if (is_captures) begin
        config_captures <= local_wdata[3:0];
      end
      if (is_step) begin
        config_step <= local_wdata[3:0];
      end
      if (is_settle) begin
        config_settle <= local_wdata[15:0];
      end
      if (is_restart_limit) begin
        config_restart_limit <= local_wdata[7:0];
      end
      for (int c = 0; c < 4; c++) begin
        if (is_freq && local_addr[1:0] == 2'(c)) begin
          config_freq[16*c +: 16] <= local_wdata[15:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_abort_write <= 1'b0;
    end else begin
      config_abort_write <= write_local & (is_carrier_en | is_freq);
    end
  end

  // A ring write to CTRL lands after a capture failure in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      config_run <= 1'b0;
    end else if (write_local && is_ctrl) begin
      config_run <= local_wdata[0];
    end else if (event_capture_fail) begin
      config_run <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Events and counters
  // --------------------------------------------------------------------------

  // An event that arrives with a clearing write stays set.
  logic [3:0] events;
  logic [3:0] events_set;
  logic [3:0] events_clear;
  logic [15:0] estimates;

  assign events_set   = {event_capture_fail, event_aborted, event_loaded, event_done};
  assign events_clear = (write_local & is_events) ? local_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= 4'd0;
    end else begin
      events <= (events & ~events_clear) | events_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      estimates <= 16'd0;
    end else if (event_done) begin
      estimates <= estimates + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Local read data
  // --------------------------------------------------------------------------

  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = 32'd0;
    if (is_id) begin
      local_rdata = ID_VALUE;
    end
    if (is_params) begin
      local_rdata = PARAMS_VALUE;
    end
    if (is_ctrl) begin
      local_rdata[0] = config_run;
    end
    if (is_status) begin
      local_rdata[0]   = status_busy;
      local_rdata[1]   = load_pending;
      local_rdata[6:4] = status_phase;
    end
    if (is_events) begin
      local_rdata[3:0] = events;
    end
    if (is_counts) begin
      local_rdata = {capture_restarts, estimates};
    end
    if (is_carrier_en) begin
      local_rdata[3:0] = config_carrier_en;
    end
    if (is_lags) begin
      local_rdata[5:0]  = config_lag_first;
      local_rdata[13:8] = config_lag_last;
    end
    if (is_captures) begin
      local_rdata[3:0] = config_captures;
    end
    if (is_step) begin
      local_rdata[3:0] = config_step;
    end
    if (is_settle) begin
      local_rdata[15:0] = config_settle;
    end
    if (is_restart_limit) begin
      local_rdata[7:0] = config_restart_limit;
    end
    if (is_freq) begin
      local_rdata[15:0] = config_freq[16*local_addr[1:0] +: 16];
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  // The clocks can stop and restart with an access half done, so nothing is
  // issued or stored while the handshake reset is asserted.
  logic access_issue;

  assign access_valid = access_issue & ~rst_handshake;

  // The basis staging register holds the low half of a basis word until the
  // write to its high address.
  logic [31:0] basis_staging;
  logic        staging_load;

  assign staging_load = (access == ACCESS_MERGE) & access_done & (access_status == STATUS_OK)
                      & local_write & is_basis & ~local_addr[0] & ~rst_handshake;

  always_ff @(posedge clk) begin
    if (staging_load) begin
      basis_staging <= local_wdata;
    end
  end

  assign access_write = local_write;
  assign access_addr  = local_addr;
  assign access_wdata = {local_wdata, basis_staging};

  // Store record
  // Toggles on the edge that writes the staging register or the basis table,
  // the two ring writes that a core reset keeps. Only a ring reset clears it,
  // so the ring node can still read it when a core reset has cut the
  // acknowledge short.
  always_ff @(posedge clk) begin
    if (rst_ring) begin
      store_toggle <= 1'b0;
    end else if (staging_load || basis_sram_we) begin
      store_toggle <= ~store_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_handshake) begin
      access       <= ACCESS_IDLE;
      req_seen     <= 1'b0;
      ack_toggle   <= 1'b0;
      ack_status   <= STATUS_OK;
      ack_rdata    <= 32'd0;
      access_issue <= 1'b0;
    end else begin
      access_issue <= 1'b0;
      case (access)
        ACCESS_IDLE: begin
          if (req_sync != req_seen) begin
            req_seen <= req_sync;
            access   <= ACCESS_DECODE;
          end
        end

        ACCESS_DECODE: begin
          if (address_error) begin
            ack_status <= STATUS_ADDR;
            ack_rdata  <= 32'd0;
            access     <= ACCESS_ACK;
          end else if (is_merge) begin
            access_issue <= 1'b1;
            access       <= ACCESS_MERGE;
          end else begin
            ack_status <= STATUS_OK;
            ack_rdata  <= local_write ? 32'd0 : local_rdata;
            access     <= ACCESS_ACK;
          end
        end

        ACCESS_MERGE: begin
          if (access_done) begin
            ack_status <= access_status;
            ack_rdata  <= (local_write || access_status != STATUS_OK) ? 32'd0 : access_rdata;
            access     <= ACCESS_ACK;
          end
        end

        ACCESS_ACK: begin
          ack_toggle <= req_seen;
          access     <= ACCESS_IDLE;
        end

        default: access <= ACCESS_IDLE;
      endcase
    end
  end

endmodule
