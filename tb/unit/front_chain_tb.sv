// Search front end from the sample pins to the best hypothesis, with its latencies
`timescale 1ns/1ps
module front_chain_tb;

  import front_model_pkg::*;

  localparam real PERIOD_NS = 12.0;
  localparam int PIN_TO_DECIMATED = 5;
  localparam int DECIMATED_TO_LANES = 37;
  localparam int DECIMATED_TO_BEST = 41;
  localparam int MIN_GAP = 21;
  localparam int INPUTS = 1600;

  logic clk = 1'b0;
  logic rst_n;
  logic test_mode;
  logic fe_valid;
  logic [11:0] fe_i;
  logic [11:0] fe_q;
  logic in_valid;
  logic in_odd;
  logic signed [11:0] in_i;
  logic signed [11:0] in_q;
  logic dec_valid;
  logic signed [11:0] dec_i;
  logic signed [11:0] dec_q;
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

  fe_decim u_fe_decim (.*);
  pss_corr u_pss_corr (.*);
  freq_comb u_freq_comb (.*);

  typedef struct {
    longint cycle;
    longint energy;
    int root;
    int lane;
    longint lanes[ROOTS][LANES];
  } result_t;

  result_t expected[$];
  int inputs_i[$];
  int inputs_q[$];
  int samples_i[$];
  int samples_q[$];
  longint cycle = 0;
  longint last_dec_cycle = -1000;
  int errors = 0;
  int results_checked = 0;
  int decimated_seen = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) cycle++;

  // control outputs are known in every cycle after reset
  always @(negedge clk) begin
    if (rst_n && $isunknown({in_valid, in_odd, dec_valid, seg_valid, seg_root, lane_valid, lane_root,
                             best_valid, best_energy, best_root, best_lane}))
      fail("control output unknown");
  end

  always @(negedge clk) begin
    result_t e;
    if (dec_valid) begin
      decimated_seen++;
      if (cycle - last_dec_cycle < 2 * MIN_GAP) fail("decimated samples closer than 42 cycles");
      last_dec_cycle = cycle;
      // only this sample's result may be pending
      if (expected.size() > 1) fail("dec_valid before the previous sample's best_valid");
    end
    if (lane_valid) begin
      if (expected.size() == 0) begin
        fail("lane_valid without a sample");
      end else begin
        int r;
        r = int'(lane_root);
        if (cycle != expected[0].cycle - DECIMATED_TO_BEST + DECIMATED_TO_LANES + r)
          fail($sformatf("lane_valid of root %0d at the wrong cycle", r));
        for (int m = 0; m < LANES; m++)
          if (lane_energy[m] !== 32'(expected[0].lanes[r][m]))
            fail($sformatf("root %0d lane %0d: %0d, expected %0d", r, m, lane_energy[m],
                           expected[0].lanes[r][m]));
      end
    end
    if (best_valid) begin
      if (expected.size() == 0 || expected[0].cycle != cycle) begin
        fail("best_valid at the wrong cycle");
      end else begin
        e = expected.pop_front();
        if (best_energy !== 32'(e.energy) || best_root !== 2'(e.root) || best_lane !== 3'(e.lane))
          fail($sformatf("best %0d root %0d lane %0d, expected %0d root %0d lane %0d",
                         best_energy, best_root, best_lane, e.energy, e.root, e.lane));
        results_checked++;
      end
    end else if (expected.size() != 0 && expected[0].cycle < cycle) begin
      fail("best_valid missing");
      void'(expected.pop_front());
    end
  end

  // one input at the pins; an odd one completes a decimated sample
  task automatic send(input int value_i, input int value_q, input int gap);
    result_t e;
    int n;
    int t;
    int sums_i[SEGMENTS];
    int sums_q[SEGMENTS];
    n = inputs_i.size();
    inputs_i.push_back(value_i);
    inputs_q.push_back(value_q);
    if (n % 2 == 1) begin
      samples_i.push_back(decimate(inputs_i, n));
      samples_q.push_back(decimate(inputs_q, n));
      t = samples_i.size() - 1;
      e.cycle = cycle + PIN_TO_DECIMATED + DECIMATED_TO_BEST;
      e.energy = -1;
      for (int r = 0; r < ROOTS; r++) begin
        for (int k = 0; k < SEGMENTS; k++) segment_sum(samples_i, samples_q, t, r, k, sums_i[k], sums_q[k]);
        for (int m = 0; m < LANES; m++) begin
          e.lanes[r][m] = hypothesis_energy(sums_i, sums_q, m);
          if (e.lanes[r][m] > e.energy) begin
            e.energy = e.lanes[r][m];
            e.root = r;
            e.lane = m;
          end
        end
      end
      expected.push_back(e);
    end
    fe_valid = 1'b1;
    fe_i = 12'(value_i);
    fe_q = 12'(value_q);
    @(negedge clk);
    fe_valid = 1'b0;
    for (int c = 1; c < gap; c++) begin
      fe_i = 12'($urandom);
      fe_q = 12'($urandom);
      @(negedge clk);
    end
  endtask

  // random inputs, then the reference of root 1, each phase held for two inputs, with
  // noise and a quarter turn every 40 samples
  initial begin
    int value_i;
    int value_q;
    int q;
    int position;
    test_mode = 1'b0;
    fe_valid = 1'b0;
    fe_i = '0;
    fe_q = '0;
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int n = 0; n < INPUTS; n++) begin
      if (n < INPUTS / 2) begin
        value_i = $urandom_range(0, 4095) - 2048;
        value_q = $urandom_range(0, 4095) - 2048;
      end else begin
        position = (n / 2) % 128;
        q = reference_phase(1, position);
        turn(1800, 0, q + position / 40, value_i, value_q);
        value_i += $urandom_range(0, 400) - 200;
        value_q += $urandom_range(0, 400) - 200;
      end
      send(value_i, value_q, ($urandom_range(0, 1) == 0) ? MIN_GAP : $urandom_range(MIN_GAP, MIN_GAP + 4));
    end
    repeat (PIN_TO_DECIMATED + DECIMATED_TO_BEST + 5) @(negedge clk);
    if (expected.size() != 0) fail("results left unseen");
    $display("%0d decimated samples, %0d best results checked; fe_valid to dec_valid %0d, dec_valid to best_valid %0d cycles",
             decimated_seen, results_checked, PIN_TO_DECIMATED, DECIMATED_TO_BEST);
    if (results_checked != INPUTS / 2) fail("not every sample gave a result");
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "front_chain_tb failed");
    end
  end

endmodule
