// ============================================================================
// iqmc_ring_node.sv    Register ring frame node and request handshake
// ============================================================================

module iqmc_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_handshake,
  input  logic        core_reset,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [2:0]  ack_status,
  input  logic [31:0] ack_rdata,
  input  logic        store_toggle
);

  // --------------------------------------------------------------------------
  // Status codes and states
  // --------------------------------------------------------------------------

  localparam logic [2:0] STATUS_OK    = 3'd0;
  localparam logic [2:0] STATUS_RESET = 3'd3;
  localparam logic [2:0] STATUS_FRAME = 3'd4;

  typedef enum logic [1:0] {
    FRAME_NONE    = 2'd0,
    FRAME_FORWARD = 2'd1,
    FRAME_EXECUTE = 2'd2,
    FRAME_DROP    = 2'd3
  } frame_t;

  typedef enum logic [2:0] {
    NODE_IDLE    = 3'd0,
    NODE_RECEIVE = 3'd1,
    NODE_WAIT    = 3'd2,
    NODE_RESPOND = 3'd3,
    NODE_SETTLE  = 3'd4
  } node_t;

  frame_t      frame;
  node_t       node;
  logic [3:0]  byte_count;
  logic [2:0]  response_index;
  logic [2:0]  response_status;
  logic [31:0] response_data;
  logic        ack_sync;
  logic        store_sync;
  logic        store_seen;

  // --------------------------------------------------------------------------
  // Frame boundaries
  // --------------------------------------------------------------------------

  // Sampled in reset as well, so that a frame already running when the reset
  // ends is never taken for a new one.
  logic previous_valid;

  always_ff @(posedge clk) begin
    previous_valid <= ring_in_valid;
  end

  logic frame_start;
  logic header_response;
  logic header_write;
  logic [5:0] header_hop;
  logic frame_end;

  assign frame_start     = ring_in_valid & ~previous_valid;
  assign header_response = ring_in_data[7];
  assign header_write    = ring_in_data[6];
  assign header_hop      = ring_in_data[5:0];
  assign frame_end       = ~ring_in_valid & previous_valid;

  logic busy;
  logic start_forward;
  logic start_execute;

  assign busy          = node != NODE_IDLE;
  assign start_forward = frame_start & ~busy & (header_response | (header_hop != 6'd0));
  assign start_execute = frame_start & ~busy & ~header_response & (header_hop == 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame <= FRAME_NONE;
    end else if (frame_start) begin
      if (start_forward) begin
        frame <= FRAME_FORWARD;
      end else if (start_execute) begin
        frame <= FRAME_EXECUTE;
      end else begin
        frame <= FRAME_DROP;
      end
    end else if (!ring_in_valid) begin
      frame <= FRAME_NONE;
    end
  end

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------

  // Address and data are held for the qtr side until the acknowledge, and
  // are left out of the reset so that a ring reset never changes them.
  logic receive_byte;

  assign receive_byte = ring_in_valid & ~frame_start & (frame == FRAME_EXECUTE);

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_count <= 4'd0;
    end else if (start_execute) begin
      byte_count <= 4'd1;
    end else if (receive_byte && byte_count != 4'd8) begin
      byte_count <= byte_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_execute) begin
      req_write <= header_write;
      req_addr  <= 16'd0;
      req_wdata <= 32'd0;
    end else if (receive_byte) begin
      case (byte_count)
        4'd1: req_addr[15:8] <= ring_in_data;
        4'd2: req_addr[7:0]  <= ring_in_data;
        4'd3: req_wdata      <= {req_wdata[23:0], ring_in_data};
        4'd4: req_wdata      <= {req_wdata[23:0], ring_in_data};
        4'd5: req_wdata      <= {req_wdata[23:0], ring_in_data};
        4'd6: req_wdata      <= {req_wdata[23:0], ring_in_data};
        default: ;
      endcase
    end
  end

  logic length_good;

  assign length_good = req_write ? (byte_count == 4'd7) : (byte_count == 4'd3);

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  logic issue;

  assign issue = (node == NODE_RECEIVE) & frame_end & length_good & ~core_reset;

  always_ff @(posedge clk) begin
    if (rst_handshake) begin
      req_toggle <= 1'b0;
    end else if (issue) begin
      req_toggle <= ~req_toggle;
    end
  end

  iqmc_sync_bit u_sync_ack (
    .clk   (clk),
    .rst_n (~rst_handshake),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // Store record
  // Kept through a core reset, unlike the acknowledge, and compared with its
  // value at the issue. A ring reset during a core reset clears the qtr end
  // only on the first clk_qtr edge after the release, about 4 ns after
  // rst_core_n rises, which passes this synchronizer before core_reset falls.
  iqmc_sync_bit u_sync_store (
    .clk   (clk),
    .rst_n (~rst),
    .d     (store_toggle),
    .q     (store_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      store_seen <= 1'b0;
    end else if (issue) begin
      store_seen <= store_sync;
    end
  end

  // --------------------------------------------------------------------------
  // Node sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      node            <= NODE_IDLE;
      response_index  <= 3'd0;
      response_status <= STATUS_OK;
      response_data   <= 32'd0;
    end else begin
      case (node)
        NODE_IDLE: begin
          if (start_execute) begin
            node <= NODE_RECEIVE;
          end
        end

        NODE_RECEIVE: begin
          response_index <= 3'd0;
          response_data  <= 32'd0;
          if (frame_end) begin
            if (!length_good) begin
              response_status <= STATUS_FRAME;
              node            <= NODE_RESPOND;
            end else if (core_reset) begin
              response_status <= STATUS_RESET;
              node            <= NODE_RESPOND;
            end else begin
              node <= NODE_WAIT;
            end
          end
        end

        NODE_WAIT: begin
          if (core_reset) begin
            node <= NODE_SETTLE;
          end else if (ack_sync == req_toggle) begin
            response_status <= ack_status;
            if (!req_write && ack_status == STATUS_OK) begin
              response_data <= ack_rdata;
            end
            node <= NODE_RESPOND;
          end
        end

        // A core reset clears the acknowledge, so the store record decides.
        // It is read three edges after the reset is seen, once the record
        // taken at the last clk_qtr edge has passed the synchronizer.
        NODE_SETTLE: begin
          response_index <= response_index + 3'd1;
          if (response_index == 3'd2) begin
            response_status <= (store_sync != store_seen) ? STATUS_OK : STATUS_RESET;
            response_index  <= 3'd0;
            node            <= NODE_RESPOND;
          end
        end

        NODE_RESPOND: begin
          // Index 7 is the idle cycle that separates the response from the
          // next forwarded frame.
          response_index <= response_index + 3'd1;
          if (response_index == 3'd7) begin
            node <= NODE_IDLE;
          end
        end

        default: node <= NODE_IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic [7:0] response_byte;

  always_comb begin
    case (response_index)
      3'd0:    response_byte = {1'b1, req_write, 3'b000, response_status};
      3'd1:    response_byte = req_addr[15:8];
      3'd2:    response_byte = req_addr[7:0];
      3'd3:    response_byte = response_data[31:24];
      3'd4:    response_byte = response_data[23:16];
      3'd5:    response_byte = response_data[15:8];
      3'd6:    response_byte = response_data[7:0];
      default: response_byte = 8'd0;
    endcase
  end

  logic forward_byte;

  assign forward_byte = ring_in_valid & (start_forward | (~frame_start & (frame == FRAME_FORWARD)));

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else if (node == NODE_RESPOND && response_index != 3'd7) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= response_byte;
    end else if (forward_byte) begin
      ring_out_valid <= 1'b1;
      if (start_forward && !header_response) begin
        ring_out_data <= {ring_in_data[7:6], header_hop - 6'd1};
      end else begin
        ring_out_data <= ring_in_data;
      end
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end
  end

endmodule
