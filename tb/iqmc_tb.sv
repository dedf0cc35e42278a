// ============================================================================
// iqmc_tb.sv    Self-checking top-level testbench of Nausori-IQMC
// ============================================================================

`timescale 1ns/1ps

module iqmc_tb;

  // ==========================================================================
  // Register map and ring codes
  // ==========================================================================

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_PARAMS        = 16'h0001;
  localparam logic [15:0] ADDR_CTRL          = 16'h0002;
  localparam logic [15:0] ADDR_STATUS        = 16'h0003;
  localparam logic [15:0] ADDR_EVENTS        = 16'h0004;
  localparam logic [15:0] ADDR_COUNTS        = 16'h0005;
  localparam logic [15:0] ADDR_CARRIER_EN    = 16'h0008;
  localparam logic [15:0] ADDR_LAGS          = 16'h0009;
  localparam logic [15:0] ADDR_CAPTURES      = 16'h000A;
  localparam logic [15:0] ADDR_STEP          = 16'h000B;
  localparam logic [15:0] ADDR_SETTLE        = 16'h000C;
  localparam logic [15:0] ADDR_RESTART_LIMIT = 16'h000D;
  localparam logic [15:0] ADDR_FREQ          = 16'h0010;
  localparam logic [15:0] ADDR_TAP           = 16'h0020;
  localparam logic [15:0] ADDR_DC            = 16'h0028;
  localparam logic [15:0] ADDR_TAP_LOAD      = 16'h0029;
  localparam logic [15:0] ADDR_RESPONSE      = 16'h1000;
  localparam logic [15:0] ADDR_BASIS         = 16'h2000;
  localparam logic [15:0] ADDR_FROZEN        = 16'h4000;

  localparam logic [31:0] ID_VALUE = 32'h49514D43;

  localparam int EV_DONE         = 1;
  localparam int EV_LOADED       = 2;
  localparam int EV_ABORTED      = 4;
  localparam int EV_CAPTURE_FAIL = 8;

  localparam int ST_OK    = 0;
  localparam int ST_ADDR  = 1;
  localparam int ST_BUSY  = 2;
  localparam int ST_RESET = 3;
  localparam int ST_FRAME = 4;
  localparam int ST_NONE  = -1;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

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

  string       test_name = "workload";
  bit          verbose = 0;
  int unsigned seed = 1;
  real         period_ns = 0.8889;
  real         limit_ns = 2.0e6;
  int unsigned prng = 32'h1234_5678;

  bit failed = 0;

  function automatic void fail(input string reason);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL %s (at %0.3f ns, run %s)", reason, $realtime, test_name);
    $finish;
  endfunction

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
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

  function automatic real rnd_real(input real low, input real high);
    return low + (high - low) * (rnd() % 100000) / 100000.0;
  endfunction

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > limit_ns)
        fail($sformatf("watchdog: run did not finish in time (last access %04x, status %0d, phase %0d)", command_address,
                       rs, phase_now));
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // clk_ring starts at an odd offset so that its edges wander across clk_core
  initial begin
    #3.217;
    forever begin
      #5.0;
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
  // Arithmetic of the specification
  // ==========================================================================

  int num_taps = 4;
  int field_bits = 16;

  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic longint s16(input logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic logic [31:0] filter_value(input logic [191:0] x, input logic [191:0] taps,
                                               input logic [31:0] dc);
    longint acc_i;
    longint acc_q;
    longint xi;
    longint xq;
    longint wi;
    longint wq;
    acc_i = (s16(x[31:16]) <<< 15) + (s16(dc[31:16]) <<< 15) + 16384;
    acc_q = (s16(x[15:0]) <<< 15) + (s16(dc[15:0]) <<< 15) + 16384;
    for (int k = 0; k < num_taps; k++) begin
      xi = s16(x[32*k+16 +: 16]);
      xq = s16(x[32*k +: 16]);
      wi = s16(taps[32*k+16 +: 16]);
      wq = s16(taps[32*k +: 16]);
      acc_i += wi * xi + wq * xq;
      acc_q += wq * xi - wi * xq;
    end
    return {sat16(acc_i >>> 15), sat16(acc_q >>> 15)};
  endfunction

  // Radio image: z = y + beta * conj(y), beta in units of 2^-15
  function automatic logic [31:0] radio(input logic [31:0] y, input int beta_i, input int beta_q);
    longint yi;
    longint yq;
    yi = s16(y[31:16]);
    yq = s16(y[15:0]);
    return {sat16(((yi <<< 15) + beta_i * yi + beta_q * yq + 16384) >>> 15),
            sat16(((yq <<< 15) + beta_q * yi - beta_i * yq + 16384) >>> 15)};
  endfunction

  int sine_table [1024];

  initial begin
    for (int i = 0; i < 1024; i++) sine_table[i] = int'($floor(32767.0 * $sin(2.0 * 3.14159265358979 * i / 1024.0) + 0.5));
  end

  // ==========================================================================
  // Clock edge bookkeeping
  // ==========================================================================

  longint core_cycle = 0;
  longint ring_edge = 0;
  int     core_high_edges = 0;
  int     ring_high_edges = 0;
  int     core_epoch = 0;
  int     ring_epoch = 0;

  // The flops take a reset on the first rising edge after it falls
  bit     core_in_reset = 0;
  bit     ring_in_reset = 0;
  always @(posedge clk_ring) ring_in_reset <= !rst_ring_n;
  always @(negedge rst_ring_n) ring_epoch++;

  // The edge that first sees a reset high counts as 1. Samples are taken from the fourth edge after it (count 5),
  // frames from the third edge after it (count 4).
  always @(posedge clk_ring) begin
    ring_edge++;
    if (!rst_ring_n) ring_high_edges = 0;
    else if (ring_high_edges < 1000) ring_high_edges++;
  end

  // Times of the last clk_core rise and clk_ring fall, for runs that place a request between the clocks
  real core_edge_time = 0.0;
  real core_period = 0.0;
  real ring_fall_time = 0.0;

  always @(posedge clk_core) begin
    if (core_edge_time > 0.0) core_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  always @(negedge clk_ring) ring_fall_time = $realtime;

  // ==========================================================================
  // Transmit and observation stimulus
  // ==========================================================================

  localparam int TX_IDLE   = 0;
  localparam int TX_RANDOM = 1;
  localparam int TX_TONES  = 2;

  localparam int OBS_OFF    = 0;
  localparam int OBS_RANDOM = 1;
  localparam int OBS_RADIO  = 2;

  int          tx_mode = TX_IDLE;
  int          obs_mode = OBS_OFF;
  int          gap_permille = 0;
  int          gap_burst = 0;
  int          tone_count = 0;
  int          tone_amplitude [4];
  logic [15:0] tone_freq [4];
  logic [15:0] tone_phase [4];
  int          tone_noise = 0;
  int          beta_i = 0;
  int          beta_q = 0;

  logic [31:0] file_tx [$];
  logic [31:0] file_obs [$];
  int          file_position = 0;
  int          file_left = 0;

  // Image measurement of the observation against tone 0
  bit          measure_on = 0;
  real         image_re;
  real         image_im;
  real         direct_re;
  real         direct_im;
  int          measure_count = 0;

  function automatic logic [31:0] next_tone_sample();
    longint sum_i;
    longint sum_q;
    int theta;
    sum_i = 0;
    sum_q = 0;
    for (int c = 0; c < tone_count; c++) begin
      theta = int'(tone_phase[c] >> 6);
      sum_i += (longint'(tone_amplitude[c]) * sine_table[(theta + 256) % 1024]) >>> 15;
      sum_q += (longint'(tone_amplitude[c]) * sine_table[theta]) >>> 15;
      tone_phase[c] += tone_freq[c];
    end
    if (tone_noise > 0) begin
      sum_i += rnd_range(-tone_noise, tone_noise);
      sum_q += rnd_range(-tone_noise, tone_noise);
    end
    return {sat16(sum_i), sat16(sum_q)};
  endfunction

  // ==========================================================================
  // Filter checker
  // ==========================================================================

  typedef struct packed {
    logic [191:0] taps;
    logic [31:0]  dc;
    longint       requested;
    longint       completed;
  } tap_set_t;

  typedef struct packed {
    logic [191:0] x;
    logic [31:0]  y;
    longint       taken;
    longint       given;
  } output_record_t;

  tap_set_t       tap_sets [$];
  tap_set_t       sets_before_reset [$];
  int             tap_set_now = 0;
  output_record_t records [$];

  logic [191:0] history = '0;
  logic [191:0] taken_history [64];
  bit           taken [64];
  int           taken_epoch [64];
  logic [31:0]  stimulus_data [64];
  bit           checker_on = 0;
  int           history_epoch = 0;

  longint first_taken = -1;
  longint first_given = -1;
  bit     latency_open = 0;
  int     latency_cycles = -1;
  bit     figures_on = 0;
  longint window_cycles = 0;
  longint window_outputs = 0;
  longint outputs_checked = 0;
  longint outputs_total = 0;

  function automatic void reset_tap_sets();
    tap_set_t zero;
    zero.taps = '0;
    zero.dc = '0;
    zero.requested = 0;
    zero.completed = core_cycle;
    tap_sets.delete();
    tap_sets.push_back(zero);
    tap_set_now = 0;
  endfunction

  function automatic void push_tap_set(input logic [191:0] taps, input logic [31:0] dc,
                                       input longint requested, input longint completed);
    tap_set_t entry;
    entry.taps = taps;
    entry.dc = dc;
    entry.requested = requested;
    entry.completed = completed;
    tap_sets.push_back(entry);
  endfunction

  // Every output must come from one whole tap set, sets are taken in order, a set is never used before it was
  // requested, and once a load is known to be complete every later input uses it or a newer set.
  function automatic void check_records(input bit final_check = 1);
    output_record_t record;
    int required;
    int found;
    while (records.size() > 0) begin
      record = records[0];
      required = tap_set_now;
      for (int j = tap_set_now + 1; j < tap_sets.size(); j++)
        if (tap_sets[j].completed <= record.taken) required = j;
      found = -1;
      for (int j = required; j < tap_sets.size() && found < 0; j++) begin
        if (j > tap_set_now && tap_sets[j].requested >= record.given) break;
        if (filter_value(record.x, tap_sets[j].taps, tap_sets[j].dc) == record.y) found = j;
      end
      if (found < 0 && !final_check) return;
      if (found < 0) begin
        foreach (sets_before_reset[j])
          if (filter_value(record.x, sets_before_reset[j].taps, sets_before_reset[j].dc) == record.y)
            $display("tx_out %08x at cycle %0d matches set %0d of those known before the last core reset", record.y,
                     record.given, j);
        fail($sformatf("tx_out %08x at cycle %0d (input taken at %0d, x0 %08x) matches no allowed tap set: set %0d gives %08x, %0d sets known, set %0d required",
                       record.y, record.given, record.taken, record.x[31:0], tap_set_now,
                       filter_value(record.x, tap_sets[tap_set_now].taps, tap_sets[tap_set_now].dc),
                       tap_sets.size(), required));
      end
      tap_set_now = found;
      outputs_checked++;
      void'(records.pop_front());
    end
  endfunction

  // A core reset ends the outputs of the old epoch, which are checked before the tap sets start again from zero
  function automatic void filter_reset();
    check_records();
    sets_before_reset = tap_sets;
    reset_tap_sets();
  endfunction

  always @(posedge clk_core) begin
    int slot;
    core_cycle++;
    slot = int'(core_cycle % 64);
    if (!rst_core_n && !core_in_reset) begin
      core_epoch++;
      filter_reset();
    end
    core_in_reset = !rst_core_n;
    if (!rst_core_n) core_high_edges = 0;
    else if (core_high_edges < 1000) core_high_edges++;
    if (history_epoch != core_epoch) begin
      history = '0;
      history_epoch = core_epoch;
    end
    taken[slot] = tx_in_valid && core_high_edges >= 5;
    taken_epoch[slot] = core_epoch;
    stimulus_data[slot] = tx_in_data;
    if (taken[slot]) begin
      history = {history[159:0], tx_in_data};
      if (first_taken < 0) begin
        first_taken = core_cycle;
        latency_open = 1;
      end
    end
    taken_history[slot] = history;
  end

  // Outputs launched at edge n are judged at the falling edge after it, and inputs for edge n+1 are driven there
  always @(negedge clk_core) begin
    int slot;
    bit expect_valid;
    logic [31:0] out_data;
    bit out_valid;
    output_record_t record;

    out_valid = tx_out_valid;
    out_data = tx_out_data;
    if (checker_on) begin
      if (tx_out_valid !== 1'b0 && tx_out_valid !== 1'b1) fail("tx_out_valid is unknown");
      slot = int'((core_cycle - 5) % 64);
      expect_valid = !core_in_reset && core_cycle >= 5 && taken[slot] && taken_epoch[slot] == core_epoch;
      if (latency_open && out_valid && first_given < 0) begin
        first_given = core_cycle;
        latency_cycles = int'(first_given + 1 - first_taken);
        latency_open = 0;
        if (figures_on) $display("FIGURE tx_latency_cycles %0d", latency_cycles);
        if (latency_cycles != 6)
          fail($sformatf("latency from tx_in to tx_out is %0d cycles, the specification gives 6", latency_cycles));
      end
      if (latency_open && !out_valid && core_cycle - first_taken < 16) expect_valid = out_valid;
      if (latency_open && core_cycle - first_taken >= 16) fail("no tx_out sample within 16 cycles of the first input");
      if (core_in_reset && out_valid) fail("tx_out_valid is 1 after a rising clk_core edge with rst_core_n low");
      if (out_valid != expect_valid)
        fail($sformatf("tx_out_valid is %0d, expected %0d (input valid %0d at cycle %0d)", out_valid, expect_valid,
                       taken[slot], core_cycle - 5));
      if (!out_valid && out_data !== 32'h0) fail($sformatf("tx_out_data %08x while tx_out_valid is 0", out_data));
      if (out_valid) begin
        if ($isunknown(out_data)) fail("tx_out_data is unknown");
        record.x = taken_history[slot];
        record.y = out_data;
        record.taken = core_cycle - 5;
        record.given = core_cycle;
        records.push_back(record);
        outputs_total++;
      end
      if (figures_on && first_given >= 0) begin
        window_cycles++;
        if (out_valid) window_outputs++;
      end
    end
    drive_samples(out_valid, out_data);
  end

  task automatic drive_samples(input bit out_valid, input logic [31:0] out_data);
    logic [31:0] sample;
    real co;
    real si;
    real zi;
    real zq;
    if (file_left > 0) begin
      tx_in_valid = 1'b1;
      tx_in_data = file_tx[file_position];
      obs_in_valid = 1'b1;
      obs_in_data = file_obs[file_position];
      file_position++;
      file_left--;
      return;
    end

    case (tx_mode)
      TX_RANDOM: begin
        if (gap_burst > 0) begin
          gap_burst--;
          tx_in_valid = 1'b0;
        end else if (int'(rnd() % 1000) < gap_permille) begin
          gap_burst = int'(rnd() % 4);
          tx_in_valid = 1'b0;
        end else begin
          tx_in_valid = 1'b1;
        end
        tx_in_data = tx_in_valid ? rnd() : 32'h0;
      end
      TX_TONES: begin
        tx_in_valid = 1'b1;
        tx_in_data = next_tone_sample();
      end
      default: begin
        tx_in_valid = 1'b0;
        tx_in_data = 32'h0;
      end
    endcase

    case (obs_mode)
      OBS_RANDOM: begin
        obs_in_valid = 1'b1;
        obs_in_data = rnd();
      end
      OBS_RADIO: begin
        obs_in_valid = out_valid;
        obs_in_data = out_valid ? radio(out_data, beta_i, beta_q) : 32'h0;
        if (measure_on && out_valid) begin
          sample = obs_in_data;
          co = $cos(2.0 * 3.14159265358979 * tone_phase[0] / 65536.0);
          si = $sin(2.0 * 3.14159265358979 * tone_phase[0] / 65536.0);
          zi = s16(sample[31:16]);
          zq = s16(sample[15:0]);
          image_re += zi * co - zq * si;
          image_im += zi * si + zq * co;
          direct_re += zi * co + zq * si;
          direct_im += zq * co - zi * si;
          measure_count++;
        end
      end
      default: begin
        obs_in_valid = 1'b0;
        obs_in_data = 32'h0;
      end
    endcase
  endtask

  // ==========================================================================
  // Ring master and monitor
  // ==========================================================================

  typedef struct packed {
    logic [127:0] bytes;
    int           length;
    longint       first;
    longint       last;
  } frame_t;

  frame_t       rx_frames [$];
  logic [127:0] rx_bytes = '0;
  int           rx_length = 0;
  longint       rx_first = 0;
  bit           ring_check_on = 0;

  always @(negedge clk_ring) begin
    frame_t frame;
    if (ring_check_on) begin
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) fail("ring_out_valid is unknown");
      if (ring_in_reset && ring_out_valid) fail("ring_out_valid is 1 after a rising clk_ring edge with rst_ring_n low");
    end
    if (ring_out_valid === 1'b1) begin
      if (rx_length == 0) rx_first = ring_edge;
      if (rx_length >= 16) fail("frame on ring_out is longer than 16 bytes");
      rx_bytes[8*rx_length +: 8] = ring_out_data;
      rx_length++;
    end else if (rx_length > 0) begin
      frame.bytes = rx_bytes;
      frame.length = rx_length;
      frame.first = rx_first;
      frame.last = ring_edge - 1;
      rx_frames.push_back(frame);
      rx_bytes = '0;
      rx_length = 0;
    end
  end

  function automatic logic [127:0] request_bytes(input bit write, input int hop, input logic [15:0] address,
                                                 input logic [31:0] data);
    logic [127:0] bytes;
    bytes = '0;
    bytes[7:0] = {1'b0, write, 6'(hop)};
    bytes[15:8] = address[15:8];
    bytes[23:16] = address[7:0];
    bytes[31:24] = data[31:24];
    bytes[39:32] = data[23:16];
    bytes[47:40] = data[15:8];
    bytes[55:48] = data[7:0];
    return bytes;
  endfunction

  // The ring master is one process that serves the tasks below. Verilator inlines every task call, so the
  // frame handling stays here once instead of at each call site.
  int           ring_issued = 0;
  int           ring_served = 0;
  bit           command_access = 0;
  bit           command_strict = 0;
  bit           command_write = 0;
  bit           command_need_ok = 0;
  bit           command_compare = 0;
  logic [31:0]  command_value = '0;
  string        command_what = "";
  logic [15:0]  command_address = '0;
  logic [31:0]  command_data = '0;
  logic [127:0] command_bytes = '0;
  int           command_length = 0;
  int           command_epoch = 0;
  longint       frame_first = 0;
  longint       frame_last = 0;

  int          rs;
  logic [31:0] rv;
  longint      request_core_cycle;
  longint      response_core_cycle;
  longint      request_last_edge;
  frame_t      response_frame;

  // The launch edge of a byte is the rising edge before the falling edge that drives or sees it
  initial begin
    longint deadline;
    forever begin
      wait (ring_issued != ring_served);
      if (command_access) begin
        if (command_strict && rx_frames.size() != 0) fail("unexpected frame on ring_out before a request");
        command_bytes = request_bytes(command_write, 0, command_address, command_data);
        command_length = command_write ? 7 : 3;
        request_core_cycle = core_cycle;
      end
      command_epoch = ring_epoch;

      @(negedge clk_ring);
      frame_first = ring_edge;
      frame_last = ring_edge;
      for (int i = 0; i < command_length && ring_epoch == command_epoch; i++) begin
        ring_in_valid = 1'b1;
        ring_in_data = command_bytes[8*i +: 8];
        frame_last = ring_edge;
        @(negedge clk_ring);
      end
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;

      if (command_access) begin
        request_last_edge = frame_last;
        deadline = frame_last + 75;
        while (rx_frames.size() == 0 && ring_edge < deadline && ring_epoch == command_epoch) @(negedge clk_ring);
        response_core_cycle = core_cycle;
        rv = 32'h0;
        rs = ST_NONE;
        if (rx_frames.size() != 0) begin
          response_frame = rx_frames.pop_front();
          if (response_frame.length == 7) begin
            rs = int'(response_frame.bytes[2:0]);
            rv = {response_frame.bytes[31:24], response_frame.bytes[39:32], response_frame.bytes[47:40],
                  response_frame.bytes[55:48]};
            check_response();
          end
        end
        if (command_strict) begin
          if (rs == ST_NONE)
            fail($sformatf("no 7-byte response to the %s of %04x", access_name(command_write), command_address));
          if (rx_frames.size() != 0) fail("more than one frame answered one request");
          if (command_write && rs == ST_OK) note_write(command_address, command_data);
          if (command_need_ok && rs != ST_OK)
            fail($sformatf("%s of %04x answered with status %0d", access_name(command_write), command_address, rs));
          if (command_compare && rv !== command_value)
            fail($sformatf("%s: %04x reads %08x, expected %08x", command_what, command_address, rv, command_value));
          if (!command_write && rs == ST_OK) decode_read();
        end
      end
      ring_served = ring_issued;
    end
  end

  function automatic void check_response();
    string what;
    if (command_write) what = $sformatf("write of %04x", command_address);
    else what = $sformatf("read of %04x", command_address);
    if (response_frame.bytes[7] !== 1'b1 || response_frame.bytes[6] !== command_write ||
        response_frame.bytes[5:3] !== 3'b000)
      fail($sformatf("response header %02x to the %s is malformed", response_frame.bytes[7:0], what));
    if ({response_frame.bytes[15:8], response_frame.bytes[23:16]} !== command_address)
      fail($sformatf("response carries address %02x%02x after the %s", response_frame.bytes[15:8],
                     response_frame.bytes[23:16], what));
    if (response_frame.first > frame_last + 65)
      fail($sformatf("response to the %s started %0d clk_ring cycles after the request", what,
                     response_frame.first - frame_last - 1));
    if (rs > ST_FRAME) fail($sformatf("response status %0d to the %s is not defined", rs, what));
    if ((command_write || rs != ST_OK) && rv !== 32'h0)
      fail($sformatf("response data %08x to the %s with status %0d is not 0", rv, what, rs));
  endfunction

  function automatic void decode_read();
    if (command_address == ADDR_STATUS) begin
      if (rv & ~32'h0000_0073) fail($sformatf("STATUS %08x has unused bits set", rv));
      busy_now = rv[0];
      pending_now = rv[1];
      phase_now = int'(rv[6:4]);
      if (phase_now > 6) fail($sformatf("STATUS.PHASE %0d is not defined", phase_now));
      if (!busy_now && phase_now != 0) fail($sformatf("STATUS.PHASE %0d while BUSY is 0", phase_now));
    end
    if (command_address == ADDR_EVENTS && (rv & ~32'h0000_000F)) fail($sformatf("EVENTS %08x has unused bits set", rv));
  endfunction

  task automatic send_frame(input logic [127:0] bytes, input int length, output longint first, output longint last);
    command_access = 0;
    command_bytes = bytes;
    command_length = length;
    ring_issued++;
    wait (ring_served == ring_issued);
    first = frame_first;
    last = frame_last;
  endtask

  // One request and its response; a loose access leaves rs at ST_NONE when no whole response came back in time
  task automatic issue(input bit strict, input bit write, input logic [15:0] address, input logic [31:0] data,
                       input bit need_ok, input bit compare, input string what);
    command_access = 1;
    command_strict = strict;
    command_write = write;
    command_address = address;
    command_data = data;
    command_need_ok = need_ok;
    command_compare = compare;
    command_value = data;
    command_what = what;
    ring_issued++;
    wait (ring_served == ring_issued);
  endtask

  task automatic ring_access_raw(input bit write, input logic [15:0] address, input logic [31:0] data);
    issue(0, write, address, data, 0, 0, "");
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    issue(1, write, address, data, 0, 0, "");
  endtask

  task automatic rd_any(input logic [15:0] address);
    ring_access(0, address, 32'h0);
  endtask

  task automatic wr_any(input logic [15:0] address, input logic [31:0] data);
    ring_access(1, address, data);
  endtask

  task automatic rd(input logic [15:0] address);
    issue(1, 0, address, 32'h0, 1, 0, "");
  endtask

  task automatic wr(input logic [15:0] address, input logic [31:0] data);
    issue(1, 1, address, data, 1, 0, "");
  endtask

  task automatic expect_rd(input logic [15:0] address, input logic [31:0] value, input string what);
    issue(1, 0, address, value, 1, 1, what);
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [31:0] expect_reg [int];
  logic [191:0] shadow_taps = '0;
  logic [31:0]  shadow_dc = '0;

  function automatic logic [31:0] rw_mask(input int address);
    case (address)
      ADDR_CARRIER_EN:    return 32'h0000_000F;
      ADDR_LAGS:          return 32'h0000_3F3F;
      ADDR_CAPTURES:      return 32'h0000_000F;
      ADDR_STEP:          return 32'h0000_000F;
      ADDR_SETTLE:        return 32'h0000_FFFF;
      ADDR_RESTART_LIMIT: return 32'h0000_00FF;
      ADDR_DC:            return 32'hFFFF_FFFF;
      default: begin
        if (address >= ADDR_FREQ && address < ADDR_FREQ + 4) return 32'h0000_FFFF;
        if (address >= ADDR_TAP && address < ADDR_TAP + num_taps) return 32'hFFFF_FFFF;
        return 32'h0;
      end
    endcase
  endfunction

  function automatic void reset_register_model();
    expect_reg.delete();
    expect_reg[ADDR_CARRIER_EN] = 32'h0;
    expect_reg[ADDR_LAGS] = 32'h0000_3F00;
    expect_reg[ADDR_CAPTURES] = 32'h0;
    expect_reg[ADDR_STEP] = 32'h4;
    expect_reg[ADDR_SETTLE] = 32'd256;
    expect_reg[ADDR_RESTART_LIMIT] = 32'd16;
    for (int c = 0; c < 4; c++) expect_reg[ADDR_FREQ + c] = 32'h0;
    for (int k = 0; k < num_taps; k++) expect_reg[ADDR_TAP + k] = 32'h0;
    expect_reg[ADDR_DC] = 32'h0;
    shadow_taps = '0;
    shadow_dc = '0;
  endfunction

  function automatic void note_write(input logic [15:0] address, input logic [31:0] data);
    if (expect_reg.exists(int'(address))) expect_reg[int'(address)] = data & rw_mask(int'(address));
    if (address >= ADDR_TAP && address < ADDR_TAP + num_taps) shadow_taps[32*(address - ADDR_TAP) +: 32] = data;
    if (address == ADDR_DC) shadow_dc = data;
  endfunction

  function automatic void note_shadow(input logic [191:0] taps, input logic [31:0] dc);
    shadow_taps = taps;
    shadow_dc = dc;
    for (int k = 0; k < num_taps; k++) expect_reg[ADDR_TAP + k] = taps[32*k +: 32];
    expect_reg[ADDR_DC] = dc;
  endfunction

  // ==========================================================================
  // Estimator helpers
  // ==========================================================================

  int      phase_now = 0;
  bit      busy_now = 0;
  bit      pending_now = 0;
  int      events_seen = 0;
  bit      follow_loads = 1;
  bit      clear_events = 1;
  int      estimator_loads = 0;

  task automatic read_status();
    rd(ADDR_STATUS);
  endtask

  // Estimator waits run in one process for the same reason as the ring master
  localparam int OP_POLL        = 0;
  localparam int OP_WAIT_EVENTS = 1;
  localparam int OP_WAIT_PHASE  = 2;
  localparam int OP_WAIT_IDLE   = 3;
  localparam int OP_TAP_LOAD    = 4;

  int  helper_issued = 0;
  int  helper_served = 0;
  int  helper_op = 0;
  int  helper_arg = 0;
  real helper_timeout = 0.0;

  task automatic helper(input int op, input int arg, input real timeout_ns);
    helper_op = op;
    helper_arg = arg;
    helper_timeout = timeout_ns;
    helper_issued++;
    wait (helper_served == helper_issued);
  endtask

  task automatic poll_events();
    helper(OP_POLL, 0, 0.0);
  endtask

  task automatic wait_events(input int mask, input real timeout_ns);
    helper(OP_WAIT_EVENTS, mask, timeout_ns);
  endtask

  task automatic wait_phase(input int phase, input real timeout_ns);
    helper(OP_WAIT_PHASE, phase, timeout_ns);
  endtask

  task automatic wait_idle(input real timeout_ns);
    helper(OP_WAIT_IDLE, 0, timeout_ns);
  endtask

  // A ring load of the shadow: the set may be used from the request on, and must be in force for every
  // input after LOAD_PENDING is seen low.
  task automatic tap_load();
    helper(OP_TAP_LOAD, 0, 0.0);
  endtask

  initial begin
    real deadline;
    logic [31:0] events;
    logic [191:0] taps;
    logic [31:0] dc;
    longint requested;
    bit poll;
    int idle_reads;
    forever begin
      wait (helper_issued != helper_served);
      deadline = $realtime + helper_timeout;
      poll = 0;
      case (helper_op)
        OP_POLL: poll = 1;
        OP_WAIT_EVENTS: begin
          if ((events_seen & helper_arg) == 0) poll = 1;
        end
        OP_WAIT_PHASE: begin
          read_status();
          while (phase_now != helper_arg) begin
            if ($realtime > deadline)
              fail($sformatf("STATUS.PHASE %0d not seen within %0.0f ns", helper_arg, helper_timeout));
            read_status();
          end
        end
        OP_WAIT_IDLE: begin
          read_status();
          idle_reads = 0;
          poll = 1;
        end
        OP_TAP_LOAD: begin
          requested = core_cycle;
          wr(ADDR_TAP_LOAD, 32'h1);
          push_tap_set(shadow_taps, shadow_dc, requested, NEVER);
          do rd(ADDR_TAP_LOAD); while (rv[0]);
          if (rv !== 32'h0) fail($sformatf("TAP_LOAD reads %08x", rv));
          tap_sets[tap_sets.size() - 1].completed = response_core_cycle;
        end
        default: ;
      endcase

      // Event polling, with an estimate's own load read back from the shadow, which the next merge cannot
      // change for a whole capture and its passes
      while (poll) begin
        rd(ADDR_EVENTS);
        events = rv;
        if (events != 0) begin
          events_seen |= int'(events);
          if (follow_loads && events[1]) begin
            taps = '0;
            for (int k = 0; k < num_taps; k++) begin
              rd(ADDR_TAP + 16'(k));
              taps[32*k +: 32] = rv;
            end
            rd(ADDR_DC);
            dc = rv;
            do read_status(); while (pending_now);
            requested = tap_sets[tap_sets.size() - 1].requested;
            push_tap_set(taps, dc, requested, response_core_cycle);
            note_shadow(taps, dc);
            estimator_loads++;
            if (verbose) $display("estimator load %0d at cycle %0d: taps %0h dc %08x", estimator_loads, core_cycle, taps, dc);
          end
          if (clear_events) wr(ADDR_EVENTS, events);
        end
        poll = 0;
        if (helper_op == OP_WAIT_EVENTS && (events_seen & helper_arg) == 0) begin
          if ($realtime > deadline)
            fail($sformatf("event mask %0h not seen within %0.0f ns", helper_arg, helper_timeout));
          poll = 1;
        end
        // BUSY can fall between the EVENTS read and the STATUS read, so the events are read once more after it
        if (helper_op == OP_WAIT_IDLE) begin
          read_status();
          if (busy_now) begin
            if ($realtime > deadline) fail($sformatf("estimator still busy after %0.0f ns", helper_timeout));
            idle_reads = 0;
            poll = 1;
          end else if ((events != 0 && clear_events) || idle_reads == 0) begin
            idle_reads++;
            poll = 1;
          end
        end
      end
      helper_served = helper_issued;
    end
  end

  task automatic write_taps(input logic [191:0] taps, input logic [31:0] dc);
    for (int k = 0; k < num_taps; k++) wr(ADDR_TAP + 16'(k), taps[32*k +: 32]);
    wr(ADDR_DC, dc);
  endtask

  function automatic logic [191:0] random_taps(input int span);
    logic [191:0] taps;
    taps = '0;
    for (int k = 0; k < num_taps; k++) taps[32*k +: 32] = {16'(rnd_range(-span, span)), 16'(rnd_range(-span, span))};
    return taps;
  endfunction

  function automatic logic [63:0] basis_word(input int fields [6]);
    logic [63:0] word;
    word = '0;
    for (int k = 0; k < num_taps; k++)
      for (int b = 0; b < field_bits; b++) word[k*field_bits + b] = fields[k][b];
    return word;
  endfunction

  task automatic write_basis(input int carrier, input int lag, input logic [63:0] word);
    logic [15:0] address;
    address = ADDR_BASIS + 16'(2 * (carrier * 64 + lag));
    wr(address, word[31:0]);
    wr(address + 16'd1, word[63:32]);
  endtask

  // Basis for a closed loop: tap 0 follows the image at about the given weight, other taps stay
  task automatic write_tap0_basis(input int carrier, input int first, input int last, input real weight);
    int fields [6];
    for (int k = 0; k < 6; k++) fields[k] = 0;
    fields[0] = int'(weight * ((1 << (field_bits - 1)) - 1));
    for (int lag = first; lag <= last; lag++) write_basis(carrier, lag, basis_word(fields));
  endtask

  task automatic write_random_basis(input int carrier, input int first, input int last, input int span);
    int fields [6];
    for (int lag = first; lag <= last; lag++) begin
      for (int k = 0; k < 6; k++) fields[k] = rnd_range(-span, span);
      write_basis(carrier, lag, basis_word(fields));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  real core_reset_ns = 32.0;
  real ring_reset_ns = 30.0;
  real core_release_time = 0.0;

  task automatic release_core();
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    latency_open = 0;
    first_taken = -1;
    first_given = -1;
  endtask

  // kind 1 resets the core, 2 the ring, 3 both
  task automatic pulse_reset(input int kind);
    if (kind[0]) begin
      rst_core_n = 1'b0;
      reset_register_model();
    end
    if (kind[1]) rst_ring_n = 1'b0;
    if (kind == 1) #(core_reset_ns);
    if (kind == 2) #(ring_reset_ns);
    if (kind == 3) begin
      #(ring_reset_ns);
      clear_of_edges();
      rst_ring_n = 1'b1;
      #(core_reset_ns - ring_reset_ns);
    end
    clear_of_edges();
    if (kind[0]) release_core();
    if (kind[1]) rst_ring_n = 1'b1;
  endtask

  // Offsets keep a reset edge at least 50 ps from any clock edge, so the edge that first sees it is defined
  task automatic clear_of_edges();
    real phase;
    phase = $realtime;
    forever begin
      phase = $realtime;
      if (!near_edge(phase)) break;
      #0.017;
    end
  endtask

  function automatic bit near_edge(input real time_ns);
    real core_phase;
    real ring_phase;
    real half;
    half = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    core_phase = time_ns - half * $floor(time_ns / half);
    ring_phase = (time_ns - 3.217) - 5.0 * $floor((time_ns - 3.217) / 5.0);
    return core_phase < 0.05 || core_phase > half - 0.05 || ring_phase < 0.05 || ring_phase > 4.95;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    int f0;
    figures_on = 1;
    tone_count = 4;
    f0 = 2048 + rnd_range(0, 512);
    tone_freq[0] = 16'(f0);
    tone_freq[1] = 16'(65536 - f0);
    tone_freq[2] = 16'(7000 + rnd_range(0, 500));
    tone_freq[3] = 16'(12000 + rnd_range(0, 500));
    tone_amplitude[0] = 7000;
    tone_amplitude[1] = 5000;
    tone_amplitude[2] = 6000;
    tone_amplitude[3] = 4000;
    tone_noise = 64;
    beta_i = 1500;
    beta_q = -700;
    tx_mode = TX_TONES;
    obs_mode = OBS_RADIO;
    ring_idle(20);

    for (int c = 0; c < 4; c++) wr(ADDR_FREQ + 16'(c), 32'(tone_freq[c]));
    wr(ADDR_CARRIER_EN, 32'hF);
    wr(ADDR_LAGS, 32'h0000_0100);
    wr(ADDR_CAPTURES, 32'h0);
    wr(ADDR_STEP, 32'h2);
    wr(ADDR_SETTLE, 32'd64);
    for (int c = 0; c < 4; c++) write_random_basis(c, 0, 1, 1 << (field_bits - 4));

    // Ring loads
    for (int i = 0; i < 2; i++) begin
      write_taps(random_taps(3000), {16'(rnd_range(-300, 300)), 16'(rnd_range(-300, 300))});
      tap_load();
      ring_idle(rnd_range(5, 40));
    end
    check_records();

    // Estimates with their own loads
    wr(ADDR_CTRL, 32'h1);
    while (estimator_loads < 3) begin
      poll_events();
      check_records(0);
    end
    wr(ADDR_CTRL, 32'h0);
    wait_idle(100000.0);
    check_records();

    // One more ring load after the estimates
    write_taps(random_taps(3000), {16'(rnd_range(-300, 300)), 16'(rnd_range(-300, 300))});
    tap_load();
    ring_idle(100);
    rd(ADDR_COUNTS);
    if (rv[15:0] < 16'd3) fail($sformatf("COUNTS.ESTIMATES is %0d after three estimates", rv[15:0]));
    check_records();
    $display("FIGURE tx_samples_per_cycle %0.4f", real'(window_outputs) / real'(window_cycles));
    if (window_outputs != window_cycles) fail("the filter dropped samples of a continuous stream");
  endtask

  // --------------------------------------------------------------------------
  // taps
  // --------------------------------------------------------------------------

  task automatic run_taps();
    tx_mode = TX_RANDOM;
    gap_permille = 150;
    ring_idle(10);
    for (int i = 0; i < 10; i++) begin
      write_taps(random_taps(32767), rnd());
      for (int k = 0; k < num_taps; k++) expect_rd(ADDR_TAP + 16'(k), shadow_taps[32*k +: 32], "shadow tap");
      expect_rd(ADDR_DC, shadow_dc, "shadow DC");
      if (i % 3 == 2) gap_permille = 600;
      else gap_permille = 150;
      tap_load();
      ring_idle(rnd_range(1, 30));
      check_records();
    end

    // Two loads in quick succession, the second refused only while the first is pending
    write_taps(random_taps(20000), rnd());
    tap_load();
    write_taps(random_taps(20000), rnd());
    push_tap_set(shadow_taps, shadow_dc, core_cycle, NEVER);
    wr_any(ADDR_TAP_LOAD, 32'h1);
    if (rs == ST_BUSY) void'(tap_sets.pop_back());
    else if (rs != ST_OK) fail($sformatf("TAP_LOAD write answered with %0d", rs));
    do rd(ADDR_TAP_LOAD); while (rv[0]);
    if (rs == ST_OK) tap_sets[tap_sets.size() - 1].completed = response_core_cycle;

    // A write of 0 to TAP_LOAD loads nothing
    write_taps(random_taps(20000), rnd());
    wr(ADDR_TAP_LOAD, 32'h0);
    ring_idle(40);
    gap_permille = 0;
    ring_idle(40);
    check_records();
    if (tap_set_now != tap_sets.size() - 1) fail("the last tap load is not in force");
  endtask

  // --------------------------------------------------------------------------
  // ring
  // --------------------------------------------------------------------------

  task automatic expect_status(input bit write, input logic [15:0] address, input logic [31:0] data, input int status,
                               input string what);
    ring_access(write, address, data);
    if (rs != status) fail($sformatf("%s: %s of %04x answered with %0d, expected %0d", what, access_name(write),
                                     address, rs, status));
  endtask

  task automatic check_register_model(input string what);
    foreach (expect_reg[address]) expect_rd(16'(address), expect_reg[address], what);
  endtask

  task automatic check_forwarding(input logic [127:0] bytes, input int length, input logic [127:0] expect_bytes);
    logic [127:0] mask;
    longint first;
    longint last;
    frame_t frame;
    if (rx_frames.size() != 0) fail("unexpected frame on ring_out");
    send_frame(bytes, length, first, last);
    ring_idle(4);
    if (rx_frames.size() != 1) fail($sformatf("%0d frames forwarded for one", rx_frames.size()));
    frame = rx_frames.pop_front();
    mask = (128'h1 << (8 * length)) - 128'h1;
    if (frame.length != length) fail($sformatf("forwarded frame has %0d bytes, sent %0d", frame.length, length));
    if ((frame.bytes & mask) != (expect_bytes & mask))
      fail($sformatf("forwarded frame %0h, expected %0h", frame.bytes & mask, expect_bytes & mask));
    if (frame.first != first + 1) fail($sformatf("forwarding latency %0d clk_ring cycles", frame.first - first));
  endtask

  task automatic check_frame_error(input int length, input bit write);
    logic [127:0] bytes;
    longint first;
    longint last;
    frame_t frame;
    bytes = request_bytes(write, 0, ADDR_SETTLE, 32'h0000_0BAD);
    for (int i = 7; i < 16; i++) bytes[8*i +: 8] = 8'(rnd());
    send_frame(bytes, length, first, last);
    ring_idle(80);
    if (rx_frames.size() != 1) fail($sformatf("%0d responses to a %0d-byte request", rx_frames.size(), length));
    frame = rx_frames.pop_front();
    if (frame.length != 7) fail("ERR_FRAME response is not 7 bytes");
    if (frame.bytes[7] !== 1'b1 || frame.bytes[5:0] !== 6'(ST_FRAME))
      fail($sformatf("%0d-byte request answered with header %02x, expected ERR_FRAME", length, frame.bytes[7:0]));
    if (frame.bytes[55:24] !== 32'h0) fail("ERR_FRAME response carries data");
  endtask

  task automatic run_ring();
    logic [31:0] value;
    logic [15:0] address;
    logic [127:0] bytes;
    logic [127:0] expect_bytes;
    longint first;
    longint last;
    frame_t frame;
    int refused [4];
    int phase_before;
    int kind;

    // Reset values
    expect_rd(ADDR_ID, ID_VALUE, "ID");
    expect_rd(ADDR_CTRL, 32'h0, "CTRL after reset");
    expect_rd(ADDR_STATUS, 32'h0, "STATUS after reset");
    expect_rd(ADDR_EVENTS, 32'h0, "EVENTS after reset");
    expect_rd(ADDR_COUNTS, 32'h0, "COUNTS after reset");
    expect_rd(ADDR_TAP_LOAD, 32'h0, "TAP_LOAD after reset");
    check_register_model("reset value");

    // Writes and read-back with unused bits
    foreach (expect_reg[a]) begin
      value = rnd() | 32'h0101_0101;
      wr(16'(a), value);
    end
    check_register_model("read-back");
    wr(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_rd(ADDR_CTRL, 32'h0, "CTRL unused bits");
    wr(ADDR_EVENTS, 32'hFFFF_FFFF);
    expect_rd(ADDR_EVENTS, 32'h0, "EVENTS after writing ones with no event");
    wr(ADDR_TAP_LOAD, 32'hFFFF_FFFE);
    expect_rd(ADDR_TAP_LOAD, 32'h0, "TAP_LOAD after a write of bit 0 at 0");

    // Read-only registers and unmapped addresses
    expect_status(1, ADDR_ID, 32'h0, ST_ADDR, "write to ID");
    expect_status(1, ADDR_PARAMS, 32'h0, ST_ADDR, "write to PARAMS");
    expect_status(1, ADDR_STATUS, 32'hFFFF_FFFF, ST_ADDR, "write to STATUS");
    expect_status(1, ADDR_COUNTS, 32'hFFFF_FFFF, ST_ADDR, "write to COUNTS");
    expect_status(1, ADDR_RESPONSE, 32'h0, ST_ADDR, "write to RESPONSE");
    expect_status(1, ADDR_RESPONSE + 16'h00FF, 32'h0, ST_ADDR, "write to RESPONSE");
    expect_status(1, ADDR_FROZEN, 32'h0, ST_ADDR, "write to FROZEN");
    expect_status(1, ADDR_FROZEN + 16'h07FF, 32'h0, ST_ADDR, "write to FROZEN");
    expect_rd(ADDR_ID, ID_VALUE, "ID after a write");
    for (int i = 0; i < 28; i++) begin
      case (i)
        0: address = 16'h0006;
        1: address = 16'h0007;
        2: address = 16'h000E;
        3: address = 16'h000F;
        4: address = 16'h0014;
        5: address = 16'h001F;
        6: address = 16'h0026;
        7: address = 16'h0027;
        8: address = 16'h002A;
        9: address = 16'h0FFF;
        10: address = 16'h1100;
        11: address = 16'h1FFF;
        12: address = 16'h2200;
        13: address = 16'h3FFF;
        14: address = 16'h4800;
        15: address = 16'h8000;
        16: address = 16'hFFFF;
        17: address = 16'h0100;
        18: address = ADDR_TAP + 16'(num_taps);
        default: address = 16'(rnd_range(16'h4800, 16'hFFFF));
      endcase
      if (i == 18 && num_taps == 6) continue;
      expect_status(0, address, 32'h0, ST_ADDR, "unmapped read");
      expect_status(1, address, rnd(), ST_ADDR, "unmapped write");
    end
    check_register_model("after refused writes");

    // Table ranges answer at both ends
    expect_status(0, ADDR_RESPONSE, 32'h0, ST_OK, "RESPONSE read");
    expect_status(0, ADDR_RESPONSE + 16'h00FF, 32'h0, ST_OK, "RESPONSE read");
    expect_status(0, ADDR_FROZEN, 32'h0, ST_OK, "FROZEN read");
    expect_status(0, ADDR_FROZEN + 16'h07FF, 32'h0, ST_OK, "FROZEN read");

    // Basis table staging
    for (int i = 0; i < 4; i++) begin
      logic [63:0] word_a;
      logic [63:0] word_b;
      address = (i == 0) ? ADDR_BASIS : (i == 1) ? ADDR_BASIS + 16'h01FE : ADDR_BASIS + 16'(2 * rnd_range(1, 254));
      word_a = {rnd(), rnd()};
      word_b = {rnd(), rnd()};
      wr(address, word_a[31:0]);
      wr(address + 16'd1, word_a[63:32]);
      expect_rd(address, word_a[31:0], "basis low half");
      expect_rd(address + 16'd1, word_a[63:32], "basis high half");
      wr(address, word_b[31:0]);
      expect_rd(address, word_a[31:0], "basis low half before the high write");
      wr(address + 16'd1, word_b[63:32]);
      expect_rd(address, word_b[31:0], "basis low half after the high write");
      expect_rd(address + 16'd1, word_b[63:32], "basis high half after the high write");
    end

    // Forwarding with HOP above 0, and responses unchanged
    for (int i = 0; i < 4; i++) begin
      int hop;
      hop = (i == 0) ? 1 : (i == 1) ? 63 : rnd_range(2, 62);
      bytes = request_bytes(i[0], hop, 16'(rnd()), rnd());
      expect_bytes = bytes;
      expect_bytes[5:0] = 6'(hop - 1);
      check_forwarding(bytes, i[0] ? 7 : 3, expect_bytes);
      ring_idle(2);
    end
    check_forwarding(request_bytes(1, 1, ADDR_SETTLE, 32'h1111), 7, request_bytes(1, 0, ADDR_SETTLE, 32'h1111));
    expect_rd(ADDR_SETTLE, expect_reg[ADDR_SETTLE], "SETTLE after a forwarded write");
    for (int i = 0; i < 3; i++) begin
      bytes = {64'h0, rnd(), rnd()};
      bytes[7] = 1'b1;
      check_forwarding(bytes, (i == 2) ? 3 : 7, bytes);
      ring_idle(2);
    end
    check_forwarding(request_bytes(0, 5, ADDR_ID, 32'h0), 5, request_bytes(0, 4, ADDR_ID, 32'h0));

    // Frames of the wrong length
    check_frame_error(1, 0);
    check_frame_error(2, 0);
    check_frame_error(4, 0);
    check_frame_error(5, 1);
    check_frame_error(6, 1);
    check_frame_error(8, 1);
    expect_rd(ADDR_SETTLE, expect_reg[ADDR_SETTLE], "SETTLE after wrong-length writes");

    // A frame that arrives during an access executed here is dropped
    bytes = request_bytes(0, 0, ADDR_ID, 32'h0);
    send_frame(bytes, 3, first, last);
    ring_idle(1);
    bytes = {64'h0, 64'h81_00_03_00_00_00_2A_81};
    send_frame(bytes, 7, first, last);
    ring_idle(80);
    if (rx_frames.size() != 1) fail($sformatf("%0d frames on ring_out for one read and one dropped frame", rx_frames.size()));
    frame = rx_frames.pop_front();
    if (frame.bytes[55:0] !== {ID_VALUE[7:0], ID_VALUE[15:8], ID_VALUE[23:16], ID_VALUE[31:24], 8'h00, 8'h00, 8'h80})
      fail($sformatf("response %0h during a dropped frame", frame.bytes[55:0]));

    // Estimate for the shared resources: one mirrored pair over every lag, so the merge is long
    wr(ADDR_EVENTS, 32'hF);
    events_seen = 0;
    wr(ADDR_FREQ, 32'd1024);
    wr(ADDR_FREQ + 16'd1, 32'd64512);
    wr(ADDR_CARRIER_EN, 32'h3);
    wr(ADDR_LAGS, 32'h0000_3F00);
    wr(ADDR_CAPTURES, 32'h0);
    wr(ADDR_STEP, 32'h8);
    wr(ADDR_SETTLE, 32'd64);
    wr(ADDR_RESTART_LIMIT, 32'd16);
    for (int c = 0; c < 2; c++) write_random_basis(c, 0, 63, 100);
    write_taps(random_taps(2000), 32'h0);
    tap_load();
    tx_mode = TX_RANDOM;
    gap_permille = 0;
    obs_mode = OBS_RANDOM;
    follow_loads = 0;
    clear_events = 0;
    wr(ADDR_CTRL, 32'h1);
    wr(ADDR_CTRL, 32'h0);
    read_status();
    if (!busy_now) fail("STATUS.BUSY is 0 after CTRL.RUN was written");
    expect_status(1, ADDR_TAP, 32'h1234_5678, ST_BUSY, "TAP write while busy");
    expect_status(1, ADDR_DC, 32'h1234_5678, ST_BUSY, "DC write while busy");
    expect_status(1, ADDR_TAP_LOAD, 32'h1, ST_BUSY, "TAP_LOAD write while busy");
    expect_rd(ADDR_TAP, shadow_taps[31:0], "TAP read while busy");
    expect_rd(ADDR_DC, shadow_dc, "DC read while busy");
    wait_phase(2, 200000.0);
    expect_status(0, ADDR_FROZEN + 16'h0005, 32'h0, ST_OK, "FROZEN read during passes");
    expect_status(0, ADDR_RESPONSE + 16'h0003, 32'h0, ST_OK, "RESPONSE read during passes");
    expect_status(0, ADDR_BASIS + 16'h0100, 32'h0, ST_OK, "BASIS read during passes");
    expect_status(1, ADDR_BASIS + 16'h01FE, 32'h0, ST_OK, "BASIS low write during passes");
    expect_status(1, ADDR_BASIS + 16'h01FF, 32'h0, ST_OK, "BASIS high write during passes");

    // Each access is judged by the phases read just before and just after it
    for (int i = 0; i < 4; i++) refused[i] = 0;
    kind = 0;
    read_status();
    phase_before = phase_now;
    while (phase_before >= 1 && phase_before <= 4) begin
      int status;
      if (phase_before < 3) begin
        read_status();
        phase_before = phase_now;
        continue;
      end
      kind = (kind + 1) % 4;
      case (kind)
        0: ring_access(1, ADDR_BASIS + 16'h0181, rnd());
        1: ring_access(0, ADDR_BASIS + 16'h0040, 32'h0);
        2: ring_access(0, ADDR_RESPONSE + 16'h0002, 32'h0);
        default: ring_access(0, ADDR_FROZEN + 16'(rnd_range(0, 1023)), 32'h0);
      endcase
      status = rs;
      read_status();
      if (status != ST_OK && status != ST_BUSY) fail($sformatf("shared-resource access %0d answered with %0d", kind, status));
      if (kind == 3) begin
        if (status == ST_OK && phase_now >= 3 && phase_now <= 4) fail("FROZEN read served during freeze or merge");
      end else begin
        if (status == ST_OK && phase_before == 4 && phase_now == 4) fail($sformatf("access %0d served during the merge", kind));
        if (status == ST_BUSY && phase_before == 3 && phase_now == 3) fail($sformatf("access %0d refused during the freeze", kind));
      end
      if (status == ST_BUSY && ((kind == 3 && phase_now == 4) || (phase_before == 4 && phase_now == 4))) refused[kind]++;
      phase_before = phase_now;
    end
    for (int i = 0; i < 4; i++)
      if (refused[i] == 0) fail($sformatf("no access of kind %0d was seen refused inside the merge", i));
    wait_idle(100000.0);
    follow_loads = 1;
    clear_events = 1;

    // Events are cleared only by writing 1
    rd(ADDR_EVENTS);
    if (rv[1:0] != 2'b11) fail($sformatf("EVENTS %08x after an estimate, DONE and LOADED expected", rv));
    wr(ADDR_EVENTS, 32'h0);
    expect_rd(ADDR_EVENTS, 32'h3, "EVENTS after writing 0");
    wr(ADDR_EVENTS, 32'h1);
    expect_rd(ADDR_EVENTS, 32'h2, "EVENTS after clearing DONE");
    wr(ADDR_EVENTS, 32'hE);
    expect_rd(ADDR_EVENTS, 32'h0, "EVENTS after clearing LOADED");
    rd(ADDR_COUNTS);
    if (rv[15:0] != 16'd1) fail($sformatf("COUNTS.ESTIMATES %0d after one estimate", rv[15:0]));
    for (int k = 0; k < num_taps; k++) begin
      rd(ADDR_TAP + 16'(k));
      shadow_taps[32*k +: 32] = rv;
    end
    rd(ADDR_DC);
    push_tap_set(shadow_taps, rv, tap_sets[tap_sets.size() - 1].requested, core_cycle);
    note_shadow(shadow_taps, rv);
    obs_mode = OBS_OFF;
    check_records();
  endtask

  // --------------------------------------------------------------------------
  // resets
  // --------------------------------------------------------------------------

  // Configuration registers that a reset test may write, and that a ring reset must not disturb
  function automatic logic [15:0] random_config_address();
    case (rnd() % 7)
      0: return ADDR_LAGS;
      1: return ADDR_CAPTURES;
      2: return ADDR_STEP;
      3: return ADDR_SETTLE;
      4: return ADDR_RESTART_LIMIT;
      5: return ADDR_FREQ + 16'(rnd() % 4);
      default: return ADDR_CARRIER_EN;
    endcase
  endfunction

  // Values keep any estimate of a reset run far from its merge, so no load comes from the estimator
  function automatic logic [31:0] random_config_value(input logic [15:0] address);
    case (address)
      ADDR_CARRIER_EN: return 32'(rnd_range(1, 15));
      ADDR_LAGS:       return 32'(rnd_range(56, 63) << 8 | rnd_range(0, 8));
      ADDR_CAPTURES:   return 32'(rnd_range(8, 15));
      default:         return rnd() & rw_mask(int'(address));
    endcase
  endfunction

  // Random start: a few configuration writes, and often an estimate that cannot reach its merge in the run
  task automatic random_state();
    logic [15:0] address;
    repeat (rnd_range(1, 3)) begin
      address = random_config_address();
      wr(address, random_config_value(address));
    end
    read_status();
    if (!busy_now && rnd() % 2) begin
      wr(ADDR_CARRIER_EN, 32'(rnd_range(1, 15)));
      wr(ADDR_LAGS, 32'h0000_3F00);
      wr(ADDR_CAPTURES, 32'hF);
      wr(ADDR_RESTART_LIMIT, 32'h0);
      wr(ADDR_CTRL, 32'h1);
    end
  endtask

  task automatic access_during_reset(input int kind, input int offset);
    logic [15:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint reset_edge;
    bit estimate_before;
    int status;
    target = random_config_address();
    old_value = expect_reg[target];
    new_value = random_config_value(target);
    read_status();
    estimate_before = busy_now;
    if (rx_frames.size() != 0) fail("unexpected frame on ring_out");
    reset_edge = NEVER;
    fork
      begin
        ring_access_raw(1, target, new_value);
      end
      begin
        @(negedge clk_ring);
        repeat (offset) @(negedge clk_ring);
        #(rnd_real(0.1, 9.8));
        clear_of_edges();
        reset_edge = ring_edge;
        pulse_reset(kind);
      end
    join
    status = rs;
    if (verbose) $display("kind %0d offset %0d: joined at %0.3f ns, %0d edges high, status %0d", kind, offset, $realtime, ring_high_edges, rs);

    // The access completed before the reset, or was cut by it
    if (kind == 1) begin
      if (status == ST_NONE) fail("a core reset alone lost a ring response");
      if (status != ST_OK && status != ST_RESET) fail($sformatf("access during a core reset answered with %0d", status));
      if (reset_edge <= request_last_edge && status != ST_RESET)
        fail("a request that reached the node after the core reset fell was not answered with ERR_RESET");
    end else begin
      if (status != ST_NONE && status != ST_OK && status != ST_RESET)
        fail($sformatf("access during a ring reset answered with %0d", status));
    end
    if (status == ST_OK && !kind[0]) note_write(target, new_value);
    rx_frames.delete();

    // A frame at the first edge that accepts one after a ring reset. The master drives a byte one falling edge
    // after it is asked to, so it is asked at count 2 and drives at count 3.
    if (kind[1]) begin
      @(negedge clk_ring);
      while (ring_high_edges < 2) @(negedge clk_ring);
      if (ring_high_edges != 2)
        fail($sformatf("missed the first accepting clk_ring edge (%0d edges since the reset)", ring_high_edges));
    end else begin
      ring_idle(1);
    end
    ring_access_raw(0, target, 32'h0);
    if (kind[0]) begin
      if (rs != ST_OK && rs != ST_RESET) fail($sformatf("first read after a core reset answered with %0d", rs));
    end else if (rs != ST_OK) begin
      fail($sformatf("first read after a ring reset answered with %0d", rs));
    end
    if (rx_frames.size() != 0) fail("stale frame on ring_out after a reset");

    // Served normally once the core reset is 60 ns behind
    while ($realtime < core_release_time + 60.0) @(negedge clk_ring);
    rd(target);
    if (kind[0]) begin
      if (rv !== expect_reg[target]) fail($sformatf("%04x reads %08x after a core reset, reset value %08x", target, rv,
                                                    expect_reg[target]));
    end else begin
      if (rv !== old_value && rv !== new_value)
        fail($sformatf("%04x reads %08x after a ring reset in its write, neither %08x nor %08x", target, rv, old_value,
                       new_value));
      if (status == ST_OK && rv !== new_value) fail("a write answered OK before a ring reset was lost");
      expect_reg[target] = rv;
    end
    for (int i = 0; i < 3; i++) begin
      logic [15:0] other;
      other = random_config_address();
      expect_rd(other, expect_reg[other], kind[0] ? "register after a core reset" : "register after a ring reset");
    end
    read_status();
    if (kind[0] && (busy_now || phase_now != 0)) fail("estimator not idle after a core reset");
    if (kind == 2 && estimate_before && !busy_now && target != ADDR_CARRIER_EN && target[15:2] != ADDR_FREQ[15:2])
      fail("a ring reset alone stopped the estimate");
    rd(ADDR_CTRL);
    if (kind[0] && rv !== 32'h0) fail("CTRL.RUN survived a core reset");
  endtask

  task automatic tap_load_during_reset(input int kind, input int offset);
    int status;
    longint requested;
    longint first;
    longint last;
    read_status();
    if (busy_now) begin
      wr(ADDR_CTRL, 32'h0);
      wr(ADDR_FREQ, 32'(rnd() & 16'hFFFF));
      wait_idle(20000.0);
    end
    for (int k = 0; k < 2; k++) wr(ADDR_TAP + 16'(rnd_range(0, num_taps - 1)), rnd());
    wr(ADDR_DC, rnd());
    requested = core_cycle;
    push_tap_set(shadow_taps, shadow_dc, requested, NEVER);
    fork
      begin
        ring_access_raw(1, ADDR_TAP_LOAD, 32'h1);
      end
      begin
        send_wait_last();
        repeat (offset) @(posedge clk_core);
        #(rnd_real(0.05, 0.8));
        clear_of_edges();
        pulse_reset(kind);
      end
    join
    status = rs;
    rx_frames.delete();
    ring_idle(3);
    rx_frames.delete();
    while ($realtime < core_release_time + 60.0) @(negedge clk_ring);
    if (!kind[0]) begin
      do rd(ADDR_TAP_LOAD); while (rv[0]);
      if (status == ST_OK) tap_sets[tap_sets.size() - 1].completed = response_core_cycle;
    end
    ring_idle(10);
    check_records();
    if (kind[0]) expect_rd(ADDR_TAP, 32'h0, "shadow tap after a core reset");
  endtask

  // Waits for the last byte of the request in flight
  task automatic send_wait_last();
    wait (ring_in_valid);
    wait (!ring_in_valid);
  endtask

  // A frame whose first byte meets the edge before the first accepting one is lost
  task automatic frame_before_ring_release();
    logic [31:0] old_value;
    logic [31:0] new_value;
    old_value = expect_reg[ADDR_SETTLE];
    new_value = (old_value ^ 32'h0000_5A5A) & rw_mask(ADDR_SETTLE);
    ring_idle(2);
    clear_of_edges();
    pulse_reset(2);
    @(negedge clk_ring);
    while (ring_high_edges < 1) @(negedge clk_ring);
    if (ring_high_edges != 1) fail($sformatf("missed the clk_ring edge after release (%0d edges)", ring_high_edges));
    ring_access_raw(1, ADDR_SETTLE, new_value);
    if (rs != ST_NONE && rs != ST_FRAME)
      fail($sformatf("a write that started one clk_ring edge before frames are accepted was answered with %0d", rs));
    rx_frames.delete();
    ring_idle(2);
    expect_rd(ADDR_SETTLE, old_value, "SETTLE after a write that started before frames are accepted");
  endtask

  // A pass that starts soon after a core reset, then an abort that must drain it
  task automatic estimate_after_core_reset();
    real start;
    ring_idle(2);
    clear_of_edges();
    pulse_reset(1);
    events_seen = 0;
    while ($realtime < core_release_time + 60.0) @(negedge clk_ring);
    wr(ADDR_CARRIER_EN, 32'h1);
    wr(ADDR_CTRL, 32'h1);
    wait_phase(2, 5000.0);
    if (verbose) $display("first pass %0.1f ns after the core reset", $realtime - core_release_time);
    wr(ADDR_FREQ, 32'd1000);
    start = $realtime;
    wait_phase(1, 600.0 * 4.0 * period_ns + 200.0);
    if (verbose) $display("new estimate %0.1f ns after the abort", $realtime - start);
    wr(ADDR_CTRL, 32'h0);
    wr(ADDR_FREQ, 32'd0);
    wait_idle(5000.0);
    if (events_seen != EV_ABORTED) fail($sformatf("events %0h seen around two aborts", events_seen));
  endtask

  task automatic run_resets();
    tx_mode = TX_RANDOM;
    gap_permille = 0;
    obs_mode = OBS_RANDOM;

    // ERR_RESET while the core is held in reset, and normal service after it
    ring_idle(5);
    clear_of_edges();
    rst_core_n = 1'b0;
    reset_register_model();
    ring_idle(2);
    expect_status(0, ADDR_ID, 32'h0, ST_RESET, "read during a core reset");
    expect_status(1, ADDR_SETTLE, 32'h55, ST_RESET, "write during a core reset");
    clear_of_edges();
    release_core();
    while ($realtime < core_release_time + 60.0) @(negedge clk_ring);
    expect_rd(ADDR_SETTLE, 32'd256, "SETTLE after a write refused in reset");

    for (int kind = 1; kind <= 3; kind++) begin
      for (int offset = 0; offset < 24; offset++) begin
        random_state();
        access_during_reset(kind, offset);
      end
    end
    for (int kind = 1; kind <= 3; kind++) begin
      for (int offset = 0; offset < 100; offset += 5) begin
        tap_load_during_reset(kind, offset + rnd_range(0, 4));
      end
    end
    frame_before_ring_release();
    estimate_after_core_reset();
    frame_before_ring_release();
    gap_permille = 0;
    ring_idle(20);
    check_records();
  endtask

  // --------------------------------------------------------------------------
  // capture gaps
  // --------------------------------------------------------------------------

  int gap_mode = 0;

  // Drives both streams valid for a run of cycles, then breaks one of them for one cycle
  task automatic present_pairs(input int count, input int broken);
    @(negedge clk_core);
    #0.05;
    obs_mode = OBS_RANDOM;
    tx_mode = TX_RANDOM;
    gap_permille = 0;
    repeat (count) @(negedge clk_core);
    #0.05;
    case (broken)
      1: obs_mode = OBS_OFF;
      2: begin
        tx_mode = TX_IDLE;
      end
      default: begin
      end
    endcase
    @(negedge clk_core);
    #0.05;
    if (broken == 2) tx_mode = TX_RANDOM;
    obs_mode = OBS_OFF;
  endtask

  task automatic run_capture();
    tx_mode = TX_RANDOM;
    gap_permille = 0;
    obs_mode = OBS_OFF;
    wr(ADDR_FREQ, 32'd3000);
    wr(ADDR_CARRIER_EN, 32'h1);
    wr(ADDR_LAGS, 32'h0000_3F3F);
    wr(ADDR_SETTLE, 32'd32);
    wr(ADDR_RESTART_LIMIT, 32'd3);
    write_random_basis(0, 63, 63, 100);

    // Restarts below the limit
    wr(ADDR_CTRL, 32'h1);
    wr(ADDR_CTRL, 32'h0);
    wait_phase(1, 2000.0);
    present_pairs(40, 1);
    present_pairs(300, 2);
    read_status();
    if (phase_now != 1) fail($sformatf("capture left phase 1 after two restarts (phase %0d)", phase_now));
    rd(ADDR_COUNTS);
    if (rv[31:16] != 16'd2) fail($sformatf("COUNTS.RESTARTS is %0d after two restarts", rv[31:16]));
    present_pairs(1030, 0);
    wait_events(EV_DONE, 100000.0);
    if (events_seen & (EV_CAPTURE_FAIL | EV_ABORTED)) fail("capture with two restarts did not complete cleanly");
    rd(ADDR_COUNTS);
    if (rv[31:16] != 16'd2 || rv[15:0] != 16'd1) fail($sformatf("COUNTS %08x after a capture with two restarts", rv));
    wait_idle(10000.0);
    check_records();

    // Gaps before the first pair are not restarts
    events_seen = 0;
    wr(ADDR_CTRL, 32'h1);
    wait_phase(1, 2000.0);
    rd(ADDR_COUNTS);
    if (rv[31:16] != 16'd0) fail($sformatf("COUNTS.RESTARTS is %0d at the start of a capture", rv[31:16]));
    ring_idle(20);
    rd(ADDR_COUNTS);
    if (rv[31:16] != 16'd0) fail("gaps before the first pair were counted as restarts");

    // The limit ends the estimate
    present_pairs(10, 1);
    present_pairs(1000, 2);
    present_pairs(1, 1);
    wait_events(EV_CAPTURE_FAIL, 2000.0);
    read_status();
    if (busy_now) fail("estimator busy after CAPTURE_FAIL");
    rd(ADDR_CTRL);
    if (rv !== 32'h0) fail("CTRL.RUN not cleared by CAPTURE_FAIL");
    rd(ADDR_COUNTS);
    if (rv[31:16] != 16'd3 || rv[15:0] != 16'd1) fail($sformatf("COUNTS %08x after CAPTURE_FAIL", rv));
    if (events_seen & (EV_LOADED | EV_DONE)) fail("a failed capture loaded taps or completed");
    check_records();

    // Without a limit, and a new start after the failure
    wr(ADDR_RESTART_LIMIT, 32'd0);
    events_seen = 0;
    wr(ADDR_CTRL, 32'h1);
    wr(ADDR_CTRL, 32'h0);
    wait_phase(1, 2000.0);
    for (int i = 0; i < 20; i++) present_pairs(rnd_range(1, 50), 1 + i % 2);
    read_status();
    if (phase_now != 1) fail("capture with no restart limit left phase 1");
    rd(ADDR_COUNTS);
    if (rv[31:16] != 16'd20) fail($sformatf("COUNTS.RESTARTS is %0d after 20 restarts", rv[31:16]));
    present_pairs(1024, 0);
    wait_events(EV_DONE, 100000.0);
    wait_idle(10000.0);
    rd(ADDR_COUNTS);
    if (rv[15:0] != 16'd2) fail($sformatf("COUNTS.ESTIMATES is %0d", rv[15:0]));
    check_records();
  endtask

  // --------------------------------------------------------------------------
  // reconfiguration
  // --------------------------------------------------------------------------

  task automatic run_reconfig();
    logic [31:0] words [16];
    logic [191:0] taps_before;
    tx_mode = TX_TONES;
    tone_count = 1;
    tone_freq[0] = 16'd2048;
    tone_amplitude[0] = 12000;
    beta_i = 2000;
    beta_q = 1000;
    obs_mode = OBS_OFF;
    wr(ADDR_FREQ, 32'd2048);
    wr(ADDR_FREQ + 16'd1, 32'd63488);
    wr(ADDR_CARRIER_EN, 32'h1);
    wr(ADDR_LAGS, 32'h0000_3F3E);
    wr(ADDR_SETTLE, 32'd32);
    write_tap0_basis(0, 0, 63, 0.5);
    write_tap0_basis(1, 62, 63, 0.5);
    write_tap0_basis(1, 0, 0, 0.5);

    // One complete estimate fills the tables
    wr(ADDR_CTRL, 32'h1);
    wr(ADDR_CTRL, 32'h0);
    obs_mode = OBS_RADIO;
    wait_events(EV_DONE, 100000.0);
    wait_idle(10000.0);
    obs_mode = OBS_OFF;
    check_records();
    for (int i = 0; i < 8; i++) begin
      rd(ADDR_FROZEN + 16'(62 * 8 + i));
      words[i] = rv;
    end
    rd(ADDR_RESPONSE + 16'd62);
    words[8] = rv;
    rd(ADDR_RESPONSE + 16'd63);
    words[9] = rv;
    taps_before = shadow_taps;
    events_seen = 0;

    // A FREQ write in the capture aborts and restarts
    wr(ADDR_LAGS, 32'h0000_3F00);
    wr(ADDR_CTRL, 32'h1);
    wait_phase(1, 2000.0);
    wr(ADDR_LAGS, 32'h0000_3F3E);
    poll_events();
    if (events_seen & EV_ABORTED) fail("a LAGS write aborted the estimate");
    wr(ADDR_FREQ, 32'd2049);
    wait_events(EV_ABORTED, 2000.0);
    read_status();
    if (!busy_now || phase_now != 1) fail($sformatf("no new estimate after an abort with RUN at 1 (phase %0d)", phase_now));
    if (events_seen & (EV_LOADED | EV_DONE)) fail("an aborted estimate loaded taps or completed");

    // A CARRIER_EN write in the passes aborts too; the new estimate takes the LAGS written before
    wr(ADDR_FREQ, 32'd2048);
    wait_events(EV_ABORTED, 2000.0);
    events_seen = 0;
    wr(ADDR_LAGS, 32'h0000_0000);
    obs_mode = OBS_RADIO;
    wait_phase(2, 20000.0);
    obs_mode = OBS_OFF;
    wr(ADDR_CARRIER_EN, 32'h3);
    wait_events(EV_ABORTED, 2000.0);
    ring_idle(500);
    read_status();
    if (!busy_now || phase_now != 1) fail($sformatf("no new estimate after an abort in the passes (phase %0d)", phase_now));
    wr(ADDR_CTRL, 32'h0);
    if (events_seen & (EV_LOADED | EV_DONE)) fail("an estimate aborted in its passes loaded taps or completed");
    for (int i = 0; i < 8; i++) expect_rd(ADDR_FROZEN + 16'(62 * 8 + i), words[i], "frozen word after an abort");
    expect_rd(ADDR_RESPONSE + 16'd62, words[8], "response word after an abort");
    expect_rd(ADDR_RESPONSE + 16'd63, words[9], "response word after an abort");
    for (int k = 0; k < num_taps; k++) expect_rd(ADDR_TAP + 16'(k), taps_before[32*k +: 32], "shadow tap after an abort");

    // The restarted estimate runs on the new configuration: lag 0 of the pair only
    obs_mode = OBS_RADIO;
    wait_events(EV_DONE, 100000.0);
    wait_idle(10000.0);
    rd(ADDR_COUNTS);
    if (rv[15:0] != 16'd2) fail($sformatf("COUNTS.ESTIMATES is %0d after two completed estimates", rv[15:0]));
    for (int i = 0; i < 8; i++) expect_rd(ADDR_FROZEN + 16'(62 * 8 + i), words[i], "frozen word of a lag outside the estimate");
    obs_mode = OBS_OFF;
    check_records();

    // A write in the settle phase lets the estimate complete
    wr(ADDR_SETTLE, 32'd3000);
    events_seen = 0;
    wr(ADDR_CTRL, 32'h1);
    wr(ADDR_CTRL, 32'h0);
    obs_mode = OBS_RADIO;
    wait_phase(6, 100000.0);
    wr(ADDR_FREQ + 16'd1, 32'd63487);
    wait_idle(20000.0);
    if (events_seen & EV_ABORTED) fail("a FREQ write in the settle phase aborted the estimate");
    if (!(events_seen & EV_DONE)) fail("the estimate did not complete after a write in its settle phase");
    check_records();

    // RUN cleared just after an abort in the passes: the abort saw RUN at 1, so a new estimate must start
    wr(ADDR_SETTLE, 32'd64);
    wr(ADDR_LAGS, 32'h0000_3F00);
    events_seen = 0;
    wr(ADDR_CTRL, 32'h1);
    wait_phase(2, 20000.0);
    obs_mode = OBS_OFF;
    wr(ADDR_FREQ, 32'd2050);
    wait_events(EV_ABORTED, 2000.0);
    wr(ADDR_CTRL, 32'h0);
    ring_idle(500);
    read_status();
    if (!busy_now || phase_now != 1)
      fail($sformatf("no new estimate after an abort in the passes with RUN at 1, cleared after the abort (phase %0d)",
                     phase_now));
    wr(ADDR_FREQ, 32'd2048);
    wait_idle(20000.0);
    check_records();
  endtask

  // --------------------------------------------------------------------------
  // back-to-back estimates and the settle phase
  // --------------------------------------------------------------------------

  // Each estimate takes its pairs from a chosen clk_core edge in one fixed clk_qtr phase, and a STATUS read is
  // placed at a chosen offset after that edge. The read then samples a known clk_qtr cycle of the sequence, so
  // the single cycle after the settle phase can be read on its own.
  real capture_edge_time = 0.0;
  real probe_offset = 0.0;
  bit  capture_zero = 0;

  task automatic capture_at(input longint first_cycle, input int pairs = 1024);
    file_tx.delete();
    file_obs.delete();
    for (int i = 0; i < pairs; i++) begin
      file_tx.push_back(capture_zero ? 32'h0 : rnd());
      file_obs.push_back(capture_zero ? 32'h0 : rnd());
    end
    file_position = 0;
    @(negedge clk_core);
    if (core_cycle > first_cycle - 2) fail("capture start scheduled too late");
    while (core_cycle < first_cycle - 2) @(negedge clk_core);
    #0.05;
    file_left = pairs;
  endtask

  // Aligned clk_core edge at or before a time, counted like core_cycle
  function automatic longint aligned_cycle(input real time_ns);
    longint cycle;
    cycle = core_cycle + longint'($floor((time_ns - core_edge_time) / core_period + 1.0e-6));
    return cycle - (cycle % 4);
  endfunction

  function automatic real cycle_time(input longint cycle);
    return core_edge_time + real'(cycle - core_cycle) * core_period;
  endfunction

  task automatic check_running(input string what);
    if (!busy_now || phase_now == 0)
      fail($sformatf("%s: STATUS %0d/%0d with CTRL.RUN at 1 between estimates", what, busy_now, phase_now));
  endtask

  // One estimate with a single STATUS read at the offset, as near as the clocks allow and never before it. A
  // write in its place ends on the clk_ring edge on which that read would end.
  task automatic probe_estimate(input real offset, input bit write = 0, input logic [15:0] address = 16'h0,
                                input logic [31:0] data = 32'h0);
    real first_fall;
    real issue;
    real best_issue;
    real best_error;
    real error;
    real lead;
    longint cycle;
    longint best_cycle;
    wait_phase(1, 20000.0);
    @(negedge clk_core);
    first_fall = ring_fall_time + 10.0 * $ceil(($realtime + 60.0 + offset - ring_fall_time) / 10.0);
    best_error = 1.0e9;
    best_issue = 0.0;
    best_cycle = 0;
    for (int n = 0; n < 16; n++) begin
      issue = first_fall + 10.0 * n;
      cycle = aligned_cycle(issue - offset);
      error = issue - cycle_time(cycle) - offset;
      if (error < best_error) begin
        best_error = error;
        best_issue = issue;
        best_cycle = cycle;
      end
    end
    capture_edge_time = cycle_time(best_cycle);
    probe_offset = best_issue - capture_edge_time;
    capture_at(best_cycle);

    // The master drives the first byte at the clk_ring fall after the request. A write frame is four bytes
    // longer than a read, so it starts four clk_ring cycles earlier.
    lead = write ? 40.0 : 0.0;
    if (best_issue - lead - 9.0 < $realtime) fail("ring access scheduled too late");
    #(best_issue - lead - 9.0 - $realtime);
    if (write) begin
      wr(address, data);
    end else begin
      read_status();
      check_running($sformatf("read %0.2f ns after the capture start", probe_offset));
    end
  endtask

  // Offset of the first read that sees the next estimate, from a polled estimate and a bisection
  task automatic find_next_start(output real low, output real high);
    bit seen_late;
    real issue;
    probe_estimate(20.0);
    wait (file_left == 0);
    low = 0.0;
    high = 0.0;
    seen_late = 0;
    while (high == 0.0) begin
      @(negedge clk_ring);
      #1.0;
      issue = $realtime + 9.0;
      if (issue - capture_edge_time > 20000.0) fail("no next estimate within 20 us of a capture");
      read_status();
      check_running("polling after a capture");
      if (phase_now >= 2) begin
        low = issue - capture_edge_time;
        seen_late = 1;
      end else if (seen_late) begin
        high = issue - capture_edge_time;
      end
    end
    for (int i = 0; i < 16 && high - low > 0.4; i++) begin
      probe_estimate((low + high) / 2.0);
      if (probe_offset >= high) break;
      if (phase_now >= 2) low = probe_offset;
      else high = probe_offset;
    end
    if (verbose) $display("next estimate seen from %0.2f ns after the capture start (%0.2f ns before)", high, low);
  endtask

  task automatic run_settle();
    real low;
    real high;
    real first_high;
    tx_mode = TX_IDLE;
    obs_mode = OBS_OFF;
    wr(ADDR_CARRIER_EN, 32'h0);
    wr(ADDR_LAGS, 32'h0000_0000);
    wr(ADDR_SETTLE, 32'd40);
    wr(ADDR_CTRL, 32'h1);

    // The read just after the boundary sees the next estimate, with BUSY never low in between
    find_next_start(low, high);
    first_high = high;
    probe_estimate(high + 0.2);
    probe_estimate(high + 1.5);
    probe_estimate(high + 2.8);

    // The boundary moves by exactly the added settle cycles
    wait_phase(1, 20000.0);
    wr(ADDR_SETTLE, 32'd140);
    probe_estimate(2000.0);
    find_next_start(low, high);
    if (high - first_high < 100.0 * 4.0 * core_period - 1.5 || high - first_high > 100.0 * 4.0 * core_period + 1.5)
      fail($sformatf("100 more SETTLE.CYCLES moved the next estimate by %0.2f ns, %0.2f ns expected", high - first_high,
                     100.0 * 4.0 * core_period));

    // Two captures with no pass between them, and LAST below FIRST
    wait_phase(1, 20000.0);
    wr(ADDR_CAPTURES, 32'h1);
    wr(ADDR_LAGS, 32'h0000_0205);
    probe_estimate(2000.0);
    wait_phase(1, 20000.0);
    wr(ADDR_CTRL, 32'h0);
    capture_at(core_cycle + 8, 2200);
    wait_idle(20000.0);
    rd(ADDR_COUNTS);
    if (rv[31:16] != 16'd0) fail($sformatf("COUNTS.RESTARTS is %0d after gap-free captures", rv[31:16]));
    check_records();
  endtask

  // --------------------------------------------------------------------------
  // estimates against the reference model
  // --------------------------------------------------------------------------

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

  // A case holds the register writes of one estimate, its samples and the model's results
  logic [31:0]  case_config [$];
  logic [31:0]  case_tx [$];
  logic [31:0]  case_obs [$];
  logic [31:0]  case_expect [$];
  logic [31:0]  case_frozen [$];
  logic [191:0] case_taps;
  logic [31:0]  case_dc;
  logic [31:0]  case_freq [4];
  int           case_carriers;
  int           case_first;
  int           case_last;
  int           case_captures;

  task automatic load_case(input string name);
    string folder;
    logic [31:0] address;
    logic [31:0] data;

    folder = $sformatf("tests/cases/%s_t%0d/", name, num_taps);
    read_hex({folder, "config.hex"}, case_config);
    read_hex({folder, "tx.hex"}, case_tx);
    read_hex({folder, "obs.hex"}, case_obs);
    read_hex({folder, "expect.hex"}, case_expect);
    read_hex({folder, "frozen.hex"}, case_frozen);
    if (case_config.size() % 2 != 0) fail("config.hex holds an odd number of lines");
    if (case_frozen.size() % 16 != 0) fail("frozen.hex does not hold whole correlation words");

    case_carriers = 0;
    case_first = 0;
    case_last = 63;
    case_captures = 1;
    case_taps = '0;
    case_dc = '0;
    for (int c = 0; c < 4; c++) case_freq[c] = 32'h0;
    for (int i = 0; i < case_config.size(); i += 2) begin
      address = case_config[i];
      data = case_config[i + 1];
      if (address == ADDR_CARRIER_EN) case_carriers = int'(data[3:0]);
      if (address == ADDR_LAGS) begin
        case_first = int'(data[5:0]);
        case_last = int'(data[13:8]);
      end
      if (address == ADDR_CAPTURES) case_captures = int'(data[3:0]) + 1;
      if (address >= ADDR_FREQ && address < ADDR_FREQ + 4) case_freq[address - ADDR_FREQ] = data;
      if (address >= ADDR_TAP && address < ADDR_TAP + num_taps) case_taps[32*(address - ADDR_TAP) +: 32] = data;
      if (address == ADDR_DC) case_dc = data;
    end
    if (case_last < case_first) case_last = case_first;
    if (case_tx.size() != 1024 * case_captures || case_obs.size() != 1024 * case_captures)
      fail($sformatf("case %s holds %0d samples for %0d captures", name, case_tx.size(), case_captures));
    if (case_expect.size() != num_taps + $countones(case_carriers) * (case_last - case_first + 1))
      fail($sformatf("expect.hex of %s holds %0d words", name, case_expect.size()));
  endtask

  task automatic write_case_config();
    logic [31:0] address;
    for (int i = 0; i < case_config.size(); i += 2) begin
      address = case_config[i];
      wr(address[15:0], case_config[i + 1]);
    end
  endtask

  // New taps, response words of every enabled carrier and raw correlation sums of every pass carrier
  task automatic check_case(input string name);
    logic [31:0] address;
    int index;

    index = num_taps;
    for (int c = 0; c < 4; c++) begin
      if (!case_carriers[c]) continue;
      for (int lag = case_first; lag <= case_last; lag++) begin
        rd(ADDR_RESPONSE + 16'(c * 64 + lag));
        if (rv !== case_expect[index])
          fail($sformatf("%s: response of carrier %0d lag %0d is %08x, the model gives %08x", name, c, lag, rv,
                         case_expect[index]));
        index++;
      end
    end
    for (int k = 0; k < num_taps; k++)
      if (shadow_taps[32*k +: 32] !== case_expect[k])
        fail($sformatf("%s: new tap %0d is %08x, the model gives %08x", name, k, shadow_taps[32*k +: 32],
                       case_expect[k]));

    for (int i = 0; i < case_frozen.size(); i += 2) begin
      address = case_frozen[i];
      rd(address[15:0]);
      if (rv !== case_frozen[i + 1])
        fail($sformatf("%s: frozen word %0d of carrier %0d, bits %0d to %0d, is %08x, the model gives %08x", name,
                       address[8:3], address[10:9], 32 * address[2:0] + 31, 32 * address[2:0], rv,
                       case_frozen[i + 1]));
    end
    $display("%s: %0d taps, %0d response words and %0d frozen words match the model", name, num_taps,
               index - num_taps, case_frozen.size() / 16);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    tx_mode = TX_RANDOM;
    gap_permille = 20;
    obs_mode = OBS_OFF;
    write_case_config();
    file_tx = case_tx;
    file_obs = case_obs;

    events_seen = 0;
    wr(ADDR_CTRL, 32'h1);
    wr(ADDR_CTRL, 32'h0);
    for (int capture = 0; capture < case_captures; capture++) begin
      wait_phase(1, 400000.0);
      file_position = 1024 * capture;
      @(negedge clk_core);
      #0.05;
      file_left = 1024;
      wait (file_left == 0);
      do begin
        read_status();
      end while (phase_now == 1);
      rd(ADDR_COUNTS);
      if (rv[31:16] != 16'd0) fail($sformatf("capture %0d of %s restarted %0d times", capture, name, rv[31:16]));
    end
    wait_events(EV_DONE, 1000000.0);
    wait_idle(100000.0);
    if (events_seen & (EV_ABORTED | EV_CAPTURE_FAIL)) fail($sformatf("estimate of %s did not complete cleanly", name));

    check_case(name);
    gap_permille = 0;
    ring_idle(10);
    check_records();
  endtask

  // --------------------------------------------------------------------------
  // configuration write at an estimate start
  // --------------------------------------------------------------------------

  // Back-to-back estimates run on zero samples with FREQ[1] off the mirror of FREQ[0]. They keep the taps and
  // write zeros to every response and frozen word that the case estimate writes. The write that puts FREQ[1] on
  // the mirror is swept across the start of the next estimate, in steps well below one clk_qtr cycle. Whichever
  // estimate it lands in, the next one to complete must be the case estimate, with carrier 1 as the partner.
  task automatic run_start_write();
    real low;
    real high;
    real offset;
    logic [31:0] freq_apart;
    logic [15:0] estimates;
    bit aborted;
    int taken_count;
    int aborted_count;

    load_case("estimate_start");
    tx_mode = TX_IDLE;
    obs_mode = OBS_OFF;
    write_case_config();
    freq_apart = case_freq[1] ^ 32'h0000_0400;
    wr(ADDR_FREQ + 16'd1, freq_apart);
    tap_load();
    capture_zero = 1;

    // Start of the next estimate, as seen by a STATUS read in the same place
    wr(ADDR_CTRL, 32'h1);
    find_next_start(low, high);
    wait_phase(1, 20000.0);
    wr(ADDR_CTRL, 32'h0);
    capture_at(core_cycle + 8);
    wait_idle(20000.0);

    taken_count = 0;
    aborted_count = 0;
    for (int step = 0; step < 9; step++) begin
      offset = high - 8.4 + 1.2 * step;
      rd(ADDR_COUNTS);
      estimates = rv[15:0];
      events_seen = 0;
      wr(ADDR_CTRL, 32'h1);
      probe_estimate(offset, 1, ADDR_FREQ + 16'd1, case_freq[1]);
      poll_events();
      aborted = (events_seen & EV_ABORTED) != 0;
      wr(ADDR_CTRL, 32'h0);
      read_status();
      if (!busy_now || phase_now != 1)
        fail($sformatf("FREQ write %0.2f ns after the capture start: STATUS %0d/%0d, a capture was expected",
                       probe_offset, busy_now, phase_now));
      if (!aborted && aborted_count > 0)
        fail($sformatf("FREQ write %0.2f ns after the capture start was taken by the estimate, an earlier one aborted it",
                       probe_offset));
      if (aborted) aborted_count++;
      else taken_count++;

      // The estimate on the new pairing
      events_seen = 0;
      file_tx = case_tx;
      file_obs = case_obs;
      file_position = 0;
      @(negedge clk_core);
      #0.05;
      file_left = 1024;
      wait (file_left == 0);
      wait_events(EV_DONE, 100000.0);
      wait_idle(20000.0);
      if (events_seen & (EV_ABORTED | EV_CAPTURE_FAIL))
        fail($sformatf("estimate after a FREQ write %0.2f ns after the capture start did not complete cleanly",
                       probe_offset));
      rd(ADDR_COUNTS);
      if (rv[15:0] != estimates + 16'd2 || rv[31:16] != 16'd0)
        fail($sformatf("COUNTS %08x after a FREQ write at an estimate start, %0d estimates expected", rv,
                       estimates + 16'd2));
      check_case("estimate_start");

      // A partner gets no passes, so its frozen word keeps the zeros of the estimates before
      for (int lag = case_first; lag <= case_last; lag++)
        for (int i = 0; i < 8; i++)
          expect_rd(ADDR_FROZEN + 16'(512 + lag * 8 + i), 32'h0, "frozen word of the partner carrier 1");
      if (verbose) $display("FREQ write %0.2f ns after the capture start: aborted %0d", probe_offset, aborted);

      wr(ADDR_FREQ + 16'd1, freq_apart);
      write_taps(case_taps, case_dc);
      tap_load();
    end
    if (taken_count == 0 || aborted_count == 0)
      fail($sformatf("the sweep missed the estimate start: %0d writes taken, %0d aborted", taken_count, aborted_count));
    $display("start_write: %0d writes taken by the starting estimate, %0d aborted it, every result matches the model",
             taken_count, aborted_count);
    capture_zero = 0;
    check_records();
  endtask

  // --------------------------------------------------------------------------
  // closed loop
  // --------------------------------------------------------------------------

  real image_ratio [$];

  task automatic measure_image(input int samples);
    image_re = 0.0;
    image_im = 0.0;
    direct_re = 0.0;
    direct_im = 0.0;
    measure_count = 0;
    measure_on = 1;
    wait (measure_count >= samples);
    measure_on = 0;
    image_ratio.push_back($sqrt(image_re * image_re + image_im * image_im) /
                          $sqrt(direct_re * direct_re + direct_im * direct_im));
  endtask

  task automatic run_closed_loop();
    real best;
    tx_mode = TX_TONES;
    tone_count = 1;
    tone_freq[0] = 16'd1024;
    tone_amplitude[0] = 16000;
    tone_noise = 0;
    beta_i = rnd_range(1200, 2400);
    beta_q = rnd_range(-1600, 1600);
    obs_mode = OBS_RADIO;
    wr(ADDR_FREQ, 32'd1024);
    wr(ADDR_CARRIER_EN, 32'h1);
    wr(ADDR_LAGS, 32'h0);
    wr(ADDR_STEP, 32'h0);
    wr(ADDR_SETTLE, 32'd400);
    write_tap0_basis(0, 0, 0, 1.0);
    ring_idle(4);
    measure_image(4096);

    wr(ADDR_CTRL, 32'h1);
    while (estimator_loads < 6) begin
      int loads;
      loads = estimator_loads;
      poll_events();
      if (estimator_loads != loads) begin
        check_records(0);
        measure_image(1024);
      end
    end
    wr(ADDR_CTRL, 32'h0);
    wait_idle(50000.0);
    check_records();

    for (int i = 0; i < image_ratio.size(); i++)
      $display("closed loop: estimate %0d, image %0.2f dBc", i, 20.0 * $log10(image_ratio[i] + 1.0e-9));
    for (int i = 1; i < image_ratio.size(); i++)
      if (image_ratio[i] > image_ratio[i - 1] && image_ratio[i] > 0.002)
        fail($sformatf("residual image rose from %f to %f after estimate %0d", image_ratio[i - 1], image_ratio[i], i));
    best = image_ratio[image_ratio.size() - 1];
    if (best > image_ratio[0] / 8.0)
      fail($sformatf("residual image fell only from %f to %f over six estimates", image_ratio[0], best));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    prng = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (prng == 0) prng = 1;
    void'(rnd());
    if (test_name == "resets") limit_ns = 6.0e5;
    else limit_ns = 1.5e6;

    // Power-up reset
    reset_tap_sets();
    reset_register_model();
    // Outputs are judged once the power-up reset has been held for its minimum length
    #(core_reset_ns + 8.0);
    checker_on = 1;
    ring_check_on = 1;
    #(100.0 + rnd_real(0.0, 10.0));
    clear_of_edges();
    rst_ring_n = 1'b1;
    #(rnd_real(0.0, 10.0));
    clear_of_edges();
    release_core();
    #100.0;

    rd(ADDR_PARAMS);
    num_taps = int'(rv[3:0]);
    if (num_taps < 3 || num_taps > 6) fail($sformatf("PARAMS.NUM_TAPS %0d is outside 3 to 6", num_taps));
    field_bits = num_taps <= 4 ? 16 : num_taps == 5 ? 12 : 10;

    // F = 16 does not fit the 4-bit field of the register map, so a field widened to bits 8:4 is accepted too
    if (rv[8:4] != 5'(field_bits) && rv[8:4] != 5'(field_bits % 16))
      fail($sformatf("PARAMS.F %0d does not follow NUM_TAPS %0d", rv[8:4], num_taps));
    if (rv[31:9] != 0) fail($sformatf("PARAMS %08x has unused bits set", rv));
    reset_register_model();
    expect_rd(ADDR_ID, ID_VALUE, "ID");

    case (test_name)
      "workload":       run_workload();
      "taps":           run_taps();
      "resets":         run_resets();
      "ring":           run_ring();
      "capture":        run_capture();
      "reconfig":       run_reconfig();
      "estimate_short": run_case("estimate_short");
      "estimate_full":  run_case("estimate_full");
      "closed_loop":    run_closed_loop();
      "settle":         run_settle();
      "start_write":    run_start_write();
      default:          fail($sformatf("unknown run %s", test_name));
    endcase

    check_records();
    if (outputs_checked == 0) fail("no tx_out sample was checked");
    if (rx_frames.size() != 0) fail("unexpected frame left on ring_out");
    $display("%s: %0d tx_out samples checked, %0d tap sets, %0.1f us", test_name, outputs_checked, tap_sets.size(),
             $realtime / 1000.0);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
