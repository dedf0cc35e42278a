// ============================================================================
// iqmc_product_sum.sv    Signed sum of Booth products, one tree
// ============================================================================

module iqmc_product_sum #(
  parameter  int A_WIDTH = 16,
  parameter  int B_WIDTH = 16,
  parameter  int TERMS   = 1,
  localparam int WIDTH   = A_WIDTH + B_WIDTH + TERMS - 1
) (
  input  logic [TERMS*A_WIDTH-1:0] a,
  input  logic [TERMS*B_WIDTH-1:0] b,
  input  logic [TERMS-1:0]         negate,
  output logic [WIDTH-1:0]         total
);

  // ==========================================================================
  // Matrix shape
  // ==========================================================================

  localparam int DIGITS   = (B_WIDTH + 1) / 2;
  localparam int ROW_BITS = A_WIDTH + 1;

  // rows below digit that hold a bit at position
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
      return TERMS;
    end
    return 0;
  endfunction

  // Every row enters with its sign bit inverted, which adds 2^(msb) to it.
  // The constant takes that back for all rows, modulo 2^WIDTH.
  function automatic logic [WIDTH-1:0] offset_constant();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int j = 0; j < DIGITS; j++) begin
      value = value - (WIDTH'(TERMS) << (2 * j + ROW_BITS - 1));
    end
    return value;
  endfunction

  localparam logic [WIDTH-1:0] OFFSET_CONSTANT = offset_constant();

  function automatic int initial_height(int position);
    int height;
    height = TERMS * booth_rows(position) + negate_bits(position);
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

  localparam int STAGE_LIMIT = 12;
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

  // ==========================================================================
  // Bit polarity
  // ==========================================================================

  // The full-adder cell gives inverted outputs from true inputs and true
  // outputs from inverted inputs. Stage s takes its full-adder inputs
  // inverted when STAGES - s is odd, so the last stage gives true rows.
  function automatic logic stage_inverted(int stage);
    return (STAGES - stage) % 2 == 1;
  endfunction

  // stage that takes a slot entering stage, STAGES for the final rows
  function automatic int consumer_stage(int stage, int position, int slot);
    int s;
    int i;
    s = stage;
    i = slot;
    while (s < STAGES && i >= 3 * full_adders(s, position) + 2 * half_adders(s, position)) begin
      i = i - 2 * full_adders(s, position) - half_adders(s, position);
      s = s + 1;
    end
    return s;
  endfunction

  // stage of the full adder that made a slot entering stage, -1 for none
  function automatic int full_adder_stage(int stage, int position, int slot);
    int i;
    int full;
    int half;
    int carries;
    i = slot;
    for (int s = stage - 1; s >= 0; s--) begin
      full = full_adders(s, position);
      half = half_adders(s, position);
      carries = carry_slot(s, position);
      if (i >= carries) begin
        if (position > 0 && i - carries < full_adders(s, position - 1)) begin
          return s;
        end
        return -1;
      end
      if (i < full) begin
        return s;
      end
      if (i < full + half) begin
        return -1;
      end
      i = i + 2 * full + half;
    end
    return -1;
  endfunction

  // A full-adder output stays in the polarity that its cell gives. It needs
  // an inverter only where it has passed an odd number of stages unchanged.
  // Partial products and half-adder outputs are made in the polarity of the
  // stage that takes them, which costs nothing.
  function automatic logic held_inverted(int stage, int position, int slot);
    int origin;
    if (position >= WIDTH) begin
      return 1'b0;
    end
    origin = full_adder_stage(stage, position, slot);
    if (origin >= 0) begin
      return !stage_inverted(origin);
    end
    return stage_inverted(consumer_stage(stage, position, slot));
  endfunction

  // Slots above a column's height stay open.
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off UNDRIVEN */
  logic [MAX_HEIGHT-1:0] matrix [WIDTH];
  /* verilator lint_on UNDRIVEN */
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Booth partial products
  // ==========================================================================

  // Within a column the slots hold the Booth bits by term and digit, then
  // the negate bits and the constant.
  for (genvar t = 0; t < TERMS; t++) begin : g_term
    logic        [A_WIDTH-1:0]  factor;
    logic signed [B_WIDTH-1:0]  multiplier;
    logic        [2*DIGITS:0]   recoded;

    assign factor = a[t*A_WIDTH +: A_WIDTH];
    assign multiplier = b[t*B_WIDTH +: B_WIDTH];
    assign recoded = {(2*DIGITS)'(multiplier), 1'b0};

    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      logic [2:0]          triple;
      logic                negative;
      logic                single;
      logic                double;
      logic [ROW_BITS-1:0] selected;
      logic [ROW_BITS-1:0] row;

      // Negating every digit negates the term. A zero digit then selects
      // nothing and adds back its own one, so it stays zero.
      assign triple = recoded[2*j +: 3];
      assign negative = triple[2] ^ negate[t];
      assign single = triple[1] ^ triple[0];
      assign double = (triple == 3'b100) || (triple == 3'b011);
      assign selected = ({ROW_BITS{single}} & {factor[A_WIDTH-1], factor}) | ({ROW_BITS{double}} & {factor, 1'b0});
      assign row = selected ^ {ROW_BITS{negative}};

      for (genvar i = 0; i < ROW_BITS; i++) begin : g_bit
        localparam int   POSITION = 2 * j + i;
        localparam int   SLOT     = t * booth_rows(POSITION) + booth_rank(j, POSITION);
        localparam logic FLIP     = held_inverted(0, POSITION, SLOT);

        if (i == ROW_BITS - 1) begin : g_sign
          assign matrix[POSITION][SLOT] = ~row[i] ^ FLIP;
        end else begin : g_value
          assign matrix[POSITION][SLOT] = row[i] ^ FLIP;
        end
      end

      // negate bit
      localparam int   NEGATE_SLOT = TERMS * booth_rows(2 * j) + t;
      localparam logic NEGATE_FLIP = held_inverted(0, 2 * j, NEGATE_SLOT);

      assign matrix[2*j][NEGATE_SLOT] = negative ^ NEGATE_FLIP;
    end
  end

  // ==========================================================================
  // Constant
  // ==========================================================================

  for (genvar c = 0; c < WIDTH; c++) begin : g_constant
    if (OFFSET_CONSTANT[c]) begin : g_one
      localparam int SLOT = initial_height(c) - 1;

      assign matrix[c][SLOT] = ~held_inverted(0, c, SLOT);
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
      end else begin : g_previous
        assign source = g_level[s-1].bits[c];
      end

      // full adders on kit cells
      for (genvar f = 0; f < FULL; f++) begin : g_full
        logic [2:0] operand;

        for (genvar i = 0; i < 3; i++) begin : g_operand
          localparam logic FLIP = held_inverted(s, c, 3 * f + i) != stage_inverted(s);

          assign operand[i] = source[3*f+i] ^ FLIP;
        end

        iqmc_full_adder_cell u_full (
          .a       (operand[0]),
          .b       (operand[1]),
          .c       (operand[2]),
          .sum_n   (bits[c][f]),
          .carry_n (bits[c+1][ABOVE+f])
        );
      end

      // half adders on true values
      for (genvar h = 0; h < HALF; h++) begin : g_half
        localparam int   SLOT       = 3 * FULL + 2 * h;
        localparam logic A_FLIP     = held_inverted(s, c, SLOT);
        localparam logic B_FLIP     = held_inverted(s, c, SLOT + 1);
        localparam logic SUM_FLIP   = held_inverted(s + 1, c, FULL + h);
        localparam logic CARRY_FLIP = held_inverted(s + 1, c + 1, ABOVE + FULL + h);

        logic sum;
        logic carry;

        iqmc_filter_half_adder u_half (
          .a     (source[SLOT] ^ A_FLIP),
          .b     (source[SLOT+1] ^ B_FLIP),
          .sum   (sum),
          .carry (carry)
        );

        assign bits[c][FULL+h] = sum ^ SUM_FLIP;
        assign bits[c+1][ABOVE+FULL+h] = carry ^ CARRY_FLIP;
      end

      for (genvar k = 0; k < KEPT; k++) begin : g_kept
        assign bits[c][FULL+HALF+k] = source[3*FULL+2*HALF+k];
      end
    end
  end

  // ==========================================================================
  // Final adder
  // ==========================================================================

  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  for (genvar c = 0; c < WIDTH; c++) begin : g_rows
    localparam int   HEIGHT     = column_height(STAGES, c);
    localparam logic SUM_FLIP   = held_inverted(STAGES, c, 0);
    localparam logic CARRY_FLIP = held_inverted(STAGES, c, 1);

    if (HEIGHT >= 1) begin : g_sum
      assign sum_row[c] = g_level[STAGES-1].bits[c][0] ^ SUM_FLIP;
    end else begin : g_no_sum
      assign sum_row[c] = 1'b0;
    end

    if (HEIGHT >= 2) begin : g_carry
      assign carry_row[c] = g_level[STAGES-1].bits[c][1] ^ CARRY_FLIP;
    end else begin : g_no_carry
      assign carry_row[c] = 1'b0;
    end
  end

  assign total = sum_row + carry_row;

endmodule
