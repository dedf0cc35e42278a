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

  // Every product is below 2^30 in magnitude, so 31 bits hold it.
  logic signed [30:0] i_cos;
  logic signed [30:0] q_sin;
  logic signed [30:0] q_cos;
  logic signed [30:0] i_sin;

  always_ff @(posedge clk) begin
    i_cos <= sample_i * cosine;
    q_sin <= sample_q * sine;
    q_cos <= sample_q * cosine;
    i_sin <= sample_i * sine;
  end

  // ==========================================================================
  // Mix and boxcar sum
  // ==========================================================================

  localparam logic signed [31:0] HALF_LSB = 32'sd16384;
  localparam logic signed [19:0] ROUND    = 20'sd8;

  logic signed [31:0] sum_down_i;
  logic signed [31:0] sum_down_q;
  logic signed [31:0] sum_up_i;
  logic signed [31:0] sum_up_q;

  assign sum_down_i = i_cos + q_sin + HALF_LSB;
  assign sum_down_q = q_cos - i_sin + HALF_LSB;
  assign sum_up_i   = i_cos - q_sin + HALF_LSB;
  assign sum_up_q   = q_cos + i_sin + HALF_LSB;

  // The decimated sum starts at the rounding constant of the final shift.
  // Table entries satisfy |sin| + |cos| <= 46340, so a mixed value stays
  // within 46340 and a sum of eight within 2^19, and the output never
  // reaches the 16-bit limit.
  logic [19:0] boxcar_down_i;
  logic [19:0] boxcar_down_q;
  logic [19:0] boxcar_up_i;
  logic [19:0] boxcar_up_q;

  always_ff @(posedge clk) begin
    boxcar_down_i <= (group_start ? ROUND : boxcar_down_i) + 20'(sum_down_i >>> 15);
    boxcar_down_q <= (group_start ? ROUND : boxcar_down_q) + 20'(sum_down_q >>> 15);
    boxcar_up_i   <= (group_start ? ROUND : boxcar_up_i) + 20'(sum_up_i >>> 15);
    boxcar_up_q   <= (group_start ? ROUND : boxcar_up_q) + 20'(sum_up_q >>> 15);
  end

  assign down_i = boxcar_down_i[19:4];
  assign down_q = boxcar_down_q[19:4];
  assign up_i   = boxcar_up_i[19:4];
  assign up_q   = boxcar_up_q[19:4];

endmodule
