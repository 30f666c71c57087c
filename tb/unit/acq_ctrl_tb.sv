// Unit testbench of acq_ctrl and track_filter
`timescale 1ns/1ps
module acq_ctrl_tb;

  import isonzo_pkg::*;

  localparam real PERIOD_NS = 12.0;
  localparam int DECIMATOR_DELAY = 3;
  localparam int MEASURE_DELAY = 38;
  localparam int SSB_CYCLES = 2500;
  localparam int MEASURES = 20;
  localparam int CAPTURE_LEAD = 130;
  localparam int READBACK_SAMPLE = 4;
  localparam int SLOTS = 12;
  localparam int SETTLE_UPDATES = 3;

  // offset table in 1/256 sample at |e| = 0, 32, 64 .. 256
  localparam int OFFSET_TABLE [9] = '{0, 53, 85, 109, 132, 153, 179, 225, 307};

  // synthetic correlation peak of the crossing runs
  localparam real PEAK_ENERGY = 1048576.0;
  localparam real PEAK_WIDTH = 0.4;

  logic clk = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n;
  int errors = 0;
  int checks = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic [13:0] cfg_period_bins;
  logic [3:0] cfg_search_bursts;
  logic [3:0] cfg_refine_bursts;
  logic [4:0] cfg_capture_bursts;
  logic [4:0] cfg_scale_shift;
  logic [1:0] cfg_leak;
  logic [15:0] cfg_lock_threshold;
  logic start_req;
  logic [15:0] start_centre;
  logic abort_req;
  logic acq_busy;
  logic [31:0] status_word1;
  logic [31:0] status_word2;
  logic [31:0] status_word3;
  logic [31:0] status_word4;
  logic in_valid;
  logic in_odd;
  logic dec_valid;
  logic [15:0] fe_freq_word;
  logic fe_freq_load;
  logic acq_start;
  logic acq_stop;
  logic [15:0] burst_samples;
  logic [4:0] scale_shift;
  logic [15:0] lock_threshold;
  logic sample_search;
  logic sample_refine;
  logic sample_track;
  logic [15:0] sample_index;
  logic sample_burst;
  logic [2:0] sample_macro;
  logic [8:0] sample_address;
  logic burst_first;
  logic burst_last;
  logic refine_readback;
  logic track_settled;
  logic track_enable;
  logic [15:0] track_sample;
  logic track_burst;
  logic [15:0] after_sample;
  logic after_burst;
  logic [13:0] winner_bin;
  logic [5:0] winner_energy;
  logic [1:0] winner_root;
  logic [3:0] exponent;
  logic [15:0] refine_sample;
  logic [2:0] refine_lane;
  logic track_measured;
  logic [31:0] energy_minus;
  logic [31:0] energy_centre;
  logic [31:0] energy_plus;
  logic [15:0] tracked_energy;
  logic locked;
  logic bin_busy;
  logic cap_start;
  logic cap_pass;
  logic cap_first;
  logic cap_last;
  logic [9:0] cell_id;
  logic cap_busy;
  logic cap_done;
  logic [9:0] sss_cell_id;
  logic sss_valid;
  logic [2:0] ssb_index;
  logic ssb_valid;
  logic [1:0] mem_owner;

  acq_ctrl dut (.*);

  task automatic check(string name, longint seen, longint wanted);
    checks++;
    if (seen != wanted) begin
      errors++;
      $display("ERROR %s: %0d, expected %0d at %0t", name, seen, wanted, $time);
    end
  endtask

  //--------------------------------------------------------------------------
  // Scenario and reference
  //--------------------------------------------------------------------------

  int period;
  int samples;
  int search_bursts;
  int refine_bursts;
  int capture_bursts;
  int centre;
  int best_sample;
  int start_sample;
  int winner;
  int lane;
  int cadence;
  int settle;
  longint track_energy [MEASURES][3];
  bit steer;
  longint model_at [MEASURES];
  int measured [MEASURES];
  bit closing;

  // In a crossing run the SSB of burst b peaks at peak_first + b * (4P + peak_drift), and
  // every measurement takes its energies from that peak.
  bit crossing;
  real peak_first;
  real peak_drift;
  longint last_ssb;
  int ssb_errors;
  int off_peak;

  function automatic longint nearest_ssb(longint sample);
    return longint'($floor((real'(sample) - peak_first) / (real'(samples) + peak_drift) + 0.5));
  endfunction

  function automatic real peak_of(longint ssb);
    return peak_first + real'(ssb) * (real'(samples) + peak_drift);
  endfunction

  function automatic longint peak_energy(longint sample);
    real offset;
    offset = real'(sample) - peak_of(nearest_ssb(sample));
    return longint'($floor(PEAK_ENERGY * $exp(-offset * offset / (2.0 * PEAK_WIDTH * PEAK_WIDTH)) + 0.5));
  endfunction

  function automatic longint wrapped(longint value, longint modulus);
    return ((value + modulus / 2) % modulus + modulus) % modulus - modulus / 2;
  endfunction

  function automatic longint measured_offset(longint minus, longint centre_energy, longint plus);
    longint difference;
    longint spread;
    longint quotient;
    difference = plus - minus;
    spread = centre_energy + (difference < 0 ? -difference : difference);
    if (spread == 0) return 0;
    quotient = (256 * (difference < 0 ? -difference : difference)) / spread;
    if (quotient > 255) quotient = 255;
    return difference < 0 ? -quotient : quotient;
  endfunction

  function automatic longint table_offset(longint measured);
    longint size;
    longint value;
    size = measured < 0 ? -measured : measured;
    value = OFFSET_TABLE[size >> 5] + (((OFFSET_TABLE[(size >> 5) + 1] - OFFSET_TABLE[size >> 5]) * (size & 31)) >> 5);
    return measured < 0 ? -value : value;
  endfunction

  // p and d after measurement number count: the first three take the whole innovation,
  // d moves from the second on, and the new d steps p on
  task automatic filter_update(inout longint position, inout longint drift, input longint innovation,
                               input int count, input longint modulus);
    if (count < 3) begin
      if (count > 0) drift = drift + (innovation >>> 2);
      position = position + innovation + drift;
    end else begin
      drift = drift + (innovation >>> 3);
      position = position + (innovation >>> 1) + drift;
    end
    position = (position % modulus + modulus) % modulus;
  endtask

  // the specification's filter, run ahead over the energies that the bench will report
  task automatic model_filter();
    longint modulus;
    longint position;
    longint drift;
    longint error;
    longint innovation;
    longint word;
    longint at;
    longint u;
    longint trial_position;
    longint trial_drift;
    bit steered;
    steered = 0;
    modulus = longint'(samples) * 256;
    word = longint'($signed(16'((centre + (lane - CENTRE_LANE) * 128) & 16'hFFFF)));
    drift = (word * DRIFT_PER_LANE) >>> 7;
    position = longint'(start_sample) * 256 + ((longint'(refine_bursts + 3) * drift) >>> 1);
    position = (position % modulus + modulus) % modulus;
    at = longint'(settle + 1) * samples + ((position + 128) >> 8) % samples;
    for (int m = 0; m < MEASURES; m++) begin
      u = at % samples;
      model_at[m] = at;
      measured[m] = 0;
      if (crossing) begin
        for (int k = 0; k < 3; k++) track_energy[m][k] = peak_energy(at - 1 + k);
      end
      // Steered measurements get the energies whose offset leaves p exactly half a sample
      // past a sample, where u must round up.
      if (steer && !steered) begin
        for (int e = -255; e <= 255; e++) begin
          trial_position = position;
          trial_drift = drift;
          filter_update(trial_position, trial_drift, wrapped(u * 256 + table_offset(e) - position, modulus), m, modulus);
          if (trial_position % 256 == 128) begin
            if (e < 0) track_energy[m] = '{-e, 256 + e, 0};
            else track_energy[m] = '{0, 256 - e, e};
            steered = 1;
            break;
          end
        end
      end
      error = table_offset(measured_offset(track_energy[m][0], track_energy[m][1], track_energy[m][2]));
      innovation = wrapped(u * 256 + error - position, modulus);
      filter_update(position, drift, innovation, m, modulus);

      // the next SSB lies one period on, in whichever burst its sample falls
      at = at + samples + wrapped(((position + 128) >> 8) - u, samples);
    end
    if (steer && !steered) begin
      errors++;
      $display("ERROR no measured offset leaves p half a sample past a sample");
    end
  endtask

  //--------------------------------------------------------------------------
  // Front end: one input every cadence cycles, a decimated sample 3 cycles after an odd one
  //--------------------------------------------------------------------------

  longint cycle;
  longint input_index;
  logic [DECIMATOR_DELAY-1:0] odd_delay;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    odd_delay <= {odd_delay[DECIMATOR_DELAY-2:0], in_valid & in_odd};
  end

  assign dec_valid = odd_delay[DECIMATOR_DELAY-1];

  initial begin
    in_valid = 1'b0;
    in_odd = 1'b0;
    input_index = 0;
    @(posedge rst_n);
    forever begin
      repeat (cadence - 1) @(negedge clk);
      @(negedge clk);
      in_valid = 1'b1;
      in_odd = input_index[0];
      input_index++;
      @(negedge clk);
      in_valid = 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Sample numbering, contexts, the load pulses and the capture starts
  //--------------------------------------------------------------------------

  longint load_cycle;
  bit waiting_zero;
  longint zero_cycle;
  longint absolute;
  bit counting;
  bit expect_cap;
  int cap_issued;
  bit ssb_busy;
  int loads_seen;
  int loads_expected;
  longint expected_load_cycle;
  int caps_seen;
  int caps_in_run;
  int measures;
  int u_checked;
  int zero_checks;
  bit placed_due;

  // bin_comb's start: refine_sample is the best sample until the read-back ends whole, and
  // noise once the settle burst's sample 8 has been delivered. In between it is the start
  // sample throughout (held runs) or only in the cycle that delivers sample 8 (strict
  // runs), with noise in the other cycles.
  bit start_ready;
  bit start_strict;
  bit start_taken;
  bit load_now;
  int starts_apart;

  function automatic int burst_of(longint sample);
    return int'(sample / samples);
  endfunction

  // START or ABORT around a measure pulse, at request_offset cycles from it
  bit request_armed;
  bit request_abort;
  int request_offset;
  int request_centre;
  bit request_seen;
  longint request_u;
  longint previous_u;

  function automatic int m_of(input longint sample);
    for (int k = 0; k < MEASURES; k++) begin
      if (model_at[k] == sample) return k;
    end
    return -1;
  endfunction

  // bin_comb's side: it compares the sample with the targets at its lane_valid, 37 cycles
  // after dec_valid, and measures at the sample after the tracked one
  task automatic emulate_measure(input longint sample);
    int m;
    bit interrupted;
    longint ssb;
    repeat (MEASURE_DELAY - 2) @(negedge clk);
    if (!(sample_track && track_enable && sample_index == after_sample && sample_burst == after_burst)) return;
    u_checked++;
    check("tracked sample u", track_sample, (sample - 1) % samples);
    check("track_settled at a measurement", track_settled, m_of(sample - 1) >= SETTLE_UPDATES);
    m = -1;
    for (int k = 0; k < MEASURES; k++) begin
      if (model_at[k] == sample - 1) m = k;
    end
    if (m < 0) begin
      errors++;
      $display("ERROR measurement at sample %0d of burst %0d, where the reference measures none at %0t",
               (sample - 1) % samples, burst_of(sample - 1), $time);
      return;
    end
    measured[m]++;

    // one measurement for each SSB, in order
    if (crossing) begin
      ssb = nearest_ssb(sample - 1);
      if (ssb != last_ssb + 1) begin
        errors++;
        ssb_errors++;
        $display("ERROR measurement of SSB %0d after SSB %0d at %0t", ssb, last_ssb, $time);
      end
      if (sample - 1 != longint'($floor(peak_of(ssb) + 0.5))) off_peak++;
      last_ssb = ssb;
    end

    interrupted = request_armed && (sample - 1) % samples != status_word3[15:0];
    if (interrupted) begin
      request_armed = 0;
      request_u = (sample - 1) % samples;
      previous_u = status_word3[15:0];
      if (request_offset < 0) raise_request();
    end

    @(negedge clk);
    if (interrupted && request_offset < 0) drop_request();
    if (interrupted && request_offset == 0) raise_request();
    track_measured = 1'b1;
    energy_minus = 32'(track_energy[m][0]);
    energy_centre = 32'(track_energy[m][1]);
    energy_plus = 32'(track_energy[m][2]);
    @(negedge clk);
    track_measured = 1'b0;
    energy_minus = $urandom();
    energy_centre = $urandom();
    energy_plus = $urandom();
    if (!interrupted || request_offset > 0) check("STATUS tracked_sample", status_word3[15:0], (sample - 1) % samples);
    measures++;

    if (interrupted && request_offset == 0) drop_request();
    if (interrupted && request_offset > 0) begin
      raise_request();
      @(negedge clk);
      drop_request();
    end
  endtask

  // Every reference measurement whose sample after it was delivered before the end of the
  // run must have been made exactly once. No new measurement starts after the end, and the
  // pending ones finish before the check.
  task automatic close_run(input string name);
    longint limit;
    longint first_ssb;
    longint expected_last;
    int made;
    limit = absolute;
    closing = 1;
    repeat (2 * MEASURE_DELAY + 10) @(negedge clk);
    made = 0;
    for (int m = 0; m < MEASURES; m++) begin
      if (model_at[m] + 1 <= limit) begin
        if (measured[m] != 1) begin
          errors++;
          $display("ERROR %s: sample %0d of burst %0d measured %0d times", name, model_at[m] % samples,
                   burst_of(model_at[m]), measured[m]);
        end
        made++;
      end else if (measured[m] > 1) begin
        errors++;
        $display("ERROR %s: sample %0d of burst %0d measured %0d times", name, model_at[m] % samples,
                 burst_of(model_at[m]), measured[m]);
      end
    end
    check({name, " reference measurements within the run"}, made < MEASURES, 1);
    if (crossing) begin
      first_ssb = nearest_ssb(model_at[0]);
      expected_last = first_ssb;
      while (longint'($floor(peak_of(expected_last + 1) + 0.5)) + 1 <= limit) expected_last++;
      check({name, " last SSB measured"}, last_ssb, expected_last);
      $display("%s: SSBs %0d to %0d in %0d measurements, %0d SSBs skipped or measured twice, %0d off the nearest sample of the peak, %0d captures",
               name, first_ssb, last_ssb, made, ssb_errors, off_peak, caps_in_run);
    end
  endtask

  bit context_due;

  task automatic raise_request();
    counting = 0;
    context_due = 0;
    if (request_abort) begin
      abort_req = 1'b1;
    end else begin
      start_req = 1'b1;
      start_centre = 16'(request_centre);
      loads_expected++;
    end
    request_seen = 1;
  endtask

  task automatic drop_request();
    start_req = 1'b0;
    abort_req = 1'b0;
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      // the context of the sample delivered in the cycle before
      if (context_due && counting) begin
        check("sample_index", sample_index, absolute % samples);
        check("sample_macro", sample_macro, (absolute % samples / 16) % 5);
        check("sample_address", sample_address, (absolute % samples / 16) / 5);
        check("sample_search", sample_search, burst_of(absolute) < search_bursts);
        check("sample_refine", sample_refine, burst_of(absolute) >= search_bursts && burst_of(absolute) < settle);
        check("sample_track", sample_track, burst_of(absolute) >= settle);
        if (burst_of(absolute) < search_bursts) begin
          check("burst_first search", burst_first, burst_of(absolute) == 0);
          check("burst_last search", burst_last, burst_of(absolute) == search_bursts - 1);
        end else if (burst_of(absolute) < settle) begin
          check("burst_first refine", burst_first, burst_of(absolute) == search_bursts);
          check("burst_last refine", burst_last, burst_of(absolute) == settle - 1);
        end
        if (absolute % samples == 0) begin
          if (burst_of(absolute) < search_bursts) check("state search", status_word1[2:0], STATE_SEARCH);
          else if (burst_of(absolute) < settle) check("state refine", status_word1[2:0], STATE_REFINE);
          else if (burst_of(absolute) == settle) check("state settle", status_word1[2:0], STATE_SETTLE);
          if (burst_of(absolute) <= settle) check("mem_owner search", mem_owner, OWNER_SEARCH);
          if (burst_of(absolute) <= settle) check("acq_busy search", acq_busy, 1);
        end
        if (burst_of(absolute) > settle && !closing) begin
          fork
            emulate_measure(absolute);
          join_none
        end
      end
      if (context_due && !counting) begin
        check("no context before sample 0", sample_search | sample_refine | sample_track, 0);
      end
      context_due = dec_valid;

      // load pulses: the start's and the settle burst's, one cycle after sample 8
      if (fe_freq_load) begin
        loads_seen++;
        load_cycle = cycle;
        if (cycle == expected_load_cycle) begin
          check("refined fe_freq_word", fe_freq_word, (centre + (lane - CENTRE_LANE) * 128) & 16'hFFFF);
          check("track_settled at the start of the filter", track_settled, 0);
          placed_due = 1;
        end else begin
          check("start fe_freq_word", fe_freq_word, start_centre);
          waiting_zero = 1;
          counting = 0;
        end
      end

      // sample 0 is completed by the first odd input whose pin fe_valid is 2 cycles after the pulse
      if (in_valid && in_odd && waiting_zero && cycle - 1 >= load_cycle + 2) begin
        waiting_zero = 0;
        zero_cycle = cycle + DECIMATOR_DELAY;
      end
      if (dec_valid && cycle == zero_cycle) begin
        counting = 1;
        absolute = -1;
      end
      // the filter's first result is u of the start sample
      if (dut.filter_done && placed_due) begin
        check("u of the start sample", track_sample, model_at[0] % samples);
        placed_due = 0;
      end

      if (dec_valid && counting) begin
        absolute++;
        if (burst_of(absolute) == settle && absolute % samples == 8) expected_load_cycle = cycle + 1;
        if (expect_cap) begin
          errors++;
          $display("ERROR missing cap_start at %0t", $time);
        end
        // Measurements 0 to 2 only place the filter, so captures start from measurement 3, on
        // a tracked sample that the measurement before gave two samples after its own at least.
        for (int m = SETTLE_UPDATES; m < MEASURES; m++) begin
          if (absolute == model_at[m] - CAPTURE_LEAD && cap_issued < 2 * capture_bursts && !ssb_busy &&
              absolute >= model_at[m - 1] + 3) begin
            expect_cap = 1;
          end
        end
      end

      // refine_sample for the rest of the cycle
      load_now = dec_valid && counting && absolute == longint'(settle) * samples + 8;
      if (!start_ready) refine_sample = 16'(best_sample);
      else if (load_now || (!start_strict && !start_taken)) refine_sample = 16'(start_sample);
      else refine_sample = $urandom();
      if (load_now) start_taken = 1;

      if (cap_start) begin
        caps_seen++;
        if (!expect_cap) begin
          errors++;
          $display("ERROR unexpected cap_start at %0t", $time);
        end
        check("cap_pass", cap_pass, cap_issued >= capture_bursts);
        check("cap_first", cap_first, cap_issued % capture_bursts == 0);
        check("cap_last", cap_last, cap_issued % capture_bursts == capture_bursts - 1);
        check("mem_owner at cap_start", mem_owner, OWNER_SSB);
        expect_cap = 0;
        cap_issued++;
        caps_in_run++;
      end
    end
  end

  // refine_readback pulses in the cycle that delivers sample 4 of the settle burst and in
  // no other, and not with an ABORT or START in that cycle. Sampled at the rising edge,
  // as bin_comb takes it.
  int readbacks_seen;
  bit readback_due;

  always @(posedge clk) begin
    if (rst_n) begin
      readback_due = dec_valid && counting && absolute == longint'(settle) * samples + READBACK_SAMPLE &&
                     !abort_req && !start_req;
      if (refine_readback !== readback_due) begin
        errors++;
        $display("ERROR refine_readback %b, expected %b, at sample %0d of burst %0d at %0t", refine_readback,
                 readback_due, absolute % samples, burst_of(absolute), $time);
      end
      if (refine_readback) readbacks_seen++;
    end
  end

  // bin_comb's read-back: 24 reads two cycles apart from refine_readback, cut by the
  // acq_start or acq_stop of a START or ABORT
  localparam int READBACK_CYCLES = 4 + 4 * SLOTS;

  int streams_done;
  int streams_cut;
  bit stream_cut;

  always @(posedge clk) begin
    if (rst_n && (acq_start || acq_stop)) begin
      stream_cut = 1;
      start_ready = 0;
    end
  end

  initial begin
    streams_done = 0;
    streams_cut = 0;
    forever begin
      @(posedge clk);
      if (rst_n && refine_readback) begin
        stream_cut = 0;
        repeat (READBACK_CYCLES) begin
          @(negedge clk);
          if (stream_cut) break;
        end
        if (stream_cut) begin
          streams_cut++;
        end else begin
          streams_done++;
          start_ready = 1;
        end
      end
    end
  end

  // SSB path stand-in
  initial begin
    cap_busy = 1'b0;
    cap_done = 1'b0;
    sss_cell_id = '0;
    sss_valid = 1'b0;
    ssb_index = '0;
    ssb_valid = 1'b0;
    ssb_busy = 0;
    forever begin
      @(negedge clk);
      if (cap_start) begin
        ssb_busy = 1;
        cap_busy = 1'b1;
        if (cap_first && !cap_pass) sss_valid = 1'b0;
        if (cap_first) ssb_valid = 1'b0;
        repeat (SSB_CYCLES) @(negedge clk);
        if (cap_last && !cap_pass) begin
          sss_cell_id = 10'd301;
          sss_valid = 1'b1;
        end
        if (cap_last && cap_pass) begin
          ssb_index = 3'd5;
          ssb_valid = 1'b1;
        end
        cap_busy = 1'b0;
        cap_done = 1'b1;
        ssb_busy = 0;
        @(negedge clk);
        cap_done = 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // best_sample stands for bin_comb's best (sample, lane) and start for the median of its
  // sums. The inputs that stand for bin_comb's results hold until the next configuration,
  // as bin_comb holds them, but for refine_sample.
  task automatic configure(input int bin_count, input int search, input int refine, input int capture,
                           input int centre_word, input int best, input int refined_lane, input int start);
    period = bin_count;
    samples = 4 * bin_count;
    search_bursts = search;
    refine_bursts = refine;
    capture_bursts = capture;
    centre = centre_word;
    best_sample = best;
    start_sample = start;
    winner = (best / 4 + 1) % bin_count;
    lane = refined_lane;
    settle = search + refine;
    cap_issued = 0;
    caps_in_run = 0;
    closing = 0;
    start_strict = ~start_strict;
    start_taken = 0;
    placed_due = 0;
    if (start != best) starts_apart++;
    @(negedge clk);
    counting = 0;
    context_due = 0;
    cfg_period_bins = 14'(bin_count);
    cfg_search_bursts = 4'(search - 1);
    cfg_refine_bursts = 4'(refine - 1);
    cfg_capture_bursts = 5'(capture);
    refine_lane = 3'(refined_lane);
    winner_bin = 14'(winner);
    model_filter();
  endtask

  task automatic start();
    @(negedge clk);
    counting = 0;
    context_due = 0;
    start_req = 1'b1;
    start_centre = 16'(centre);
    @(negedge clk);
    start_req = 1'b0;
    loads_expected++;
  endtask

  task automatic wait_bursts(input int burst_count);
    longint goal;
    goal = longint'(burst_count) * samples;
    wait (counting && absolute >= goal);
  endtask

  // The peak reaches the burst edge half way through the tracking bursts, and the four
  // captures of each pass take consecutive SSBs across it.
  task automatic crossing_run(input string name, input real drift, input int centre_word);
    localparam int SEARCH = 2;
    localparam int REFINE = 1;
    localparam int TRACKING = 12;
    localparam int BINS = 40;
    real edge_burst;
    real middle;
    int median;
    edge_burst = real'(SEARCH + REFINE + 1) + real'(TRACKING) / 2.0 + 0.5;
    crossing = 1;
    peak_drift = drift;
    peak_first = (drift < 0.0 ? -0.5 : real'(4 * BINS) - 0.5) - drift * edge_burst;
    middle = peak_first + drift * (real'(SEARCH) + real'(REFINE - 1) / 2.0);
    median = int'($floor(middle + 0.5));
    median = (median % (4 * BINS) + 4 * BINS) % (4 * BINS);
    ssb_errors = 0;
    off_peak = 0;
    cadence = 22;
    // the best sample 3 before the start, across the burst end in F
    configure(BINS, SEARCH, REFINE, 4, centre_word, (median + 4 * BINS - 3) % (4 * BINS), CENTRE_LANE, median);
    last_ssb = settle;
    start();
    loads_expected++;
    wait_bursts(settle + 1 + TRACKING);
    check({name, " captures"}, caps_in_run, 8);
    close_run(name);
    check({name, " SSBs skipped or measured twice"}, ssb_errors, 0);
    crossing = 0;
  endtask

  // From the cycle after the request until the next settle burst's load, no filter result
  // may appear, so neither the tracking nor a capture can be armed. Each new kind of fault
  // is printed once, and the run fails on the count of faulty cycles.
  int watch_faults;
  string watch_last;

  task automatic watch_request(input string name, input longint expected_u);
    string fault;
    fault = "";
    if (track_enable) fault = {fault, " track_enable"};
    if (dut.cap_armed) fault = {fault, " capture armed"};
    if (dut.filter_done) fault = {fault, " filter result"};
    if (status_word3[15:0] != expected_u)
      fault = {fault, $sformatf(" STATUS tracked_sample %0d, expected %0d", status_word3[15:0], expected_u)};
    if (fault != "") begin
      if (fault != watch_last) $display("ERROR %s after the request:%s at %0t", name, fault, $time);
      watch_faults++;
    end
    watch_last = fault;
  endtask

  // A START or ABORT in the cycle before, of or after a tracking measure pulse. After a
  // START, STATUS reads u = 0 until the new acquisition measures. After an ABORT it keeps
  // the u of the last measurement that acq_ctrl took, which excludes one that bin_comb
  // registered while acq_stop was high. The request waits for a measurement whose u
  // differs from the last, so that the two can be told apart.
  task automatic request_run(input string name, input bit abort, input int offset);
    longint expected_u;
    int first_u_check;
    int status_faults;
    for (int j = 0; j < MEASURES; j++) track_energy[j] = '{$urandom_range(4000), 1000, $urandom_range(4000)};
    cadence = 22;
    configure(40, 1, 1, 1, 16'h0080, 97, 5, 98);
    start();
    loads_expected++;
    wait (status_word1[2:0] == STATE_TRACK);
    wait_bursts(settle + 5);

    request_abort = abort;
    request_offset = offset;
    request_centre = 16'hFFC0;
    request_seen = 0;
    request_armed = 1;
    wait (request_seen);
    watch_faults = 0;
    watch_last = "";

    if (abort) begin
      expected_u = offset < 0 ? previous_u : request_u;
      repeat (4 * MEASURE_DELAY) begin
        @(negedge clk);
        watch_request(name, expected_u);
        check({name, " state after ABORT"}, status_word1[2:0], STATE_IDLE);
      end
      check({name, " cycles with a fault after the request"}, watch_faults, 0);
      return;
    end

    fork
      configure(40, 1, 1, 1, request_centre, 41, 2, 43);
    join_none
    do begin
      @(negedge clk);
      watch_request(name, 0);
    end while (!(counting && absolute >= longint'(settle) * samples + 8));
    check({name, " cycles with a fault after the request"}, watch_faults, 0);

    // STATUS stays at 0 up to the new acquisition's first measurement
    first_u_check = u_checked;
    status_faults = 0;
    while (u_checked == first_u_check) begin
      @(negedge clk);
      if (status_word3[15:0] != 0) status_faults++;
    end
    check({name, " cycles with STATUS tracked_sample not 0 before the first measurement"}, status_faults, 0);
    loads_expected++;
    wait_bursts(settle + 5);
    close_run(name);
  endtask

  int first_readbacks;
  int first_cuts;

  initial begin
    rst_n = 1'b0;
    cadence = 21;
    cfg_period_bins = 14'd9600;
    cfg_search_bursts = 4'd15;
    cfg_refine_bursts = 4'd3;
    cfg_capture_bursts = 5'd4;
    cfg_scale_shift = 5'd16;
    cfg_leak = 2'd0;
    cfg_lock_threshold = 16'd1;
    start_req = 1'b0;
    start_centre = '0;
    abort_req = 1'b0;
    winner_bin = 14'd17;
    winner = 17;
    winner_energy = 6'd45;
    winner_root = 2'd2;
    exponent = 4'd3;
    refine_sample = '0;
    refine_lane = '0;
    track_measured = 1'b0;
    energy_minus = '0;
    energy_centre = '0;
    energy_plus = '0;
    tracked_energy = 16'd1234;
    locked = 1'b1;
    bin_busy = 1'b0;
    cycle = 0;
    odd_delay = '0;
    waiting_zero = 0;
    counting = 0;
    context_due = 0;
    zero_cycle = -1;
    load_cycle = -100;
    expected_load_cycle = -1;
    expect_cap = 0;
    loads_seen = 0;
    loads_expected = 0;
    caps_seen = 0;
    measures = 0;
    u_checked = 0;
    zero_checks = 0;
    steer = 0;
    crossing = 0;
    closing = 0;
    readbacks_seen = 0;
    starts_apart = 0;
    start_ready = 0;
    start_strict = 0;
    start_taken = 0;
    placed_due = 0;
    for (int j = 0; j < MEASURES; j++) begin
      track_energy[j][0] = $urandom();
      track_energy[j][1] = $urandom();
      track_energy[j][2] = $urandom() >> $urandom_range(31, 0);
    end
    track_energy[0] = '{0, 0, 0};
    track_energy[1] = '{0, 0, 32'hFFFF_FFFF};
    track_energy[2] = '{32'hFFFF_FFFF, 0, 0};
    repeat (3) @(negedge clk);
    check("fe_freq_word after reset", fe_freq_word, 0);
    check("state after reset", status_word1[2:0], STATE_IDLE);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    check("owner after reset", mem_owner, OWNER_READBACK);

    // A: full acquisition, two captures a pass, the start sample one past the best sample
    configure(40, 2, 2, 2, 16'hFF40, 20, 6, 21);
    start();
    wait_bursts(settle + 1);
    loads_expected++;
    check("state after settle", status_word1[2:0], STATE_SSS);
    wait (status_word1[2:0] == STATE_TRACK);
    repeat (10) @(negedge clk);
    check("cell_valid", status_word1[9], 1);
    check("ssb_valid", status_word1[10], 1);
    check("cell_id", status_word3[25:16], 301);
    check("ssb_index", status_word4[2:0], 5);
    check("lane", status_word1[22:20], 6);
    check("root", status_word1[17:16], 2);
    check("exponent", status_word1[15:12], 3);
    check("winner_bin", status_word2[13:0], winner);
    check("winner_energy", status_word2[21:16], 45);
    check("tracked_energy", status_word4[31:16], 1234);
    check("acq_busy in tracking", acq_busy, 0);
    check("captures", caps_seen, 4);
    wait_bursts(settle + 8);
    close_run("A");

    // abort stops tracking and keeps the word
    @(negedge clk);
    counting = 0;
    abort_req = 1'b1;
    @(negedge clk);
    abort_req = 1'b0;
    repeat (3) @(negedge clk);
    check("state after abort", status_word1[2:0], STATE_IDLE);
    check("track_enable after abort", track_enable, 0);
    check("word kept by abort", fe_freq_word, (centre + (lane - CENTRE_LANE) * 128) & 16'hFFFF);

    // B: captures on bursts where u >= 130, lane 0, from idle at another cadence, the start
    // sample two past the best sample
    cadence = 23;
    steer = 1;
    configure(48, 2, 1, 1, 16'h0100, 150, 0, 152);
    steer = 0;
    start();
    loads_expected++;
    wait (status_word1[2:0] == STATE_TRACK);
    wait_bursts(settle + 6);
    check("captures B", caps_seen, 6);
    check("cell_id B", status_word3[25:16], 301);
    close_run("B");

    // C: restart from tracking, capture count 0, the tracked sample at the end of the burst and
    // pushed across it to 0, 1, 2 ... by a later neighbour that is always the larger
    cadence = 22;
    for (int j = 0; j < MEASURES; j++) track_energy[j] = '{0, 1000, 4000};
    configure(40, 1, 1, 0, 16'h1234, 156, 3, 159);
    start();
    loads_expected++;
    wait_bursts(settle + 1);
    check("state C", status_word1[2:0], STATE_TRACK);
    check("cell_valid C", status_word1[9], 0);
    check("acq_busy C", acq_busy, 0);
    wait_bursts(settle + 10);
    close_run("C");

    // C2: captures while the tracked sample crosses from the end of the burst to 0
    for (int j = 0; j < MEASURES; j++) track_energy[j] = '{0, 1000, 4000};
    configure(40, 1, 1, 3, 16'h0042, 155, 3, 157);
    start();
    loads_expected++;
    wait_bursts(settle + 11);
    check("captures C2", caps_in_run, 6);
    close_run("C2");

    // F: a peak drifting down across sample 0 by 0.33 samples a burst, against the word's 0.266
    crossing_run("F", -0.33, 16'h0100);

    // G: a peak drifting up across sample 4P - 1 by 0.22 samples a burst, against the word's 0.133
    crossing_run("G", 0.22, 16'hFF80);

    // E: starts at every phase of two input periods, each cut after its first samples
    cadence = 21;
    for (int phase = 0; phase < 2 * cadence; phase++) begin
      @(negedge clk);
      abort_req = 1'b1;
      @(negedge clk);
      abort_req = 1'b0;
      counting = 0;
      wait (in_valid && in_odd);
      repeat (phase) @(negedge clk);
      configure(40, 1, 1, 0, phase, 60, 3, 62);
      start();
      wait (counting && absolute >= 2);
      zero_checks++;
    end

    // D: start at several phases against the inputs, each aborted after the first burst
    for (int phase = 0; phase < 6; phase++) begin
      @(negedge clk);
      abort_req = 1'b1;
      @(negedge clk);
      abort_req = 1'b0;
      counting = 0;
      repeat (phase * 7 + 3) @(negedge clk);
      configure(40, 2, 1, 0, phase, 60, 3, 57);
      start();
      wait_bursts(1);
    end

    // I: an ABORT in the settle burst two samples before its sample 4, then one in the
    // cycle that delivers sample 4; neither may read back or load the refined word. A third
    // comes 20 cycles into the read-back, which it cuts, and the next run reads back whole.
    // Last, a START in the cycle that delivers sample 4, which must not read back either,
    // and whose search the ABORT ends.
    for (int late = 0; late < 4; late++) begin
      cadence = 22;
      configure(40, 1, 1, 0, 16'h0040, 70, 3, 71);
      first_readbacks = readbacks_seen;
      first_cuts = streams_cut;
      start();
      if (late == 0) begin
        wait (counting && absolute >= longint'(settle) * samples + READBACK_SAMPLE - 2);
        repeat (3) @(negedge clk);
      end else if (late == 2) begin
        wait (readbacks_seen == first_readbacks + 1);
        repeat (20) @(negedge clk);
      end else begin
        do @(negedge clk);
        while (!(counting && absolute == longint'(settle) * samples + READBACK_SAMPLE - 1 &&
                 odd_delay[DECIMATOR_DELAY - 2]));
        @(negedge clk);
        check("I: sample 4 delivered in the cycle of the request", dec_valid, 1);
      end
      if (late == 3) begin
        counting = 0;
        context_due = 0;
        start_req = 1'b1;
        start_centre = 16'(centre);
        loads_expected++;
        @(negedge clk);
        start_req = 1'b0;
        wait (counting && absolute >= 2);
        repeat (5) @(negedge clk);
        check("I3: state in the search after the START", status_word1[2:0], STATE_SEARCH);
      end
      abort_req = 1'b1;
      counting = 0;
      @(negedge clk);
      abort_req = 1'b0;
      repeat (2 * samples * 2 * cadence) @(negedge clk);
      check($sformatf("I%0d: read-backs after the request", late), readbacks_seen, first_readbacks + (late == 2));
      check($sformatf("I%0d: read-backs cut", late), streams_cut, first_cuts + (late == 2));
      check($sformatf("I%0d: state after the ABORT", late), status_word1[2:0], STATE_IDLE);
      check($sformatf("I%0d: track_enable after the ABORT", late), track_enable, 0);
    end

    // H: START or ABORT in the cycle before, of and after a measure pulse
    request_armed = 0;
    for (int offset = -1; offset <= 1; offset++) begin
      request_run($sformatf("H start %0d", offset), 0, offset);
      request_run($sformatf("H abort %0d", offset), 1, offset);
    end

    repeat (100) @(negedge clk);
    check("load pulses", loads_seen, loads_expected);
    check("tracking bursts checked", u_checked >= 25, 1);
    check("sample 0 phases", zero_checks, 42);
    check("read-backs driven whole or cut", streams_done + streams_cut, readbacks_seen);
    check("runs whose start sample differs from the best sample", starts_apart >= 10, 1);
    $display("acq_ctrl_tb: %0d loads, %0d read-backs (%0d cut), %0d captures, %0d tracked bursts, %0d starts apart from the best sample, %0d checks",
             loads_seen, readbacks_seen, streams_cut, caps_seen, u_checked, starts_apart, checks);
    if (errors == 0) $display("acq_ctrl_tb PASS");
    else $error("acq_ctrl_tb FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #80ms;
    $error("acq_ctrl_tb FAIL, watchdog");
    $finish;
  end

endmodule
