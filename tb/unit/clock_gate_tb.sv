// Unit testbench of clock_gate with the cell model
`timescale 1ns/1ps
module clock_gate_tb;

  localparam real PERIOD_NS = 12.0;
  localparam int CYCLES = 2000;

  logic clk = 1'b0;
  logic enable;
  logic test_mode;
  logic gated_clk;
  logic [15:0] count;
  logic [15:0] captured;
  logic [15:0] shadow;
  int errors = 0;
  int gated_edges = 0;
  realtime last_clk_rise;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  clock_gate dut (.clk, .enable, .test_mode, .gated_clk);

  // free-running source and gated capture
  always_ff @(posedge clk) begin
    count <= count + 16'd1;
  end

  always_ff @(posedge gated_clk) begin
    captured <= count;
  end

  always @(posedge clk) last_clk_rise = $realtime;

  // every gated edge is a clock edge
  always @(posedge gated_clk) begin
    gated_edges++;
    if ($realtime != last_clk_rise) begin
      errors++;
      if (errors < 10) $display("ERROR gated edge at %0t away from a clock edge", $realtime);
    end
  end

  initial begin
    logic open;
    count = 0;
    captured = 0;
    shadow = 0;
    enable = 0;
    test_mode = 0;
    @(negedge clk);
    for (int n = 0; n < CYCLES; n++) begin
      // enable from a flop, test_mode held for a while
      @(posedge clk);
      open = enable | test_mode;
      if (open) shadow = count;
      #1;
      if (captured !== shadow) begin
        errors++;
        if (errors < 10) $display("ERROR cycle %0d: captured %h, expected %h", n, captured, shadow);
      end
      enable = 1'($urandom % 3 == 0);
      if (n % 200 == 100) test_mode = ~test_mode;
    end
    $display("%0d gated edges in %0d cycles", gated_edges, CYCLES);
    if (errors == 0 && gated_edges > CYCLES / 4 && gated_edges < CYCLES) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
