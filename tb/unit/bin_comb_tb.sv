// Unit testbench of bin_comb with the memory wrappers
`timescale 1ns/1ps
module bin_comb_tb;

  import isonzo_pkg::*;

  localparam real PERIOD_NS = 12.0;
  localparam int LANES = FREQ_HYPOTHESES;
  localparam int CENTRE = CENTRE_LANE;
  localparam int MAX_BINS = 64;

  // sample timing after the context update, as freq_comb delivers them
  localparam int LANE_DELAY = 36;
  localparam int BEST_DELAY = 40;

  logic clk = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n;
  int errors = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // stimulus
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
  logic track_enable;
  logic [15:0] track_sample;
  logic track_burst;
  logic [15:0] after_sample;
  logic after_burst;
  logic lane_valid;
  logic [1:0] lane_root;
  logic [LANES-1:0][31:0] lane_energy;
  logic best_valid;
  logic [31:0] best_energy;
  logic [1:0] best_root;

  // results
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
  logic ts_strobe;
  logic busy;

  // memories
  logic [4:0] bins_cs;
  logic bins_we;
  logic [3:0] bins_wmask;
  logic [8:0] bins_addr;
  logic [31:0] bins_wdata;
  logic [4:0][31:0] bins_rdata;
  logic comb_cs;
  logic comb_we;
  logic [3:0] comb_wmask;
  logic [8:0] comb_addr;
  logic [31:0] comb_wdata;
  logic [31:0] comb_rdata;
  logic [31:0] unused_rdata1 [6];

  bin_comb dut (.*);

  sram_512x32 u_bins0 (.clk, .cs0(bins_cs[0]), .we0(bins_we), .wmask0(bins_wmask), .addr0(bins_addr),
                       .wdata0(bins_wdata), .rdata0(bins_rdata[0]), .cs1(1'b0), .addr1(9'd0), .rdata1(unused_rdata1[0]));
  sram_512x32 u_bins1 (.clk, .cs0(bins_cs[1]), .we0(bins_we), .wmask0(bins_wmask), .addr0(bins_addr),
                       .wdata0(bins_wdata), .rdata0(bins_rdata[1]), .cs1(1'b0), .addr1(9'd0), .rdata1(unused_rdata1[1]));
  sram_512x32 u_bins2 (.clk, .cs0(bins_cs[2]), .we0(bins_we), .wmask0(bins_wmask), .addr0(bins_addr),
                       .wdata0(bins_wdata), .rdata0(bins_rdata[2]), .cs1(1'b0), .addr1(9'd0), .rdata1(unused_rdata1[2]));
  sram_512x32 u_bins3 (.clk, .cs0(bins_cs[3]), .we0(bins_we), .wmask0(bins_wmask), .addr0(bins_addr),
                       .wdata0(bins_wdata), .rdata0(bins_rdata[3]), .cs1(1'b0), .addr1(9'd0), .rdata1(unused_rdata1[3]));
  sram_512x32 u_bins4 (.clk, .cs0(bins_cs[4]), .we0(bins_we), .wmask0(bins_wmask), .addr0(bins_addr),
                       .wdata0(bins_wdata), .rdata0(bins_rdata[4]), .cs1(1'b0), .addr1(9'd0), .rdata1(unused_rdata1[4]));
  sram_512x32 u_comb (.clk, .cs0(comb_cs), .we0(comb_we), .wmask0(comb_wmask), .addr0(comb_addr),
                      .wdata0(comb_wdata), .rdata0(comb_rdata), .cs1(1'b0), .addr1(9'd0), .rdata1(unused_rdata1[5]));

  //--------------------------------------------------------------------------
  // Reference of the specification's arithmetic
  //--------------------------------------------------------------------------

  int period;
  int sigma;
  int threshold;
  longint model_stored [MAX_BINS];
  int model_root [MAX_BINS];
  int model_exponent;
  int model_halve;
  bit model_reached;
  int model_winner;
  longint burst_max [MAX_BINS];
  int burst_root [MAX_BINS];
  longint refine_sum [12][LANES];
  int window_first;

  function automatic longint saturate32(longint value);
    return value > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : value;
  endfunction

  // one search burst of bin maxima into the stored bins
  task automatic model_burst(input bit first);
    longint fresh;
    longint stored;
    int halve;
    halve = first ? 0 : int'(model_reached);
    model_exponent = first ? 0 : model_exponent + halve;
    model_reached = 0;
    for (int b = 0; b < period; b++) begin
      fresh = burst_max[b] >> (sigma + model_exponent);
      if (sigma + model_exponent >= 32) fresh = 0;
      if (fresh > 63) fresh = 63;
      stored = first ? 0 : model_stored[b] >> halve;
      stored = stored + fresh > 63 ? 63 : stored + fresh;
      if (first) model_root[b] = fresh != 0 ? burst_root[b] : 0;
      else if (fresh != 0) model_root[b] = burst_root[b];
      model_stored[b] = stored;
      if (stored >= 32) model_reached = 1;
    end
    model_halve = halve;
  endtask

  function automatic int model_first_winner();
    int best = 0;
    for (int b = 1; b < period; b++) begin
      if (model_stored[b] > model_stored[best]) best = b;
    end
    return best;
  endfunction

  //--------------------------------------------------------------------------
  // Stimulus
  //--------------------------------------------------------------------------

  logic [31:0] energies [3][LANES];
  logic [31:0] centre_history [$];
  bit expect_strobe;
  int strobes_seen;
  int strobes_expected;
  int measures_expected;
  int measures_seen;
  longint expected_measure [3];
  bit expect_measure;
  bit check_tracked;

  int checks = 0;

  task automatic check(string name, longint seen, longint wanted);
    checks++;
    if (seen != wanted) begin
      errors++;
      $display("ERROR %s: %0d, expected %0d at %0t", name, seen, wanted, $time);
    end
  endtask

  // random lane energies of one sample, with a wide spread of sizes
  task automatic random_energies(input int shift_floor);
    for (int r = 0; r < 3; r++) begin
      for (int m = 0; m < LANES; m++) begin
        energies[r][m] = $urandom() >> ($urandom_range(31, shift_floor));
      end
    end
  endtask

  // best hypothesis, the first maximum over root then lane
  task automatic best_of_sample(output logic [31:0] energy, output logic [1:0] root);
    energy = energies[0][0];
    root = 0;
    for (int r = 0; r < 3; r++) begin
      for (int m = 0; m < LANES; m++) begin
        if (energies[r][m] > energy) begin
          energy = energies[r][m];
          root = 2'(r);
        end
      end
    end
  endtask

  // deliver one sample: context now, lanes and best later, as the pipeline does
  task automatic deliver(input bit search, input bit refine, input bit track, input int index, input bit burst,
                         input bit first, input bit last);
    logic [31:0] sample_best;
    logic [1:0] sample_root;
    int word;
    @(negedge clk);
    sample_search = search;
    sample_refine = refine;
    sample_track = track;
    sample_index = 16'(index);
    sample_burst = burst;
    word = index / 16;
    sample_macro = 3'(word % 5);
    sample_address = 9'(word / 5);
    burst_first = first;
    burst_last = last;
    repeat (LANE_DELAY - 1) begin
      @(negedge clk);
      lane_energy = {LANES{$urandom()}};
    end
    for (int r = 0; r < 3; r++) begin
      @(negedge clk);
      lane_valid = 1'b1;
      lane_root = 2'(r);
      for (int m = 0; m < LANES; m++) lane_energy[m] = energies[r][m];
    end
    @(negedge clk);
    lane_valid = 1'b0;
    lane_energy = {LANES{$urandom()}};
    @(negedge clk);
    best_of_sample(sample_best, sample_root);
    best_valid = 1'b1;
    best_energy = sample_best;
    best_root = sample_root;
    @(negedge clk);
    best_valid = 1'b0;
    best_energy = $urandom();
    repeat ($urandom_range(4, 1)) @(negedge clk);
  endtask

  // strobe and measure checkers
  int cycle;
  int best_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (best_valid) best_cycle <= cycle;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (ts_strobe) begin
        strobes_seen++;
        if (!expect_strobe || cycle != best_cycle + 1) begin
          errors++;
          $display("ERROR unexpected ts_strobe at %0t", $time);
        end
        expect_strobe = 0;
      end
      if (track_measured) begin
        measures_seen++;
        if (!expect_measure) begin
          errors++;
          $display("ERROR unexpected track_measured at %0t", $time);
        end
        check("energy_minus", energy_minus, expected_measure[0]);
        check("energy_centre", energy_centre, expected_measure[1]);
        check("energy_plus", energy_plus, expected_measure[2]);
        expect_measure = 0;
        check_tracked = 1;
      end else if (check_tracked) begin
        check("tracked_energy", tracked_energy,
              (expected_measure[1] >> sigma) > 65535 ? 65535 : expected_measure[1] >> sigma);
        check("locked", locked, ((expected_measure[1] >> sigma) >= threshold) ? 1 : 0);
        check_tracked = 0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Acquisition
  //--------------------------------------------------------------------------

  task automatic start_acquisition(input int bin_count, input int shift, input int level);
    period = bin_count;
    sigma = shift;
    threshold = level;
    @(negedge clk);
    burst_samples = 16'(4 * bin_count);
    scale_shift = 5'(shift);
    lock_threshold = 16'(level);
    acq_start = 1'b1;
    @(negedge clk);
    acq_start = 1'b0;
    repeat (40) @(negedge clk);
  endtask

  // Search bursts. With strong_bin in range that bin is made the largest, so the winner is
  // known; with moderate set the bins stay near 32 so that the halving shows, and in later
  // bursts a quarter of the bins are quiet (c = 0), so that their old root must stay.
  task automatic search(input int bursts, input int strong_bin, input int floor_shift, input bit moderate = 0);
    logic [31:0] sample_best;
    logic [1:0] sample_root;
    bit quiet;
    for (int burst = 0; burst < bursts; burst++) begin
      for (int b = 0; b < period; b++) burst_max[b] = -1;
      for (int s = 0; s < 4 * period; s++) begin
        random_energies(floor_shift);
        if (moderate) begin
          if (s % 4 == 0) quiet = burst > 0 && $urandom_range(3, 0) == 0;
          for (int r = 0; r < 3; r++) begin
            for (int m = 0; m < LANES; m++) begin
              if (quiet) energies[r][m] = $urandom_range((1 << sigma) - 1, 0);
              else energies[r][m] = ($urandom_range(40, 0) << (sigma + burst)) + $urandom_range((1 << sigma) - 1, 0);
            end
          end
        end
        if (s / 4 == strong_bin) energies[1][2] = 32'hFFFF_FFF0 - 32'(s % 4);
        best_of_sample(sample_best, sample_root);
        if (longint'(sample_best) > burst_max[s / 4]) begin
          burst_max[s / 4] = sample_best;
          burst_root[s / 4] = sample_root;
        end
        deliver(1, 0, 0, s, 1'(burst), burst == 0, burst == bursts - 1);
      end
      model_burst(burst == 0);
    end
    repeat (20) @(negedge clk);
    model_winner = model_first_winner();
  endtask

  task automatic check_bins();
    logic [31:0] word;
    int w;
    for (int b = 0; b < period; b++) begin
      w = b / 4;
      case (w % 5)
        0: word = u_bins0.u_sram.memory[w / 5];
        1: word = u_bins1.u_sram.memory[w / 5];
        2: word = u_bins2.u_sram.memory[w / 5];
        3: word = u_bins3.u_sram.memory[w / 5];
        default: word = u_bins4.u_sram.memory[w / 5];
      endcase
      check($sformatf("bin %0d energy", b), word[8 * (b % 4) +: 6], model_stored[b]);
      check($sformatf("bin %0d root", b), word[8 * (b % 4) + 6 +: 2], model_root[b]);
    end
    check("exponent", exponent, model_exponent);
    check("winner_bin", winner_bin, model_winner);
    check("winner_energy", winner_energy, model_stored[model_winner]);
    check("winner_root", winner_root, model_root[model_winner]);
  endtask

  // refine bursts over the window around the winner
  task automatic refine(input int bursts, input bit saturate);
    int samples;
    int slot;
    int best_slot;
    int best_lane;
    samples = 4 * period;
    window_first = (4 * (model_winner - 1) + samples) % samples;
    for (int burst = 0; burst < bursts; burst++) begin
      for (int s = 0; s < samples; s++) begin
        random_energies(0);
        if (saturate) begin
          for (int m = 0; m < LANES; m++) energies[model_root[model_winner]][m] = 32'hFFFF_FFFF - 32'($urandom_range(1, 0));
        end
        slot = (s - window_first + samples) % samples;
        if (slot < 12) begin
          for (int m = 0; m < LANES; m++) begin
            if (burst == 0) refine_sum[slot][m] = 0;
            refine_sum[slot][m] = saturate32(refine_sum[slot][m] + (longint'(energies[model_root[model_winner]][m]) >> sigma));
          end
        end
        deliver(0, 1, 0, s, 1'(burst), burst == 0, burst == bursts - 1);
      end
    end
    repeat (20) @(negedge clk);
    best_slot = 0;
    best_lane = 0;
    for (int j = 0; j < 12; j++) begin
      for (int m = 0; m < LANES; m++) begin
        check($sformatf("refine sum %0d %0d", j, m), u_comb.u_sram.memory[j * LANES + m], refine_sum[j][m]);
        if (refine_sum[j][m] > refine_sum[best_slot][best_lane]) begin
          best_slot = j;
          best_lane = m;
        end
      end
    end
    check("refine_sample", refine_sample, (window_first + best_slot) % samples);
    check("refine_lane", refine_lane, best_lane);
  endtask

  // Tracking bursts with a fixed tracked sample u. The burst marks step after each
  // measurement, as the filter's would, and the centre energy of u is put on the
  // threshold in even bursts and one under it in odd ones.
  task automatic track(input int bursts, input int u, input bit burst_id);
    int samples;
    int after_position;
    bit after_next;
    bit on_threshold;
    bit sample_id;
    longint level;
    samples = 4 * period;
    after_position = (u + 1) % samples;
    after_next = u == samples - 1;
    level = longint'(threshold) << sigma;
    @(negedge clk);
    track_enable = 1'b1;
    track_sample = 16'(u);
    track_burst = burst_id;
    after_sample = 16'(after_position);
    after_burst = burst_id ^ after_next;
    for (int burst = 0; burst < bursts; burst++) begin
      sample_id = burst_id ^ 1'(burst);
      for (int s = 0; s < samples; s++) begin
        random_energies(0);
        if (s == u && sample_id == track_burst) begin
          on_threshold = burst % 2 == 0;
          if (level > 64'hFFFF_FFFF) begin
            energies[model_root[model_winner]][CENTRE] = 32'hFFFF_FFFF;
            expect_strobe = 0;
          end else begin
            energies[model_root[model_winner]][CENTRE] = 32'(on_threshold ? level : level - 1);
            expect_strobe = on_threshold;
          end
          strobes_expected += int'(expect_strobe);
        end
        centre_history.push_back(energies[model_root[model_winner]][CENTRE]);
        if (centre_history.size() > 3) centre_history.delete(0);
        if (s == after_position && sample_id == after_burst) begin
          expected_measure[0] = centre_history[0];
          expected_measure[1] = centre_history[1];
          expected_measure[2] = centre_history[2];
          expect_measure = 1;
          measures_expected++;
        end
        deliver(0, 0, 1, s, sample_id, 0, 0);
        if (s == after_position && sample_id == after_burst) begin
          track_burst = ~track_burst;
          after_burst = ~after_burst;
        end
      end
    end
    @(negedge clk);
    track_enable = 1'b0;
  endtask

  initial begin
    rst_n = 1'b0;
    acq_start = 1'b0;
    acq_stop = 1'b0;
    burst_samples = '0;
    scale_shift = '0;
    lock_threshold = '0;
    sample_search = 1'b0;
    sample_refine = 1'b0;
    sample_track = 1'b0;
    sample_index = '0;
    sample_burst = 1'b0;
    sample_macro = '0;
    sample_address = '0;
    burst_first = 1'b0;
    burst_last = 1'b0;
    track_enable = 1'b0;
    track_sample = '0;
    track_burst = 1'b0;
    after_sample = '0;
    after_burst = 1'b0;
    lane_valid = 1'b0;
    lane_root = '0;
    lane_energy = '0;
    best_valid = 1'b0;
    best_energy = '0;
    best_root = '0;
    cycle = 0;
    best_cycle = -10;
    expect_strobe = 0;
    expect_measure = 0;
    strobes_seen = 0;
    strobes_expected = 0;
    measures_seen = 0;
    measures_expected = 0;
    check_tracked = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // A: 60 bins, sigma 16; bins saturate, so the exponent steps and ties at 63 test the first maximum
    start_acquisition(60, 16, 300);
    search(4, 37, 0);
    check_bins();
    refine(2, 0);
    track(3, 25, 1'b0);

    // B: 40 bins, sigma 0, winner in bin 0 so the window wraps, and saturated sums tie
    start_acquisition(40, 0, 40000);
    search(2, 0, 8);
    check_bins();
    refine(3, 1);

    // C: the tracked sample at the end of a burst, so u+1 is sample 0 of the next
    start_acquisition(40, 3, 2000);
    search(1, 39, 8);
    check_bins();
    track(2, 159, 1'b1);

    // D: the tracked sample at 0, so u-1 is the last sample of the burst before
    track(2, 0, 1'b1);

    // F: moderate bins, so the halving and the kept root fields show
    start_acquisition(40, 6, 1);
    search(4, -1, 0, 1);
    check_bins();

    // E: a threshold beyond 32 bits after the shift never strobes
    start_acquisition(40, 20, 65535);
    search(1, 12, 8);
    check_bins();
    track(2, 100, 1'b0);

    repeat (50) @(negedge clk);
    check("strobes", strobes_seen, strobes_expected);
    check("measures", measures_seen, measures_expected);
    $display("bin_comb_tb: %0d strobes, %0d measurements, %0d checks", strobes_seen, measures_seen, checks);
    if (errors == 0) $display("bin_comb_tb PASS");
    else $error("bin_comb_tb FAIL, %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #50ms;
    $error("bin_comb_tb FAIL, watchdog");
    $finish;
  end

endmodule
