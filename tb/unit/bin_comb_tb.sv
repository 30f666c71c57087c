// Unit testbench of bin_comb with the memory wrappers
`timescale 1ns/1ps
module bin_comb_tb;

  import isonzo_pkg::*;

  localparam real PERIOD_NS = 12.0;
  localparam int LANES = FREQ_HYPOTHESES;
  localparam int CENTRE = CENTRE_LANE;
  localparam int MAX_BINS = 64;
  localparam int SLOTS = 12;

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
  logic refine_readback;
  logic track_settled;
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
  logic [31:0] comb_memory_rdata;
  logic [31:0] unused_rdata1 [6];

  bin_comb dut (.*);

  // The wrappers' clock gates open on their own chip select, as in the block.
  sram_512x32 u_bins0 (.clk, .rst_n, .test_mode, .clk_en0(bins_cs[0]), .cs0(bins_cs[0]), .we0(bins_we),
                       .wmask0(bins_wmask), .addr0(bins_addr), .wdata0(bins_wdata), .rdata0(bins_rdata[0]),
                       .cs1(1'b0), .clk_en1(1'b0), .addr1(9'd0), .rdata1(unused_rdata1[0]));
  sram_512x32 u_bins1 (.clk, .rst_n, .test_mode, .clk_en0(bins_cs[1]), .cs0(bins_cs[1]), .we0(bins_we),
                       .wmask0(bins_wmask), .addr0(bins_addr), .wdata0(bins_wdata), .rdata0(bins_rdata[1]),
                       .cs1(1'b0), .clk_en1(1'b0), .addr1(9'd0), .rdata1(unused_rdata1[1]));
  sram_512x32 u_bins2 (.clk, .rst_n, .test_mode, .clk_en0(bins_cs[2]), .cs0(bins_cs[2]), .we0(bins_we),
                       .wmask0(bins_wmask), .addr0(bins_addr), .wdata0(bins_wdata), .rdata0(bins_rdata[2]),
                       .cs1(1'b0), .clk_en1(1'b0), .addr1(9'd0), .rdata1(unused_rdata1[2]));
  sram_512x32 u_bins3 (.clk, .rst_n, .test_mode, .clk_en0(bins_cs[3]), .cs0(bins_cs[3]), .we0(bins_we),
                       .wmask0(bins_wmask), .addr0(bins_addr), .wdata0(bins_wdata), .rdata0(bins_rdata[3]),
                       .cs1(1'b0), .clk_en1(1'b0), .addr1(9'd0), .rdata1(unused_rdata1[3]));
  sram_512x32 u_bins4 (.clk, .rst_n, .test_mode, .clk_en0(bins_cs[4]), .cs0(bins_cs[4]), .we0(bins_we),
                       .wmask0(bins_wmask), .addr0(bins_addr), .wdata0(bins_wdata), .rdata0(bins_rdata[4]),
                       .cs1(1'b0), .clk_en1(1'b0), .addr1(9'd0), .rdata1(unused_rdata1[4]));
  sram_512x32 u_comb (.clk, .rst_n, .test_mode, .clk_en0(comb_cs), .cs0(comb_cs), .we0(comb_we), .wmask0(comb_wmask),
                      .addr0(comb_addr), .wdata0(comb_wdata), .rdata0(comb_memory_rdata), .cs1(1'b0), .clk_en1(1'b0),
                      .addr1(9'd0), .rdata1(unused_rdata1[5]));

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
  longint refine_sum [SLOTS][LANES];
  int window_first;
  int model_lane;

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

  // the first slot k of a lane at which 2 (S_0 + ... + S_k) >= S_0 + ... + S_11
  function automatic int median_slot(input int lane);
    longint total;
    longint part;
    total = 0;
    part = 0;
    for (int j = 0; j < SLOTS; j++) total += refine_sum[j][lane];
    for (int j = 0; j < SLOTS; j++) begin
      part += refine_sum[j][lane];
      if (2 * part >= total) return j;
    end
    return SLOTS;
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
  int settled_measures;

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
                         input bit first, input bit last, input bit readback = 0);
    logic [31:0] sample_best;
    logic [1:0] sample_root;
    int word;
    @(negedge clk);
    refine_readback = readback;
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
      refine_readback = 1'b0;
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
      end
    end
  end

  // Tracked energy and locked change only on settled measurements and are 0 after a
  // start. Each edge checks them as the edge before left them, then takes what this
  // edge does.
  longint expected_tracked;
  bit expected_locked;
  int tracked_faults;

  always @(posedge clk) begin
    if (rst_n) begin
      if (tracked_energy !== 16'(expected_tracked) || locked !== expected_locked) begin
        if (tracked_faults == 0) begin
          $display("ERROR tracked_energy %0d and locked %b, expected %0d and %b at %0t", tracked_energy, locked,
                   expected_tracked, expected_locked, $time);
        end
        tracked_faults++;
      end
      if (acq_start) begin
        expected_tracked = 0;
        expected_locked = 0;
      end else if (track_measured && track_settled) begin
        expected_tracked = (expected_measure[1] >> sigma) > 65535 ? 65535 : expected_measure[1] >> sigma;
        expected_locked = expected_tracked >= threshold;
        settled_measures++;
      end
    end
  end

  // u_comb requests, counted by phase, so that a request lost to another shows
  typedef enum int {PHASE_OTHER, PHASE_REFINE, PHASE_READBACK} phase_t;

  phase_t comb_phase;
  int comb_reads [3];
  int comb_writes [3];

  always @(negedge clk) begin
    if (rst_n && comb_cs) begin
      if (comb_we) comb_writes[comb_phase]++;
      else comb_reads[comb_phase]++;
    end
  end

  // Read-back, sampled at each rising edge: 24 reads of the winning lane's sums, slots 0
  // to 11 twice, two cycles apart, the first within 4 cycles of the pulse. A START or
  // ABORT cuts it, and no read may come after the cycle that follows the cut. From
  // MEDIAN_LATENCY cycles after the last read until the settle burst's sample 8,
  // refine_sample must carry the median start.
  localparam int READS = 2 * SLOTS;
  localparam int MEDIAN_LATENCY = 6;

  bit readback_open;
  int pulse_cycle;
  int cut_cycle;
  int reads;
  int last_read;
  int stream_faults;
  int median_expected;
  int median_faults;

  task automatic stream_check(input string name, input longint seen, input longint wanted);
    if (seen != wanted) begin
      if (stream_faults == 0) $display("ERROR read-back %s: %0d, expected %0d at %0t", name, seen, wanted, $time);
      stream_faults++;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (refine_readback) pulse_cycle = cycle;
      if (comb_cs && !comb_we && comb_phase == PHASE_READBACK) begin
        if (reads == 0) begin
          stream_check("first read within 4 cycles of the pulse", cycle > pulse_cycle && cycle <= pulse_cycle + 4, 1);
        end else begin
          stream_check("cycles between reads", cycle - last_read, 2);
        end
        stream_check($sformatf("address of read %0d", reads), comb_addr, (reads % SLOTS) * LANES + model_lane);
        if (cut_cycle >= 0) stream_check("read after the cycle that follows the cut", cycle <= cut_cycle + 1, 1);
        last_read = cycle;
        reads++;
      end
      if (readback_open && cut_cycle < 0 && reads == READS && cycle >= last_read + MEDIAN_LATENCY &&
          refine_sample != 16'(median_expected)) begin
        if (median_faults == 0) begin
          $display("ERROR refine_sample %0d, the median of the sums is sample %0d, %0d cycles after the last read at %0t",
                   refine_sample, median_expected, cycle - last_read, $time);
        end
        median_faults++;
      end
    end
  end

  // Through the read-back comb_rdata carries noise but in the cycle two after each read,
  // where bin_comb takes the word, so that a word taken in any other cycle shows. The
  // wrapper itself would hold the word until its next read.
  logic [2:0] read_history;
  logic rdata_noise;
  logic [31:0] noise_word;

  always @(negedge clk) begin
    read_history = {read_history[1:0], comb_cs & ~comb_we};
    rdata_noise = readback_open & ~read_history[2];
    noise_word = $urandom();
  end

  assign comb_rdata = rdata_noise ? noise_word : comb_memory_rdata;

  task automatic open_read_back();
    comb_phase = PHASE_READBACK;
    comb_reads[PHASE_READBACK] = 0;
    comb_writes[PHASE_READBACK] = 0;
    reads = 0;
    pulse_cycle = -1000;
    cut_cycle = -1;
    median_expected = (window_first + median_slot(model_lane)) % (4 * period);
    readback_open = 1;
  endtask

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

  // Refine bursts over the window around the winner. SATURATE drives every lane of the
  // winning root near 2^32, so all sums saturate and tie. WIDE does the same in the window
  // but for slot WIDE_HOLE, which stays 0. CRAFTED gives lane crafted_lane of the winning
  // root the energies crafted[slot], every other lane less than their largest, and each
  // rival lane that largest at its slot. With sigma 0 and one burst the sums are those
  // energies.
  localparam int SHAPE_RANDOM = 0;
  localparam int SHAPE_SATURATE = 1;
  localparam int SHAPE_WIDE = 2;
  localparam int SHAPE_CRAFTED = 3;
  localparam int WIDE_HOLE = 5;

  longint crafted [SLOTS];
  int crafted_lane;
  int rival_slots [$];
  int rival_lanes [$];
  int best_slot;

  task automatic refine(input int bursts, input int shape);
    int samples;
    int slot;
    int best_lane;
    int root;
    longint largest;
    samples = 4 * period;
    root = model_root[model_winner];
    window_first = (4 * (model_winner - 1) + samples) % samples;
    largest = 0;
    foreach (crafted[j]) if (crafted[j] > largest) largest = crafted[j];
    comb_phase = PHASE_REFINE;
    comb_reads[PHASE_REFINE] = 0;
    comb_writes[PHASE_REFINE] = 0;
    for (int burst = 0; burst < bursts; burst++) begin
      for (int s = 0; s < samples; s++) begin
        random_energies(0);
        slot = (s - window_first + samples) % samples;
        if (shape == SHAPE_SATURATE || (shape == SHAPE_WIDE && slot < 12)) begin
          for (int m = 0; m < LANES; m++) energies[root][m] = 32'hFFFF_FFFF - 32'($urandom_range(1, 0));
        end
        if (shape == SHAPE_WIDE && slot == WIDE_HOLE) begin
          for (int m = 0; m < LANES; m++) energies[root][m] = '0;
        end
        if (shape == SHAPE_CRAFTED && slot < 12) begin
          for (int m = 0; m < LANES; m++) begin
            energies[root][m] = largest == 0 ? 32'd0 : 32'(longint'($urandom()) % largest);
          end
          energies[root][crafted_lane] = 32'(crafted[slot]);
          foreach (rival_slots[k]) if (rival_slots[k] == slot) energies[root][rival_lanes[k]] = 32'(largest);
        end
        if (slot < 12) begin
          for (int m = 0; m < LANES; m++) begin
            if (burst == 0) refine_sum[slot][m] = 0;
            refine_sum[slot][m] = saturate32(refine_sum[slot][m] + (longint'(energies[root][m]) >> sigma));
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
    check("refine_lane", refine_lane, best_lane);
    if (shape == SHAPE_CRAFTED) begin
      check("the crafted lane is the best lane", best_lane, crafted_lane);
      for (int j = 0; j < 12; j++) check($sformatf("crafted sum %0d", j), refine_sum[j][crafted_lane], crafted[j]);
    end
    model_lane = best_lane;

    // the first burst only writes, the later ones read and write each sum
    check("u_comb reads in the refinement", comb_reads[PHASE_REFINE], 12 * LANES * (bursts - 1));
    check("u_comb writes in the refinement", comb_writes[PHASE_REFINE], 12 * LANES * bursts);
    comb_phase = PHASE_OTHER;
  endtask

  // The settle burst up to its sample 8: the winning lane's sums are read back twice from
  // the pulse at sample 4, nothing is written, and at sample 8 refine_sample is the median.
  int readbacks;
  int cuts;

  task automatic settle(input bit burst_id, input string name);
    int slot;
    open_read_back();
    slot = median_slot(model_lane);
    for (int s = 0; s <= 8; s++) begin
      random_energies(0);
      if (s == 8) check({name, ": refine_sample at sample 8"}, refine_sample, median_expected);
      deliver(0, 0, 1, s, burst_id, 0, 0, s == 4);
    end
    readback_open = 0;
    check({name, ": reads in the read-back"}, comb_reads[PHASE_READBACK], READS);
    check({name, ": u_comb writes in the read-back"}, comb_writes[PHASE_READBACK], 0);
    check({name, ": refine_lane after the read-back"}, refine_lane, model_lane);
    comb_phase = PHASE_OTHER;
    readbacks++;
    $display("%s: winner bin %0d, lane %0d, best slot %0d, median slot %0d, start sample %0d of %0d", name,
             model_winner, model_lane, best_slot, slot, median_expected, 4 * period);
  endtask

  // A read-back cut by a START or ABORT that bin_comb sees late cycles after its read
  // number reads - 1, or in the cycle after the pulse with reads 0. It reads nothing
  // after the cycle that follows the cut.
  task automatic cut_read_back(input int reads_before, input bit by_start, input int late);
    int waited;
    open_read_back();
    @(negedge clk);
    refine_readback = 1'b1;
    @(negedge clk);
    refine_readback = 1'b0;
    waited = 0;
    while (reads < reads_before && waited < 8 * SLOTS) begin
      @(negedge clk);
      waited++;
    end
    if (reads < reads_before) begin
      check("reads before a cut", reads, reads_before);
      readback_open = 0;
      comb_phase = PHASE_OTHER;
      return;
    end
    repeat (late) @(negedge clk);
    if (by_start) acq_start = 1'b1;
    else acq_stop = 1'b1;
    cut_cycle = cycle;
    @(negedge clk);
    acq_start = 1'b0;
    acq_stop = 1'b0;
    repeat (4 * SLOTS) @(negedge clk);
    readback_open = 0;
    comb_phase = PHASE_OTHER;
    check($sformatf("reads before the %s and in the cycle after it", by_start ? "START" : "ABORT"),
          reads >= reads_before && reads <= reads_before + late + 1 && reads < READS, 1);
    check("u_comb writes in a cut read-back", comb_writes[PHASE_READBACK], 0);
    cuts++;
  endtask

  // One search burst that makes winner the winning bin, and one refine burst of the
  // crafted sums, at sigma 0
  task automatic crafted_run(input string name, input int winner, input int lane);
    start_acquisition(40, 0, 100);
    search(1, winner, 31);
    check_bins();
    check({name, ": winner bin"}, model_winner, winner);
    crafted_lane = lane;
    refine(1, SHAPE_CRAFTED);
    settle(1'b1, name);
    rival_slots.delete();
    rival_lanes.delete();
  endtask

  // Tracking bursts with a fixed tracked sample u. The burst marks step after each
  // measurement, as the filter's would, and the centre energy of u is put on the
  // threshold in even bursts and one under it in odd ones. track_settled rises after
  // measurement settle_from - 1, as the filter's would after its first update; 0 means
  // settled throughout and -1 never.
  task automatic track(input int bursts, input int u, input bit burst_id, input int settle_from);
    int samples;
    int after_position;
    bit after_next;
    bit on_threshold;
    bit sample_id;
    longint level;
    int measured;
    samples = 4 * period;
    after_position = (u + 1) % samples;
    after_next = u == samples - 1;
    level = longint'(threshold) << sigma;
    measured = 0;
    @(negedge clk);
    track_settled = settle_from == 0;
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
            expect_strobe = on_threshold && track_settled;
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
          measured++;
          if (measured == settle_from) track_settled = 1'b1;
        end
      end
    end
    @(negedge clk);
    track_enable = 1'b0;
    track_settled = 1'b0;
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
    refine_readback = 1'b0;
    track_settled = 1'b0;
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
    settled_measures = 0;
    expected_tracked = 0;
    expected_locked = 0;
    tracked_faults = 0;
    comb_phase = PHASE_OTHER;
    comb_reads = '{default: 0};
    comb_writes = '{default: 0};
    readbacks = 0;
    cuts = 0;
    readback_open = 0;
    read_history = '0;
    pulse_cycle = -1000;
    cut_cycle = -1;
    last_read = -10;
    reads = 0;
    stream_faults = 0;
    median_faults = 0;
    crafted = '{default: 0};
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // A: 60 bins, sigma 16; bins saturate, so the exponent steps and ties at 63 test the
    // first maximum. Measurement 0 is on the threshold but not settled, so it neither
    // strobes nor reports; then a settled one under the threshold and one on it. Two
    // more bursts unsettled again must change nothing.
    start_acquisition(60, 16, 300);
    search(4, 37, 0);
    check_bins();
    refine(2, SHAPE_RANDOM);
    settle(1'b0, "A, random sums");
    track(3, 25, 1'b1, 1);
    track(2, 25, 1'b1, -1);

    // B: 40 bins, sigma 0, winner in bin 0 so the window wraps, and every sum saturates at
    // 2^32 - 1, so lane 0 wins and the median, slot 5, is sample 1. A read-back cut by an
    // ABORT is followed by a whole one, then one cut by a START in its second pass.
    start_acquisition(40, 0, 40000);
    search(2, 0, 8);
    check_bins();
    refine(3, SHAPE_SATURATE);
    settle(1'b1, "B, every sum 2^32 - 1");
    cut_read_back(5, 0, 0);
    settle(1'b1, "B, after a cut");
    cut_read_back(17, 1, 1);

    // a START in the cycle after the pulse
    start_acquisition(40, 0, 40000);
    search(1, 7, 31);
    check_bins();
    refine(1, SHAPE_RANDOM);
    cut_read_back(0, 1, 0);

    // B2: the wrapping window with random sums, then tracking settled after one measurement
    start_acquisition(40, 2, 500);
    search(2, 0, 8);
    check_bins();
    refine(2, SHAPE_RANDOM);
    settle(1'b0, "B2, random sums");
    track(3, 2, 1'b1, 1);

    // W: sums at 2^32 - 1 but one at 0
    start_acquisition(40, 0, 100);
    search(1, 20, 8);
    check_bins();
    refine(2, SHAPE_WIDE);
    settle(1'b1, "W, a hole in the widest sums");

    // Crafted sums. M: a plateau whose median (slot 5) lies before its largest sum
    // (slot 7), with lane 1 as large at slot 9 and lane 4 at slot 7, where lane 3 comes
    // first in the order sample, lane.
    crafted = '{0, 0, 10, 10, 10, 10, 10, 12, 0, 0, 0, 0};
    rival_slots = '{9, 7};
    rival_lanes = '{1, 4};
    crafted_run("M, median inside a plateau", 20, 3);

    // Z: every sum 0, slot 0
    crafted = '{default: 0};
    crafted_run("Z, every sum 0", 11, 0);

    // L0: slot 0 at 2^32 - 1 outweighs the other eleven
    crafted = '{default: 64'h1000_0000};
    crafted[0] = 64'hFFFF_FFFF;
    crafted_run("L0, a large slot 0", 30, 2);

    // L11: slot 11 at 2^32 - 1 after eleven sums of 1, then slot 11 by a sum of 4 against 3
    crafted = '{default: 1};
    crafted[11] = 64'hFFFF_FFFF;
    crafted_run("L11, a large slot 11", 25, 4);
    crafted = '{3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 4};
    crafted_run("L11, slot 11 past half", 25, 1);

    // H: slots 0 to 3 hold exactly half, so the median is slot 3, not slot 9
    crafted = '{1, 0, 0, 4, 0, 0, 0, 0, 0, 5, 0, 0};
    crafted_run("H, exactly half", 16, 4);

    // F: every sum of lane 1 at 2^32 - 1, a total of 36 bits
    crafted = '{default: 64'hFFFF_FFFF};
    crafted_run("F, every sum 2^32 - 1 in lane 1", 5, 1);

    // P1: winner P - 1, the window from 4P - 8 and the median at slot 9, sample 1
    crafted = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 4, 3, 0};
    crafted_run("P1, window across the burst end from bin P - 1", 39, 1);

    // Z0: winner 0, the window from 4P - 4 and the median at slot 4, sample 0
    crafted = '{0, 0, 0, 1, 6, 1, 0, 0, 0, 0, 0, 0};
    crafted_run("Z0, window across the burst end from bin 0", 0, 2);

    // C: the tracked sample at the end of a burst, so u+1 is sample 0 of the next
    start_acquisition(40, 3, 2000);
    search(1, 39, 8);
    check_bins();
    track(2, 159, 1'b1, 0);

    // D: the tracked sample at 0, so u-1 is the last sample of the burst before
    track(2, 0, 1'b1, 0);

    // F: moderate bins, so the halving and the kept root fields show
    start_acquisition(40, 6, 1);
    search(4, -1, 0, 1);
    check_bins();

    // E: a threshold beyond 32 bits after the shift never strobes
    start_acquisition(40, 20, 65535);
    search(1, 12, 8);
    check_bins();
    track(2, 100, 1'b0, 0);

    repeat (50) @(negedge clk);
    check("strobes", strobes_seen, strobes_expected);
    check("measures", measures_seen, measures_expected);
    check("edges with a wrong tracked energy or locked", tracked_faults, 0);
    check("u_comb requests outside the refinement and read-back", comb_reads[PHASE_OTHER] + comb_writes[PHASE_OTHER], 0);
    check("faults in the read-back", stream_faults, 0);
    check("cycles with refine_sample off the median after a read-back", median_faults, 0);
    check("read-backs cut", cuts, 3);
    $display("bin_comb_tb: %0d strobes, %0d measurements (%0d settled), %0d read-backs, %0d cut, %0d checks",
             strobes_seen, measures_seen, settled_measures, readbacks, cuts, checks);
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
