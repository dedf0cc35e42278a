// ============================================================================
// iqmc_filter.sv    Correction filter with conjugate taps
// ============================================================================

module iqmc_filter #(
  parameter int NUM_TAPS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [31:0]            tx_in_data,
  input  logic                   tx_in_valid,
  input  logic [NUM_TAPS*32-1:0] active_taps,
  input  logic [31:0]            active_dc,
  output logic [31:0]            tx_out_data,
  output logic                   tx_out_valid,
  output logic [31:0]            ref_data,
  output logic                   ref_valid
);

  localparam int WIDTH = 31 + $clog2(2 * NUM_TAPS + 2);
  localparam int POINT = 15;
  localparam int UPPER = WIDTH - POINT;

  // -wi * xq takes the Booth digits of wi with every sign bit inverted
  localparam logic [23:0] NEGATE_FLIP = 24'h249249;

  // radix-4 Booth digits {double, single, negative}, least significant first
  function automatic logic [23:0] booth_digits(logic [15:0] value);
    logic [16:0] extended;
    logic [2:0]  triple;
    logic [23:0] digits;
    extended = {value, 1'b0};
    for (int j = 0; j < 8; j++) begin
      triple = extended[2*j +: 3];
      digits[3*j] = triple[2];
      digits[3*j+1] = triple[1] ^ triple[0];
      digits[3*j+2] = (triple == 3'b100) || (triple == 3'b011);
    end
    return digits;
  endfunction

  function automatic logic [15:0] saturate(logic [UPPER-1:0] value);
    if (value[UPPER-1:15] == {(UPPER-15){value[15]}}) begin
      return value[15:0];
    end
    return {value[UPPER-1], {15{~value[UPPER-1]}}};
  endfunction

  // ==========================================================================
  // Input register and delay line
  // ==========================================================================

  // The input register loads every cycle, so the TX in pins see no enable
  // fanout. The delay line shifts one cycle later on the registered valid.
  logic [31:0] sample_in;
  logic [31:0] line [NUM_TAPS-1];
  logic [5:0]  valid_pipe;

  always_ff @(posedge clk) begin
    sample_in <= tx_in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:0], tx_in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < NUM_TAPS - 1; k++) begin
        line[k] <= '0;
      end
    end else if (valid_pipe[0]) begin
      line[0] <= sample_in;
      for (int k = 1; k < NUM_TAPS - 1; k++) begin
        line[k] <= line[k-1];
      end
    end
  end

  assign ref_data = sample_in;
  assign ref_valid = valid_pipe[0];

  // ==========================================================================
  // Tap set register
  // ==========================================================================

  // Taps and DC term are taken together every cycle, so every sample meets
  // one complete set at the first tree stage.
  logic [23:0] inphase_digits    [NUM_TAPS];
  logic [23:0] quadrature_digits [NUM_TAPS];
  logic [31:0] dc_held;

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_TAPS; k++) begin
      inphase_digits[k] <= booth_digits(active_taps[32*k+16 +: 16]);
      quadrature_digits[k] <= booth_digits(active_taps[32*k +: 16]);
    end
    dc_held <= active_dc;
  end

  // ==========================================================================
  // Products of the conjugate
  // ==========================================================================

  logic [NUM_TAPS*32-1:0] factors;
  logic [NUM_TAPS*48-1:0] inphase_multipliers;
  logic [NUM_TAPS*48-1:0] quadrature_multipliers;

  logic [31:0] history [NUM_TAPS];

  assign history[0] = sample_in;

  for (genvar k = 1; k < NUM_TAPS; k++) begin : g_history
    assign history[k] = line[k-1];
  end

  for (genvar k = 0; k < NUM_TAPS; k++) begin : g_tap
    assign factors[32*k +: 16] = history[k][31:16];
    assign factors[32*k+16 +: 16] = history[k][15:0];
    assign inphase_multipliers[48*k +: 24] = inphase_digits[k];
    assign inphase_multipliers[48*k+24 +: 24] = quadrature_digits[k];
    assign quadrature_multipliers[48*k +: 24] = quadrature_digits[k];
    assign quadrature_multipliers[48*k+24 +: 24] = inphase_digits[k] ^ NEGATE_FLIP;
  end

  logic [WIDTH-1:0] inphase_sum;
  logic [WIDTH-1:0] inphase_carry;
  logic [WIDTH-1:0] quadrature_sum;
  logic [WIDTH-1:0] quadrature_carry;

  iqmc_filter_tree #(
    .NUM_TAPS (NUM_TAPS),
    .WIDTH    (WIDTH)
  ) u_tree_inphase (
    .clk          (clk),
    .multiplicand (factors),
    .digits       (inphase_multipliers),
    .sample       (sample_in[31:16]),
    .dc           (dc_held[31:16]),
    .sum_row      (inphase_sum),
    .carry_row    (inphase_carry)
  );

  iqmc_filter_tree #(
    .NUM_TAPS (NUM_TAPS),
    .WIDTH    (WIDTH)
  ) u_tree_quadrature (
    .clk          (clk),
    .multiplicand (factors),
    .digits       (quadrature_multipliers),
    .sample       (sample_in[15:0]),
    .dc           (dc_held[15:0]),
    .sum_row      (quadrature_sum),
    .carry_row    (quadrature_carry)
  );

  // ==========================================================================
  // Final adders
  // ==========================================================================

  // bits below the rounding point only feed the carry
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] inphase_total;
  logic [WIDTH-1:0] quadrature_total;
  /* verilator lint_on UNUSEDSIGNAL */

  iqmc_filter_adder #(
    .WIDTH (WIDTH)
  ) u_adder_inphase (
    .augend (inphase_sum),
    .addend (inphase_carry),
    .total  (inphase_total)
  );

  iqmc_filter_adder #(
    .WIDTH (WIDTH)
  ) u_adder_quadrature (
    .augend (quadrature_sum),
    .addend (quadrature_carry),
    .total  (quadrature_total)
  );

  logic [UPPER-1:0] inphase_rounded;
  logic [UPPER-1:0] quadrature_rounded;

  always_ff @(posedge clk) begin
    inphase_rounded <= inphase_total[WIDTH-1:POINT];
    quadrature_rounded <= quadrature_total[WIDTH-1:POINT];
  end

  // ==========================================================================
  // Saturation and output
  // ==========================================================================

  logic [31:0] corrected;

  always_ff @(posedge clk) begin
    corrected <= {saturate(inphase_rounded), saturate(quadrature_rounded)};
  end

  // The corrected word crosses the south band in this last stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_out_data <= '0;
    end else if (valid_pipe[4]) begin
      tx_out_data <= corrected;
    end else begin
      tx_out_data <= '0;
    end
  end

  assign tx_out_valid = valid_pipe[5];

endmodule
