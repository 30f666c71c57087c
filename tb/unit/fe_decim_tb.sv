// Unit testbench of fe_decim against the decimation formula
`timescale 1ns/1ps
module fe_decim_tb;

  import front_model_pkg::*;

  localparam real PERIOD_NS = 12.0;
  localparam int PIN_TO_INPUT = 1;
  localparam int PIN_TO_DECIMATED = 5;
  localparam int INPUTS_PER_PHASE = 1200;
  localparam int MIN_GAP = 21;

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

  always #(PERIOD_NS / 2.0) clk = ~clk;

  fe_decim dut (.*);

  // expected events, by the cycle in which they must be seen
  typedef struct {
    longint cycle;
    int value_i;
    int value_q;
    bit odd;
  } event_t;

  event_t expect_input[$];
  event_t expect_output[$];
  int history_i[$];
  int history_q[$];
  longint cycle = 0;
  int errors = 0;
  int inputs_checked = 0;
  int outputs_checked = 0;
  int high_limit = 0;
  int low_limit = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) cycle++;

  // monitor, between the edges
  always @(negedge clk) begin
    event_t e;
    if (rst_n) begin
      if (in_valid) begin
        if (expect_input.size() == 0 || expect_input[0].cycle != cycle) begin
          fail("in_valid without an input");
        end else begin
          e = expect_input.pop_front();
          if (in_i !== 12'(e.value_i) || in_q !== 12'(e.value_q) || in_odd !== e.odd)
            fail($sformatf("input %0d/%0d odd %0b seen as %0d/%0d odd %0b",
                           e.value_i, e.value_q, e.odd, in_i, in_q, in_odd));
          inputs_checked++;
        end
      end else if (expect_input.size() != 0 && expect_input[0].cycle <= cycle) begin
        fail("in_valid missing");
        void'(expect_input.pop_front());
      end
      if (dec_valid) begin
        if (expect_output.size() == 0 || expect_output[0].cycle != cycle) begin
          fail("dec_valid without an odd input");
        end else begin
          e = expect_output.pop_front();
          if (dec_i !== 12'(e.value_i) || dec_q !== 12'(e.value_q))
            fail($sformatf("decimated %0d/%0d expected %0d/%0d", dec_i, dec_q, e.value_i, e.value_q));
          outputs_checked++;
        end
      end else if (expect_output.size() != 0 && expect_output[0].cycle <= cycle) begin
        fail("dec_valid missing");
        void'(expect_output.pop_front());
      end
    end
  end

  // stimulus values: uniform, mostly extremes, or full scale of random sign
  function automatic int pick_value(input int mode);
    int r;
    r = $urandom_range(0, 99);
    case (mode)
      0: return $urandom_range(0, 4095) - 2048;
      1: begin
        if (r < 30) return 2047;
        if (r < 60) return -2047;
        if (r < 75) return -2048;
        if (r < 85) return 0;
        return $urandom_range(0, 4095) - 2048;
      end
      default: begin
        if (r < 10) return -2048;
        return (r % 2 == 0) ? 2047 : -2047;
      end
    endcase
  endfunction

  task automatic send(input int value_i, input int value_q, input int gap);
    int n;
    event_t e;
    n = history_i.size();
    history_i.push_back(value_i);
    history_q.push_back(value_q);
    fe_valid = 1'b1;
    fe_i = 12'(value_i);
    fe_q = 12'(value_q);
    e.cycle = cycle + PIN_TO_INPUT;
    e.value_i = value_i;
    e.value_q = value_q;
    e.odd = n % 2 == 1;
    expect_input.push_back(e);
    if (e.odd) begin
      if (filter_unlimited(history_i, n) > 2047 || filter_unlimited(history_q, n) > 2047) high_limit++;
      if (filter_unlimited(history_i, n) < -2047 || filter_unlimited(history_q, n) < -2047) low_limit++;
      e.cycle = cycle + PIN_TO_DECIMATED;
      e.value_i = decimate(history_i, n);
      e.value_q = decimate(history_q, n);
      expect_output.push_back(e);
    end
    @(negedge clk);
    // the pins carry noise between samples
    fe_valid = 1'b0;
    for (int c = 1; c < gap; c++) begin
      fe_i = 12'($urandom);
      fe_q = 12'($urandom);
      @(negedge clk);
    end
  endtask

  task automatic run_phase(input int mode, input int count);
    int gap;
    for (int c = 0; c < count; c++) begin
      gap = ($urandom_range(0, 3) == 0) ? MIN_GAP : $urandom_range(MIN_GAP, MIN_GAP + 6);
      send(pick_value(mode), pick_value(mode), gap);
    end
  endtask

  task automatic core_reset(input int length);
    rst_n = 1'b0;
    fe_valid = 1'b1;
    history_i = {};
    history_q = {};
    expect_input = {};
    expect_output = {};
    repeat (length) @(negedge clk);
    fe_valid = 1'b0;
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  initial begin
    test_mode = 1'b0;
    fe_valid = 1'b0;
    fe_i = '0;
    fe_q = '0;
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    run_phase(0, INPUTS_PER_PHASE);
    run_phase(1, INPUTS_PER_PHASE);
    run_phase(2, INPUTS_PER_PHASE);

    // a reset in mid-stream restarts the numbering and clears the taps
    send(1000, -1000, 5);
    core_reset(40);
    run_phase(1, INPUTS_PER_PHASE / 2);

    repeat (20) @(negedge clk);
    if (expect_input.size() != 0 || expect_output.size() != 0) fail("events left unseen");
    $display("%0d inputs, %0d decimated outputs checked, %0d limited at +2047, %0d at -2047",
             inputs_checked, outputs_checked, high_limit, low_limit);
    if (outputs_checked < INPUTS_PER_PHASE || high_limit == 0 || low_limit == 0)
      fail("too few outputs or no saturation seen");
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "fe_decim_tb failed");
    end
  end

endmodule
