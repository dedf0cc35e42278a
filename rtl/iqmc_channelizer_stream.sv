// ============================================================================
// iqmc_channelizer_stream.sv    Oscillator mix and boxcar sum, one stream
// ============================================================================

module iqmc_channelizer_stream (
  input  logic        clk,
  input  logic [31:0] sample,
  input  logic [9:0]  theta,
  input  logic        group_start,
  output logic [15:0] down_i,
  output logic [15:0] down_q,
  output logic [15:0] up_i,
  output logic [15:0] up_q
);

  // ==========================================================================
  // Oscillator
  // ==========================================================================

  // One octant of the table gives both values. The top two bits of the
  // table index pick the quadrant and the next bit mirrors the octant.
  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic [7:0]  octant_index;
  logic [14:0] table_sine;
  logic [14:0] table_cosine;
  logic        swap;
  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;

  assign quadrant     = theta[9:8];
  assign offset       = theta[7:0];
  assign octant_index = offset[7] ? 8'd0 - offset : offset;

  iqmc_channelizer_sine u_sine (
    .index  (octant_index),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  assign swap             = offset[7] ^ quadrant[0];
  assign sine_magnitude   = swap ? table_cosine : table_sine;
  assign cosine_magnitude = swap ? table_sine : table_cosine;

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;

  always_ff @(posedge clk) begin
    sample_i <= sample[31:16];
    sample_q <= sample[15:0];
    sine     <= quadrant[1] ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
    cosine   <= (quadrant[1] ^ quadrant[0]) ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] i_cos_total;
  logic [31:0] q_sin_total;
  logic [31:0] q_cos_total;
  logic [31:0] i_sin_total;
  /* verilator lint_on UNUSEDSIGNAL */

  iqmc_product_sum #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .TERMS   (1)
  ) u_i_cos (
    .a      (sample_i),
    .b      (cosine),
    .negate (1'b0),
    .total  (i_cos_total)
  );

  iqmc_product_sum #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .TERMS   (1)
  ) u_q_sin (
    .a      (sample_q),
    .b      (sine),
    .negate (1'b0),
    .total  (q_sin_total)
  );

  iqmc_product_sum #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .TERMS   (1)
  ) u_q_cos (
    .a      (sample_q),
    .b      (cosine),
    .negate (1'b0),
    .total  (q_cos_total)
  );

  iqmc_product_sum #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .TERMS   (1)
  ) u_i_sin (
    .a      (sample_i),
    .b      (sine),
    .negate (1'b0),
    .total  (i_sin_total)
  );

  // Every product is below 2^30 in magnitude, so 31 bits hold it.
  logic signed [30:0] i_cos;
  logic signed [30:0] q_sin;
  logic signed [30:0] q_cos;
  logic signed [30:0] i_sin;

  always_ff @(posedge clk) begin
    i_cos <= i_cos_total[30:0];
    q_sin <= q_sin_total[30:0];
    q_cos <= q_cos_total[30:0];
    i_sin <= i_sin_total[30:0];
  end

  // ==========================================================================
  // Mix and boxcar sum
  // ==========================================================================

  localparam logic [19:0] ROUND = 20'd8;

  localparam int DOWN_I  = 0;
  localparam int DOWN_Q  = 1;
  localparam int UP_I    = 2;
  localparam int UP_Q    = 3;
  localparam int BOXCARS = 4;

  // The decimated sum starts at the rounding constant of the final shift.
  // Table entries satisfy |sin| + |cos| <= 46340, so a mixed value stays
  // within 46340 and a sum of eight within 2^19, and the output never
  // reaches the 16-bit limit.
  logic [19:0] boxcar_down_i;
  logic [19:0] boxcar_down_q;
  logic [19:0] boxcar_up_i;
  logic [19:0] boxcar_up_q;

  // mixed terms, a difference as inverse plus one
  logic [30:0]        first  [BOXCARS];
  logic [30:0]        second [BOXCARS];
  logic [BOXCARS-1:0] subtract;
  logic [19:0]        base   [BOXCARS];
  logic [19:0]        next   [BOXCARS];

  assign first[DOWN_I]    = i_cos;
  assign second[DOWN_I]   = q_sin;
  assign subtract[DOWN_I] = 1'b0;

  assign first[DOWN_Q]    = q_cos;
  assign second[DOWN_Q]   = ~i_sin;
  assign subtract[DOWN_Q] = 1'b1;

  assign first[UP_I]      = i_cos;
  assign second[UP_I]     = ~q_sin;
  assign subtract[UP_I]   = 1'b1;

  assign first[UP_Q]      = q_cos;
  assign second[UP_Q]     = i_sin;
  assign subtract[UP_Q]   = 1'b0;

  assign base[DOWN_I] = group_start ? ROUND : boxcar_down_i;
  assign base[DOWN_Q] = group_start ? ROUND : boxcar_down_q;
  assign base[UP_I]   = group_start ? ROUND : boxcar_up_i;
  assign base[UP_Q]   = group_start ? ROUND : boxcar_up_q;

  // The upper product bits (30:15) enter one carry-save row with the base,
  // so a single carry-propagate adder remains. Below bit 15 only two carries
  // into it matter: the carry out of bits 14:0, and bit 14 of their sum,
  // which the constant 2^14 turns into a second carry.
  for (genvar b = 0; b < BOXCARS; b++) begin : g_boxcar
    logic [19:0] first_high;
    logic [19:0] second_high;
    logic [19:0] sum_row;
    logic [19:0] carry_row;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] low;
    logic [19:0] carry;
    /* verilator lint_on UNUSEDSIGNAL */

    assign low         = 16'(first[b][14:0]) + 16'(second[b][14:0]) + 16'(subtract[b]);
    assign first_high  = {{4{first[b][30]}}, first[b][30:15]};
    assign second_high = {{4{second[b][30]}}, second[b][30:15]};

    // All three inputs enter inverted, so the cell's inverted outputs are
    // the true sum and carry.
    for (genvar k = 0; k < 20; k++) begin : g_bit
      iqmc_full_adder_cell u_full (
        .a       (~base[b][k]),
        .b       (~first_high[k]),
        .c       (~second_high[k]),
        .sum_n   (sum_row[k]),
        .carry_n (carry[k])
      );
    end

    assign carry_row = {carry[18:0], low[15]};
    assign next[b]   = sum_row + carry_row + 20'(low[14]);
  end

  always_ff @(posedge clk) begin
    boxcar_down_i <= next[DOWN_I];
    boxcar_down_q <= next[DOWN_Q];
    boxcar_up_i   <= next[UP_I];
    boxcar_up_q   <= next[UP_Q];
  end

  assign down_i = boxcar_down_i[19:4];
  assign down_q = boxcar_down_q[19:4];
  assign up_i   = boxcar_up_i[19:4];
  assign up_q   = boxcar_up_q[19:4];

endmodule
