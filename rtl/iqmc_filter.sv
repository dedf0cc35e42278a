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

  // The addition is split at the rounding point over two stages, because one
  // 35-bit carry path missed clk_core by about 190 ps after placement. The bits
  // below the point only give their carry.
  logic [POINT:0]   inphase_low;
  logic [POINT:0]   quadrature_low;
  logic             inphase_low_carry;
  logic             quadrature_low_carry;
  logic [UPPER-1:0] inphase_high_sum;
  logic [UPPER-1:0] inphase_high_carry;
  logic [UPPER-1:0] quadrature_high_sum;
  logic [UPPER-1:0] quadrature_high_carry;

  assign inphase_low = {1'b0, inphase_sum[POINT-1:0]} + {1'b0, inphase_carry[POINT-1:0]};
  assign quadrature_low = {1'b0, quadrature_sum[POINT-1:0]} + {1'b0, quadrature_carry[POINT-1:0]};

  always_ff @(posedge clk) begin
    inphase_low_carry <= inphase_low[POINT];
    quadrature_low_carry <= quadrature_low[POINT];
    inphase_high_sum <= inphase_sum[WIDTH-1:POINT];
    inphase_high_carry <= inphase_carry[WIDTH-1:POINT];
    quadrature_high_sum <= quadrature_sum[WIDTH-1:POINT];
    quadrature_high_carry <= quadrature_carry[WIDTH-1:POINT];
  end

  logic [UPPER-1:0] inphase_total;
  logic [UPPER-1:0] quadrature_total;

  iqmc_filter_adder #(
    .WIDTH (UPPER)
  ) u_adder_inphase (
    .augend   (inphase_high_sum),
    .addend   (inphase_high_carry),
    .carry_in (inphase_low_carry),
    .total    (inphase_total)
  );

  iqmc_filter_adder #(
    .WIDTH (UPPER)
  ) u_adder_quadrature (
    .augend   (quadrature_high_sum),
    .addend   (quadrature_high_carry),
    .carry_in (quadrature_low_carry),
    .total    (quadrature_total)
  );

  logic [UPPER-1:0] inphase_rounded;
  logic [UPPER-1:0] quadrature_rounded;

  always_ff @(posedge clk) begin
    inphase_rounded <= inphase_total;
    quadrature_rounded <= quadrature_total;
  end

  // ==========================================================================
  // Saturation and output
  // ==========================================================================

  // Saturation shares the last stage with the crossing of the south band.
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_out_data <= '0;
    end else if (valid_pipe[4]) begin
      tx_out_data <= {saturate(inphase_rounded), saturate(quadrature_rounded)};
    end else begin
      tx_out_data <= '0;
    end
  end

  assign tx_out_valid = valid_pipe[5];

endmodule
