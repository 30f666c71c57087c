// Scan shift through every chain of an isonzo netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAIN_COUNT = 8;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int EXTRA_BITS = 400;
  localparam int REPORT_LIMIT = 5;

  // The shift clock drives both clock ports.
  logic shift_clk = 1'b0;

  always #(SHIFT_PERIOD / 2.0) shift_clk = ~shift_clk;

  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire [15:0] fe_freq_word;
  wire fe_freq_load;
  wire pkt_in_ready;
  wire [31:0] pkt_out_data;
  wire pkt_out_valid;
  wire ts_strobe;

  isonzo dut (
    .core_clk(shift_clk),
    .core_rst_n(1'b1),
    .pkt_clk(shift_clk),
    .pkt_rst_n(1'b1),
    .fe_valid(1'b0),
    .fe_i(12'd0),
    .fe_q(12'd0),
    .fe_freq_word(fe_freq_word),
    .fe_freq_load(fe_freq_load),
    .pkt_in_data(32'd0),
    .pkt_in_valid(1'b0),
    .pkt_in_ready(pkt_in_ready),
    .pkt_out_data(pkt_out_data),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_ready(1'b0),
    .ts_strobe(ts_strobe),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + EXTRA_BITS;

  bit stream [CHAIN_COUNT][SHIFT_CYCLES];
  int checked [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];

  // Bit n enters scan_in before rising edge n, so after that edge the last flop
  // of a chain of length L holds bit n - L + 1.
  initial begin : shift
    int failed_chains;

    $display("scan shift: %0d cycles of %0.1f ns, %0d bits past the longest chain",
             SHIFT_CYCLES, SHIFT_PERIOD, EXTRA_BITS);

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        stream[chain][cycle] = $urandom_range(1);
        scan_in[chain] = stream[chain][cycle];
      end

      @(posedge shift_clk);
      @(negedge shift_clk);

      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int delay;
        logic expected;
        delay = CHAIN_LENGTH[chain] - 1;
        if (cycle < delay) continue;
        expected = stream[chain][cycle - delay] ^ CHAIN_INVERTED[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT)
            $display("scan shift: chain %0d cycle %0d scan_out %b, expected %b (bit %0d)",
                     chain, cycle, scan_out[chain], expected, cycle - delay);
        end
      end
    end

    // per-chain result
    failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit passed;
      passed = (mismatches[chain] == 0 && checked[chain] >= EXTRA_BITS);
      if (!passed) failed_chains++;
      $display("scan shift: chain %0d length %0d inverted %0d checked %0d mismatches %0d %s",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain], checked[chain], mismatches[chain],
               passed ? "PASS" : "FAIL");
    end

    if (failed_chains != 0) begin
      $error("scan shift: FAIL %0d of %0d chains", failed_chains, CHAIN_COUNT);
    end else begin
      $display("scan shift: PASS %0d chains", CHAIN_COUNT);
    end
    $finish;
  end

endmodule
