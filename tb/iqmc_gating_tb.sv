// ============================================================================
// iqmc_gating_tb.sv    Ring accesses and core resets inside estimator phases
// ============================================================================

`timescale 1ns/1ps

module iqmc_gating_tb;

  // ==========================================================================
  // Register map and ring codes
  // ==========================================================================

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CTRL       = 16'h0002;
  localparam logic [15:0] ADDR_STATUS     = 16'h0003;
  localparam logic [15:0] ADDR_EVENTS     = 16'h0004;
  localparam logic [15:0] ADDR_COUNTS     = 16'h0005;
  localparam logic [15:0] ADDR_CARRIER_EN = 16'h0008;
  localparam logic [15:0] ADDR_LAGS       = 16'h0009;
  localparam logic [15:0] ADDR_STEP       = 16'h000B;
  localparam logic [15:0] ADDR_SETTLE     = 16'h000C;
  localparam logic [15:0] ADDR_FREQ       = 16'h0010;
  localparam logic [15:0] ADDR_TAP        = 16'h0020;
  localparam logic [15:0] ADDR_DC         = 16'h0028;
  localparam logic [15:0] ADDR_TAP_LOAD   = 16'h0029;
  localparam logic [15:0] ADDR_RESPONSE   = 16'h1000;
  localparam logic [15:0] ADDR_BASIS      = 16'h2000;
  localparam logic [15:0] ADDR_FROZEN     = 16'h4000;

  localparam logic [31:0] ID_VALUE = 32'h49514D43;

  localparam int EV_DONE    = 1;
  localparam int EV_LOADED  = 2;
  localparam int EV_ABORTED = 4;

  localparam int ST_OK    = 0;
  localparam int ST_BUSY  = 2;
  localparam int ST_RESET = 3;

  localparam int NUM_TAPS_MAX = 6;
  localparam int PHASES       = 8;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [31:0] tx_in_data = '0;
  logic        tx_in_valid = 1'b0;
  logic [31:0] obs_in_data = '0;
  logic        obs_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [31:0] tx_out_data;
  wire         tx_out_valid;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire  [15:0] scan_out;

  iqmc dut (
    .tx_in_data     (tx_in_data),
    .tx_in_valid    (tx_in_valid),
    .tx_out_data    (tx_out_data),
    .tx_out_valid   (tx_out_valid),
    .obs_in_data    (obs_in_data),
    .obs_in_valid   (obs_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name = "ring_pass";
  int unsigned seed = 1;
  real         period_ns = 0.8889;
  real         limit_ns = 1.0e6;
  int unsigned prng = 32'h1234_5678;
  bit          verbose = 0;
  bit          failed = 0;

  function automatic void fail(input string reason);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL %s (at %0.3f ns, run %s)", reason, $realtime, test_name);
    $finish;
  endfunction

  function automatic int unsigned rnd();
    prng ^= prng << 13;
    prng ^= prng >> 17;
    prng ^= prng << 5;
    return prng;
  endfunction

  function automatic int rnd_range(input int low, input int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > limit_ns) fail("watchdog: run did not finish in time");
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real RING_START = 3.217;
  localparam real RING_HALF  = 5.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // clk_ring starts at an odd offset so that its edges wander across clk_qtr
  initial begin
    #(RING_START);
    forever begin
      #(RING_HALF);
      clk_ring = ~clk_ring;
    end
  end

  initial begin
    #1.1;
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  // ==========================================================================
  // Edge bookkeeping
  // ==========================================================================

  longint core_cycle = 0;
  real    core_edge_time = 0.0;
  real    core_period = 0.0;
  bit     core_in_reset = 1;

  // Inputs that a clk_core edge takes, for the passthrough check below
  logic [31:0] input_data [16];
  bit          input_valid [16];

  always @(posedge clk_core) begin
    if (core_edge_time > 0.0) core_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
    core_cycle++;
    core_in_reset = !rst_core_n;
    input_data[core_cycle % 16] = tx_in_data;
    input_valid[core_cycle % 16] = tx_in_valid && rst_core_n;
  end

  // Resumes just after the clk_core edge of a given count
  task automatic wait_core_edge(input longint cycle);
    while (core_cycle < cycle) begin
      @(posedge clk_core);
      #0.05;
    end
  endtask

  function automatic real core_time(input longint cycle);
    return core_edge_time + real'(cycle - core_cycle) * core_period;
  endfunction

  function automatic real qtr_period();
    return 4.0 * core_period;
  endfunction

  // First clk_core edge at or after a time whose count is a multiple of 4. Every core reset is released on such
  // an edge, so the clk_qtr phase of these edges stays the same for the whole run.
  function automatic longint aligned_after(input real time_ns);
    longint cycle;
    cycle = core_cycle + longint'($ceil((time_ns - core_edge_time) / core_period - 1.0e-6));
    if (cycle < core_cycle + 1) cycle = core_cycle + 1;
    while (cycle % 4 != 0) cycle++;
    return cycle;
  endfunction

  // Falling clk_ring edge strictly after a time; a byte driven there is taken at the rise 5 ns later
  function automatic real ring_fall_after(input real time_ns);
    real first;
    first = RING_START + 2.0 * RING_HALF;
    return first + 2.0 * RING_HALF * $ceil((time_ns - first + 0.001) / (2.0 * RING_HALF));
  endfunction

  // ==========================================================================
  // Sample streams
  // ==========================================================================

  logic [31:0] case_tx [$];
  logic [31:0] case_obs [$];

  longint capture_start = 0;
  bit     capture_armed = 0;
  bit     capture_twist = 0;
  int     capture_left = 0;
  int     capture_index = 0;

  // Passthrough after a core reset: active taps and DC are 0 until the next load, so y equals x
  bit          passthrough_on = 0;
  real         passthrough_until = 0.0;
  longint      passthrough_checked = 0;

  always @(negedge clk_core) begin
    int slot;
    if ($realtime > 40.0 && core_in_reset && tx_out_valid !== 1'b0) fail("tx_out_valid is not 0 after a clk_core edge with rst_core_n low");
    if (passthrough_on && $realtime > passthrough_until) passthrough_on = 0;
    if (passthrough_on && core_cycle > 6) begin
      slot = int'((core_cycle - 5) % 16);
      if (tx_out_valid !== input_valid[slot])
        fail($sformatf("tx_out_valid %b after a core reset, the input 6 cycles before had valid %0d", tx_out_valid,
                       input_valid[slot]));
      if (input_valid[slot] && tx_out_data !== input_data[slot])
        fail($sformatf("tx_out_data %08x after a core reset, %08x expected with the taps at 0", tx_out_data,
                       input_data[slot]));
      if (input_valid[slot]) passthrough_checked++;
    end

    if (capture_armed && core_cycle >= capture_start - 1) begin
      if (core_cycle != capture_start - 1) fail("capture start scheduled too late");
      capture_armed = 0;
      capture_left = 1024;
      capture_index = 0;
    end
    if (capture_left > 0) begin
      tx_in_valid = 1'b1;
      tx_in_data = case_tx[capture_index];
      obs_in_valid = 1'b1;
      obs_in_data = case_obs[capture_index];
      if (capture_twist) obs_in_data = {-obs_in_data[31:16], -obs_in_data[15:0]};
      capture_index++;
      capture_left--;
    end else begin
      tx_in_valid = 1'b0;
      tx_in_data = 32'h0;
      obs_in_valid = 1'b0;
      obs_in_data = 32'h0;
    end
  end

  task automatic start_capture(input longint cycle, input bit twist);
    if (cycle < core_cycle + 2) fail("capture start scheduled too late");
    capture_start = cycle;
    capture_twist = twist;
    capture_armed = 1;
  endtask

  // ==========================================================================
  // Ring master and monitor
  // ==========================================================================

  logic [55:0] frame_bytes [$];
  int          frame_lengths [$];
  real         frame_firsts [$];
  logic [55:0] rx_bytes = '0;
  int          rx_length = 0;
  real         rx_first = 0.0;

  always @(negedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      if (rx_length == 0) rx_first = $realtime - RING_HALF;
      if (rx_length < 7) rx_bytes[8*rx_length +: 8] = ring_out_data;
      rx_length++;
    end else if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid is unknown");
    end else if (rx_length > 0) begin
      frame_bytes.push_back(rx_bytes);
      frame_lengths.push_back(rx_length);
      frame_firsts.push_back(rx_first);
      rx_bytes = '0;
      rx_length = 0;
    end
  end

  // The master is one process that serves ring_access, so the frame handling is compiled once. basis_record
  // follows the design's store record: each basis write answered OK flips it, and ring_in_core_reset clears it
  // with its ring reset, the only one after power-up.
  bit          basis_record = 0;
  int          ring_issued = 0;
  int          ring_served = 0;
  bit          request_final = 0;
  event        request_taken;
  bit          request_write = 0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  real         request_launch = 0.0;
  real         request_last = 0.0;
  int          rs = 0;
  logic [31:0] rv = '0;
  int          ring_accesses = 0;
  real         longest_read = 0.0;
  real         longest_write = 0.0;

  initial begin
    logic [55:0] bytes;
    logic [55:0] answer;
    int          length;
    real         started;
    forever begin
      wait (ring_issued != ring_served);
      @(negedge clk_ring);
      while ($realtime < request_launch - 0.5) @(negedge clk_ring);
      if (frame_lengths.size() != 0) fail("unexpected frame on ring_out before a request");
      started = $realtime;
      bytes = {request_data[7:0], request_data[15:8], request_data[23:16], request_data[31:24],
               request_address[7:0], request_address[15:8], 1'b0, request_write, 6'd0};
      length = request_write ? 7 : 3;
      for (int i = 0; i < length; i++) begin
        ring_in_valid = 1'b1;
        ring_in_data = bytes[8*i +: 8];
        request_final = i == length - 1;
        request_last = $realtime + RING_HALF;
        @(negedge clk_ring);
      end
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
      request_final = 0;

      // Every response must start within 64 clk_ring cycles, so a missing one is a hang
      while (frame_lengths.size() == 0) begin
        if ($realtime > request_last + 10.0 * 74.0)
          fail($sformatf("no response to the access of %04x (write %0d): the ring hangs", request_address,
                         request_write));
        @(negedge clk_ring);
      end
      answer = frame_bytes.pop_front();
      if (frame_lengths.pop_front() != 7) fail($sformatf("response to %04x is not 7 bytes long", request_address));
      if (frame_firsts.pop_front() > request_last + 10.0 * 64.0 + 0.5)
        fail($sformatf("response to %04x started more than 64 clk_ring cycles after the request", request_address));
      if (answer[7] !== 1'b1 || answer[6] !== request_write || answer[5:3] !== 3'b000)
        fail($sformatf("response header %02x to %04x is malformed", answer[7:0], request_address));
      if ({answer[15:8], answer[23:16]} !== request_address)
        fail($sformatf("response to %04x carries address %02x%02x", request_address, answer[15:8], answer[23:16]));
      rs = int'(answer[2:0]);
      rv = {answer[31:24], answer[39:32], answer[47:40], answer[55:48]};
      note_response(request_write, request_address, rs);
      if (request_write && rs == ST_OK && request_address >= ADDR_BASIS && request_address < ADDR_BASIS + 16'h200)
        basis_record = ~basis_record;
      if ((request_write || rs != ST_OK) && rv !== 32'h0)
        fail($sformatf("response data %08x to %04x with status %0d is not 0", rv, request_address, rs));
      if ($isunknown(rv)) fail($sformatf("response data to %04x is unknown", request_address));
      if (request_write && $realtime - started > longest_write) longest_write = $realtime - started;
      if (!request_write && $realtime - started > longest_read) longest_read = $realtime - started;
      ring_accesses++;
      ring_served = ring_issued;
    end
  end

  // The node takes a request at the clk_ring edge after its last byte, where ring_in_valid is seen low
  bit request_ending = 0;

  always @(posedge clk_ring) begin
    if (request_ending) -> request_taken;
    request_ending = ring_in_valid === 1'b1 && request_final;
  end

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             input real launch = 0.0);
    request_write = write;
    request_address = address;
    request_data = data;
    request_launch = launch;
    ring_issued++;
    wait (ring_served == ring_issued);
  endtask

  task automatic rd(input logic [15:0] address);
    ring_access(0, address, 32'h0);
    if (rs != ST_OK) fail($sformatf("read of %04x answered with status %0d", address, rs));
  endtask

  // The basis staging register holds the data of the last write to a low basis address
  logic [31:0] basis_staged = '0;

  task automatic wr(input logic [15:0] address, input logic [31:0] data);
    ring_access(1, address, data);
    if (rs != ST_OK) fail($sformatf("write of %04x answered with status %0d", address, rs));
    if (address >= ADDR_BASIS && address < ADDR_BASIS + 16'h200 && !address[0]) basis_staged = data;
  endtask

  task automatic expect_rd(input logic [15:0] address, input logic [31:0] value, input string what);
    rd(address);
    if (rv !== value) fail($sformatf("%s: %04x reads %08x, expected %08x", what, address, rv, value));
  endtask

  // ==========================================================================
  // Case files and the arithmetic of the merge
  // ==========================================================================

  int          num_taps = 3;
  int          field_bits = 16;
  logic [31:0] case_config [$];
  logic [31:0] case_expect [$];
  logic [31:0] case_frozen [$];
  logic [63:0] case_basis [int];
  logic [31:0] case_taps [NUM_TAPS_MAX];
  logic [31:0] case_response [int];
  int          case_carriers = 0;
  int          case_first = 0;
  int          case_last = 0;
  int          case_step = 4;

  task automatic read_hex(input string path, inout logic [31:0] values [$]);
    int handle;
    int code;
    logic [31:0] value;
    values.delete();
    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("cannot open %s", path));
    while (!$feof(handle)) begin
      code = $fscanf(handle, "%h\n", value);
      if (code == 1) values.push_back(value);
      else break;
    end
    $fclose(handle);
    if (values.size() == 0) fail($sformatf("%s is empty", path));
  endtask

  task automatic load_case(input string name);
    string folder;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] staging;
    int index;
    folder = $sformatf("tests/cases/%s_t%0d/", name, num_taps);
    read_hex({folder, "config.hex"}, case_config);
    read_hex({folder, "tx.hex"}, case_tx);
    read_hex({folder, "obs.hex"}, case_obs);
    read_hex({folder, "expect.hex"}, case_expect);
    read_hex({folder, "frozen.hex"}, case_frozen);
    if (case_tx.size() != 1024 || case_obs.size() != 1024) fail($sformatf("case %s is not one capture", name));
    staging = '0;
    case_basis.delete();
    for (int k = 0; k < NUM_TAPS_MAX; k++) case_taps[k] = '0;
    for (int i = 0; i < case_config.size(); i += 2) begin
      address = case_config[i];
      data = case_config[i + 1];
      if (address >= ADDR_BASIS && address < ADDR_BASIS + 16'h200) begin
        if (address[0]) case_basis[int'((address - ADDR_BASIS) >> 1)] = {data, staging};
        else staging = data;
      end
      if (address == ADDR_CARRIER_EN) case_carriers = int'(data[3:0]);
      if (address == ADDR_LAGS) begin
        case_first = int'(data[5:0]);
        case_last = int'(data[13:8]);
      end
      if (address == ADDR_STEP) case_step = int'(data[3:0]);
      if (address >= ADDR_TAP && address < ADDR_TAP + 16'(num_taps)) case_taps[address - ADDR_TAP] = data;
    end
    if (case_last < case_first) case_last = case_first;
    index = num_taps;
    case_response.delete();
    for (int c = 0; c < 4; c++) begin
      if (!case_carriers[c]) continue;
      for (int lag = case_first; lag <= case_last; lag++) begin
        case_response[c * 64 + lag] = case_expect[index];
        index++;
      end
    end
    if (index != case_expect.size()) fail($sformatf("expect.hex of %s holds %0d words", name, case_expect.size()));
  endtask

  task automatic write_case_config();
    logic [31:0] address;
    for (int i = 0; i < case_config.size(); i += 2) begin
      address = case_config[i];
      wr(address[15:0], case_config[i + 1]);
    end
  endtask

  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic longint s16(input logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint basis_field(input logic [63:0] word, input int k);
    logic [63:0] field;
    field = (word >> (k * field_bits)) & ((64'd1 << field_bits) - 64'd1);
    if (field[field_bits - 1]) return longint'(field) - (longint'(1) << field_bits);
    return longint'(field);
  endfunction

  // Projection of the case's response words onto one tap, from the shadow tap at the start of the merge
  function automatic logic [31:0] projected_tap(input logic [31:0] tap, input int k, input int mu);
    longint g_i;
    longint g_q;
    longint b;
    int sh;
    g_i = 0;
    g_q = 0;
    foreach (case_response[key]) begin
      b = basis_field(case_basis[key], k);
      g_i += b * s16(case_response[key][31:16]);
      g_q += b * s16(case_response[key][15:0]);
    end
    sh = field_bits - 1 + mu;
    return {sat16(s16(tap[31:16]) - ((g_i + (longint'(1) <<< (sh - 1))) >>> sh)),
            sat16(s16(tap[15:0]) - ((g_q + (longint'(1) <<< (sh - 1))) >>> sh))};
  endfunction

  // ==========================================================================
  // Estimate tracking
  // ==========================================================================

  logic [31:0] taps_now [NUM_TAPS_MAX];
  logic [31:0] taps_next [NUM_TAPS_MAX];
  int          step_written = 4;
  int          step_now = 4;
  int          events_expected = 0;
  int          estimates_done = 0;
  int          estimates_fed = 0;
  bit          estimate_open = 0;
  bit          estimate_aborted = 0;
  real         capture_time = 0.0;
  int          status_phase = 0;
  bit          status_busy = 0;

  function automatic void decode_status(input logic [31:0] value);
    if (value & ~32'h0000_0073) fail($sformatf("STATUS %08x has unused bits set", value));
    status_busy = value[0];
    status_phase = int'(value[6:4]);
  endfunction

  function automatic void predict_taps();
    for (int k = 0; k < num_taps; k++) taps_next[k] = projected_tap(taps_now[k], k, step_now);
  endfunction

  // Called on the first STATUS read that shows the capture phase of a new estimate
  function automatic void next_estimate();
    if (estimate_open && !estimate_aborted) begin
      for (int k = 0; k < num_taps; k++) taps_now[k] = taps_next[k];
      estimates_done++;
      events_expected |= EV_DONE | EV_LOADED;
    end
    if (estimate_aborted) events_expected |= EV_ABORTED;
    estimate_open = 0;
    estimate_aborted = 0;
    step_now = step_written;
    predict_taps();
  endfunction

  // With CTRL.RUN at 1 the capture phase of a fed estimate must not be taken for the next one
  task automatic wait_capture_phase(input real timeout_ns);
    real deadline;
    if (estimate_open) while ($realtime < capture_time + 1100.0 * core_period) @(negedge clk_ring);
    deadline = $realtime + timeout_ns;
    do begin
      rd(ADDR_STATUS);
      decode_status(rv);
      if ($realtime > deadline) fail($sformatf("STATUS.PHASE 1 not seen within %0.0f ns", timeout_ns));
    end while (status_phase != 1);
    if (!status_busy) fail("STATUS.PHASE 1 with BUSY at 0");
    next_estimate();
  endtask

  task automatic wait_idle(input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    do begin
      rd(ADDR_STATUS);
      decode_status(rv);
      if ($realtime > deadline) fail($sformatf("estimator still busy after %0.0f ns", timeout_ns));
    end while (status_busy);
    if (status_phase != 0) fail($sformatf("STATUS.PHASE %0d with BUSY at 0", status_phase));
    next_estimate();
  endtask

  task automatic feed_estimate(input longint cycle, input bit twist);
    start_capture(cycle, twist);
    capture_time = core_time(cycle);
    estimate_open = 1;
    estimates_fed++;
  endtask

  // ==========================================================================
  // Estimate timeline
  // ==========================================================================

  // A ring request is placed by the clk_ring rise that takes its last byte, as x clk_qtr periods after the
  // capture's first edge. Its execution cycle steps at one fraction of x (delta) found from the STATUS reads,
  // so cycle index k is floor(x - delta). boundary[p] is the first k that reads PHASE p or later; 7 is the
  // next estimate's capture phase.
  real boundary_low [PHASES];
  real boundary_high [PHASES];
  int  boundary [PHASES];
  real delta = 0.0;
  real delta_margin = 0.0;
  bit  timeline_known = 0;

  function automatic real place_of(input real last_time);
    return (last_time - capture_time) / qtr_period();
  endfunction

  function automatic bit ambiguous(input real x);
    real fraction;
    fraction = x - delta - $floor(x - delta);
    return fraction < delta_margin || fraction > 1.0 - delta_margin;
  endfunction

  function automatic int cycle_of(input real x);
    return int'($floor(x - delta));
  endfunction

  function automatic int phase_of(input int k);
    int phase;
    phase = 1;
    for (int p = 2; p < PHASES; p++) if (k >= boundary[p]) phase = p;
    return phase;
  endfunction

  // A STATUS read of the capture phase after the later phases counts as phase 7
  function automatic void note_phase(input real x, input int phase);
    for (int p = 2; p < PHASES; p++) begin
      if (phase >= p) begin
        if (x < boundary_high[p]) boundary_high[p] = x;
      end else begin
        if (x > boundary_low[p]) boundary_low[p] = x;
      end
      if (boundary_low[p] >= boundary_high[p])
        fail($sformatf("STATUS.PHASE is not a fixed function of the time after the capture start (phase %0d)", p));
    end
  endfunction

  // A resource refused in phases first to last: 1 where it must be refused, 0 where it must be served, 2 in the
  // cycle on each side of a phase change, where the refusal may lead or lag STATUS.PHASE by one cycle
  int edge_refused = 0;
  int edge_served = 0;

  function automatic int refusal(input int k, input int first, input int last);
    if (k == boundary[first] - 1 || k == boundary[last + 1] - 1 || k == boundary[last + 1]) return 2;
    if (k >= boundary[first] && k < boundary[last + 1]) return 1;
    return 0;
  endfunction

  function automatic void note_edge(input int status);
    if (status == ST_BUSY) edge_refused++;
    else edge_served++;
  endfunction

  function automatic real read_span();
    return longest_read + 25.0;
  endfunction

  // Launch time, from the earliest allowed one, whose last byte is taken nearest to place x, with the capture
  // start chosen among aligned edges as well
  real    plan_launch;
  longint plan_capture;
  real    plan_place;

  function automatic void plan_probe(input real earliest, input real target, input int length,
                                     input real tolerance = 0.0);
    longint first;
    longint cycle;
    real start;
    real wanted;
    real launch;
    real place;
    real error;
    real best;
    first = aligned_after(earliest + 20.0);
    best = 1.0e9;
    for (int j = 0; j < 256; j++) begin
      cycle = first + 4 * j;
      start = core_time(cycle);
      wanted = start + target * qtr_period() - RING_HALF - 10.0 * (length - 1);
      launch = ring_fall_after(wanted - 5.0);
      if (launch - wanted > 5.0) launch -= 10.0;
      if (launch < earliest + 10.0) continue;
      place = (launch + 10.0 * (length - 1) + RING_HALF - start) / qtr_period();
      error = place > target ? place - target : target - place;
      if (error < best) begin
        best = error;
        plan_launch = launch;
        plan_capture = cycle;
        plan_place = place;
      end
      if (best < tolerance) break;
    end
    if (best > 1.0e8) fail("no probe place found");
  endfunction

  task automatic status_probe(input real launch);
    ring_access(0, ADDR_STATUS, 32'h0, launch);
    if (rs != ST_OK) fail($sformatf("STATUS read answered with status %0d", rs));
    decode_status(rv);
  endtask

  // Cycles whose start can lie in the bracket of boundary p; exactly one once it is resolved
  int boundary_count;

  function automatic int boundary_cycle(input int p);
    int found;
    boundary_count = 0;
    found = 0;
    for (int k = int'($floor(boundary_low[p] - delta - delta_margin)) - 1;
         k <= int'($ceil(boundary_high[p] - delta + delta_margin)) + 1; k++)
      if (real'(k) + delta > boundary_low[p] - delta_margin && real'(k) + delta <= boundary_high[p] + delta_margin) begin
        boundary_count++;
        found = k;
      end
    return found;
  endfunction

  function automatic bit boundary_open(input int p);
    void'(boundary_cycle(p));
    return boundary_count != 1;
  endfunction

  // Continuous estimates on the case: one back-to-back STATUS sweep, then one placed read per estimate. The
  // capture-to-freeze boundary is bisected in x to about 1/50 of a cycle to find delta, and the others in k.
  task automatic learn_timeline();
    real x;
    int phase;
    real target;
    int rounds;
    int seen_late;
    for (int p = 0; p < PHASES; p++) begin
      boundary_low[p] = -1.0e9;
      boundary_high[p] = 1.0e9;
      boundary[p] = 0;
    end
    timeline_known = 0;
    delta_margin = 0.0;

    // Coarse sweep
    wait_capture_phase(20000.0);
    feed_estimate(aligned_after($realtime + 30.0), 0);
    seen_late = 0;
    do begin
      ring_access(0, ADDR_STATUS, 32'h0);
      if (rs != ST_OK) fail("STATUS read refused");
      decode_status(rv);
      x = place_of(request_last);
      phase = status_phase;
      if (phase >= 2) seen_late = 1;
      if (phase == 1 && seen_late) phase = 7;
      if (x > 0.0) note_phase(x, phase);
      if (!status_busy) fail("BUSY fell between estimates with CTRL.RUN at 1");
    end while (phase != 7);
    next_estimate();

    // Placed reads
    rounds = 0;
    forever begin
      bit open;
      open = 0;
      if (boundary_high[3] - boundary_low[3] > 0.03) begin
        target = (boundary_low[3] + boundary_high[3]) / 2.0;
        open = 1;
      end else begin
        if (!timeline_known) begin
          delta = boundary_high[3] - $floor(boundary_high[3]);
          delta_margin = boundary_high[3] - boundary_low[3] + 0.01;
          timeline_known = 1;
        end
        for (int p = 2; p <= 5 && !open; p++) begin
          if (boundary_open(p)) begin
            target = $floor((boundary_low[p] + boundary_high[p]) / 2.0 - delta) + delta + 0.5;
            open = 1;
          end
        end
      end
      if (!open) break;
      rounds++;
      if (rounds > 60) fail("estimate timeline not resolved within 60 estimates");
      plan_probe($realtime, target, 3);
      feed_estimate(plan_capture, 0);
      status_probe(plan_launch);
      x = place_of(request_last);
      phase = status_phase;
      if (phase == 1 && x > boundary_high[2]) phase = 7;
      note_phase(x, phase);
      wait_capture_phase(20000.0);
    end
    for (int p = 2; p <= 5; p++) boundary[p] = boundary_cycle(p);
    boundary[6] = 1 << 30;
    boundary[7] = 1 << 30;
    for (int p = 3; p <= 5; p++)
      if (boundary[p] <= boundary[p - 1]) fail("estimate phases out of order");
    $display("timeline: passes from cycle %0d, freeze from %0d, merge from %0d, load from %0d (delta %0.3f, %0d estimates)",
             boundary[2], boundary[3], boundary[4], boundary[5], delta, rounds + 1);
  endtask

  // ==========================================================================
  // Placed access sweep
  // ==========================================================================

  localparam int CLASSES = 4;

  int  window_low = 0;
  int  window_high = 0;
  int  class_low [CLASSES];
  int  class_high [CLASSES];
  bit  covered [CLASSES][int];
  int  class_length [CLASSES];
  int  uncovered_count [CLASSES];

  function automatic void open_window(input int low, input int high);
    window_low = low;
    window_high = high;
    for (int c = 0; c < CLASSES; c++) begin
      covered[c].delete();
      class_low[c] = low;
      class_high[c] = low - 1;
      uncovered_count[c] = 0;
      class_length[c] = 3;
    end
  endfunction

  function automatic void open_class(input int c, input int low, input int high, input int length);
    class_low[c] = low;
    class_high[c] = high;
    uncovered_count[c] = high - low + 1;
    class_length[c] = length;
  endfunction

  function automatic int uncovered_total();
    int total;
    total = 0;
    for (int c = 0; c < CLASSES; c++) total += uncovered_count[c];
    return total;
  endfunction

  // Earliest launch whose last byte lands in an uncovered, unambiguous cycle of the window
  int  next_class;
  int  next_cycle;
  real next_launch;

  function automatic bit plan_next(input real now);
    real first;
    real launch;
    real x;
    int k;
    bit found;
    first = ring_fall_after(now);
    found = 0;
    for (int c = 0; c < CLASSES; c++) begin
      if (uncovered_count[c] == 0) continue;
      for (int n = 0; n < 400; n++) begin
        launch = first + 10.0 * n;
        if (found && launch >= next_launch) break;
        x = place_of(launch + 10.0 * (class_length[c] - 1) + RING_HALF);
        if (x > real'(window_high + 1) + delta) break;
        if (ambiguous(x)) continue;
        k = cycle_of(x);
        if (k < class_low[c] || k > class_high[c]) continue;
        if (covered[c].exists(k)) continue;
        if (!found || launch < next_launch ||
            (launch == next_launch && uncovered_count[c] > uncovered_count[next_class])) begin
          found = 1;
          next_class = c;
          next_cycle = k;
          next_launch = launch;
        end
        break;
      end
    end
    return found;
  endfunction

  // First write launch, covered or not, whose last byte lands at or after cycle low
  real abort_launch;
  int  abort_cycle_planned;

  function automatic void plan_abort(input real now, input int low);
    real x;
    abort_launch = ring_fall_after(now);
    forever begin
      x = place_of(abort_launch + 60.0 + RING_HALF);
      if (!ambiguous(x) && cycle_of(x) >= low) break;
      abort_launch += 10.0;
    end
    abort_cycle_planned = cycle_of(x);
  endfunction

  // Capture start that puts the lowest uncovered cycle of any class under a launch
  function automatic void plan_target(input real earliest);
    int k;
    int c;
    c = -1;
    for (k = window_low; k <= window_high && c < 0; k++)
      for (int j = 0; j < CLASSES && c < 0; j++)
        if (k >= class_low[j] && k <= class_high[j] && !covered[j].exists(k)) c = j;
    k--;
    if (c < 0) fail("no uncovered cycle left to plan");
    plan_probe(earliest, real'(k) + delta + 0.5, class_length[c], 0.25);
    next_class = c;
    next_cycle = k;
    next_launch = plan_launch;
  endfunction

  function automatic void mark_covered(input int c, input int k);
    if (!covered[c].exists(k)) begin
      covered[c][k] = 1;
      uncovered_count[c]--;
    end
  endfunction

  // Reads with a known answer, done between the windows
  logic [15:0] check_address [$];
  logic [31:0] check_value [$];

  // A later write replaces the expected value of an earlier one
  function automatic void expect_later(input logic [15:0] address, input logic [31:0] value);
    for (int i = check_address.size() - 1; i >= 0; i--) begin
      if (check_address[i] == address) begin
        check_address.delete(i);
        check_value.delete(i);
      end
    end
    check_address.push_back(address);
    check_value.push_back(value);
  endfunction

  task automatic run_checks(input real deadline);
    while (check_address.size() > 0 && $realtime + read_span() < deadline) begin
      expect_rd(check_address[0], check_value[0], "read-back of a write placed inside an estimate");
      void'(check_address.pop_front());
      void'(check_value.pop_front());
    end
  endtask

  // EVENTS and the shadow taps, while the capture runs and the shadow cannot change
  task automatic check_estimate_start(input real deadline);
    if ($realtime + 2.0 * read_span() + 40.0 < deadline) begin
      rd(ADDR_EVENTS);
      if (rv !== 32'(events_expected))
        fail($sformatf("EVENTS %08x at the start of estimate %0d, %08x expected", rv, estimates_fed, events_expected));
      if (rv != 0) wr(ADDR_EVENTS, rv);
      events_expected = 0;
    end
    for (int k = 0; k < num_taps; k++) begin
      if ($realtime + read_span() >= deadline) break;
      expect_rd(ADDR_TAP + 16'(k), taps_now[k], "shadow tap after the previous merge, against the projection of the case's responses");
    end
  endtask

  // ==========================================================================
  // Frozen words
  // ==========================================================================

  logic [31:0] frozen_value [int];
  logic [15:0] frozen_list [$];
  logic [15:0] neighbour_list [$];
  logic [31:0] table_value [int];
  logic [15:0] response_list [$];
  logic [15:0] basis_list [$];

  // The case's own words, and words of every other macro whose value is learnt at a quiet time
  task automatic learn_frozen();
    logic [15:0] address;
    frozen_value.delete();
    frozen_list.delete();
    for (int i = 0; i < case_frozen.size(); i += 2) begin
      frozen_value[int'(case_frozen[i][15:0])] = case_frozen[i + 1];
      frozen_list.push_back(case_frozen[i][15:0]);
    end
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < 2; n++) begin
        address = ADDR_FROZEN + 16'(c * 512 + rnd_range(0, 62) * 8 + rnd_range(0, 7));
        if (frozen_value.exists(int'(address))) continue;
        rd(address);
        frozen_value[int'(address)] = rv;
        frozen_list.push_back(address);
      end
    end

    // Other words of the macros and tables that the merge reads, whose own words the case gives
    for (int n = 0; n < 6; n++) begin
      address = ADDR_FROZEN + 16'(rnd_range(0, 62) * 8 + rnd_range(0, 7));
      if (frozen_value.exists(int'(address))) continue;
      rd(address);
      frozen_value[int'(address)] = rv;
      neighbour_list.push_back(address);
    end
    foreach (case_response[key]) begin
      table_value[int'(ADDR_RESPONSE) + key] = case_response[key];
      response_list.push_back(ADDR_RESPONSE + 16'(key));
      table_value[int'(ADDR_BASIS) + 2 * key] = case_basis[key][31:0];
      table_value[int'(ADDR_BASIS) + 2 * key + 1] = case_basis[key][63:32];
      basis_list.push_back(ADDR_BASIS + 16'(2 * key));
      basis_list.push_back(ADDR_BASIS + 16'(2 * key + 1));
    end
    for (int n = 0; n < 4; n++) begin
      address = ADDR_RESPONSE + 16'(rnd_range(128, 255));
      if (table_value.exists(int'(address))) continue;
      rd(address);
      table_value[int'(address)] = rv;
      response_list.push_back(address);
      address = ADDR_BASIS + 16'(rnd_range(256, 511));
      if (table_value.exists(int'(address))) continue;
      rd(address);
      table_value[int'(address)] = rv;
      basis_list.push_back(address);
    end
  endtask

  function automatic logic [15:0] random_frozen();
    return frozen_list[rnd() % frozen_list.size()];
  endfunction

  // ==========================================================================
  // ring_pass
  // ==========================================================================

  localparam int PASS_READ  = 0;
  localparam int PASS_WRITE = 1;

  bit          basis_staged_valid = 0;
  int          pass_writes [8];
  int          pass_refused = 0;
  int          aborts = 0;

  task automatic pass_write(input int k, input real launch, input bit abort_now, output bit aborted);
    int kind;
    logic [15:0] address;
    logic [31:0] data;
    int expect_status;
    aborted = 0;
    if (abort_now) kind = 7;
    else if (basis_staged_valid && k < boundary[3] - 1) kind = 3;
    else begin
      kind = rnd_range(0, 6);
      if (kind == 3) kind = 2;
      if (kind == 2 && k >= boundary[3] - 1) kind = 0;
    end
    expect_status = ST_OK;
    case (kind)
      0: begin
        address = ADDR_SETTLE;
        data = 32'(rnd_range(4, 40));
      end
      1: begin
        address = ADDR_STEP;
        data = 32'(rnd_range(0, 8));
      end
      2: begin
        address = ADDR_BASIS + 16'(2 * (3 * 64 + rnd_range(0, 59)));
        data = rnd();
      end
      3: begin
        address = ADDR_BASIS + 16'(2 * (2 * 64 + rnd_range(0, 59)) + 1);
        data = rnd();
      end
      4: begin
        address = ADDR_TAP + 16'(rnd_range(0, num_taps - 1));
        data = rnd();
        expect_status = ST_BUSY;
      end
      5: begin
        address = rnd() % 2 ? ADDR_TAP_LOAD : ADDR_DC;
        data = address == ADDR_TAP_LOAD ? 32'h1 : rnd();
        expect_status = ST_BUSY;
      end
      6: begin
        address = ADDR_CTRL;
        data = 32'h1;
      end
      default: begin
        address = ADDR_FREQ + 16'd2;
        data = 32'h0;
      end
    endcase
    ring_access(1, address, data, launch);
    if (rs != expect_status)
      fail($sformatf("write of %04x in cycle %0d of the estimate (phase %0d) answered %0d, expected %0d", address, k,
                     phase_of(k), rs, expect_status));
    pass_writes[kind]++;
    if (expect_status == ST_BUSY) pass_refused++;
    case (kind)
      0: expect_later(ADDR_SETTLE, data);
      1: begin
        step_written = int'(data);
        expect_later(ADDR_STEP, data);
      end
      2: begin
        basis_staged = data;
        basis_staged_valid = 1;
      end
      3: begin
        expect_later(address - 16'd1, basis_staged);
        expect_later(address, data);
        basis_staged_valid = 0;
      end
      7: aborted = 1;
      default: ;
    endcase
  endtask

  task automatic pass_read(input int k, input real launch);
    logic [15:0] address;
    address = random_frozen();
    ring_access(0, address, 32'h0, launch);
    if (refusal(k, 3, 4) == 2) note_edge(rs);
    if (refusal(k, 3, 4) == 1 || (refusal(k, 3, 4) == 2 && rs == ST_BUSY)) begin
      if (rs != ST_BUSY)
        fail($sformatf("frozen read of %04x in cycle %0d (phase %0d) answered %0d, ERR_BUSY expected", address, k,
                       phase_of(k), rs));
      pass_refused++;
    end else begin
      if (rs != ST_OK)
        fail($sformatf("frozen read of %04x in cycle %0d (phase %0d) answered %0d", address, k, phase_of(k), rs));
      if (rv !== frozen_value[int'(address)])
        fail($sformatf("frozen read of %04x in cycle %0d (phase %0d) gives %08x, a quiet read gave %08x", address, k,
                       phase_of(k), rv, frozen_value[int'(address)]));
    end
  endtask

  // An abort during the passes: BUSY stays 1 with PHASE 0 until the drained pass lets the next estimate start
  task automatic check_abort(input real abort_place);
    real x;
    do begin
      ring_access(0, ADDR_STATUS, 32'h0);
      if (rs != ST_OK) fail("STATUS read refused");
      decode_status(rv);
      x = place_of(request_last);
      if (!status_busy || status_phase > 1)
        fail($sformatf("STATUS %08x %0.1f clk_qtr cycles after an abort with CTRL.RUN at 1", rv, x - abort_place));
      if (x - abort_place > 600.0 + 40.0) fail("no new estimate within 600 clk_qtr cycles of an abort");
    end while (status_phase != 1);
    next_estimate();
  endtask

  task automatic run_ring_pass();
    int estimates;
    int abort_cycle;
    bit abort_estimate;
    bit aborted;
    bit first_planned;
    real first_deadline;
    real abort_place;
    load_case("estimate_start");
    write_case_config();
    for (int k = 0; k < num_taps; k++) taps_now[k] = case_taps[k];
    step_written = case_step;
    learn_frozen();
    wr(ADDR_SETTLE, 32'd4);
    wr(ADDR_CTRL, 32'h1);
    learn_timeline();

    open_window(boundary[2] - 2, boundary[3] + 2);
    open_class(PASS_READ, window_low, window_high, 3);
    open_class(PASS_WRITE, window_low, window_high, 7);
    estimates = 0;
    while (uncovered_total() > 0) begin
      estimates++;
      if (estimates > 400) fail("sweep of the passes did not cover every cycle within 400 estimates");
      abort_estimate = estimates % 10 == 3;
      abort_cycle = rnd_range(boundary[2] + 1, boundary[3] - 6);
      if (abort_estimate) begin
        feed_estimate(aligned_after($realtime + 30.0) + 4 * rnd_range(0, 15), 1);
        first_planned = 0;
        first_deadline = capture_time + real'(window_low - 1) * qtr_period();
      end else begin
        plan_target($realtime);
        feed_estimate(plan_capture, 0);
        first_planned = 1;
        first_deadline = next_launch - 10.0;
      end
      check_estimate_start(first_deadline);
      run_checks(first_deadline);
      aborted = 0;
      forever begin
        bit planned;
        if (first_planned) planned = 1;
        else planned = plan_next($realtime);
        first_planned = 0;
        if (abort_estimate) begin
          plan_abort($realtime, abort_cycle);
          if (!planned || next_launch + longest_write + 10.0 >= abort_launch) begin
            if (abort_cycle_planned >= boundary[3]) fail("abort planned after the passes");
            pass_write(abort_cycle_planned, abort_launch, 1, aborted);
            if (cycle_of(place_of(request_last)) != abort_cycle_planned) fail("abort missed its planned cycle");
            mark_covered(PASS_WRITE, abort_cycle_planned);
            abort_place = place_of(request_last);
            estimate_aborted = 1;
            aborts++;
            if (verbose) $display("estimate %0d: abort in cycle %0d", estimates, abort_cycle_planned);
            break;
          end
        end
        if (!planned) break;
        if (next_class == PASS_READ) pass_read(next_cycle, next_launch);
        else pass_write(next_cycle, next_launch, 0, aborted);
        if (cycle_of(place_of(request_last)) != next_cycle) fail("ring access missed its planned cycle");
        mark_covered(next_class, next_cycle);
      end
      if (aborted) check_abort(abort_place);
      else wait_capture_phase(20000.0);
    end
    if (aborts == 0) fail("no abort was placed in a pass");

    // Idle, then the case estimate once more from the case's taps
    check_estimate_start(1.0e12);
    wr(ADDR_CTRL, 32'h0);
    feed_estimate(aligned_after($realtime + 30.0), 0);
    wait_idle(40000.0);
    run_checks(1.0e12);
    rd(ADDR_COUNTS);
    if (rv[15:0] != 16'(estimates_done)) fail($sformatf("COUNTS.ESTIMATES %0d after %0d estimates", rv[15:0], estimates_done));
    $display("ring_pass: %0d estimates in the sweep, %0d aborted, writes by kind %0d %0d %0d %0d %0d %0d %0d %0d, %0d refused with ERR_BUSY",
             estimates, aborts, pass_writes[0], pass_writes[1], pass_writes[2], pass_writes[3], pass_writes[4],
             pass_writes[5], pass_writes[6], pass_writes[7], pass_refused);
    $display("ring_pass: a frozen read and a write landed in each of cycles %0d to %0d after the capture start",
             window_low, window_high);
    $display("ring_pass: reads in the cycle beside a phase change: %0d refused, %0d served", edge_refused, edge_served);
    run_final_case();
  endtask

  // ==========================================================================
  // ring_merge
  // ==========================================================================

  localparam int MERGE_FROZEN   = 0;
  localparam int MERGE_RESPONSE = 1;
  localparam int MERGE_BASIS    = 2;
  localparam int MERGE_OTHER    = 3;

  int merge_kinds [5];
  int merge_refused = 0;

  task automatic merge_read(input int c, input int k, input real launch);
    int kind;
    int phase;
    logic [15:0] address;
    logic [31:0] value;
    bit table_busy;
    phase = phase_of(k);
    case (c)
      MERGE_FROZEN:   kind = 0;
      MERGE_RESPONSE: kind = 2;
      MERGE_BASIS:    kind = 3;
      default:        kind = rnd() % 2 ? 1 : 4;
    endcase
    // Frozen reads go mostly to other words of the macro that the merge reads
    case (kind)
      0: address = rnd() % 4 != 0 ? neighbour_list[rnd() % neighbour_list.size()] : random_frozen();
      1: address = ADDR_TAP + 16'(rnd_range(0, num_taps - 1));
      2: address = response_list[rnd() % response_list.size()];
      3: address = basis_list[rnd() % basis_list.size()];
      default: address = ADDR_STATUS;
    endcase
    ring_access(0, address, 32'h0, launch);
    merge_kinds[kind]++;
    table_busy = 0;
    if (kind == 0 || kind == 2 || kind == 3) begin
      int rule;
      rule = kind == 0 ? refusal(k, 3, 4) : refusal(k, 4, 4);
      if (rule == 2) note_edge(rs);
      table_busy = rule == 1 || (rule == 2 && rs == ST_BUSY);
    end
    if (table_busy) begin
      if (rs != ST_BUSY)
        fail($sformatf("read of %04x in cycle %0d (phase %0d) answered %0d, ERR_BUSY expected", address, k, phase, rs));
      merge_refused++;
      return;
    end
    if (rs != ST_OK) fail($sformatf("read of %04x in cycle %0d (phase %0d) answered %0d", address, k, phase, rs));
    case (kind)
      0: value = frozen_value[int'(address)];
      1: begin
        value = phase >= 5 ? taps_next[address - ADDR_TAP] : taps_now[address - ADDR_TAP];
        if (phase == 4 && rv === taps_next[address - ADDR_TAP]) value = rv;
      end
      2, 3: value = table_value[int'(address)];
      default: begin
        decode_status(rv);
        value = rv;
        if (!status_busy || status_phase != phase)
          fail($sformatf("STATUS %08x in cycle %0d of the estimate, phase %0d expected", rv, k, phase));
      end
    endcase
    if (rv !== value)
      fail($sformatf("read of %04x in cycle %0d (phase %0d) gives %08x, expected %08x", address, k, phase, rv, value));
  endtask

  task automatic run_ring_merge();
    int estimates;
    load_case("estimate_start");
    write_case_config();
    for (int k = 0; k < num_taps; k++) taps_now[k] = case_taps[k];
    step_written = case_step;
    learn_frozen();
    wr(ADDR_SETTLE, 32'd4);
    wr(ADDR_CTRL, 32'h1);
    learn_timeline();

    open_window(boundary[3] - 2, boundary[5] + 2);
    open_class(MERGE_FROZEN, window_low, window_high, 3);
    open_class(MERGE_RESPONSE, boundary[4] - 2, window_high, 3);
    open_class(MERGE_BASIS, boundary[4] - 2, window_high, 3);
    open_class(MERGE_OTHER, boundary[4] - 2, window_high, 3);
    estimates = 0;
    while (uncovered_total() > 0) begin
      estimates++;
      if (estimates > 400) fail("sweep of the merge did not cover every cycle within 400 estimates");
      plan_target($realtime);
      feed_estimate(plan_capture, 0);
      check_estimate_start(next_launch - 10.0);
      do begin
        merge_read(next_class, next_cycle, next_launch);
        if (cycle_of(place_of(request_last)) != next_cycle) fail("ring access missed its planned cycle");
        mark_covered(next_class, next_cycle);
      end while (plan_next($realtime));
      wait_capture_phase(20000.0);
    end
    check_estimate_start(1.0e12);

    wr(ADDR_CTRL, 32'h0);
    feed_estimate(aligned_after($realtime + 30.0), 0);
    wait_idle(40000.0);
    $display("ring_merge: %0d estimates, reads by kind %0d frozen, %0d tap, %0d response, %0d basis, %0d status, %0d refused with ERR_BUSY",
             estimates, merge_kinds[0], merge_kinds[1], merge_kinds[2], merge_kinds[3], merge_kinds[4], merge_refused);
    $display("ring_merge: a frozen read landed in each of cycles %0d to %0d after the capture start, a response, a basis and a tap or status read in each of cycles %0d to %0d",
             window_low, window_high, boundary[4] - 2, window_high);
    $display("ring_merge: reads in the cycle beside a phase change: %0d refused, %0d served", edge_refused, edge_served);
    if (refused_checked[MACRO_FROZEN] == 0 || refused_checked[MACRO_RESPONSE] == 0 || refused_checked[MACRO_BASIS] == 0)
      fail("no refused frozen, response or basis read on a row that the merge leaves alone");
    run_final_case();
  endtask

  // ==========================================================================
  // The case estimate from idle
  // ==========================================================================

  task automatic check_case_results(input string what);
    for (int k = 0; k < num_taps; k++)
      expect_rd(ADDR_TAP + 16'(k), case_expect[k], $sformatf("%s: new tap %0d against the model", what, k));
    foreach (case_response[key])
      expect_rd(ADDR_RESPONSE + 16'(key), case_response[key], $sformatf("%s: response word against the model", what));
    for (int i = 0; i < case_frozen.size(); i += 2)
      expect_rd(case_frozen[i][15:0], case_frozen[i + 1], $sformatf("%s: frozen word against the model", what));
  endtask

  task automatic run_final_case();
    rd(ADDR_STATUS);
    decode_status(rv);
    if (status_busy) fail("estimator busy before the final case estimate");
    rd(ADDR_EVENTS);
    if (rv != 0) wr(ADDR_EVENTS, rv);
    write_case_config();
    for (int k = 0; k < num_taps; k++) taps_now[k] = case_taps[k];
    step_written = case_step;
    events_expected = 0;
    wr(ADDR_CTRL, 32'h1);
    wait_capture_phase(20000.0);
    feed_estimate(aligned_after($realtime + 30.0), 0);
    wr(ADDR_CTRL, 32'h0);
    wait_idle(40000.0);
    expect_rd(ADDR_EVENTS, EV_DONE | EV_LOADED, "EVENTS after the case estimate");
    wr(ADDR_EVENTS, EV_DONE | EV_LOADED);
    check_case_results("case estimate");
    $display("%s: estimate_start taps, response and frozen words match the model", test_name);
  endtask

  // ==========================================================================
  // reset_pass
  // ==========================================================================

  real core_release_time = 0.0;
  int  resets_done = 0;
  int  refused_in_reset = 0;
  int  first_after_reset [8];

  localparam int DURING_RESET  = 0;
  localparam int AT_RELEASE    = 1;
  localparam int FIRST_TAKEN   = 2;

  int early_requests [3];
  int early_served = 0;

  // Asserted 0.1 ns after the edge that is phase edges past an aligned one, in each clk_qtr phase in turn, and
  // released 0.1 ns after the next aligned edge at least 36 edges later, the specified minimum, so that the
  // release stays aligned. The ring is idle when it falls. One STATUS read goes with each reset: taken during
  // it, started on the release, or ending at the first clk_ring edge after the release (the second where a read
  // started after the fall cannot reach the first). The second kind is started
  // after a delay, not by an event control on rst_core_n, because with one Verilator 5.046 missed the
  // asynchronous set of the design's reset synchronizers on that edge.
  task automatic core_reset_at(input longint cycle, input int request, input int phase);
    real fall;
    real rise;
    real rise_planned;
    real launch;
    int status;
    longint last_edge;
    if (cycle < core_cycle + 2) fail("core reset scheduled too late");
    last_edge = cycle + (phase == 0 ? 36 : 40);
    wait_core_edge(cycle + phase);
    #0.05;
    rst_core_n = 1'b0;
    fall = $realtime;
    rise_planned = core_time(last_edge) + 0.05;
    capture_armed = 0;
    capture_left = 0;
    passthrough_on = 0;
    fork
      begin
        case (request)
          AT_RELEASE: begin
            #(rise_planned - $realtime + 0.01);
            ring_access(0, ADDR_STATUS, 32'h0);
          end
          FIRST_TAKEN: begin
            launch = rise_planned - 10.0 * 3 - RING_HALF;
            if (launch < $realtime) launch = $realtime;
            ring_access(0, ADDR_STATUS, 32'h0, ring_fall_after(launch));
          end
          default: ring_access(0, ADDR_STATUS, 32'h0);
        endcase
      end
      begin
        wait_core_edge(last_edge);
        #0.05;
        rst_core_n = 1'b1;
        rise = $realtime;
      end
    join
    core_release_time = rise;
    status = rs;
    if (request == FIRST_TAKEN && (request_last + 10.0 < rise || request_last > rise + 10.0))
      fail($sformatf("the read planned to end at the first or second clk_ring edge after a release ended %0.2f ns after it",
                     request_last + 10.0 - rise));
    if (request == AT_RELEASE && request_last < rise) fail("the read started on a release was taken before it");
    early_requests[request]++;
    if (request != DURING_RESET && status == ST_OK) early_served++;
    if (request_last > fall && request_last < rise - 1.0) begin
      if (status != ST_RESET) fail($sformatf("a request taken during a core reset was answered with %0d", status));
      refused_in_reset++;
    end
    if (status != ST_RESET && status != ST_OK) fail($sformatf("a request around a core reset was answered with %0d", status));
    passthrough_on = 1;
    passthrough_until = 1.0e12;

    // First access after the release, then normal service from 60 ns on
    ring_access(0, ADDR_STATUS, 32'h0);
    first_after_reset[rs]++;
    if (rs == ST_RESET && request_last > rise + 60.0) fail("ERR_RESET more than 60 ns after rst_core_n rose");
    if (rs != ST_RESET && rs != ST_OK) fail($sformatf("first access after a core reset answered with %0d", rs));
    if (rs == ST_OK && rv !== 32'h0) fail($sformatf("STATUS %08x in the first access after a core reset", rv));
    while ($realtime < rise + 60.0) @(negedge clk_ring);
    expect_rd(ADDR_STATUS, 32'h0, "STATUS after a core reset");
    expect_rd(ADDR_CTRL, 32'h0, "CTRL after a core reset");
    expect_rd(ADDR_EVENTS, 32'h0, "EVENTS after a core reset");
    expect_rd(ADDR_COUNTS, 32'h0, "COUNTS after a core reset");
    for (int k = 0; k < num_taps; k++) expect_rd(ADDR_TAP + 16'(k), 32'h0, "shadow tap after a core reset");
    expect_rd(ADDR_DC, 32'h0, "shadow DC after a core reset");
    expect_rd(ADDR_CARRIER_EN, 32'h0, "CARRIER_EN after a core reset");
    expect_rd(ADDR_LAGS, 32'h0000_3F00, "LAGS after a core reset");
    expect_rd(ADDR_STEP, 32'h4, "STEP after a core reset");
    expect_rd(ADDR_SETTLE, 32'd256, "SETTLE after a core reset");
    resets_done++;
    estimate_open = 0;
    estimate_aborted = 0;
    events_expected = 0;
    estimates_done = 0;
  endtask

  task automatic run_reset_pass();
    int points [$];
    int k;
    longint cycle;
    load_case("estimate_start");
    write_case_config();
    for (int j = 0; j < num_taps; j++) taps_now[j] = case_taps[j];
    step_written = case_step;
    wr(ADDR_SETTLE, 32'd4);
    wr(ADDR_CTRL, 32'h1);
    learn_timeline();

    // Start, quarters and the last cycles of the pass, then the middle of the merge
    points.push_back(boundary[2]);
    for (int q = 1; q < 4; q++) points.push_back(boundary[2] + (boundary[3] - boundary[2]) * q / 4 + rnd_range(-3, 3));
    points.push_back(boundary[3] - 3);
    points.push_back(boundary[3] - 2);
    points.push_back(boundary[3] - 1);
    points.push_back((boundary[4] + boundary[5]) / 2);

    foreach (points[i]) begin
      k = points[i];
      if (i > 0) begin
        wr(ADDR_CTRL, 32'h1);
        wait_capture_phase(20000.0);
      end
      feed_estimate(aligned_after($realtime + 30.0) + 4 * rnd_range(0, 15), 0);
      cycle = aligned_after(capture_time + (real'(k) + delta + 0.5) * qtr_period() - core_period);
      core_reset_at(cycle, i % 3, i % 4);

      // The case estimate from the reset state
      write_case_config();
      for (int j = 0; j < num_taps; j++) taps_now[j] = case_taps[j];
      step_written = case_step;
      wr(ADDR_CTRL, 32'h1);
      wait_capture_phase(20000.0);
      feed_estimate(aligned_after($realtime + 30.0), 0);
      passthrough_until = capture_time + real'(boundary[4]) * qtr_period();
      wr(ADDR_CTRL, 32'h0);
      wait_idle(40000.0);
      expect_rd(ADDR_EVENTS, EV_DONE | EV_LOADED, "EVENTS after the estimate that follows a core reset");
      wr(ADDR_EVENTS, EV_DONE | EV_LOADED);
      expect_rd(ADDR_COUNTS, 32'h1, "COUNTS after one estimate since a core reset");
      check_case_results($sformatf("estimate after a core reset in cycle %0d (phase %0d)", k, phase_of(k)));
      if (verbose) $display("reset in cycle %0d (phase %0d): next estimate matches the model", k, phase_of(k));
    end
    if (passthrough_checked == 0) fail("no sample was checked after a core reset");
    if (refused_in_reset == 0) fail("no request was taken while rst_core_n was low");
    if (early_requests[AT_RELEASE] == 0 || early_requests[FIRST_TAKEN] == 0)
      fail("no read started on a release or taken at the first clk_ring edge after it");
    $display("reset_pass: %0d core resets in cycles %0d to %0d, %0d requests during them answered ERR_RESET, first access after release %0d OK and %0d ERR_RESET, %0d samples passed through unchanged",
             resets_done, points[0], points[points.size() - 1], refused_in_reset, first_after_reset[ST_OK],
             first_after_reset[ST_RESET], passthrough_checked);
    $display("reset_pass: reads with a reset: %0d taken during it, %0d started on the release, %0d ending at the first or second clk_ring edge after it, %0d of these last two kinds served",
             early_requests[DURING_RESET], early_requests[AT_RELEASE], early_requests[FIRST_TAKEN], early_served);
  endtask

  // ==========================================================================
  // basis_reset
  // ==========================================================================

  // Each offset of the fall is tried at every eighth of the clk_qtr cycle for the last byte's clk_ring edge
  localparam int  BASIS_POINTS       = 26;
  localparam real BASIS_FIRST_OFFSET = 0.0;
  localparam real BASIS_OFFSET_STEP  = 5.0;
  localparam int  BASIS_PHASES       = 8;
  localparam int  CORE_RESET_CYCLES  = 36;

  int  basis_statuses [2][8];
  real basis_last_refused [2];
  real basis_first_served [2];
  int  basis_phase_statuses [2][BASIS_PHASES][8];
  real basis_phase_last_refused [2][BASIS_PHASES];
  real basis_phase_first_served [2][BASIS_PHASES];

  // The dividers restart at a fixed clk_core count after rst_core_n rises, so the clk_qtr phase of a time is its
  // distance from the last rise, in clk_qtr cycles
  real core_last_rise = -1.0;

  always @(posedge rst_core_n) core_last_rise = $realtime;

  function automatic int qtr_slot(input real time_ns);
    real cycles;
    cycles = (time_ns - core_last_rise) / qtr_period();
    return int'($floor((cycles - $floor(cycles)) * real'(BASIS_PHASES))) % BASIS_PHASES;
  endfunction

  function automatic string half_name(input bit high);
    return high ? "high" : "low";
  endfunction

  function automatic string status_name(input int status);
    case (status)
      ST_OK:    return "OK";
      ST_BUSY:  return "ERR_BUSY";
      ST_RESET: return "ERR_RESET";
      default:  return $sformatf("status %0d", status);
    endcase
  endfunction

  // rst_core_n falls 0.05 ns after the first clk_core edge at least offset ns past the clk_ring edge that takes the
  // write's last byte, so that neither reset edge meets a clk_core edge, and rises exactly 36 cycles later. The
  // write starts on the first clk_ring edge whose last byte falls in the given eighth of the clk_qtr cycle.
  task automatic basis_write_across_reset(input logic [15:0] address, input logic [31:0] data, input real offset,
                                          input int slot, output int status, output real fall, output real rise);
    real launch;
    real last;
    longint cycle;
    int tries;
    if (core_last_rise < 0.0) fail("basis write planned before the first core reset was released");
    launch = ring_fall_after($realtime + 10.0);
    last = launch + 10.0 * 6 + RING_HALF;
    tries = 0;
    while (qtr_slot(last) != slot) begin
      tries++;
      if (tries == 16) fail($sformatf("no clk_ring edge in 16 puts a last byte in eighth %0d of the clk_qtr cycle", slot));
      launch += 2.0 * RING_HALF;
      last += 2.0 * RING_HALF;
    end
    fork
      ring_access(1, address, data, launch);
      begin
        cycle = core_cycle + longint'($ceil((last + offset - core_edge_time) / core_period));
        wait_core_edge(cycle);
        rst_core_n = 1'b0;
        fall = $realtime;
        wait_core_edge(cycle + CORE_RESET_CYCLES);
        rst_core_n = 1'b1;
        rise = $realtime;
      end
    join
    status = rs;
    if (request_last != last) fail($sformatf("basis write of %04x missed its planned clk_ring edge", address));
  endtask

  // A known word at a basis address pair, which also leaves the staging register at its low half
  task automatic basis_known_word(input logic [15:0] low_address, output logic [31:0] low_old,
                                  output logic [31:0] high_old, input string what);
    low_old = rnd();
    high_old = rnd();
    wr(low_address, low_old);
    wr(low_address + 16'd1, high_old);
    expect_rd(low_address, low_old, what);
    expect_rd(low_address + 16'd1, high_old, what);
  endtask

  // The word after a write of one half with new data: the new half if stored, the old one if not. The staging
  // register shows only through the next high write.
  task automatic basis_word_after(input bit high, input logic [15:0] low_address, input logic [31:0] low_old,
                                  input logic [31:0] high_old, input logic [31:0] data, input bit stored,
                                  input string what);
    logic [15:0] high_address;
    logic [31:0] later;
    high_address = low_address + 16'd1;
    if (high) begin
      expect_rd(high_address, stored ? data : high_old, what);
      expect_rd(low_address, low_old, what);
      return;
    end
    expect_rd(low_address, low_old, {what, ", low half before the next high write"});
    expect_rd(high_address, high_old, {what, ", high half before the next high write"});
    later = rnd();
    wr(high_address, later);
    expect_rd(low_address, stored ? data : low_old, {what, ", staging register seen through the next high write"});
    expect_rd(high_address, later, {what, ", then a high write"});
  endtask

  // One point of the sweep on its own basis word, with the staging register at the word's low half beforehand
  task automatic basis_reset_point(input bit high, input int word, input real offset, input int slot);
    logic [15:0] low_address;
    logic [15:0] high_address;
    logic [31:0] low_old;
    logic [31:0] high_old;
    logic [31:0] data;
    int          status;
    real         fall;
    real         rise;
    real         placed;
    string       what;
    low_address = ADDR_BASIS + 16'(2 * word);
    high_address = low_address + 16'd1;

    basis_known_word(low_address, low_old, high_old, "basis word written before a core reset");

    // Half under test, with the reset behind it
    data = rnd();
    if (data == (high ? high_old : low_old)) data = ~data;
    basis_write_across_reset(high ? high_address : low_address, data, offset, slot, status, fall, rise);
    placed = fall - request_last;
    what = $sformatf("%s basis write of %04x answered %s, last byte in eighth %0d of the clk_qtr cycle, rst_core_n fell %0.2f ns after it",
                     half_name(high), high ? high_address : low_address, status_name(status), slot, placed);
    if (status != ST_OK && status != ST_RESET) fail(what);
    basis_statuses[high][status]++;
    basis_phase_statuses[high][slot][status]++;
    if (status == ST_RESET && placed > basis_last_refused[high]) basis_last_refused[high] = placed;
    if (status == ST_OK && placed < basis_first_served[high]) basis_first_served[high] = placed;
    if (status == ST_RESET && placed > basis_phase_last_refused[high][slot]) basis_phase_last_refused[high][slot] = placed;
    if (status == ST_OK && placed < basis_phase_first_served[high][slot]) basis_phase_first_served[high][slot] = placed;
    if (verbose) $display("basis_reset: %s", what);

    // Normal service from 60 ns after the release
    while ($realtime < rise + 60.0) @(negedge clk_ring);
    basis_word_after(high, low_address, low_old, high_old, data, status == ST_OK, what);
  endtask

  task automatic run_basis_reset();
    real offset;
    int  point;
    for (int half = 1; half >= 0; half--) begin
      basis_last_refused[half] = -1.0;
      basis_first_served[half] = 1.0e9;
      for (int slot = 0; slot < BASIS_PHASES; slot++) begin
        basis_phase_last_refused[half][slot] = -1.0;
        basis_phase_first_served[half][slot] = 1.0e9;
      end
      point = 0;
      for (int i = 0; i < BASIS_POINTS; i++) begin
        offset = BASIS_FIRST_OFFSET + BASIS_OFFSET_STEP * real'(i);
        for (int slot = 0; slot < BASIS_PHASES; slot++) begin
          basis_reset_point(half[0], (64 * (half + 1) + point) % 256, offset, slot);
          point++;
        end
      end
    end

    for (int half = 1; half >= 0; half--) begin
      $display("basis_reset: %s half, rst_core_n falling %0.0f to %0.0f ns after the last byte, at %0d clk_qtr phases each: %0d OK (from %0.2f ns), %0d ERR_RESET (up to %0.2f ns)",
               half_name(half[0]), BASIS_FIRST_OFFSET, BASIS_FIRST_OFFSET + BASIS_OFFSET_STEP * (BASIS_POINTS - 1),
               BASIS_PHASES, basis_statuses[half][ST_OK], basis_first_served[half], basis_statuses[half][ST_RESET],
               basis_last_refused[half]);
      for (int slot = 0; slot < BASIS_PHASES; slot++)
        $display("basis_reset: %s half, last byte in eighth %0d of the clk_qtr cycle: %0d OK (from %0.2f ns), %0d ERR_RESET (up to %0.2f ns)",
                 half_name(half[0]), slot, basis_phase_statuses[half][slot][ST_OK], basis_phase_first_served[half][slot],
                 basis_phase_statuses[half][slot][ST_RESET], basis_phase_last_refused[half][slot]);
      if (basis_statuses[half][ST_OK] == 0 || basis_statuses[half][ST_RESET] == 0)
        fail($sformatf("the sweep of the %s half saw %0d OK and %0d ERR_RESET, so it does not cross the reset window",
                       half_name(half[0]), basis_statuses[half][ST_OK], basis_statuses[half][ST_RESET]));
    end
  endtask

  // ==========================================================================
  // ring_in_core_reset
  // ==========================================================================

  // A ring reset inside a core reset reaches the clk_qtr end of the handshake, and the store record there, only at
  // the first clk_qtr edge after the core release, while the ring node is already out of its reset. A basis write
  // soon after, cut short by a second core reset, must still be answered OK only if it was stored. Each point sets
  // the store record to a given value, nests a ring reset of 30 ns in a core reset, releases the core a gap after
  // the ring, and writes one half of a basis word, with or without a second core reset behind its last byte.

  localparam int  NEST_GAPS     = 7;     // core release 5 to 125 ns after the ring release
  localparam real NEST_GAP_STEP = 20.0;
  localparam int  NEST_LAUNCHES = 4;     // first byte on one of the first four clk_ring edges the node accepts
  localparam int  NEST_OFFSETS  = 8;     // second fall 0 to 60 ns after the last byte, or none
  localparam real NEST_OFFSET_STEP = 10.0;

  int  nest_statuses [2][2][8];
  real nest_first_served [2];
  real nest_last_refused [2];
  int  nest_unreset_points = 0;
  int  nest_second_resets [2];
  int  cut_epochs = 0;

  task automatic nest_point(input bit high, input bit record, input int word, input real gap, input int launch_index,
                            input int offset_index);
    logic [15:0] low_address;
    logic [15:0] high_address;
    logic [31:0] low_old;
    logic [31:0] high_old;
    logic [31:0] data;
    real         ring_release;
    real         core_release;
    real         launch;
    real         last;
    real         after;
    real         second_rise;
    longint      cycle;
    bit          second;
    int          status;
    string       what;
    low_address = ADDR_BASIS + 16'(2 * word);
    high_address = low_address + 16'd1;
    second = offset_index < NEST_OFFSETS - 1;
    if (verbose) $display("ring_in_core_reset: %s half, store record %0d, gap %0.0f ns, launch %0d, offset %0d at %0.3f ns",
                          half_name(high), record, gap, launch_index, offset_index, $realtime);

    // Known word, and the store record at the given value before the ring reset: one more low write flips it
    // and leaves the staging register as it was
    basis_known_word(low_address, low_old, high_old, "basis word written before a ring reset inside a core reset");
    if (basis_record != record) wr(low_address, low_old);

    // Ring reset inside the core reset, and the write from the fourth clk_ring edge after the ring release on,
    // beside the core release
    wait_core_edge(core_cycle + 1);
    rst_core_n = 1'b0;
    #(ring_fall_after($realtime + 5.0) - $realtime);
    rst_ring_n = 1'b0;
    basis_record = 0;
    #(3.0 * 2.0 * RING_HALF);
    rst_ring_n = 1'b1;
    ring_release = $realtime;
    launch = ring_fall_after(ring_release + 30.0 + 2.0 * RING_HALF * real'(launch_index));
    last = launch + 10.0 * 6 + RING_HALF;
    data = rnd();
    if (data == (high ? high_old : low_old)) data = ~data;
    // A second reset that would fall within 36 cycles of the core release is left out: the write then ends
    // inside the first one or just after it
    if (last + NEST_OFFSET_STEP * real'(offset_index) < ring_release + gap + 2.0 + core_period * real'(CORE_RESET_CYCLES))
      second = 0;
    fork
      ring_access(1, high ? high_address : low_address, data, launch);
      begin
        cycle = core_cycle + longint'($ceil((ring_release + gap - core_edge_time) / core_period));
        wait_core_edge(cycle);
        rst_core_n = 1'b1;
        core_release = $realtime;
        second_rise = core_release;
        if (second) begin
          cycle = core_cycle + longint'($ceil((last + NEST_OFFSET_STEP * real'(offset_index) - core_edge_time) / core_period));
          if (cycle < core_cycle + CORE_RESET_CYCLES) fail("second core reset planned too close to the first");
          wait_core_edge(cycle);
          // The first reset's epoch ends with no served request: the monitors are told so
          if (access_awaited) cut_epochs++;
          rst_core_n = 1'b0;
          wait_core_edge(cycle + CORE_RESET_CYCLES);
          rst_core_n = 1'b1;
          second_rise = $realtime;
        end
      end
    join
    status = rs;
    nest_unreset_points += record;
    nest_second_resets[high] += second;
    if (request_last < last - 0.01 || request_last > last + 0.01)
      fail($sformatf("basis write of %04x missed its planned clk_ring edge (last byte %0.3f ns, planned %0.3f ns)", address_of(high, word), request_last, last));
    after = last - core_release;
    what = $sformatf("%s basis write answered %s, store record %0d, core release %0.0f ns after the ring release, last byte %0.2f ns after the core release, %s",
                     half_name(high), status_name(status), record, core_release - ring_release, after,
                     second ? $sformatf("second core reset %0.0f ns after it", NEST_OFFSET_STEP * real'(offset_index))
                            : "no second core reset");
    if (verbose) $display("ring_in_core_reset: %s (old %08x %08x, new %08x)", what, high_old, low_old, data);
    if (status != ST_OK && status != ST_RESET) fail(what);
    if (!second && after > 60.0 && status != ST_OK) fail({what, ": a request 60 ns after the core release must be served"});
    nest_statuses[high][record][status]++;
    if (status == ST_OK && after < nest_first_served[high]) nest_first_served[high] = after;
    if (status == ST_RESET && after > nest_last_refused[high]) nest_last_refused[high] = after;

    // The word after the resets
    while ($realtime < second_rise + 60.0) @(negedge clk_ring);
    basis_word_after(high, low_address, low_old, high_old, data, status == ST_OK, what);
  endtask

  function automatic logic [15:0] address_of(input bit high, input int word);
    return ADDR_BASIS + 16'(2 * word) + 16'(high);
  endfunction

  task automatic run_ring_in_core_reset();
    int point;
    point = 0;
    for (int half = 1; half >= 0; half--) begin
      nest_first_served[half] = 1.0e9;
      nest_last_refused[half] = -1.0e9;
      for (int record = 0; record < 2; record++)
        for (int g = 0; g < NEST_GAPS; g++)
          for (int l = 0; l < NEST_LAUNCHES; l++)
            for (int o = 0; o < NEST_OFFSETS; o++) begin
              nest_point(half[0], record[0], point % 256, 5.0 + NEST_GAP_STEP * real'(g), l, o);
              point++;
            end
    end
    for (int half = 1; half >= 0; half--) begin
      $display("ring_in_core_reset: %s half, %0d points, %0d with a second core reset: store record 0: %0d OK, %0d ERR_RESET; store record 1: %0d OK, %0d ERR_RESET; last byte of a write answered OK from %0.2f ns after the core release, of one answered ERR_RESET up to %0.2f ns",
               half_name(half[0]), 2 * NEST_GAPS * NEST_LAUNCHES * NEST_OFFSETS, nest_second_resets[half], nest_statuses[half][0][ST_OK],
               nest_statuses[half][0][ST_RESET], nest_statuses[half][1][ST_OK], nest_statuses[half][1][ST_RESET],
               nest_first_served[half], nest_last_refused[half]);
      for (int record = 0; record < 2; record++)
        if (nest_statuses[half][record][ST_OK] == 0 || nest_statuses[half][record][ST_RESET] == 0)
          fail($sformatf("the %s half with store record %0d saw %0d OK and %0d ERR_RESET, so it does not cross the reset window",
                         half_name(half[0]), record, nest_statuses[half][record][ST_OK],
                         nest_statuses[half][record][ST_RESET]));
    end
    if (nest_unreset_points == 0) fail("no point held a store record of 1 across the ring reset");
  endtask

  // ==========================================================================
  // Clock gates and SRAM clocks
  // ==========================================================================

  // rst_qtr falls last, at the 8th clk_core edge after release, so 16 leaves two clk_qtr cycles spare
  localparam int RESET_TAIL      = 16;
  localparam int ESTIMATOR_GATES = 16;

  bit       reset_window = 1;
  int       release_edges = 0;
  int       core_resets = 0;
  real      reset_fall = 0.0;
  bit       idle_awaited = 1;
  bit       access_awaited = 1;
  bit       taken_in_reset = 0;
  bit       taken_in_window = 0;
  real      taken_time = 0.0;
  bit       take_open = 0;
  string    idle_edge_path = "";
  int       idle_skipped = 0;
  int       first_accesses = 0;
  event     first_access;
  int       macro_reads [$];
  int       gates_bound = 0;
  int       gated_srams_bound = 0;
  bit [7:0] capture_bound = '0;
  longint   capture_rises [8];
  string    idle_gate_paths [$];
  int       idle_windows = 0;
  longint   idle_edges = 0;

  // Reset window. A gate edge that a request pending at the fall made before it belongs to the core's work on
  // that request, whatever the reset then makes of the answer, so it is not judged.
  always @(negedge rst_core_n) begin
    reset_window = 1;
    release_edges = 0;
    idle_awaited = 1;
    access_awaited = 1;
    idle_edge_path = "";
    core_resets++;
    reset_fall = $realtime;
  end

  always @(posedge clk_core) begin
    if (rst_core_n && reset_window) begin
      release_edges++;
      if (release_edges > RESET_TAIL) reset_window = 0;
    end
  end

  // Request taken by the node
  always @(request_taken) begin
    taken_in_reset = !rst_core_n;
    taken_in_window = reset_window;
    taken_time = $realtime;
    take_open = 1;
    idle_edge_path = "";
    macro_reads.delete();
  end

  // The checks of a core reset end at the edge that took the first request after the release that is not
  // answered ERR_RESET, since one that the node refuses in its own reset window reaches no register. An
  // estimator gate edge between the take and the response is judged once the response shows which it was.
  task automatic note_response(input bit write, input logic [15:0] address, input int status);
    take_open = 0;
    if (access_awaited && !taken_in_reset && taken_time > reset_fall && status != ST_RESET) begin
      access_awaited = 0;
      idle_awaited = 0;
      if (taken_in_window) idle_skipped++;
      first_accesses++;
      -> first_access;
    end
    if (idle_awaited && idle_edge_path != "")
      fail($sformatf("%s passed a clock edge with the estimator idle, while a request that the node refused with ERR_RESET was pending",
                     idle_edge_path));
    if (!write && status == ST_BUSY) check_refused_read(address);
  endtask

  // Idle estimator
  always @(negedge reset_window)
    if (idle_awaited) idle_windows++;

  always @(posedge clk_core)
    if (!reset_window && idle_awaited) idle_edges++;

  // ==========================================================================
  // Refused reads
  // ==========================================================================

  localparam int MACRO_FROZEN   = 0;
  localparam int MACRO_RESPONSE = 1;
  localparam int MACRO_BASIS    = 2;

  int refused_checked [3];
  int refused_shared [3];

  function automatic int macro_key(input int role, input int index, input int row);
    return role * 4096 + index * 256 + row;
  endfunction

  function automatic void note_macro_read(input int role, input int index, input int row);
    macro_reads.push_back(macro_key(role, index, row));
  endfunction

  // A row that the merge reads itself can show no refused read, so only the others are checked
  function automatic bit merge_row(input int role, input int row);
    int lag;
    lag = row % 64;
    if (role == MACRO_RESPONSE) return 0;
    return lag >= case_first && lag <= case_last;
  endfunction

  // A read refused with ERR_BUSY must not read its macro between the edge that took it and its response
  function automatic void check_refused_read(input logic [15:0] address);
    int role;
    int index;
    int row;
    index = 0;
    if (address[15:11] == 5'h08) begin
      role = MACRO_FROZEN;
      index = int'(address[10:9]);
      row = int'(address[8:3]);
    end else if (address[15:8] == 8'h10) begin
      role = MACRO_RESPONSE;
      row = int'(address[7:0]);
    end else if (address[15:9] == 7'h10) begin
      role = MACRO_BASIS;
      row = int'(address[8:1]);
    end else begin
      return;
    end
    if (merge_row(role, row)) begin
      refused_shared[role]++;
      return;
    end
    refused_checked[role]++;
    foreach (macro_reads[i])
      if (macro_reads[i] == macro_key(role, index, row))
        fail($sformatf("the read of %04x refused with ERR_BUSY read row %0d of its macro", address, row));
  endfunction

  // Instance names
  function automatic string parent_of(input string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".") return path.substr(0, i - 1);
    return path;
  endfunction

  function automatic bit has_part(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // Estimator gates by path
  function automatic bit estimator_gate(input string path);
    return has_part(path, ".u_channelizer.") || has_part(path, ".u_correlator.") ||
           has_part(path, ".u_merge.u_gate_arithmetic.") || has_part(path, ".u_gate_corr_") ||
           has_part(path, ".u_gate_resp_table.") || has_part(path, ".u_gate_basis_table.");
  endfunction

  // Print the list after 1 ns, once every bound monitor has added its path
  initial begin
    #1.0;
    idle_gate_paths.sort();
    foreach (idle_gate_paths[i]) $display("idle gate check: %s", idle_gate_paths[i]);
    if (idle_gate_paths.size() != ESTIMATOR_GATES)
      fail($sformatf("%0d estimator clock gates found for the idle check, %0d expected", idle_gate_paths.size(),
                     ESTIMATOR_GATES));
  end

  // Capture SRAM index, 0 to 3 for the reference and 4 to 7 for the observation, or -1 for another macro
  function automatic int capture_slot(input string path);
    for (int i = 0; i + 11 <= path.len(); i++) begin
      if (path.substr(i, i + 9) == "u_cap_ref_") return path.substr(i + 10, i + 10).atoi();
      if (path.substr(i, i + 9) == "u_cap_obs_") return 4 + path.substr(i + 10, i + 10).atoi();
    end
    return -1;
  endfunction

  int shared_bound [3];

  function automatic int macro_role(input string path);
    if (has_part(path, "u_corr_frozen_")) return MACRO_FROZEN;
    if (has_part(path, "u_resp_table")) return MACRO_RESPONSE;
    if (has_part(path, "u_basis_table")) return MACRO_BASIS;
    return -1;
  endfunction

  function automatic int frozen_index(input string path);
    for (int i = 0; i + 15 <= path.len(); i++)
      if (path.substr(i, i + 13) == "u_corr_frozen_") return path.substr(i + 14, i + 14).atoi();
    return 0;
  endfunction

  function automatic string capture_name(input int slot);
    return slot < 4 ? $sformatf("u_cap_ref_%0d", slot) : $sformatf("u_cap_obs_%0d", slot - 4);
  endfunction

  // Capture SRAM edges
  always @(negedge clk_core) begin
    for (int i = 1; i < 8; i++)
      if (capture_rises[i] != capture_rises[0])
        fail($sformatf("%s has taken %0d rising clk edges and u_cap_ref_0 %0d", capture_name(i), capture_rises[i],
                       capture_rises[0]));
  end

  // Every monitor bound
  task automatic check_monitors();
    if (gates_bound < ESTIMATOR_GATES)
      fail($sformatf("%0d clock gates monitored, the estimator alone has %0d", gates_bound, ESTIMATOR_GATES));
    if (gated_srams_bound != 10) fail($sformatf("%0d gated SRAMs monitored, 10 expected", gated_srams_bound));
    if (capture_bound != 8'hFF) fail($sformatf("capture SRAMs monitored %08b, all eight expected", capture_bound));
    if (capture_rises[0] == 0) fail("the capture SRAMs took no clock edge");
    if (shared_bound[MACRO_FROZEN] != 4 || shared_bound[MACRO_RESPONSE] != 1 || shared_bound[MACRO_BASIS] != 1)
      fail($sformatf("%0d frozen, %0d response and %0d basis SRAMs monitored for refused reads, 4, 1 and 1 expected",
                     shared_bound[MACRO_FROZEN], shared_bound[MACRO_RESPONSE], shared_bound[MACRO_BASIS]));
    // A cut epoch is a core reset followed by another before any request was served (ring_in_core_reset)
    if (first_accesses + cut_epochs != core_resets + 1)
      fail($sformatf("%0d served first requests after %0d core resets and the power-up, %0d epochs cut by a second core reset",
                     first_accesses, core_resets, cut_epochs));
    if (idle_windows + idle_skipped != first_accesses + cut_epochs)
      fail($sformatf("%0d idle windows checked and %0d skipped after %0d first served requests and %0d cut epochs",
                     idle_windows, idle_skipped, first_accesses, cut_epochs));
    $display("%s: edges through all %0d clock gates and at all %0d gated SRAMs before the first served request after every core reset (%0d in the run), %0d at each capture SRAM",
             test_name, gates_bound, gated_srams_bound, first_accesses, capture_rises[0]);
    $display("%s: no edge through the %0d estimator gates in %0d idle windows, %0d clk_core cycles in all, %0d skipped by a served request taken within %0d cycles of a release",
             test_name, idle_gate_paths.size(), idle_windows, idle_edges, idle_skipped, RESET_TAIL);
    $display("%s: refused reads that read no macro: %0d frozen, %0d response, %0d basis (%0d, %0d, %0d on rows the merge reads, not checked)",
             test_name, refused_checked[MACRO_FROZEN], refused_checked[MACRO_RESPONSE], refused_checked[MACRO_BASIS],
             refused_shared[MACRO_FROZEN], refused_shared[MACRO_RESPONSE], refused_shared[MACRO_BASIS]);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "ring_pass";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    prng = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (prng == 0) prng = 1;
    void'(rnd());
    limit_ns = test_name == "basis_reset" ? 1.5e6 : test_name == "ring_in_core_reset" ? 4.0e6 : 8.0e5;

    // Power-up: both resets for longer than their minimum, core released on an aligned edge
    #100.0;
    rst_ring_n = 1'b1;
    wait_core_edge(aligned_after($realtime));
    #0.05;
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    #100.0;

    rd(ADDR_ID);
    if (rv !== ID_VALUE) fail($sformatf("ID reads %08x", rv));
    rd(16'h0001);
    num_taps = int'(rv[3:0]);
    if (num_taps < 3 || num_taps > 6) fail($sformatf("PARAMS.NUM_TAPS %0d is outside 3 to 6", num_taps));
    field_bits = num_taps <= 4 ? 16 : num_taps == 5 ? 12 : 10;

    case (test_name)
      "ring_pass":   run_ring_pass();
      "ring_merge":  run_ring_merge();
      "reset_pass":  run_reset_pass();
      "basis_reset": run_basis_reset();
      "ring_in_core_reset": run_ring_in_core_reset();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase

    if (frame_lengths.size() != 0) fail("unexpected frame left on ring_out");
    check_monitors();
    $display("%s: %0d ring accesses (longest read %0.0f ns, write %0.0f ns), %0.1f us", test_name, ring_accesses,
             longest_read, longest_write, $realtime / 1000.0);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule

// ============================================================================
// Clock gate monitor
// ============================================================================

module iqmc_gating_gate_monitor (
  input wire clk,
  input wire test_enable,
  input wire gated_clk
);

  string path;
  bit    opened = 0;
  bit    opened_at_take = 0;
  bit    idle_checked = 0;

  initial begin
    path = iqmc_gating_tb.parent_of($sformatf("%m"));
    iqmc_gating_tb.gates_bound++;
    idle_checked = iqmc_gating_tb.estimator_gate(path);
    if (idle_checked) iqmc_gating_tb.idle_gate_paths.push_back(path);
  end

  // Test enable
  always @(posedge clk or negedge clk or posedge test_enable)
    if (test_enable && !iqmc_gating_tb.scan_en)
      iqmc_gating_tb.fail($sformatf("%s has SE at 1 with scan_en at 0", path));

  // Open through each core reset
  always @(negedge iqmc_gating_tb.rst_core_n) opened = 0;

  always @(posedge gated_clk) opened = 1;

  // Shut while the estimator is idle
  always @(posedge gated_clk)
    if (idle_checked && !iqmc_gating_tb.reset_window && iqmc_gating_tb.idle_awaited) begin
      if (iqmc_gating_tb.take_open) iqmc_gating_tb.idle_edge_path = path;
      else iqmc_gating_tb.fail($sformatf("%s passed a clock edge with the estimator idle, over %0d clk_core cycles after a core reset and before the first ring request served after it",
                                         path, iqmc_gating_tb.RESET_TAIL));
    end

  always @(iqmc_gating_tb.request_taken) opened_at_take = opened;

  always @(iqmc_gating_tb.first_access)
    if (!opened_at_take)
      iqmc_gating_tb.fail($sformatf("%s passed no clock edge between a core reset and the first ring request served after it",
                                    path));

endmodule

// ============================================================================
// SRAM clock monitor
// ============================================================================

module iqmc_gating_sram_monitor (
  input wire       clk,
  input wire       ce_in,
  input wire       we_in,
  input wire [7:0] addr_in
);

  string path;
  int    slot = -1;
  int    role = -1;
  int    index = 0;
  bit    opened = 0;
  bit    opened_at_take = 0;

  initial begin
    path = iqmc_gating_tb.parent_of($sformatf("%m"));
    slot = iqmc_gating_tb.capture_slot(path);
    if (slot >= 0) iqmc_gating_tb.capture_bound[slot] = 1'b1;
    else iqmc_gating_tb.gated_srams_bound++;
    role = iqmc_gating_tb.macro_role(path);
    index = iqmc_gating_tb.frozen_index(path);
    if (role >= 0) iqmc_gating_tb.shared_bound[role]++;
  end

  // Reads of the macros that the merge shares with the ring
  always @(posedge clk)
    if (role >= 0 && ce_in && !we_in) iqmc_gating_tb.note_macro_read(role, index, int'(addr_in));

  // Edges and chip enable
  always @(posedge clk) begin
    opened = 1;
    if (slot >= 0) iqmc_gating_tb.capture_rises[slot]++;
    else if (!ce_in && !iqmc_gating_tb.reset_window)
      iqmc_gating_tb.fail($sformatf("%s took a rising clk edge with ce_in at 0, over %0d clk_core cycles after a core reset",
                                    path, iqmc_gating_tb.RESET_TAIL));
  end

  // Clocked through each core reset
  always @(negedge iqmc_gating_tb.rst_core_n) opened = 0;

  always @(iqmc_gating_tb.request_taken) opened_at_take = opened;

  always @(iqmc_gating_tb.first_access)
    if (slot < 0 && !opened_at_take)
      iqmc_gating_tb.fail($sformatf("%s took no clock edge between a core reset and the first ring request served after it",
                                    path));

endmodule

// ============================================================================
// Binds
// ============================================================================

// Bound by cell and macro type, not by RTL scope, because the flat netlist keeps only the types
bind ICGx1_ASAP7_75t_L iqmc_gating_gate_monitor u_gating_monitor (
  .clk         (CLK),
  .test_enable (SE),
  .gated_clk   (GCLK)
);

bind fakeram7_256x32 iqmc_gating_sram_monitor u_gating_monitor (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (8'(addr_in))
);

bind fakeram7_64x256 iqmc_gating_sram_monitor u_gating_monitor (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (8'(addr_in))
);

bind fakeram_256x64 iqmc_gating_sram_monitor u_gating_monitor (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (8'(addr_in))
);
