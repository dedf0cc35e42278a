// ============================================================================
// iqmc_product_sum_tb.sv    Unit testbench of the Booth product sum
// ============================================================================

module iqmc_product_sum_tb #(
  parameter  int A_WIDTH = 16,
  parameter  int B_WIDTH = 16,
  parameter  int TERMS   = 1,
  parameter  int LANES   = 4,
  localparam int WIDTH   = A_WIDTH + B_WIDTH + TERMS - 1
);

  // ==========================================================================
  // Devices under test
  // ==========================================================================

  logic [TERMS*A_WIDTH-1:0] a_bus      [LANES];
  logic [TERMS*B_WIDTH-1:0] b_bus      [LANES];
  logic [TERMS-1:0]         negate_bus [LANES];
  logic [WIDTH-1:0]         total_bus  [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    iqmc_product_sum #(
      .A_WIDTH (A_WIDTH),
      .B_WIDTH (B_WIDTH),
      .TERMS   (TERMS)
    ) u_dut (
      .a      (a_bus[k]),
      .b      (b_bus[k]),
      .negate (negate_bus[k]),
      .total  (total_bus[k])
    );
  end

  // ==========================================================================
  // Vector queue and check
  // ==========================================================================

  longint              a_value      [LANES][TERMS];
  longint              b_value      [LANES][TERMS];
  logic [TERMS-1:0]    negate_value [LANES];
  longint              next_a       [TERMS];
  longint              next_b       [TERMS];
  logic [TERMS-1:0]    next_negate;
  int                  filled     = 0;
  longint              vectors    = 0;
  longint              mismatches = 0;
  longint unsigned     state      = 64'h9E37_79B9_7F4A_7C15;
  string               shape;

  task automatic apply();
    longint expected;
    longint product;
    longint result;
    for (int k = 0; k < filled; k++) begin
      for (int t = 0; t < TERMS; t++) begin
        a_bus[k][t*A_WIDTH +: A_WIDTH] = A_WIDTH'(a_value[k][t]);
        b_bus[k][t*B_WIDTH +: B_WIDTH] = B_WIDTH'(b_value[k][t]);
      end
      negate_bus[k] = negate_value[k];
    end
    #1;
    for (int k = 0; k < filled; k++) begin
      expected = 0;
      for (int t = 0; t < TERMS; t++) begin
        product = a_value[k][t] * b_value[k][t];
        expected = negate_value[k][t] ? expected - product : expected + product;
      end
      result = longint'($signed(total_bus[k]));
      vectors = vectors + 1;
      if (result != expected) begin
        mismatches = mismatches + 1;
        $display("MISMATCH %s a=%p b=%p negate=%b total=%0d expected=%0d",
                 shape, a_value[k], b_value[k], negate_value[k], result, expected);
        if (mismatches >= 10) begin
          $display("iqmc_product_sum_tb: FAIL %s, %0d mismatches in the first %0d vectors",
                   shape, mismatches, vectors);
          $fatal(1, "product sum mismatch");
        end
      end
    end
    filled = 0;
  endtask

  task automatic push();
    for (int t = 0; t < TERMS; t++) begin
      a_value[filled][t] = next_a[t];
      b_value[filled][t] = next_b[t];
    end
    negate_value[filled] = next_negate;
    filled = filled + 1;
    if (filled == LANES) begin
      apply();
    end
  endtask

  // ==========================================================================
  // Operands
  // ==========================================================================

  function automatic longint signed_value(longint unsigned raw, int width);
    longint unsigned mask;
    longint unsigned value;
    mask = (64'd1 << width) - 64'd1;
    value = raw & mask;
    if (value[width-1]) begin
      return longint'(value) - (longint'(1) <<< width);
    end
    return longint'(value);
  endfunction

  // xorshift64*, so that a seed gives the same vectors in every simulator
  function automatic longint unsigned next_random();
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  // uniform, near either end, small, sparse or dense
  function automatic longint random_operand(int width);
    longint unsigned raw;
    longint          top;
    raw = next_random();
    top = longint'(1) <<< (width - 1);
    case (raw[63:61])
      3'd0:    return -top + longint'(raw[7:0]);
      3'd1:    return top - 1 - longint'(raw[7:0]);
      3'd2:    return signed_value(raw, 1 + int'(raw[60:57]) % width);
      3'd3:    return signed_value(raw & next_random() & next_random(), width);
      3'd4:    return signed_value(raw | next_random() | next_random(), width);
      default: return signed_value(raw, width);
    endcase
  endfunction

  function automatic void corner_list(ref longint list [$], input int width);
    longint top;
    top = longint'(1) <<< (width - 1);
    list = {0, 1, -1, top - 1, -top, -top + 1};
  endfunction

  // corners, powers of two and their neighbours, and repeating patterns
  function automatic void structured_list(ref longint list [$], input int width);
    longint unsigned patterns [14];
    corner_list(list, width);
    for (int k = 1; k < width - 1; k++) begin
      list.push_back(longint'(1) <<< k);
      list.push_back(-(longint'(1) <<< k));
      list.push_back((longint'(1) <<< k) + 1);
      list.push_back(-(longint'(1) <<< k) - 1);
    end
    patterns = '{64'h5555_5555_5555_5555, 64'hAAAA_AAAA_AAAA_AAAA,
                 64'h3333_3333_3333_3333, 64'hCCCC_CCCC_CCCC_CCCC,
                 64'h6666_6666_6666_6666, 64'h9999_9999_9999_9999,
                 64'h0F0F_0F0F_0F0F_0F0F, 64'hF0F0_F0F0_F0F0_F0F0,
                 64'h00FF_00FF_00FF_00FF, 64'hFF00_FF00_FF00_FF00,
                 64'h7FFE_7FFE_7FFE_7FFE, 64'h8001_8001_8001_8001,
                 64'h1248_1248_1248_1248, 64'hEDB7_EDB7_EDB7_EDB7};
    foreach (patterns[p]) begin
      list.push_back(signed_value(patterns[p], width));
    end
  endfunction

  // ==========================================================================
  // Sections
  // ==========================================================================

  longint a_corners [$];
  longint b_corners [$];
  longint a_structured [$];
  longint b_structured [$];

  // six corners on every operand, every negate
  task automatic corners();
    longint combinations;
    longint index;
    int     pick;
    combinations = longint'(1) << TERMS;
    for (int t = 0; t < 2 * TERMS; t++) begin
      combinations = combinations * 6;
    end
    for (longint n = 0; n < combinations; n++) begin
      index = n;
      next_negate = TERMS'(index);
      index = index >> TERMS;
      for (int t = 0; t < TERMS; t++) begin
        pick = int'(index % 6);
        next_a[t] = a_corners[pick];
        index = index / 6;
        pick = int'(index % 6);
        next_b[t] = b_corners[pick];
        index = index / 6;
      end
      push();
    end
    apply();
  endtask

  // structured pairs on term 0, corners on the others
  task automatic pairs();
    longint others;
    longint index;
    int     pick;
    others = longint'(1) << TERMS;
    for (int t = 1; t < TERMS; t++) begin
      others = others * 36;
    end
    foreach (a_structured[i]) begin
      foreach (b_structured[j]) begin
        for (longint n = 0; n < others; n++) begin
          index = n;
          next_negate = TERMS'(index);
          index = index >> TERMS;
          next_a[0] = a_structured[i];
          next_b[0] = b_structured[j];
          for (int t = 1; t < TERMS; t++) begin
            pick = int'(index % 6);
            next_a[t] = a_corners[pick];
            index = index / 6;
            pick = int'(index % 6);
            next_b[t] = b_corners[pick];
            index = index / 6;
          end
          push();
        end
      end
    end
    apply();
  endtask

  // Every value of one operand meets the structured values of the other.
  // Then every pair of upper halves meets the lower halves at their ends,
  // and every pair of lower halves the upper halves at theirs.
  task automatic sweep();
    longint a_full;
    longint b_full;
    int     half_a;
    int     half_b;
    a_full = longint'(1) <<< A_WIDTH;
    b_full = longint'(1) <<< B_WIDTH;
    half_a = A_WIDTH / 2;
    half_b = B_WIDTH / 2;
    for (int sign = 0; sign < 2; sign++) begin
      next_negate = TERMS'(sign);
      foreach (b_structured[j]) begin
        for (longint x = 0; x < a_full; x++) begin
          next_a[0] = signed_value(64'(x), A_WIDTH);
          next_b[0] = b_structured[j];
          push();
        end
      end
      foreach (a_structured[i]) begin
        for (longint y = 0; y < b_full; y++) begin
          next_a[0] = a_structured[i];
          next_b[0] = signed_value(64'(y), B_WIDTH);
          push();
        end
      end
      for (longint x = 0; x < (longint'(1) << (A_WIDTH - half_a)); x++) begin
        for (longint y = 0; y < (longint'(1) << (B_WIDTH - half_b)); y++) begin
          for (int low = 0; low < 16; low++) begin
            next_a[0] = signed_value(64'((x << half_a) | half_end(low % 4, half_a)), A_WIDTH);
            next_b[0] = signed_value(64'((y << half_b) | half_end(low / 4, half_b)), B_WIDTH);
            push();
          end
        end
      end
      for (longint x = 0; x < (longint'(1) << half_a); x++) begin
        for (longint y = 0; y < (longint'(1) << half_b); y++) begin
          for (int high = 0; high < 16; high++) begin
            next_a[0] = signed_value(64'((half_end(high % 4, A_WIDTH - half_a) << half_a) | x), A_WIDTH);
            next_b[0] = signed_value(64'((half_end(high / 4, B_WIDTH - half_b) << half_b) | y), B_WIDTH);
            push();
          end
        end
      end
    end
    apply();
  endtask

  // all zeros, all ones, top bit alone, all but the top bit
  function automatic longint half_end(int which, int width);
    longint ones;
    ones = (longint'(1) <<< width) - 1;
    case (which)
      0:       return 0;
      1:       return ones;
      2:       return longint'(1) <<< (width - 1);
      default: return ones >>> 1;
    endcase
  endfunction

  task automatic random_vectors(longint count);
    for (longint n = 0; n < count; n++) begin
      for (int t = 0; t < TERMS; t++) begin
        next_a[t] = random_operand(A_WIDTH);
        next_b[t] = random_operand(B_WIDTH);
      end
      next_negate = TERMS'(next_random() >> 40);
      push();
    end
    apply();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    longint random_count;
    longint seed;
    longint corner_count;
    longint pair_count;
    longint sweep_count;
    longint expected_count;

    shape = $sformatf("%0dx%0dx%0d", A_WIDTH, B_WIDTH, TERMS);
    if (!$value$plusargs("vectors=%d", random_count)) begin
      random_count = 10_000_000;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      state = state ^ longint'(seed);
    end
    corner_list(a_corners, A_WIDTH);
    corner_list(b_corners, B_WIDTH);
    structured_list(a_structured, A_WIDTH);
    structured_list(b_structured, B_WIDTH);

    corners();
    corner_count = vectors;

    pairs();
    pair_count = vectors - corner_count;

    if (TERMS == 1 && $test$plusargs("sweep")) begin
      sweep();
    end
    sweep_count = vectors - corner_count - pair_count;

    random_vectors(random_count);

    // vector count of each section
    expected_count = longint'(1) << TERMS;
    for (int t = 0; t < TERMS; t++) begin
      expected_count = expected_count * 36;
    end
    if (corner_count != expected_count) begin
      $fatal(1, "iqmc_product_sum_tb: FAIL %s ran %0d corner vectors of %0d", shape, corner_count, expected_count);
    end
    expected_count = longint'(a_structured.size()) * longint'(b_structured.size()) * (longint'(1) << TERMS);
    for (int t = 1; t < TERMS; t++) begin
      expected_count = expected_count * 36;
    end
    if (pair_count != expected_count) begin
      $fatal(1, "iqmc_product_sum_tb: FAIL %s ran %0d structured vectors of %0d", shape, pair_count, expected_count);
    end
    if (TERMS == 1 && $test$plusargs("sweep")) begin
      expected_count = 2 * (longint'(b_structured.size()) * (longint'(1) << A_WIDTH)
                            + longint'(a_structured.size()) * (longint'(1) << B_WIDTH)
                            + 16 * (longint'(1) << (A_WIDTH - A_WIDTH / 2 + B_WIDTH - B_WIDTH / 2))
                            + 16 * (longint'(1) << (A_WIDTH / 2 + B_WIDTH / 2)));
    end else begin
      expected_count = 0;
    end
    if (sweep_count != expected_count) begin
      $fatal(1, "iqmc_product_sum_tb: FAIL %s ran %0d sweep vectors of %0d", shape, sweep_count, expected_count);
    end
    if (vectors != corner_count + pair_count + sweep_count + random_count) begin
      $fatal(1, "iqmc_product_sum_tb: FAIL %s ran %0d vectors in all", shape, vectors);
    end

    $display("iqmc_product_sum_tb: %s %s, corners %0d, structured %0d, sweep %0d, random %0d, mismatches %0d",
             mismatches == 0 ? "PASS" : "FAIL", shape, corner_count, pair_count, sweep_count, random_count,
             mismatches);
    if (mismatches != 0) begin
      $fatal(1, "product sum mismatch");
    end
    $finish;
  end

endmodule
