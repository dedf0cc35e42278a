// ============================================================================
// iqmc_filter_tree.sv    Booth products and Dadda tree, one component
// ============================================================================

module iqmc_filter_tree #(
  parameter int NUM_TAPS = 4,
  parameter int WIDTH    = 31 + $clog2(2 * NUM_TAPS + 2)
) (
  input  logic                     clk,
  input  logic [NUM_TAPS*32-1:0]   multiplicand,
  input  logic [NUM_TAPS*48-1:0]   digits,
  input  logic [15:0]              sample,
  input  logic [15:0]              dc,
  output logic [WIDTH-1:0]         sum_row,
  output logic [WIDTH-1:0]         carry_row
);

  // ==========================================================================
  // Matrix shape
  // ==========================================================================

  localparam int PRODUCTS     = 2 * NUM_TAPS;
  localparam int DIGITS       = 8;
  localparam int ROW_BITS     = 17;
  localparam int POINT        = 15;

  function automatic int booth_rank(int digit, int position);
    int count;
    count = 0;
    for (int j = 0; j < digit; j++) begin
      if (2 * j <= position && position <= 2 * j + ROW_BITS - 1) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic int booth_rows(int position);
    return booth_rank(DIGITS, position);
  endfunction

  function automatic int negate_bits(int position);
    if (position % 2 == 0 && position <= 2 * (DIGITS - 1)) begin
      return PRODUCTS;
    end
    return 0;
  endfunction

  function automatic int direct_bits(int position);
    if (position >= POINT && position <= POINT + 15) begin
      return 2;
    end
    return 0;
  endfunction

  // Each signed row enters with its sign bit inverted. The constant below
  // takes back the 2^(msb) of every row and adds the rounding half.
  function automatic logic [WIDTH-1:0] offset_constant();
    longint value;
    value = longint'(1) <<< (POINT - 1);
    value = value - (longint'(2) <<< (POINT + 15));
    for (int p = 0; p < PRODUCTS; p++) begin
      for (int j = 0; j < DIGITS; j++) begin
        value = value - (longint'(1) <<< (2 * j + ROW_BITS - 1));
      end
    end
    return value[WIDTH-1:0];
  endfunction

  localparam logic [WIDTH-1:0] OFFSET_CONSTANT = offset_constant();

  function automatic int initial_height(int position);
    int height;
    height = PRODUCTS * booth_rows(position) + negate_bits(position) + direct_bits(position);
    if (OFFSET_CONSTANT[position]) begin
      height = height + 1;
    end
    return height;
  endfunction

  function automatic int tallest_initial();
    int tallest;
    tallest = 0;
    for (int c = 0; c < WIDTH; c++) begin
      if (initial_height(c) > tallest) begin
        tallest = initial_height(c);
      end
    end
    return tallest;
  endfunction

  // ==========================================================================
  // Dadda schedule
  // ==========================================================================

  localparam int STAGE_LIMIT = 16;
  localparam int FIELD_BITS  = 8;
  localparam int ENTRY_BITS  = 3 * FIELD_BITS;

  // height, full adders and half adders of each stage and column
  typedef logic [(STAGE_LIMIT+1)*WIDTH*ENTRY_BITS-1:0] schedule_t;

  // Each stage brings every column down to the next height of the sequence
  // 2, 3, 4, 6, 9, 13, ... counting the carries that arrive from below.
  function automatic schedule_t dadda_schedule();
    schedule_t schedule;
    int        height [WIDTH];
    int        next   [WIDTH];
    int        full;
    int        half;
    int        tallest;
    int        target;
    int        incoming;
    int        excess;
    int        spare;
    int        entry;
    for (int c = 0; c < WIDTH; c++) begin
      height[c] = initial_height(c);
    end
    for (int s = 0; s <= STAGE_LIMIT; s++) begin
      tallest = 0;
      for (int c = 0; c < WIDTH; c++) begin
        if (height[c] > tallest) begin
          tallest = height[c];
        end
      end
      target = 2;
      while (target * 3 / 2 < tallest) begin
        target = target * 3 / 2;
      end
      incoming = 0;
      for (int c = 0; c < WIDTH; c++) begin
        excess = height[c] + incoming - target;
        spare = height[c];
        full = 0;
        half = 0;
        while (excess >= 2 && spare >= 3) begin
          full = full + 1;
          excess = excess - 2;
          spare = spare - 3;
        end
        if (excess >= 1 && spare >= 2) begin
          half = 1;
        end
        entry = (s * WIDTH + c) * ENTRY_BITS;
        schedule[entry +: FIELD_BITS] = FIELD_BITS'(height[c]);
        schedule[entry + FIELD_BITS +: FIELD_BITS] = FIELD_BITS'(full);
        schedule[entry + 2 * FIELD_BITS +: FIELD_BITS] = FIELD_BITS'(half);
        next[c] = height[c] - 2 * full - half + incoming;
        incoming = full + half;
      end
      for (int c = 0; c < WIDTH; c++) begin
        height[c] = next[c];
      end
    end
    return schedule;
  endfunction

  localparam schedule_t SCHEDULE = dadda_schedule();

  function automatic int column_height(int stage, int position);
    return int'(SCHEDULE[(stage * WIDTH + position) * ENTRY_BITS +: FIELD_BITS]);
  endfunction

  function automatic int full_adders(int stage, int position);
    return int'(SCHEDULE[(stage * WIDTH + position) * ENTRY_BITS + FIELD_BITS +: FIELD_BITS]);
  endfunction

  function automatic int half_adders(int stage, int position);
    return int'(SCHEDULE[(stage * WIDTH + position) * ENTRY_BITS + 2 * FIELD_BITS +: FIELD_BITS]);
  endfunction

  function automatic int stage_count();
    int tallest;
    for (int s = 0; s <= STAGE_LIMIT; s++) begin
      tallest = 0;
      for (int c = 0; c < WIDTH; c++) begin
        if (column_height(s, c) > tallest) begin
          tallest = column_height(s, c);
        end
      end
      if (tallest <= 2) begin
        return s;
      end
    end
    return STAGE_LIMIT;
  endfunction

  // first slot of a column's carries in the column above, next stage
  function automatic int carry_slot(int stage, int position);
    if (position >= WIDTH) begin
      return 0;
    end
    return column_height(stage, position) - 2 * full_adders(stage, position)
           - half_adders(stage, position);
  endfunction

  localparam int MAX_HEIGHT = tallest_initial();
  localparam int STAGES     = stage_count();
  localparam int SPLIT      = STAGES / 2;

  // Slots above a column's height stay open.
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off UNDRIVEN */
  logic [MAX_HEIGHT-1:0] matrix [WIDTH];
  logic [MAX_HEIGHT-1:0] held   [WIDTH];
  /* verilator lint_on UNDRIVEN */
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Booth partial products
  // ==========================================================================

  // Within a column the slots hold the Booth bits by product and digit,
  // then the negate bits, the sample, the DC term and the constant.
  // Each digit arrives as {double, single, negative}.
  for (genvar p = 0; p < PRODUCTS; p++) begin : g_product
    logic [15:0] factor;

    assign factor = multiplicand[16*p +: 16];

    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      logic        negative;
      logic        single;
      logic        double;
      logic [16:0] selected;
      logic [16:0] row;

      assign negative = digits[24*p + 3*j];
      assign single = digits[24*p + 3*j + 1];
      assign double = digits[24*p + 3*j + 2];
      assign selected = ({17{single}} & {factor[15], factor}) | ({17{double}} & {factor, 1'b0});
      assign row = selected ^ {17{negative}};

      for (genvar i = 0; i < ROW_BITS; i++) begin : g_bit
        localparam int POSITION = 2 * j + i;
        localparam int SLOT = p * booth_rows(POSITION) + booth_rank(j, POSITION);

        if (i == ROW_BITS - 1) begin : g_sign
          assign matrix[POSITION][SLOT] = ~row[i];
        end else begin : g_value
          assign matrix[POSITION][SLOT] = row[i];
        end
      end

      assign matrix[2*j][PRODUCTS*booth_rows(2*j) + p] = negative;
    end
  end

  // ==========================================================================
  // Sample, DC term and constant
  // ==========================================================================

  for (genvar i = 0; i < 16; i++) begin : g_direct
    localparam int POSITION = POINT + i;
    localparam int SLOT = PRODUCTS * booth_rows(POSITION) + negate_bits(POSITION);

    if (i == 15) begin : g_sign
      assign matrix[POSITION][SLOT] = ~sample[i];
      assign matrix[POSITION][SLOT+1] = ~dc[i];
    end else begin : g_value
      assign matrix[POSITION][SLOT] = sample[i];
      assign matrix[POSITION][SLOT+1] = dc[i];
    end
  end

  for (genvar c = 0; c < WIDTH; c++) begin : g_constant
    if (OFFSET_CONSTANT[c]) begin : g_one
      assign matrix[c][initial_height(c)-1] = 1'b1;
    end
  end

  // ==========================================================================
  // Compression stages
  // ==========================================================================

  // Level s holds the columns after stage s. Column WIDTH only collects the
  // carries out of the top column, which drop out modulo 2^WIDTH.
  for (genvar s = 0; s < STAGES; s++) begin : g_level
    /* verilator lint_off UNUSEDSIGNAL */
    /* verilator lint_off UNDRIVEN */
    logic [MAX_HEIGHT-1:0] bits [WIDTH+1];
    /* verilator lint_on UNDRIVEN */
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar c = 0; c < WIDTH; c++) begin : g_column
      localparam int HEIGHT = column_height(s, c);
      localparam int FULL = full_adders(s, c);
      localparam int HALF = half_adders(s, c);
      localparam int KEPT = HEIGHT - 3 * FULL - 2 * HALF;
      localparam int ABOVE = carry_slot(s, c + 1);

      /* verilator lint_off UNUSEDSIGNAL */
      logic [MAX_HEIGHT-1:0] source;
      /* verilator lint_on UNUSEDSIGNAL */

      if (s == 0) begin : g_matrix
        assign source = matrix[c];
      end else if (s == SPLIT) begin : g_held
        assign source = held[c];
      end else begin : g_previous
        assign source = g_level[s-1].bits[c];
      end

      for (genvar f = 0; f < FULL; f++) begin : g_full
        iqmc_filter_full_adder u_full (
          .a     (source[3*f]),
          .b     (source[3*f+1]),
          .c     (source[3*f+2]),
          .sum   (bits[c][f]),
          .carry (bits[c+1][ABOVE+f])
        );
      end

      for (genvar h = 0; h < HALF; h++) begin : g_half
        iqmc_filter_half_adder u_half (
          .a     (source[3*FULL+2*h]),
          .b     (source[3*FULL+2*h+1]),
          .sum   (bits[c][FULL+h]),
          .carry (bits[c+1][ABOVE+FULL+h])
        );
      end

      for (genvar k = 0; k < KEPT; k++) begin : g_kept
        assign bits[c][FULL+HALF+k] = source[3*FULL+2*HALF+k];
      end
    end
  end

  // ==========================================================================
  // Stage register and final rows
  // ==========================================================================

  for (genvar c = 0; c < WIDTH; c++) begin : g_held
    localparam int HEIGHT = column_height(SPLIT, c);

    if (HEIGHT > 0) begin : g_bits
      always_ff @(posedge clk) begin
        held[c][HEIGHT-1:0] <= g_level[SPLIT-1].bits[c][HEIGHT-1:0];
      end
    end
  end

  logic [WIDTH-1:0] last_sum;
  logic [WIDTH-1:0] last_carry;

  for (genvar c = 0; c < WIDTH; c++) begin : g_rows
    localparam int HEIGHT = column_height(STAGES, c);

    if (HEIGHT >= 1) begin : g_sum
      assign last_sum[c] = g_level[STAGES-1].bits[c][0];
    end else begin : g_no_sum
      assign last_sum[c] = 1'b0;
    end

    if (HEIGHT >= 2) begin : g_carry
      assign last_carry[c] = g_level[STAGES-1].bits[c][1];
    end else begin : g_no_carry
      assign last_carry[c] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    sum_row <= last_sum;
    carry_row <= last_carry;
  end

endmodule
