// ============================================================================
// iqmc_tap_ctrl.sv    Active taps and one-edge tap load
// ============================================================================

module iqmc_tap_ctrl #(
  parameter int NUM_TAPS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [NUM_TAPS*32-1:0] shadow_taps,
  input  logic [31:0]            shadow_dc,
  input  logic                   load_req,
  output logic                   load_ack,
  output logic [NUM_TAPS*32-1:0] active_taps,
  output logic [31:0]            active_dc
);

  // one bank per tap, bank NUM_TAPS is the DC term
  localparam int BANKS = NUM_TAPS + 1;

  logic             request_seen;
  logic             request_armed;
  logic [BANKS-1:0] load_enable;

  // ==========================================================================
  // Load handshake
  // ==========================================================================

  // load_req comes from a clk_qtr register and is timed at one clk_core
  // period, so it is sampled once here without a synchronizer.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= load_req;
    end
  end

  // A request counts only once load_req has been seen low since the reset,
  // which is why request_seen resets to 1. The clk_qtr flops take their
  // reset edges a few cycles after rst falls, so a request register still
  // in its power-up state must not start a load.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_armed <= 1'b0;
    end else if (!request_seen) begin
      request_armed <= 1'b1;
    end
  end

  // One enable copy per 32-bit bank. Each copy feeds back its own output,
  // so synthesis cannot merge the copies into one high-fanout net.
  for (genvar b = 0; b < BANKS; b++) begin : g_enable
    always_ff @(posedge clk) begin
      if (rst) begin
        load_enable[b] <= 1'b0;
      end else begin
        load_enable[b] <= request_seen & request_armed & ~load_ack & ~load_enable[b];
      end
    end
  end

  // The acknowledge rises on the load edge, after the enable, so the shadow
  // cannot move before the active taps have taken it.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_ack <= 1'b0;
    end else begin
      load_ack <= request_seen & (load_ack | load_enable[NUM_TAPS]);
    end
  end

  // ==========================================================================
  // Active taps and DC term
  // ==========================================================================

  for (genvar k = 0; k < NUM_TAPS; k++) begin : g_bank
    always_ff @(posedge clk) begin
      if (rst) begin
        active_taps[32*k +: 32] <= '0;
      end else if (load_enable[k]) begin
        active_taps[32*k +: 32] <= shadow_taps[32*k +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_dc <= '0;
    end else if (load_enable[NUM_TAPS]) begin
      active_dc <= shadow_dc;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The shadow to active path is timed with a setup multicycle of 4 and a
  // hold multicycle of 3, which is valid only while these assertions pass.
  shadow_stable : assert property (@(posedge clk) disable iff (rst)
    !load_enable[NUM_TAPS]
    || (({shadow_taps, shadow_dc} == $past({shadow_taps, shadow_dc}, 1))
        && ({shadow_taps, shadow_dc} == $past({shadow_taps, shadow_dc}, 2))
        && ({shadow_taps, shadow_dc} == $past({shadow_taps, shadow_dc}, 3))
        && ({shadow_taps, shadow_dc} == $past({shadow_taps, shadow_dc}, 4))))
    else $error("shadow taps changed within 4 cycles of a load enable");

  single_enable : assert property (@(posedge clk) disable iff (rst)
    !(|load_enable && |$past(load_enable)))
    else $error("load enable high two cycles in a row");

  banks_agree : assert property (@(posedge clk) disable iff (rst)
    (load_enable == '0) || (load_enable == '1))
    else $error("load enable copies disagree");

endmodule
