// Unit testbench of sram_512x32 and sram_256x32 against a reference array
`timescale 1ns/1ps
module sram_512x32_tb;

  localparam real PERIOD_NS = 12.0;
  localparam int OPERATIONS = 4000;

  logic clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  int errors = 0;

  // wide memory, port 1 idle
  logic        cs0;
  logic        we0;
  logic [3:0]  wmask0;
  logic [8:0]  addr0;
  logic [31:0] wdata0;
  logic [31:0] rdata0;
  logic        cs1;
  logic [8:0]  addr1;
  logic [31:0] rdata1;

  sram_512x32 #(.USE_PORT1(1'b0)) dut (
    .clk, .cs0, .we0, .wmask0, .addr0, .wdata0, .rdata0, .cs1, .addr1, .rdata1
  );

  // small memory, both ports
  logic        small_cs0;
  logic        small_we0;
  logic [3:0]  small_wmask0;
  logic [7:0]  small_addr0;
  logic [31:0] small_wdata0;
  logic [31:0] small_rdata0;
  logic        small_cs1;
  logic [7:0]  small_addr1;
  logic [31:0] small_rdata1;

  sram_256x32 #(.USE_PORT1(1'b1)) small_dut (
    .clk,
    .cs0(small_cs0), .we0(small_we0), .wmask0(small_wmask0), .addr0(small_addr0),
    .wdata0(small_wdata0), .rdata0(small_rdata0),
    .cs1(small_cs1), .addr1(small_addr1), .rdata1(small_rdata1)
  );

  // reference contents and expected read data, two cycles deep
  logic [31:0] reference [512];
  logic [31:0] small_reference [256];
  logic [31:0] expect0 [3];
  logic [31:0] expect_small0 [3];
  logic [31:0] expect_small1 [3];

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] mask);
    for (int b = 0; b < 4; b++) begin
      if (mask[b]) old[8*b +: 8] = data[8*b +: 8];
    end
    return old;
  endfunction

  task automatic check(string name, logic [31:0] seen, logic [31:0] wanted);
    if (seen !== wanted) begin
      errors++;
      if (errors < 10) $display("ERROR %s at %0t: read %h, expected %h", name, $time, seen, wanted);
    end
  endtask

  initial begin
    automatic int reads = 0;
    cs0 = 0; we0 = 0; wmask0 = 0; addr0 = 0; wdata0 = 0; cs1 = 0; addr1 = 0;
    small_cs0 = 0; small_we0 = 0; small_wmask0 = 0; small_addr0 = 0; small_wdata0 = 0;
    small_cs1 = 0; small_addr1 = 0;

    // fill both memories
    for (int a = 0; a < 512; a++) begin
      @(posedge clk);
      #1;
      cs0 = 1; we0 = 1; wmask0 = 4'hf; addr0 = 9'(a); wdata0 = $urandom;
      small_cs0 = (a < 256); small_we0 = 1; small_wmask0 = 4'hf; small_addr0 = 8'(a);
      small_wdata0 = $bits(small_wdata0)'($urandom);
      reference[a] = wdata0;
      if (a < 256) small_reference[a] = small_wdata0;
    end

    // random traffic, checked two cycles after each request
    expect0 = '{default: rdata0};
    for (int n = 0; n < OPERATIONS; n++) begin
      @(posedge clk);
      #1;
      if (n >= 2) begin
        check("rdata0", rdata0, expect0[0]);
        check("small rdata0", small_rdata0, expect_small0[0]);
        check("small rdata1", small_rdata1, expect_small1[0]);
        check("idle rdata1", rdata1, 32'd0);
      end
      expect0[0] = expect0[1];
      expect_small0[0] = expect_small0[1];
      expect_small1[0] = expect_small1[1];

      cs0 = ($urandom % 4) != 0;
      we0 = 1'($urandom % 2);
      wmask0 = $bits(wmask0)'($urandom);
      addr0 = $bits(addr0)'($urandom);
      wdata0 = $bits(wdata0)'($urandom);
      cs1 = $bits(cs1)'($urandom);
      addr1 = $bits(addr1)'($urandom);
      small_cs0 = ($urandom % 4) != 0;
      small_we0 = 1'($urandom % 2);
      small_wmask0 = $bits(small_wmask0)'($urandom);
      small_addr0 = $bits(small_addr0)'($urandom);
      small_wdata0 = $bits(small_wdata0)'($urandom);
      small_cs1 = $bits(small_cs1)'($urandom);
      small_addr1 = $bits(small_addr1)'($urandom);
      if (small_cs0 && small_we0 && small_cs1) begin
        // A port 1 read of the word being written on port 0 is undefined.
        while (small_addr1 == small_addr0) small_addr1 = 8'($urandom);
      end

      // data as the request sees it, held when there is no read
      if (cs0 && !we0) begin
        expect0[1] = reference[addr0];
        reads++;
      end else begin
        expect0[1] = expect0[0];
      end
      if (small_cs0 && !small_we0) expect_small0[1] = small_reference[small_addr0];
      else expect_small0[1] = expect_small0[0];
      if (small_cs1) expect_small1[1] = small_reference[small_addr1];
      else expect_small1[1] = expect_small1[0];

      if (cs0 && we0) reference[addr0] = merge(reference[addr0], wdata0, wmask0);
      if (small_cs0 && small_we0) begin
        small_reference[small_addr0] = merge(small_reference[small_addr0], small_wdata0, small_wmask0);
      end
    end

    $display("%0d port 0 reads of the wide memory checked", reads);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
