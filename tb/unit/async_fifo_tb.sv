// Unit testbench of async_fifo in both directions between the two clock periods
`timescale 1ns/1ps
module async_fifo_tb;

  localparam int WORDS = 3000;

  logic slow_clk = 1'b0;
  logic fast_clk = 1'b0;
  logic rst_n = 1'b0;
  logic running = 1'b0;
  logic clear = 1'b1;
  int   errors = 0;

  always #10.0 slow_clk = ~slow_clk;

  initial begin
    #3.7;
    forever #6.0 fast_clk = ~fast_clk;
  end

  // slow to fast
  logic        up_write;
  logic [31:0] up_data;
  logic [3:0]  up_free;
  logic        up_read;
  logic        up_valid;
  logic [31:0] up_word;

  async_fifo #(.WIDTH(32), .ADDRESS_BITS(3)) up_fifo (
    .test_mode (1'b0),
    .write_clk (slow_clk), .write_rst_n (rst_n), .write_running (running), .write_clear (clear),
    .write_enable (up_write), .write_data (up_data), .write_free (up_free),
    .read_clk (fast_clk), .read_rst_n (rst_n), .read_running (running), .read_clear (clear),
    .read_enable (up_read), .read_valid (up_valid), .read_data (up_word)
  );

  // fast to slow
  logic        down_write;
  logic [31:0] down_data;
  logic [3:0]  down_free;
  logic        down_read;
  logic        down_valid;
  logic [31:0] down_word;

  // the report FIFO's build, a clock gate a word
  async_fifo #(.WIDTH(32), .ADDRESS_BITS(3), .GATE_STORAGE(1'b1)) down_fifo (
    .test_mode (1'b0),
    .write_clk (fast_clk), .write_rst_n (rst_n), .write_running (running), .write_clear (clear),
    .write_enable (down_write), .write_data (down_data), .write_free (down_free),
    .read_clk (slow_clk), .read_rst_n (rst_n), .read_running (running), .read_clear (clear),
    .read_enable (down_read), .read_valid (down_valid), .read_data (down_word)
  );

  // writers and readers: random rates, a counting data pattern
  int up_sent = 0;
  int up_taken = 0;
  int down_sent = 0;
  int down_taken = 0;
  int up_most = 0;
  int down_most = 0;

  always @(posedge slow_clk) begin
    if (up_write) up_sent <= up_sent + 1;
    if (down_read) begin
      if (down_word !== 32'(down_taken) * 32'd2654435761) begin
        errors++;
        if (errors < 10) $display("ERROR fast to slow word %0d: %h", down_taken, down_word);
      end
      down_taken <= down_taken + 1;
    end
    if (up_free > 4'd8) begin
      errors++;
      $display("ERROR write side sees %0d free places", up_free);
    end
    if (8 - up_free > up_most) up_most <= 8 - up_free;
  end

  always @(posedge fast_clk) begin
    if (down_write) down_sent <= down_sent + 1;
    if (up_read) begin
      if (up_word !== 32'(up_taken) * 32'd2654435761) begin
        errors++;
        if (errors < 10) $display("ERROR slow to fast word %0d: %h", up_taken, up_word);
      end
      up_taken <= up_taken + 1;
    end
    if (down_free > 4'd8) begin
      errors++;
      $display("ERROR write side sees %0d free places", down_free);
    end
    if (8 - down_free > down_most) down_most <= 8 - down_free;
  end

  initial begin
    up_write = 0;
    up_read = 0;
    down_write = 0;
    down_read = 0;
    up_data = '0;
    down_data = '0;
    forever begin
      @(posedge slow_clk);
      #1;
      up_write = running && up_free != 0 && up_sent < WORDS && ($urandom % 4 != 0);
      up_data = 32'(up_sent) * 32'd2654435761;
      down_read = down_valid && ($urandom % 3 != 0);
    end
  end

  initial begin
    forever begin
      @(posedge fast_clk);
      #1;
      down_write = running && down_free != 0 && down_sent < WORDS && ($urandom % 2 == 0);
      down_data = 32'(down_sent) * 32'd2654435761;
      up_read = up_valid && ($urandom % 5 != 0);
    end
  end

  initial begin
    // pointers start unknown and are cleared while stopped
    repeat (4) @(posedge slow_clk);
    rst_n = 1'b1;
    repeat (4) @(posedge slow_clk);
    #1;
    clear = 1'b0;
    repeat (4) @(posedge slow_clk);
    #1;
    running = 1'b1;
    if (up_valid || down_valid) begin
      errors++;
      $display("ERROR FIFO not empty after the clear");
    end
    fork
      wait (up_taken == WORDS && down_taken == WORDS);
      #(WORDS * 100.0);
    join_any
    repeat (10) @(posedge slow_clk);
    if (up_taken != WORDS || down_taken != WORDS) begin
      errors++;
      $display("ERROR %0d and %0d of %0d words arrived", up_taken, down_taken, WORDS);
    end
    if (up_valid || down_valid) begin
      errors++;
      $display("ERROR FIFO not empty at the end");
    end
    $display("%0d words each way, most held %0d and %0d", WORDS, up_most, down_most);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
