// Unit testbench of sync_2ff and reset_sync
`timescale 1ns/1ps
module sync_2ff_tb;

  localparam real PERIOD_NS = 12.0;

  logic clk = 1'b0;
  logic rst_n;
  logic [3:0] d;
  logic [3:0] q;
  logic rst_n_in;
  logic test_mode;
  logic rst_n_out;
  logic [3:0] history [2];
  int errors = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  sync_2ff #(.WIDTH(4)) dut (.clk, .rst_n, .d, .q);
  reset_sync reset_dut (.clk, .rst_n_in, .test_mode, .rst_n_out);

  task automatic expect_value(string name, logic seen, logic wanted);
    if (seen !== wanted) begin
      errors++;
      $display("ERROR %s at %0t: %b, expected %b", name, $time, seen, wanted);
    end
  endtask

  initial begin
    rst_n = 0;
    d = 4'hf;
    rst_n_in = 0;
    test_mode = 0;
    repeat (3) @(posedge clk);
    #1;
    expect_value("q in reset", |q, 1'b0);
    expect_value("reset out in reset", rst_n_out, 1'b0);

    // data passes after two edges
    rst_n = 1;
    history = '{default: 4'h0};
    for (int n = 0; n < 200; n++) begin
      @(posedge clk);
      #1;
      history[1] = history[0];
      history[0] = d;
      expect_value("q", q == history[1], 1'b1);
      d = 4'($urandom);
    end

    // asynchronous assertion of the synchronizer reset
    #3;
    rst_n = 0;
    #0.1;
    expect_value("q cleared at once", |q, 1'b0);
    rst_n = 1;

    // reset release after two edges, assertion at once
    @(negedge clk);
    rst_n_in = 1;
    @(posedge clk);
    #1;
    expect_value("reset out after one edge", rst_n_out, 1'b0);
    @(posedge clk);
    #1;
    expect_value("reset out after two edges", rst_n_out, 1'b1);
    #2;
    rst_n_in = 0;
    #0.1;
    expect_value("reset out asserted at once", rst_n_out, 1'b0);

    // test_mode bypass
    test_mode = 1;
    @(posedge clk);
    #2;
    rst_n_in = 1;
    #0.1;
    expect_value("bypass release", rst_n_out, 1'b1);
    rst_n_in = 0;
    #0.1;
    expect_value("bypass assertion", rst_n_out, 1'b0);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
