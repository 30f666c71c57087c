// Unit testbench of track_filter, closed loop over the block model's centre-lane energies
`timescale 1ns/1ps
module track_filter_tb;

  localparam real PERIOD_NS = 12.0;
  localparam int CASES = 8;
  localparam int MAX_MEASUREMENTS = 64;
  localparam int MAX_SSBS = 64;
  localparam int MAX_WORDS = 4096;
  localparam int SETUP_WORDS = 8;
  localparam int CAPTURE_LEAD = 130;
  localparam int DONE_LIMIT = 100;

  // strobe latency from the peak sample that a tracked sample off the peak implies
  localparam int STROBE_FROM_TRACKED = 47;
  localparam int CYCLES_A_SAMPLE = 43;

  string case_names [CASES] = '{"ppm_p2", "ppm_p5", "ppm_p10", "ppm_m2", "ppm_m5", "ppm_m10", "cross_down",
                                "cross_up"};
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

  //--------------------------------------------------------------------------
  // Case tables
  //--------------------------------------------------------------------------

  logic [31:0] setup [SETUP_WORDS];
  logic [31:0] tracked [MAX_MEASUREMENTS];
  logic [31:0] peaks [3 * MAX_SSBS];
  // count, then the numbers of the measurements that stand as listed misses
  logic [31:0] listed_misses [MAX_MEASUREMENTS + 1];
  logic [31:0] energy [MAX_WORDS];
  int window_offset [MAX_SSBS];

  int samples;
  int model_count;
  int ssb_count;

  typedef struct {
    int measurements;
    int mismatches;
    longint first_mismatch;
    int off_peak;
    int listed;
    int earliest;
    int latest;
    int ssb_faults;
    int faults;
  } tally_t;

  bit quiet;

  function automatic void fault(inout tally_t tally, input string text);
    tally.faults++;
    if (!quiet) $display("ERROR %s at cycle %0d", text, cycle);
  endfunction

  function automatic void compare(inout tally_t tally, input string name, input int index, input longint seen,
                                  input longint wanted);
    if (seen == wanted) return;
    if (tally.mismatches == 0) tally.first_mismatch = cycle;
    tally.mismatches++;
    if (!quiet) begin
      $display("ERROR %s of measurement %0d: %0d, the model gives %0d at cycle %0d", name, index, seen, wanted, cycle);
    end
  endfunction

  task automatic load_case(input string folder);
    int words;
    setup[SETUP_WORDS - 1] = 32'hx;
    $readmemh({folder, "/setup.hex"}, setup);
    if ($isunknown(setup[SETUP_WORDS - 1]) || setup[6] == 0 || setup[6] > MAX_MEASUREMENTS || setup[7] == 0 ||
        setup[7] > MAX_SSBS) begin
      $error("track_filter_tb FAIL: no setup in %s", folder);
      $fatal(1);
    end
    samples = 4 * int'(setup[0]);
    model_count = int'(setup[6]);
    ssb_count = int'(setup[7]);
    tracked[model_count - 1] = 32'hx;
    peaks[3 * ssb_count - 1] = 32'hx;
    listed_misses = '{default: 32'hx};
    $readmemh({folder, "/listed.hex"}, listed_misses);
    if ($isunknown(listed_misses[0]) || listed_misses[0] > MAX_MEASUREMENTS ||
        (listed_misses[0] != 0 && $isunknown(listed_misses[listed_misses[0]]))) begin
      $error("track_filter_tb FAIL: no list of misses in %s", folder);
      $fatal(1);
    end
    $readmemh({folder, "/tracked.hex"}, tracked);
    $readmemh({folder, "/peaks.hex"}, peaks);
    if ($isunknown(tracked[model_count - 1]) || $isunknown(peaks[3 * ssb_count - 1])) begin
      $error("track_filter_tb FAIL: tables of %s short", folder);
      $fatal(1);
    end
    words = 0;
    for (int j = 0; j < ssb_count; j++) begin
      window_offset[j] = words;
      words += int'(peaks[3 * j + 2]);
    end
    if (words > MAX_WORDS) begin
      $error("track_filter_tb FAIL: %0d energy words in %s", words, folder);
      $fatal(1);
    end
    energy[words - 1] = 32'hx;
    $readmemh({folder, "/energy.hex"}, energy);
    if ($isunknown(energy[words - 1])) begin
      $error("track_filter_tb FAIL: energies of %s short", folder);
      $fatal(1);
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

  //--------------------------------------------------------------------------
  // Filter handshake
  //--------------------------------------------------------------------------

  task automatic wait_done(inout tally_t tally);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!done && waited < DONE_LIMIT);
    if (!done) fault(tally, $sformatf("no done within %0d cycles", DONE_LIMIT));
    @(negedge clk);
  endtask

  // the published results that go with the model's tracked sample of measurement k
  task automatic check_results(inout tally_t tally, input int k);
    int u;
    bit wraps;
    u = int'(tracked[k] % samples);
    wraps = k > 0 && tracked[k] / samples != tracked[k - 1] / samples + 1;
    compare(tally, "tracked_sample", k, tracked_sample, u);
    compare(tally, "tracked_wraps", k, tracked_wraps, wraps);
    compare(tally, "after_sample", k, after_sample, (u + 1) % samples);
    compare(tally, "after_wraps", k, after_wraps, u == samples - 1);
    compare(tally, "capture_sample", k, capture_sample, (u - CAPTURE_LEAD + samples) % samples);
    compare(tally, "capture_early", k, capture_early, u < CAPTURE_LEAD);
  endtask

  //--------------------------------------------------------------------------
  // One case
  //--------------------------------------------------------------------------

  task automatic run_case(input string name, output tally_t tally);
    longint at;
    longint finish;
    longint burst;
    logic [31:0] values [3];
    bit known;
    int nearest;
    int error;
    int last_ssb;
    bit is_listed;

    tally = '{default: 0};
    tally.first_mismatch = -1;
    tally.earliest = 0;
    tally.latest = 0;

    @(negedge clk);
    burst_samples = 16'(samples);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    init = 1'b1;
    init_sample = 16'(setup[2]);
    init_word = 16'(setup[3]);
    init_span = 5'(setup[1] + 3);
    @(negedge clk);
    init = 1'b0;
    wait_done(tally);
    check_results(tally, 0);

    at = longint'(setup[4]) * samples + tracked_sample;
    finish = longint'(setup[5]) * samples;
    last_ssb = -1;
    while (at < finish) begin
      if (tally.measurements >= model_count) begin
        fault(tally, $sformatf("%s: measurement %0d at %0d, beyond the model's %0d", name, tally.measurements, at,
                               model_count));
        break;
      end
      compare(tally, "tracked sample", tally.measurements, at, tracked[tally.measurements]);

      // the SSB of the measurement, by the nearest peak sample
      nearest = 0;
      for (int j = 1; j < ssb_count; j++) begin
        if ((at > peaks[3 * j] ? at - peaks[3 * j] : peaks[3 * j] - at) <
            (at > peaks[3 * nearest] ? at - peaks[3 * nearest] : peaks[3 * nearest] - at)) nearest = j;
      end
      error = int'(at - longint'(peaks[3 * nearest]));
      if (error != 0) begin
        is_listed = 0;
        for (int k = 1; k <= int'(listed_misses[0]); k++) is_listed |= listed_misses[k] == tally.measurements;
        if (is_listed) tally.listed++;
        else tally.off_peak++;
        if (!quiet) begin
          $display("%s%s: measurement %0d at sample %0d of burst %0d, the peak sample of SSB %0d is %0d (error %0d)",
                   is_listed ? "LISTED MISS " : "ERROR ", name, tally.measurements, at % samples, at / samples, nearest,
                   peaks[3 * nearest] % samples, error);
        end
      end
      if (error < tally.earliest) tally.earliest = error;
      if (error > tally.latest) tally.latest = error;
      if (nearest != last_ssb + 1) begin
        tally.ssb_faults++;
        if (!quiet) $display("ERROR %s: measurement %0d takes SSB %0d after SSB %0d", name, tally.measurements, nearest,
                             last_ssb);
      end
      last_ssb = nearest;

      // neighbours in time, so they may lie in the bursts on either side
      known = 1;
      for (int k = 0; k < 3; k++) known &= energy_at(at - 1 + k, values[k]);
      if (!known) begin
        fault(tally, $sformatf("%s: sample %0d has no energies in the table", name, at));
        break;
      end
      measure = 1'b1;
      energy_minus = values[0];
      energy_centre = values[1];
      energy_plus = values[2];
      @(negedge clk);
      measure = 1'b0;
      energy_minus = $urandom();
      energy_centre = $urandom();
      energy_plus = $urandom();
      tally.measurements++;
      wait_done(tally);
      if (tally.measurements < model_count) check_results(tally, tally.measurements);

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

  //--------------------------------------------------------------------------
  // Cases and the probe of the checks
  //--------------------------------------------------------------------------

  int errors = 0;
  int off_peak = 0;
  int listed = 0;

  initial begin
    tally_t tally;
    tally_t probe;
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
    quiet = 0;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases/unit_track";
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if ($isunknown({done, tracked_sample, tracked_wraps, after_sample, after_wraps, capture_sample, capture_early})) begin
      $display("ERROR unknown output after reset");
      errors++;
    end

    for (int c = 0; c < CASES; c++) begin
      load_case({case_root, "/", case_names[c]});
      run_case(case_names[c], tally);
      $display("%s: %0d measurements of %0d SSBs, %0d SSBs skipped or measured twice, %0d off the peak sample and listed, %0d off it and not listed, errors %0d to %0d samples (strobe %0d to %0d cycles after the peak sample), %0d mismatches against the model%s",
               case_names[c], tally.measurements, ssb_count, tally.ssb_faults, tally.listed, tally.off_peak, tally.earliest,
               tally.latest, STROBE_FROM_TRACKED + CYCLES_A_SAMPLE * tally.earliest,
               STROBE_FROM_TRACKED + CYCLES_A_SAMPLE * tally.latest, tally.mismatches,
               tally.mismatches ? $sformatf(", the first at cycle %0d", tally.first_mismatch) : "");
      if (tally.listed != int'(listed_misses[0])) begin
        $display("ERROR %s: %0d of the %0d listed misses came", case_names[c], tally.listed, listed_misses[0]);
        errors++;
      end
      errors += tally.mismatches + tally.ssb_faults + tally.faults;
      off_peak += tally.off_peak;
      listed += tally.listed;
    end

    // The checks must catch a model sample moved by one and a peak sample moved by one.
    quiet = 1;
    load_case({case_root, "/", case_names[0]});
    tracked[model_count / 2] = tracked[model_count / 2] + 1;
    peaks[3 * (ssb_count / 2)] = peaks[3 * (ssb_count / 2)] + 1;
    run_case("probe", probe);
    load_case({case_root, "/", case_names[0]});
    run_case("probe", tally);
    quiet = 0;
    if (probe.mismatches == 0 || probe.off_peak + probe.listed == tally.off_peak + tally.listed) begin
      $display("ERROR the probe with moved samples gave %0d mismatches and %0d off the peak sample, against %0d",
               probe.mismatches, probe.off_peak + probe.listed, tally.off_peak + tally.listed);
      errors++;
    end else begin
      $display("probe: a model sample moved by one gives %0d mismatches, a peak sample moved by one %0d off the peak sample against %0d",
               probe.mismatches, probe.off_peak + probe.listed, tally.off_peak + tally.listed);
    end

    if (errors != 0 || off_peak != 0) begin
      $error("track_filter_tb FAIL: %0d errors, %0d measurements off the peak sample beyond the %0d listed misses",
             errors, off_peak, listed);
    end else begin
      $display("track_filter_tb PASS, with %0d listed misses off the peak sample", listed);
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("track_filter_tb FAIL, watchdog");
    $finish;
  end

endmodule
