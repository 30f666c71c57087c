// Unit testbench of freq_comb against the lane energy formula and the tie order
`timescale 1ns/1ps
module freq_comb_tb;

  import front_model_pkg::*;

  localparam real PERIOD_NS = 12.0;
  localparam int LANE_LATENCY = 5;
  localparam int BEST_LATENCY = 7;
  localparam int MIN_GAP = 42;
  localparam int SAMPLES_PER_PHASE = 300;

  logic clk = 1'b0;
  logic rst_n;
  logic test_mode;
  logic seg_valid;
  logic [1:0] seg_root;
  logic [3:0][16:0] seg_i;
  logic [3:0][16:0] seg_q;
  logic lane_valid;
  logic [1:0] lane_root;
  logic [LANES-1:0][31:0] lane_energy;
  logic best_valid;
  logic [31:0] best_energy;
  logic [1:0] best_root;
  logic [2:0] best_lane;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  freq_comb dut (.*);

  typedef struct {
    longint cycle;
    int root;
    longint energy[LANES];
  } lane_event_t;

  typedef struct {
    longint cycle;
    longint energy;
    int root;
    int lane;
  } best_event_t;

  lane_event_t expected_lanes[$];
  best_event_t expected_best[$];
  longint cycle = 0;
  int errors = 0;
  int lanes_checked = 0;
  int best_checked = 0;
  int ties = 0;
  int wins [ROOTS][LANES];
  longint largest = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) cycle++;

  always @(negedge clk) begin
    lane_event_t l;
    best_event_t b;
    if (rst_n) begin
      if (lane_valid) begin
        if (expected_lanes.size() == 0 || expected_lanes[0].cycle != cycle) begin
          fail("lane_valid without a root");
        end else begin
          l = expected_lanes.pop_front();
          if (lane_root !== 2'(l.root)) fail($sformatf("lane_root %0d, expected %0d", lane_root, l.root));
          for (int m = 0; m < LANES; m++) begin
            if (lane_energy[m] !== 32'(l.energy[m]))
              fail($sformatf("root %0d lane %0d: energy %0d, expected %0d", l.root, m,
                             lane_energy[m], l.energy[m]));
          end
          lanes_checked++;
        end
      end else if (expected_lanes.size() != 0 && expected_lanes[0].cycle <= cycle) begin
        fail("lane_valid missing");
        void'(expected_lanes.pop_front());
      end
      if (best_valid) begin
        if (expected_best.size() == 0 || expected_best[0].cycle != cycle) begin
          fail("best_valid without a sample");
        end else begin
          b = expected_best.pop_front();
          if (best_energy !== 32'(b.energy) || best_root !== 2'(b.root) || best_lane !== 3'(b.lane))
            fail($sformatf("best %0d root %0d lane %0d, expected %0d root %0d lane %0d",
                           best_energy, best_root, best_lane, b.energy, b.root, b.lane));
          best_checked++;
        end
      end else if (expected_best.size() != 0 && expected_best[0].cycle <= cycle) begin
        fail("best_valid missing");
        void'(expected_best.pop_front());
      end
    end
  end

  // segment sums: full 17-bit range, the correlator's range, small values full of ties,
  // equal roots, or a tone on one lane
  function automatic int pick_sum(input int mode);
    int r;
    r = $urandom_range(0, 99);
    case (mode)
      0: return $urandom_range(0, 131071) - 65536;
      1: begin
        if (r < 20) return 65504;
        if (r < 40) return -65504;
        if (r < 45) return -65536;
        if (r < 50) return 65535;
        return $urandom_range(0, 131008) - 65504;
      end
      default: return $urandom_range(0, 6) - 3;
    endcase
  endfunction

  task automatic send(input int sums_i[ROOTS][SEGMENTS], input int sums_q[ROOTS][SEGMENTS], input int gap);
    lane_event_t l;
    best_event_t b;
    int hits;
    b.energy = -1;
    for (int r = 0; r < ROOTS; r++) begin
      l.cycle = cycle + LANE_LATENCY + r;
      l.root = r;
      for (int m = 0; m < LANES; m++) begin
        l.energy[m] = hypothesis_energy(sums_i[r], sums_q[r], m);
        if (l.energy[m] > largest) largest = l.energy[m];
        if (l.energy[m] > b.energy) begin
          b.energy = l.energy[m];
          b.root = r;
          b.lane = m;
        end
      end
      expected_lanes.push_back(l);
    end
    hits = 0;
    for (int r = 0; r < ROOTS; r++)
      for (int m = 0; m < LANES; m++)
        if (hypothesis_energy(sums_i[r], sums_q[r], m) == b.energy) hits++;
    if (hits > 1) ties++;
    wins[b.root][b.lane]++;
    b.cycle = cycle + ROOTS - 1 + BEST_LATENCY;
    expected_best.push_back(b);

    for (int r = 0; r < ROOTS; r++) begin
      seg_valid = 1'b1;
      seg_root = 2'(r);
      for (int k = 0; k < SEGMENTS; k++) begin
        seg_i[k] = 17'(sums_i[r][k]);
        seg_q[k] = 17'(sums_q[r][k]);
      end
      @(negedge clk);
    end
    seg_valid = 1'b0;
    for (int c = ROOTS; c < gap; c++) begin
      seg_root = 2'($urandom);
      for (int k = 0; k < SEGMENTS; k++) begin
        seg_i[k] = 17'($urandom);
        seg_q[k] = 17'($urandom);
      end
      @(negedge clk);
    end
  endtask

  // Mode 3 copies root 0 to the others, mode 4 puts a tone on one root and lane.
  task automatic run_phase(input int mode, input int count);
    int sums_i[ROOTS][SEGMENTS];
    int sums_q[ROOTS][SEGMENTS];
    int gap;
    int root;
    int offset;
    int amplitude;
    for (int c = 0; c < count; c++) begin
      gap = ($urandom_range(0, 2) == 0) ? MIN_GAP : $urandom_range(MIN_GAP, MIN_GAP + 8);
      for (int r = 0; r < ROOTS; r++)
        for (int k = 0; k < SEGMENTS; k++) begin
          sums_i[r][k] = pick_sum(mode == 4 ? 2 : mode == 3 ? 1 : mode);
          sums_q[r][k] = pick_sum(mode == 4 ? 2 : mode == 3 ? 1 : mode);
          if (mode == 3 && r > 0) begin
            sums_i[r][k] = sums_i[0][k];
            sums_q[r][k] = sums_q[0][k];
          end
        end
      if (mode == 4) begin
        root = $urandom_range(0, ROOTS - 1);
        offset = $urandom_range(0, LANES - 1) - (LANES - 1) / 2;
        amplitude = $urandom_range(1000, 46000);
        for (int k = 0; k < SEGMENTS; k++)
          rotate(amplitude, 0, offset * k, sums_i[root][k], sums_q[root][k]);
      end
      send(sums_i, sums_q, gap);
    end
  endtask

  initial begin
    int lanes_won;
    test_mode = 1'b0;
    seg_valid = 1'b0;
    seg_root = '0;
    seg_i = '0;
    seg_q = '0;
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    run_phase(0, SAMPLES_PER_PHASE);
    run_phase(1, SAMPLES_PER_PHASE);
    run_phase(2, SAMPLES_PER_PHASE);
    run_phase(3, SAMPLES_PER_PHASE);
    run_phase(4, SAMPLES_PER_PHASE);

    repeat (20) @(negedge clk);
    if (expected_lanes.size() != 0 || expected_best.size() != 0) fail("results left unseen");
    lanes_won = 0;
    for (int r = 0; r < ROOTS; r++)
      for (int m = 0; m < LANES; m++)
        if (wins[r][m] > 0) lanes_won++;
    $display("%0d lanes, %0d best results checked with %0d lanes, %0d ties, %0d of %0d hypotheses won, largest energy %0d",
             lanes_checked, best_checked, LANES, ties, lanes_won, ROOTS * LANES, largest);
    if (best_checked < 5 * SAMPLES_PER_PHASE || ties < 50 || lanes_won != ROOTS * LANES)
      fail("too few results, ties or winning hypotheses");
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "freq_comb_tb failed");
    end
  end

endmodule
