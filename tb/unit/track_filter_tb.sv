// Unit testbench of track_filter
`timescale 1ns/1ps
module track_filter_tb;

  import isonzo_pkg::*;

  localparam real PERIOD_NS = 12.0;
  localparam int MAX_MEASUREMENTS = 64;
  localparam int MAX_SSBS = 64;
  localparam int MAX_WORDS = 4096;
  localparam int SETUP_WORDS = 11;
  localparam int CAPTURE_LEAD = 130;
  localparam int DONE_LIMIT = 100;
  localparam int MAX_STEPS = 16;
  localparam int RANDOM_TESTS = 300;
  localparam int SETTLE_UPDATES = 3;

  // a strobing measurement may stand up to 0.6 sample from the true peak
  localparam longint PEAK_REACH = 153;

  // offset table in 1/256 sample at |e| = 0, 32, 64 .. 256
  localparam int OFFSET_TABLE [9] = '{0, 53, 85, 109, 132, 153, 179, 225, 307};

  string case_names [$];
  string case_root;

  logic clk = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n = 1'b0;
  logic clear;
  logic [15:0] burst_samples;
  logic init;
  logic [15:0] init_sample;
  logic signed [15:0] init_word;
  logic [4:0] init_span;
  logic measure;
  logic [31:0] energy_minus;
  logic [31:0] energy_centre;
  logic [31:0] energy_plus;
  logic done;
  logic settled;
  logic [15:0] tracked_sample;
  logic tracked_wraps;
  logic [15:0] after_sample;
  logic after_wraps;
  logic [15:0] capture_sample;
  logic capture_early;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  track_filter dut (.*);

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;
  int checks = 0;
  bit quiet = 0;

  task automatic check(input string name, input longint seen, input longint wanted);
    checks++;
    if (seen != wanted) begin
      errors++;
      if (!quiet) $display("ERROR %s: %0d, expected %0d at cycle %0d", name, seen, wanted, cycle);
    end
  endtask

  //--------------------------------------------------------------------------
  // Reference filter
  //--------------------------------------------------------------------------

  // Variants change one rule each. A directed test must tell each variant that it names
  // from the rules, or it could not catch the RTL making that mistake.
  typedef enum int {
    EXACT,
    START_UNWRAPPED,
    START_WRAPPED_ONCE,
    ROUND_UNWRAPPED,
    LEAD_DROPPED,
    LEAD_TRUNCATED,
    SPAN_SHORT,
    SPAN_LONG,
    DRIFT_TRUNCATED,
    WORD_UNSIGNED,
    OFFSET_UP,
    OFFSET_DOWN,
    OFFSET_RAW,
    OFFSET_UNSIGNED,
    FIRST_TAKES_DRIFT,
    FIRST_HALF,
    SECOND_SLOW,
    SECOND_KEEPS_DRIFT,
    THIRD_SLOW,
    FOURTH_FAST,
    FAST_OLD_DRIFT,
    STEADY_OLD_DRIFT
  } variant_t;

  typedef enum int {GAIN_FIRST, GAIN_FAST, GAIN_SLOW} gain_t;

  typedef struct {
    longint samples;
    longint modulus;
    longint position;
    longint drift;
    int count;
    longint u;
    bit wraps;
  } filter_t;

  function automatic longint modulo(input longint value, input longint modulus);
    return ((value % modulus) + modulus) % modulus;
  endfunction

  function automatic longint wrapped(input longint value, input longint modulus);
    return modulo(value + modulus / 2, modulus) - modulus / 2;
  endfunction

  // u = 4P stands for sample 0 of the next burst
  function automatic longint rounded_sample(input filter_t state, input variant_t variant);
    longint sample;
    sample = (state.position + 128) >>> 8;
    if (variant == START_UNWRAPPED || variant == ROUND_UNWRAPPED) return sample;
    return sample == state.samples ? 0 : sample;
  endfunction

  // p = 256 s + (((R + 3) d) >>> 1) with d = (W * D_LANE) >>> 7, modulo 4P * 256. The
  // variants stand for the lead left out, rounded toward zero or over a span one off, the
  // drift rounded toward zero or from an unsigned word, and p brought into range once or
  // not at all.
  function automatic filter_t reference_start(input longint samples, input int span_in, input longint start,
                                              input logic [15:0] word, input variant_t variant);
    filter_t state;
    longint product;
    longint lead;
    int span;
    span = span_in;
    if (variant == SPAN_SHORT) span--;
    if (variant == SPAN_LONG) span++;
    product = variant == WORD_UNSIGNED ? longint'(word) * DRIFT_PER_LANE : longint'($signed(word)) * DRIFT_PER_LANE;
    state.samples = samples;
    state.modulus = samples * 256;
    state.drift = variant == DRIFT_TRUNCATED ? product / 128 : product >>> 7;
    state.count = 0;
    state.wraps = 0;
    lead = (longint'(span) * state.drift) >>> 1;
    if (variant == LEAD_TRUNCATED) lead = (longint'(span) * state.drift) / 2;
    if (variant == LEAD_DROPPED) lead = 0;
    state.position = start * 256 + lead;
    if (variant == START_WRAPPED_ONCE) begin
      if (state.position < 0) state.position += state.modulus;
      else if (state.position >= state.modulus) state.position -= state.modulus;
    end else if (variant != START_UNWRAPPED) begin
      state.position = modulo(state.position, state.modulus);
    end
    state.u = rounded_sample(state, variant);
    return state;
  endfunction

  // e, truncated toward zero and limited to 255 in size
  function automatic longint measured_offset(input longint minus, input longint centre, input longint plus);
    longint difference;
    longint spread;
    longint quotient;
    difference = plus - minus;
    spread = centre + (difference < 0 ? -difference : difference);
    if (spread == 0) return 0;
    quotient = (256 * difference) / spread;
    if (quotient > 255) quotient = 255;
    if (quotient < -255) quotient = -255;
    return quotient;
  endfunction

  function automatic longint table_offset(input longint measured, input variant_t variant);
    longint size;
    longint value;
    int k;
    size = measured < 0 ? -measured : measured;
    k = int'(size >> 5);
    value = OFFSET_TABLE[k] + (((OFFSET_TABLE[k + 1] - OFFSET_TABLE[k]) * (size & 31)) >> 5);
    if (measured < 0 && variant != OFFSET_UNSIGNED) value = -value;
    if (variant == OFFSET_RAW) value = measured;
    if (variant == OFFSET_UP) value++;
    if (variant == OFFSET_DOWN) value--;
    return value;
  endfunction

  function automatic gain_t gain_of(input int count, input variant_t variant);
    gain_t gain;
    gain = count == 0 ? GAIN_FIRST : count < 3 ? GAIN_FAST : GAIN_SLOW;
    case (variant)
      FIRST_TAKES_DRIFT: if (count == 0) gain = GAIN_FAST;
      FIRST_HALF: if (count == 0) gain = GAIN_SLOW;
      SECOND_SLOW: if (count == 1) gain = GAIN_SLOW;
      SECOND_KEEPS_DRIFT: if (count == 1) gain = GAIN_FIRST;
      THIRD_SLOW: if (count == 2) gain = GAIN_SLOW;
      FOURTH_FAST: if (count == 3) gain = GAIN_FAST;
      default: begin
      end
    endcase
    return gain;
  endfunction

  function automatic void reference_measure(inout filter_t state, input longint minus, input longint centre,
                                            input longint plus, input variant_t variant);
    longint innovation;
    longint previous;
    innovation = wrapped(state.u * 256 + table_offset(measured_offset(minus, centre, plus), variant) - state.position,
                         state.modulus);
    // the new drift steps p on; the OLD_DRIFT variants step it on by the drift before
    case (gain_of(state.count, variant))
      GAIN_FIRST: begin
        state.position = state.position + innovation + state.drift;
      end
      GAIN_FAST: begin
        previous = state.drift;
        state.drift = state.drift + (innovation >>> 2);
        state.position = state.position + innovation + (variant == FAST_OLD_DRIFT ? previous : state.drift);
      end
      default: begin
        previous = state.drift;
        state.drift = state.drift + (innovation >>> 3);
        state.position = state.position + (innovation >>> 1) + (variant == STEADY_OLD_DRIFT ? previous : state.drift);
      end
    endcase
    state.position = modulo(state.position, state.modulus);
    state.count++;
    previous = state.u;
    state.u = rounded_sample(state, variant);
    state.wraps = state.u - previous >= state.samples / 2 || state.u - previous < -(state.samples / 2);
  endfunction

  //--------------------------------------------------------------------------
  // Handshake and the settle monitor
  //--------------------------------------------------------------------------

  // What settled must read after each rising edge: low, high or either while an update
  // runs. Low after a clear is counted apart, so that its message names the clear.
  typedef enum int {SETTLED_LOW, SETTLED_CLEARED, SETTLED_HIGH, SETTLED_FREE} settled_rule_t;

  settled_rule_t settled_rule = SETTLED_LOW;
  bit done_awaited = 0;
  int settled_faults = 0;
  int cleared_faults = 0;
  int stray_done = 0;

  always @(posedge clk) begin
    #(PERIOD_NS / 4.0);
    if (rst_n) begin
      if ((settled_rule == SETTLED_LOW && settled !== 1'b0) || (settled_rule == SETTLED_HIGH && settled !== 1'b1)) begin
        if (settled_faults == 0 && !quiet) begin
          $display("ERROR settled is %b, expected %0d, at cycle %0d", settled, settled_rule == SETTLED_HIGH, cycle);
        end
        settled_faults++;
      end
      if (settled_rule == SETTLED_CLEARED && settled !== 1'b0) begin
        if (cleared_faults == 0 && !quiet) begin
          $display("ERROR settled is %b after a clear, expected 0, at cycle %0d", settled, cycle);
        end
        cleared_faults++;
      end
      if (done && !done_awaited) begin
        if (stray_done == 0 && !quiet) $display("ERROR done without a start or measurement at cycle %0d", cycle);
        stray_done++;
      end
    end
  end

  // Waits for done and leaves the bench at the falling edge of its cycle.
  task automatic wait_done(output bit seen);
    int waited;
    waited = 0;
    seen = 0;
    while (!seen && waited < DONE_LIMIT) begin
      @(negedge clk);
      seen = done;
      waited++;
    end
    done_awaited = 0;
    if (!seen) begin
      errors++;
      if (!quiet) $display("ERROR no done within %0d cycles at cycle %0d", DONE_LIMIT, cycle);
    end
  endtask

  task automatic clear_filter();
    @(negedge clk);
    clear = 1'b1;
    settled_rule = SETTLED_CLEARED;
    @(negedge clk);
    clear = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // The start inputs carry noise before and after the init cycle, so that a filter that
  // takes them in any other cycle shows. The sequencer holds them longer.
  task automatic scramble_start();
    init_sample = $urandom();
    init_word = $urandom();
    init_span = $urandom();
  endtask

  task automatic start_filter(input longint samples, input int span, input longint start, input logic [15:0] word,
                              output bit seen);
    @(negedge clk);
    burst_samples = 16'(samples);
    scramble_start();
    repeat ($urandom_range(3, 1)) @(negedge clk);
    init = 1'b1;
    init_sample = 16'(start);
    init_word = word;
    init_span = 5'(span);
    settled_rule = SETTLED_LOW;
    done_awaited = 1;
    @(negedge clk);
    init = 1'b0;
    scramble_start();
    wait_done(seen);
  endtask

  task automatic measure_filter(input longint minus, input longint centre, input longint plus, input bit settles,
                                output bit seen);
    @(negedge clk);
    measure = 1'b1;
    energy_minus = 32'(minus);
    energy_centre = 32'(centre);
    energy_plus = 32'(plus);
    done_awaited = 1;
    if (settles) settled_rule = SETTLED_FREE;
    @(negedge clk);
    measure = 1'b0;
    energy_minus = $urandom();
    energy_centre = $urandom();
    energy_plus = $urandom();
    wait_done(seen);
    if (seen && settles) begin
      check($sformatf("settled with the done of update %0d", SETTLE_UPDATES), settled, 1);
      settled_rule = SETTLED_HIGH;
    end
  endtask

  // published results for a tracked sample u
  task automatic check_published(input string name, input longint u, input bit wraps, input longint samples);
    check({name, " tracked_sample"}, tracked_sample, u);
    check({name, " tracked_wraps"}, tracked_wraps, wraps);
    check({name, " after_sample"}, after_sample, (u + 1) % samples);
    check({name, " after_wraps"}, after_wraps, u == samples - 1);
    check({name, " capture_sample"}, capture_sample, modulo(u - CAPTURE_LEAD, samples));
    check({name, " capture_early"}, capture_early, u < CAPTURE_LEAD);
  endtask

  //--------------------------------------------------------------------------
  // Directed tests
  //--------------------------------------------------------------------------

  // the test in hand: its start, its measurements and the variants that it must tell apart
  string test_name;
  longint test_samples;
  int test_span;
  longint test_start;
  logic [15:0] test_word;
  int test_steps;
  longint test_energy [MAX_STEPS][3];
  variant_t test_variants [$];

  int directed_tests = 0;
  int probes_told = 0;
  int listed_tests = 0;

  task automatic new_test(input string name, input longint samples, input int refine_bursts, input longint start,
                          input logic [15:0] word);
    test_name = name;
    test_samples = samples;
    test_span = refine_bursts + 3;
    test_start = start;
    test_word = word;
    test_steps = 0;
    test_variants.delete();
  endtask

  task automatic add_measurement(input longint minus, input longint centre, input longint plus);
    test_energy[test_steps] = '{minus, centre, plus};
    test_steps++;
  endtask

  // u and wraps after the start and after each measurement, packed as 2 u + wraps
  function automatic void reference_sequence(input variant_t variant, output longint steps [MAX_STEPS + 1]);
    filter_t state;
    state = reference_start(test_samples, test_span, test_start, test_word, variant);
    steps[0] = 2 * state.u;
    for (int k = 0; k < test_steps; k++) begin
      reference_measure(state, test_energy[k][0], test_energy[k][1], test_energy[k][2], variant);
      steps[k + 1] = 2 * state.u + longint'(state.wraps);
    end
  endfunction

  // A listed test is a known miss of the RTL: it runs quietly, passes the bench while it
  // still misses and fails it once it no longer does.
  task automatic run_test(input bit listed = 0);
    longint expected [MAX_STEPS + 1];
    longint other [MAX_STEPS + 1];
    bit differs;
    bit seen;
    int errors_before;
    errors_before = errors;
    quiet = listed;
    reference_sequence(EXACT, expected);
    clear_filter();
    start_filter(test_samples, test_span, test_start, test_word, seen);
    if (seen) check_published({test_name, " start"}, expected[0] / 2, 0, test_samples);
    if (listed) begin
      quiet = 0;
      if (errors != errors_before) begin
        listed_tests++;
        $display("LISTED MISS test %s: tracked_sample %0d after the start, the rules give %0d", test_name,
                 tracked_sample, expected[0] / 2);
        errors = errors_before;
      end else begin
        errors++;
        $display("ERROR listed test %s no longer misses", test_name);
      end
    end
    for (int k = 0; k < test_steps && seen; k++) begin
      measure_filter(test_energy[k][0], test_energy[k][1], test_energy[k][2], k == SETTLE_UPDATES - 1, seen);
      if (seen) begin
        check_published($sformatf("%s measurement %0d", test_name, k), expected[k + 1] / 2, 1'(expected[k + 1] % 2),
                        test_samples);
      end
    end
    directed_tests++;
    if (errors != errors_before && !quiet) $display("ERROR test %s failed", test_name);

    // each named variant must change what the test expects
    foreach (test_variants[j]) begin
      reference_sequence(test_variants[j], other);
      differs = 0;
      for (int k = 0; k <= test_steps; k++) differs |= other[k] != expected[k];
      if (differs) begin
        probes_told++;
      end else begin
        errors++;
        $display("ERROR test %s cannot tell %s from the rules", test_name, test_variants[j].name());
      end
    end
  endtask

  // the word whose drift (W * D_LANE) >>> 7 is the one given
  function automatic logic [15:0] word_for_drift(input longint drift);
    for (longint word = -32768; word < 32768; word++) begin
      if (((word * DRIFT_PER_LANE) >>> 7) == drift) return 16'(word);
    end
    $fatal(1, "track_filter_tb FAIL: no word gives a drift of %0d", drift);
    return 16'd0;
  endfunction

  // energies (minus, centre, plus) whose measured offset is e exactly
  task automatic add_offset(input longint e);
    if (e >= 0) add_measurement(0, 256 - e, e);
    else add_measurement(-e, 256 + e, 0);
  endtask

  // The start in 1/256 sample is 256 s plus the lead, and each test puts p near a rounding
  // edge, so that a lead or drift one step off moves u.
  task automatic start_tests();
    // d = +359 over R + 3 = 4 bursts: 256 * 80 + 718 rounds to 83, and a span of 3 or 5
    // to 82 or 84
    new_test("start, positive drift, R = 1", 160, 1, 80, word_for_drift(359));
    test_variants = '{LEAD_DROPPED, SPAN_SHORT, SPAN_LONG, WORD_UNSIGNED};
    run_test();

    // d = -269 over R + 3 = 19 bursts: 256 * 80 - 2556 rounds to 70, and a span of 18
    // or 20 to 71 or 69
    new_test("start, negative drift, R = 16", 160, 16, 80, word_for_drift(-269));
    test_variants = '{LEAD_DROPPED, SPAN_SHORT, SPAN_LONG};
    run_test();

    // A lead of (7 * -183) >>> 1 = -641 leaves p at .496, where rounding toward zero
    // (-640), a span of R + 2 or a drift of -182 (W * D_LANE / 128 toward zero) would
    // round u the other way.
    new_test("start, lead rounded down", 160, 4, 50, 16'h02AE);
    test_variants = '{LEAD_TRUNCATED, SPAN_SHORT, DRIFT_TRUNCATED};
    run_test();
    new_test("start, drift rounded down", 160, 3, 80, 16'h009F);
    test_variants = '{DRIFT_TRUNCATED, SPAN_SHORT};
    run_test();

    // p below 0 and at or above 4P * 256, brought back by one period
    new_test("start, p below 0", 160, 16, 1, word_for_drift(-60));
    test_variants = '{START_UNWRAPPED, LEAD_DROPPED};
    run_test();
    new_test("start, p above 4P", 160, 16, 158, word_for_drift(60));
    test_variants = '{START_UNWRAPPED, WORD_UNSIGNED};
    run_test();
    new_test("start, p above 4P at the longest period", 4 * PERIOD_MAX_BINS, 16, 4 * PERIOD_MAX_BINS - 1,
             word_for_drift(300));
    test_variants = '{START_UNWRAPPED, LEAD_DROPPED};
    run_test();

    // p within half a sample of 4P rounds to u = 4P, sample 0 of the next burst
    new_test("start, p rounds up to 4P", 160, 1, 159, word_for_drift(64));
    test_variants = '{ROUND_UNWRAPPED, START_UNWRAPPED, SPAN_SHORT};
    run_test();
    new_test("start, p rounds up to 4P, then two measurements", 160, 1, 159, word_for_drift(64));
    add_offset(0);
    add_offset(0);
    test_variants = '{ROUND_UNWRAPPED};
    run_test();

    // The widest words at the shortest period and R = 16 give a lead of 323 samples, more
    // than two periods of 160, so that p needs more than one period added or taken off.
    // The filter adds or takes off one period only. Tracking is specified for refined words
    // within +-16,000, so these words lie outside it, and both stand as listed tests.
    new_test("start, lead of two periods and more below 0", 4 * PERIOD_MIN_BINS, 16, 0, 16'h7FFF);
    test_variants = '{START_WRAPPED_ONCE, LEAD_DROPPED};
    run_test(1);
    new_test("start, lead of two periods and more above 4P", 4 * PERIOD_MIN_BINS, 16, 4 * PERIOD_MIN_BINS - 1,
             16'h8000);
    test_variants = '{START_WRAPPED_ONCE, LEAD_DROPPED, WORD_UNSIGNED};
    run_test(1);
  endtask

  // Measurement 0 puts p at u * 256 + g + d, so a drift of 127 - g or 128 - g puts p at
  // a rounding edge and g one off moves the next u.
  task automatic offset_test(input string name, input longint minus, input longint centre, input longint plus);
    longint e;
    longint g;
    e = measured_offset(minus, centre, plus);
    g = table_offset(e, EXACT);
    for (int rounding = 127; rounding <= 128; rounding++) begin
      new_test($sformatf("offset %s, g %0d, edge %0d", name, g, rounding), 160, 1, 80, word_for_drift(rounding - g));
      add_measurement(minus, centre, plus);
      test_variants = '{rounding == 127 ? OFFSET_UP : OFFSET_DOWN};
      if ((rounding == 127 && e > g) || (rounding == 128 && e < g)) test_variants.push_back(OFFSET_RAW);
      if (rounding == 127 && g < 0) test_variants.push_back(OFFSET_UNSIGNED);
      run_test();
    end
  endtask

  task automatic offset_tests();
    offset_test("e = 0, equal neighbours", 5, 100, 5);
    offset_test("e = 0, no energy", 0, 0, 0);
    offset_test("e = 31", 0, 225, 31);
    offset_test("e = 32", 0, 224, 32);
    offset_test("e = 128", 0, 128, 128);
    offset_test("e = 255", 0, 1, 255);
    offset_test("e = 256 limited to 255", 0, 0, 1000);
    offset_test("e = -31", 31, 225, 0);
    offset_test("e = -32", 32, 224, 0);
    offset_test("e = -128", 128, 128, 0);
    offset_test("e = -255", 255, 1, 0);
    offset_test("e = -105.4 truncated toward zero", 7, 10, 0);
    offset_test("e = 128 of 32-bit energies", 0, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    offset_test("e = -256 of 32-bit energies, limited", 32'hFFFF_FFFF, 0, 0);
  endtask

  // Large offsets in measurements 0 to 3, then centred ones, so that a gain or a drift
  // taken at the wrong measurement moves u within the test.
  task automatic gain_tests();
    new_test("gains, positive drift", 160, 3, 45, 16'hFF40);
    add_offset(200);
    add_offset(-180);
    add_offset(-150);
    add_offset(-220);
    repeat (8) add_offset(0);
    test_variants = '{FIRST_TAKES_DRIFT, FIRST_HALF, SECOND_SLOW, SECOND_KEEPS_DRIFT, THIRD_SLOW, FOURTH_FAST,
                      FAST_OLD_DRIFT, STEADY_OLD_DRIFT};
    run_test();

    new_test("gains, negative drift across sample 0", 160, 2, 1, 16'h0180);
    add_offset(-250);
    add_offset(-250);
    add_offset(255);
    add_offset(-128);
    add_offset(64);
    repeat (8) add_offset(-20);
    test_variants = '{FIRST_TAKES_DRIFT, FIRST_HALF, SECOND_SLOW, SECOND_KEEPS_DRIFT, THIRD_SLOW, FOURTH_FAST,
                      FAST_OLD_DRIFT, STEADY_OLD_DRIFT};
    run_test();

    // Update order. With d = 0 and p on sample 80, measurement 1 reads g = 109 (e = 96):
    // the new drift 27 takes p to 80.53, which rounds to 81, where the old drift leaves it
    // at 80.43.
    new_test("update order, fast phase", 160, 1, 80, 16'h0000);
    add_offset(0);
    add_offset(96);
    repeat (4) add_offset(0);
    test_variants = '{FAST_OLD_DRIFT};
    run_test();

    // Three centred measurements keep d at 0, then measurement 3 reads g = 225 (e = 224):
    // p moves by 112 + 28 to 80.55 with the new drift and by 112 to 80.44 with the old.
    new_test("update order, steady phase", 160, 1, 80, 16'h0000);
    repeat (3) add_offset(0);
    add_offset(224);
    repeat (4) add_offset(0);
    test_variants = '{STEADY_OLD_DRIFT};
    run_test();
  endtask

  // Random periods, starts, words and energies of every size, against the reference alone.
  // A start whose p lies more than one period outside 0 .. 4P * 256 - 1 runs as a listed
  // test, as the widest leads of the start tests do.
  int random_listed = 0;

  task automatic random_tests();
    longint samples;
    longint position;
    filter_t state;
    bit beyond;
    for (int t = 0; t < RANDOM_TESTS; t++) begin
      samples = 4 * longint'($urandom_range(PERIOD_MAX_BINS, PERIOD_MIN_BINS));
      new_test($sformatf("random %0d", t), samples, $urandom_range(16, 1), $urandom_range(samples - 1, 0),
               16'($urandom()));
      state = reference_start(test_samples, test_span, test_start, test_word, START_UNWRAPPED);
      position = state.position;
      beyond = position < -state.modulus || position >= 2 * state.modulus;
      random_listed += int'(beyond);
      repeat (6) begin
        add_measurement($urandom() >> $urandom_range(31, 0), $urandom() >> $urandom_range(31, 0),
                        $urandom() >> $urandom_range(31, 0));
      end
      if (beyond) test_steps = 0;
      run_test(beyond);
    end
  endtask

  // A clear some cycles into the third update since the start, with settled risen or not
  // in the cycle before. No done may follow it.
  task automatic clear_in_update(input string name, input int delay, input bit risen);
    bit seen;
    start_filter(160, 4, 90, 16'h0000, seen);
    repeat (SETTLE_UPDATES - 1) measure_filter(0, 100, 0, 0, seen);
    @(negedge clk);
    measure = 1'b1;
    settled_rule = SETTLED_FREE;
    @(negedge clk);
    measure = 1'b0;
    repeat (delay) @(negedge clk);
    check({"settled before a clear ", name}, settled, risen);
    clear = 1'b1;
    settled_rule = SETTLED_CLEARED;
    @(negedge clk);
    clear = 1'b0;
    check({"settled after a clear ", name}, settled, 0);
    repeat (DONE_LIMIT) @(negedge clk);
    check({"settled long after a clear ", name}, settled, 0);
  endtask

  // Settled rises with the third update since the last start or clear and falls with the
  // next start or clear. The monitor holds it low or high between.
  task automatic settle_tests();
    bit seen;
    int errors_before;
    errors_before = errors + settled_faults + cleared_faults;

    // a new start after four updates counts three again
    new_test("settle, restart", 160, 1, 50, 16'h0000);
    add_offset(10);
    add_offset(-10);
    add_offset(20);
    add_offset(0);
    run_test();
    check("settled after four updates", settled, 1);
    start_filter(160, 4, 90, 16'h0000, seen);
    check("settled after a new start", settled, 0);
    repeat (SETTLE_UPDATES - 1) measure_filter(0, 100, 0, 0, seen);
    check("settled two updates after a new start", settled, 0);
    measure_filter(0, 100, 0, 1, seen);
    check_published("settle, restart, third update", 90, 0, 160);

    // a start two updates in, before the filter settled
    start_filter(160, 4, 90, 16'h0000, seen);
    repeat (SETTLE_UPDATES - 1) measure_filter(0, 100, 0, 0, seen);
    start_filter(160, 4, 90, 16'h0000, seen);
    repeat (SETTLE_UPDATES - 1) measure_filter(0, 100, 0, 0, seen);
    check("settled two updates after a start that came two updates in", settled, 0);
    measure_filter(0, 100, 0, 1, seen);

    // a clear after the filter settled, and clears in the divide and just after the
    // third update moved the count
    check("settled before a clear", settled, 1);
    clear_filter();
    check("settled after a clear", settled, 0);
    clear_in_update("in the divide", 5, 0);
    clear_in_update("after the count moved", 16, 1);
    if (errors + settled_faults + cleared_faults != errors_before && !quiet) $display("ERROR settle tests failed");
  endtask

  //--------------------------------------------------------------------------
  // Closed loop over the model's cases
  //--------------------------------------------------------------------------

  logic [31:0] setup [SETUP_WORDS + 1];
  logic [31:0] tracked [MAX_MEASUREMENTS];
  logic [31:0] peaks [3 * MAX_SSBS];
  logic [31:0] listed_misses [MAX_MEASUREMENTS + 1];
  logic [31:0] energy [MAX_WORDS];
  int window_offset [MAX_SSBS];

  int samples;
  int model_count;
  int ssb_count;

  typedef struct {
    int measurements;
    int mismatches;
    int strobes;
    int misses;
    int listed;
    int stale_listed;
    longint worst;
    int ssb_faults;
    int faults;
  } tally_t;

  function automatic void fault(inout tally_t tally, input string text);
    tally.faults++;
    if (!quiet) $display("ERROR %s at cycle %0d", text, cycle);
  endfunction

  function automatic void compare(inout tally_t tally, input string name, input int index, input longint seen,
                                  input longint wanted);
    if (seen == wanted) return;
    tally.mismatches++;
    if (!quiet) begin
      $display("ERROR %s of measurement %0d: %0d, the model gives %0d at cycle %0d", name, index, seen, wanted, cycle);
    end
  endfunction

  function automatic bit is_listed(input int number);
    for (int k = 1; k <= int'(listed_misses[0]); k++) begin
      if (listed_misses[k] == number) return 1;
    end
    return 0;
  endfunction

  task automatic load_case(input string folder);
    int words;
    // Unread words stay all ones, so a short setup fails the checks below and a long one
    // shows in the word past the last.
    setup = '{default: 32'hFFFF_FFFF};
    $readmemh({folder, "/setup.hex"}, setup);
    if (setup[SETUP_WORDS] != 32'hFFFF_FFFF || setup[0] < PERIOD_MIN_BINS ||
        setup[0] > PERIOD_MAX_BINS || setup[1] == 0 || setup[1] > 16 || setup[3] > 16'hFFFF || setup[6] == 0 ||
        setup[6] > MAX_MEASUREMENTS || setup[7] == 0 || setup[7] > MAX_SSBS || setup[8] >= 4 * setup[0] ||
        setup[9] > 16'hFFFF || setup[10] > 31) begin
      $fatal(1, "track_filter_tb FAIL: no setup of %0d words in %s", SETUP_WORDS, folder);
    end
    samples = 4 * int'(setup[0]);
    model_count = int'(setup[6]);
    ssb_count = int'(setup[7]);
    tracked = '{default: 32'hx};
    peaks = '{default: 32'hx};
    listed_misses = '{default: 32'hx};
    $readmemh({folder, "/listed.hex"}, listed_misses);
    if ($isunknown(listed_misses[0]) || listed_misses[0] > MAX_MEASUREMENTS ||
        (listed_misses[0] != 0 && $isunknown(listed_misses[listed_misses[0]]))) begin
      $fatal(1, "track_filter_tb FAIL: no list of misses in %s", folder);
    end
    $readmemh({folder, "/tracked.hex"}, tracked);
    $readmemh({folder, "/peaks.hex"}, peaks);
    if ($isunknown(tracked[model_count - 1]) || $isunknown(peaks[3 * ssb_count - 1])) begin
      $fatal(1, "track_filter_tb FAIL: tables of %s short", folder);
    end
    words = 0;
    for (int j = 0; j < ssb_count; j++) begin
      window_offset[j] = words;
      words += int'(peaks[3 * j + 2]);
    end
    if (words > MAX_WORDS || words == 0) begin
      $fatal(1, "track_filter_tb FAIL: %0d energy words in %s", words, folder);
    end
    energy = '{default: 32'hx};
    $readmemh({folder, "/energy.hex"}, energy);
    if ($isunknown(energy[words - 1])) begin
      $fatal(1, "track_filter_tb FAIL: energies of %s short", folder);
    end
  endtask

  function automatic bit energy_at(input longint sample, output logic [31:0] value);
    for (int j = 0; j < ssb_count; j++) begin
      if (sample >= longint'(peaks[3 * j + 1]) && sample < longint'(peaks[3 * j + 1]) + longint'(peaks[3 * j + 2])) begin
        value = energy[window_offset[j] + int'(sample - longint'(peaks[3 * j + 1]))];
        return 1;
      end
    end
    value = '0;
    return 0;
  endfunction

  task automatic run_case(input string name, output tally_t tally);
    longint at;
    longint finish;
    longint burst;
    longint error;
    longint size;
    longint next;
    logic [31:0] values [3];
    bit known;
    bit seen;
    bit strobe;
    int nearest;
    int last_ssb;
    int k;

    tally = '{default: 0};
    clear_filter();
    start_filter(samples, int'(setup[1]) + 3, setup[8], setup[3][15:0], seen);
    if (!seen) begin
      fault(tally, $sformatf("%s: no start", name));
      return;
    end

    at = longint'(setup[4]) * samples + tracked_sample;
    finish = longint'(setup[5]) * samples;
    last_ssb = -1;
    while (at < finish) begin
      k = tally.measurements;
      if (k >= model_count) begin
        fault(tally, $sformatf("%s: measurement %0d at %0d, beyond the model's %0d", name, k, at, model_count));
        break;
      end
      compare(tally, "tracked sample", k, at, tracked[k][27:0]);
      compare(tally, "settled", k, settled, tracked[k][31]);

      // neighbours in time, so they may lie in the bursts on either side
      known = 1;
      for (int j = 0; j < 3; j++) known &= energy_at(at - 1 + j, values[j]);
      if (!known) begin
        fault(tally, $sformatf("%s: sample %0d has no energies in the table", name, at));
        break;
      end
      strobe = settled && ((values[1] >> setup[10][4:0]) >= setup[9]);
      compare(tally, "strobe", k, strobe, tracked[k][30]);

      // the SSB of the measurement, by the nearest true peak
      nearest = 0;
      for (int j = 1; j < ssb_count; j++) begin
        if ((at * 256 > peaks[3 * j] ? at * 256 - peaks[3 * j] : peaks[3 * j] - at * 256) <
            (at * 256 > peaks[3 * nearest] ? at * 256 - peaks[3 * nearest] : peaks[3 * nearest] - at * 256)) nearest = j;
      end
      if (nearest != last_ssb + 1) begin
        tally.ssb_faults++;
        if (!quiet) $display("ERROR %s: measurement %0d takes SSB %0d after SSB %0d", name, k, nearest, last_ssb);
      end
      last_ssb = nearest;

      // the strobe rule
      error = at * 256 - longint'(peaks[3 * nearest]);
      size = error < 0 ? -error : error;
      if (strobe) begin
        tally.strobes++;
        if (size > tally.worst) tally.worst = size;
      end
      if (strobe && size > PEAK_REACH) begin
        if (is_listed(k)) tally.listed++;
        else tally.misses++;
        if (!quiet) begin
          $display("%s%s: measurement %0d strobes at sample %0d of burst %0d, %0.3f samples from the true peak",
                   is_listed(k) ? "LISTED MISS " : "ERROR ", name, k, at % samples, at / samples, real'(error) / 256.0);
        end
      end else if (is_listed(k)) begin
        tally.stale_listed++;
        if (!quiet) $display("ERROR %s: listed measurement %0d no longer misses (%s, %0.3f samples from the true peak)",
                             name, k, strobe ? "strobes" : "no strobe", real'(error) / 256.0);
      end

      measure_filter(values[0], values[1], values[2], k == SETTLE_UPDATES - 1, seen);
      tally.measurements++;
      if (!seen) break;

      // what the filter publishes for the model's next measurement
      if (k + 1 < model_count) begin
        next = longint'(tracked[k + 1][27:0]);
        compare(tally, "published tracked_sample", k + 1, tracked_sample, next % samples);
        compare(tally, "published tracked_wraps", k + 1, tracked_wraps, next / samples != at / samples + 1);
        compare(tally, "published after_sample", k + 1, after_sample, (next + 1) % samples);
        compare(tally, "published after_wraps", k + 1, after_wraps, next % samples == samples - 1);
        compare(tally, "published capture_sample", k + 1, capture_sample, modulo(next - CAPTURE_LEAD, samples));
        compare(tally, "published capture_early", k + 1, capture_early, next % samples < CAPTURE_LEAD);
      end

      // the burst of the next SSB: the same one where u grew across sample 0, two on where it fell
      burst = at / samples;
      if (!tracked_wraps) burst = burst + 1;
      else if (longint'(tracked_sample) < at % samples) burst = burst + 2;
      at = burst * samples + tracked_sample;
    end

    if (tally.measurements != model_count) begin
      fault(tally, $sformatf("%s: %0d measurements, the model makes %0d", name, tally.measurements, model_count));
    end
    if (last_ssb != ssb_count - 1) begin
      tally.ssb_faults++;
      if (!quiet) $display("ERROR %s: the last SSB measured is %0d of %0d", name, last_ssb, ssb_count);
    end
  endtask

  function automatic int tally_faults(input tally_t tally);
    return tally.mismatches + tally.misses + tally.stale_listed + tally.ssb_faults + tally.faults;
  endfunction

  // The cases are the rows of the first table in the vectors' README, which the generator
  // writes, so that a new case cannot be left out.
  task automatic read_case_list();
    int file;
    int part;
    string line;
    string name;
    file = $fopen({case_root, "/README.rst"}, "r");
    if (file == 0) $fatal(1, "track_filter_tb FAIL: no README.rst in %s", case_root);
    part = 0;
    while (part < 3 && $fgets(line, file) != 0) begin
      if ($sscanf(line, "%s", name) != 1) name = "";
      if (part == 0 && name == "case") part = 1;
      else if (part == 1) part = name.substr(0, 0) == "=" ? 2 : 0;
      else if (part == 2 && name.substr(0, 0) == "=") part = 3;
      else if (part == 2) case_names.push_back(name);
    end
    $fclose(file);
    if (part != 3 || case_names.size() == 0) begin
      $fatal(1, "track_filter_tb FAIL: no table of cases in %s/README.rst", case_root);
    end
  endtask

  int closed_faults = 0;
  int strobes = 0;
  int listed = 0;

  task automatic closed_loop();
    tally_t tally;
    read_case_list();
    foreach (case_names[c]) begin
      load_case({case_root, "/", case_names[c]});
      run_case(case_names[c], tally);
      $display("%s: %0d measurements of %0d SSBs, %0d strobing, worst strobe %0.3f samples from the true peak, %0d listed misses, %0d misses not listed, %0d listed that no longer miss, %0d mismatches against the model, %0d SSBs skipped or measured twice",
               case_names[c], tally.measurements, ssb_count, tally.strobes, real'(tally.worst) / 256.0, tally.listed,
               tally.misses, tally.stale_listed, tally.mismatches, tally.ssb_faults);
      closed_faults += tally_faults(tally);
      strobes += tally.strobes;
      listed += tally.listed;
    end
    $display("closed loop: %0d cases", case_names.size());
  endtask

  // The closed loop's checks must fail on a model sample moved by one, a settled flag
  // turned, a start sample moved by one, a peak moved beyond the reach and a listed miss
  // that no longer misses, and pass the moved peak once it is listed. Each probe runs the
  // first case quietly.
  task automatic probe_case(output tally_t tally);
    quiet = 1;
    run_case("probe", tally);
    quiet = 0;
  endtask

  task automatic closed_loop_probes();
    tally_t clean;
    tally_t probe;
    int target;
    int errors_before;
    errors_before = errors;
    load_case({case_root, "/", case_names[0]});
    probe_case(clean);

    load_case({case_root, "/", case_names[0]});
    tracked[model_count / 2] = tracked[model_count / 2] + 1;
    probe_case(probe);
    check("probe: mismatches with a model sample moved by one", probe.mismatches > clean.mismatches, 1);

    load_case({case_root, "/", case_names[0]});
    tracked[model_count - 1][31] = ~tracked[model_count - 1][31];
    probe_case(probe);
    check("probe: mismatches with a settled flag turned", probe.mismatches > clean.mismatches, 1);

    load_case({case_root, "/", case_names[0]});
    setup[8] = (setup[8] + 1) % (4 * setup[0]);
    probe_case(probe);
    check("probe: mismatches with the start sample moved by one", probe.mismatches > clean.mismatches, 1);

    // the true peak of the last strobing measurement's SSB moved to one step beyond the reach
    load_case({case_root, "/", case_names[0]});
    target = -1;
    for (int k = 0; k < model_count; k++) if (tracked[k][30] && !is_listed(k)) target = k;
    if (target < 0) begin
      errors++;
      $display("ERROR probe: %s has no strobing measurement to move", case_names[0]);
    end else begin
      for (int j = 0; j < ssb_count; j++) begin
        if (peaks[3 * j + 1] <= tracked[target][27:0] && tracked[target][27:0] < peaks[3 * j + 1] + peaks[3 * j + 2]) begin
          peaks[3 * j] = 32'(longint'(tracked[target][27:0]) * 256 + PEAK_REACH + 1);
        end
      end
      probe_case(probe);
      check("probe: misses with a peak moved beyond the reach", probe.misses > clean.misses, 1);

      listed_misses[listed_misses[0] + 1] = target;
      listed_misses[0] = listed_misses[0] + 1;
      probe_case(probe);
      check("probe: listed misses with the moved peak's measurement listed", probe.listed > clean.listed, 1);
      check("probe: misses with the moved peak's measurement listed", probe.misses, clean.misses);
    end

    // a listed miss that the loop does not make
    load_case({case_root, "/", case_names[0]});
    listed_misses[listed_misses[0] + 1] = model_count - 1;
    listed_misses[0] = listed_misses[0] + 1;
    probe_case(probe);
    check("probe: stale listed misses with a measurement listed that does not miss",
          probe.stale_listed > clean.stale_listed, 1);
    if (errors == errors_before) begin
      $display("closed loop probes: a moved sample, a turned settled flag, a moved start, a moved peak and a false listing are each caught, and the moved peak passes once listed");
    end
  endtask

  //--------------------------------------------------------------------------
  // Sequence
  //--------------------------------------------------------------------------

  initial begin
    clear = 1'b0;
    burst_samples = 16'd576;
    init = 1'b0;
    init_sample = '0;
    init_word = '0;
    init_span = '0;
    measure = 1'b0;
    energy_minus = '0;
    energy_centre = '0;
    energy_plus = '0;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases/unit_track";
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if ($isunknown({done, settled, tracked_sample, tracked_wraps, after_sample, after_wraps, capture_sample,
                    capture_early})) begin
      $display("ERROR unknown output after reset");
      errors++;
    end
    check("settled after reset", settled, 0);

    start_tests();
    offset_tests();
    gain_tests();
    random_tests();
    settle_tests();
    $display("directed: %0d tests, %0d rule variants told apart, %0d listed tests (%0d of them random)", directed_tests,
             probes_told, listed_tests, random_listed);

    closed_loop();
    closed_loop_probes();

    errors += settled_faults + cleared_faults + stray_done + closed_faults;
    if (errors != 0) begin
      $error("track_filter_tb FAIL: %0d errors (%0d settled, %0d settled after a clear, %0d stray done, %0d in the closed loop)",
             errors, settled_faults, cleared_faults, stray_done, closed_faults);
    end else begin
      $display("track_filter_tb PASS, %0d checks, %0d cases, %0d strobing measurements, %0d listed misses, %0d listed tests",
               checks, case_names.size(), strobes, listed, listed_tests);
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("track_filter_tb FAIL, watchdog");
    $finish;
  end

endmodule
