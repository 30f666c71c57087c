// Unit testbench of pss_corr against the segment sum formula
`timescale 1ns/1ps
module pss_corr_tb;

  import front_model_pkg::*;

  localparam real PERIOD_NS = 12.0;
  localparam int LATENCY = 32;
  localparam int MIN_GAP = 42;
  localparam int SAMPLES_PER_PHASE = 400;

  logic clk = 1'b0;
  logic rst_n;
  logic test_mode;
  logic dec_valid;
  logic signed [11:0] dec_i;
  logic signed [11:0] dec_q;
  logic seg_valid;
  logic [1:0] seg_root;
  logic [3:0][16:0] seg_i;
  logic [3:0][16:0] seg_q;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  pss_corr dut (.*);

  typedef struct {
    longint cycle;
    int root;
    int sum_i[SEGMENTS];
    int sum_q[SEGMENTS];
  } event_t;

  event_t expected[$];
  int samples_i[$];
  int samples_q[$];
  longint cycle = 0;
  int errors = 0;
  int roots_checked = 0;
  int largest = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) cycle++;

  always @(negedge clk) begin
    event_t e;
    if (rst_n) begin
      if (seg_valid) begin
        if (expected.size() == 0 || expected[0].cycle != cycle) begin
          fail("seg_valid without a sample");
        end else begin
          e = expected.pop_front();
          if (seg_root !== 2'(e.root)) fail($sformatf("seg_root %0d, expected %0d", seg_root, e.root));
          for (int k = 0; k < SEGMENTS; k++) begin
            if (seg_i[k] !== 17'(e.sum_i[k]) || seg_q[k] !== 17'(e.sum_q[k]))
              fail($sformatf("root %0d segment %0d: %0d/%0d, expected %0d/%0d", e.root, k,
                             signed17(seg_i[k]), signed17(seg_q[k]), e.sum_i[k], e.sum_q[k]));
          end
          roots_checked++;
        end
      end else if (expected.size() != 0 && expected[0].cycle <= cycle) begin
        fail("seg_valid missing");
        void'(expected.pop_front());
      end
    end
  end

  function automatic int pick_value(input int mode);
    int r;
    r = $urandom_range(0, 99);
    case (mode)
      0: return $urandom_range(0, 4094) - 2047;
      1: return 2047;
      2: return -2047;
      default: begin
        if (r < 40) return 2047;
        if (r < 80) return -2047;
        return $urandom_range(0, 4094) - 2047;
      end
    endcase
  endfunction

  task automatic send(input int value_i, input int value_q, input int gap);
    event_t e;
    int t;
    t = samples_i.size();
    samples_i.push_back(value_i);
    samples_q.push_back(value_q);
    for (int r = 0; r < ROOTS; r++) begin
      e.cycle = cycle + LATENCY + r;
      e.root = r;
      for (int k = 0; k < SEGMENTS; k++) begin
        segment_sum(samples_i, samples_q, t, r, k, e.sum_i[k], e.sum_q[k]);
        if (e.sum_i[k] > largest) largest = e.sum_i[k];
        if (-e.sum_i[k] > largest) largest = -e.sum_i[k];
      end
      expected.push_back(e);
    end
    dec_valid = 1'b1;
    dec_i = 12'(value_i);
    dec_q = 12'(value_q);
    @(negedge clk);
    dec_valid = 1'b0;
    for (int c = 1; c < gap; c++) begin
      dec_i = 12'($urandom);
      dec_q = 12'($urandom);
      @(negedge clk);
    end
  endtask

  // Mode 4 sends each root's reference at full scale, so that whole windows match it.
  task automatic run_phase(input int mode, input int count);
    int gap;
    int t;
    int value_i;
    int value_q;
    for (int c = 0; c < count; c++) begin
      gap = ($urandom_range(0, 2) == 0) ? MIN_GAP : $urandom_range(MIN_GAP, MIN_GAP + 8);
      if (mode == 4) begin
        t = samples_i.size();
        turn(((t / 384) % 2 == 0) ? 2047 : -2047, 0, reference_phase((t / 128) % 3, t % 128),
             value_i, value_q);
      end else begin
        value_i = pick_value(mode);
        value_q = pick_value(mode);
      end
      send(value_i, value_q, gap);
    end
  endtask

  task automatic core_reset(input int length);
    rst_n = 1'b0;
    samples_i = {};
    samples_q = {};
    expected = {};
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    test_mode = 1'b0;
    dec_valid = 1'b0;
    dec_i = '0;
    dec_q = '0;
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // the window fills from reset, then uniform and full-scale samples
    run_phase(0, SAMPLES_PER_PHASE);
    run_phase(1, 200);
    run_phase(2, 200);
    run_phase(3, SAMPLES_PER_PHASE);
    run_phase(4, 800);

    // a reset in mid-correlation empties the window
    send(2047, -2047, 10);
    core_reset(40);
    run_phase(3, 200);

    repeat (LATENCY + 10) @(negedge clk);
    if (expected.size() != 0) fail("sums left unseen");
    $display("%0d root outputs checked, largest |S| %0d", roots_checked, largest);
    if (roots_checked < 3 * SAMPLES_PER_PHASE || largest != 32 * 2047)
      fail("too few outputs or no sum near full scale");
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "pss_corr_tb failed");
    end
  end

endmodule
