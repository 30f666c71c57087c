// Four-state reset check of an isonzo netlist from an unknown start
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 12.0;
  localparam real PKT_PERIOD = 20.0;
  localparam real RESET_NS = 480.0;
  localparam real UNRESET_NS = 100.0;
  localparam int READY_WAIT = 64;
  localparam int REPORT_WAIT = 2000;
  localparam int TAIL_CYCLES = 100;

  localparam logic [7:0] OP_STATUS = 8'h04;
  localparam logic [7:0] STATUS_TAG = 8'h3c;
  localparam int STATUS_REPORT_LENGTH = 5;

  // clocks
  logic core_clk = 1'b0;
  logic pkt_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // The packet clock is offset so that no edge meets a core clock edge.
  initial begin
    #1.7;
    forever #(PKT_PERIOD / 2.0) pkt_clk = ~pkt_clk;
  end

  // ports
  logic core_rst_n = 1'b1;
  logic pkt_rst_n = 1'b1;
  logic [31:0] pkt_in_data = '0;
  logic pkt_in_valid = 1'b0;
  logic pkt_out_ready = 1'b1;
  wire [15:0] fe_freq_word;
  wire fe_freq_load;
  wire pkt_in_ready;
  wire [31:0] pkt_out_data;
  wire pkt_out_valid;
  wire ts_strobe;
  wire [7:0] scan_out;

  isonzo dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pkt_clk(pkt_clk),
    .pkt_rst_n(pkt_rst_n),
    .fe_valid(1'b0),
    .fe_i(12'd0),
    .fe_q(12'd0),
    .fe_freq_word(fe_freq_word),
    .fe_freq_load(fe_freq_load),
    .pkt_in_data(pkt_in_data),
    .pkt_in_valid(pkt_in_valid),
    .pkt_in_ready(pkt_in_ready),
    .pkt_out_data(pkt_out_data),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_ready(pkt_out_ready),
    .ts_strobe(ts_strobe),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  int error_count = 0;
  bit checking = 1'b0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20) $display("[%0t] xcheck: %s", $time, message);
  endtask

  // Control outputs must be known at every edge once the resets are released.
  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(fe_freq_load)) fail($sformatf("fe_freq_load is %b", fe_freq_load));
      if ($isunknown(ts_strobe)) fail($sformatf("ts_strobe is %b", ts_strobe));
      if ($isunknown(fe_freq_word)) fail($sformatf("fe_freq_word is %h", fe_freq_word));
    end
  end

  always @(negedge pkt_clk) begin
    if (checking) begin
      if ($isunknown(pkt_in_ready)) fail($sformatf("pkt_in_ready is %b", pkt_in_ready));
      if ($isunknown(pkt_out_valid)) fail($sformatf("pkt_out_valid is %b", pkt_out_valid));
      if (pkt_out_valid === 1'b1 && $isunknown(pkt_out_data)) fail($sformatf("pkt_out_data is %h while valid", pkt_out_data));
    end
  end

  function automatic int unknown_controls();
    return $isunknown(fe_freq_load) + $isunknown(ts_strobe) + $isunknown(fe_freq_word)
         + $isunknown(pkt_in_ready) + $isunknown(pkt_out_valid);
  endfunction

  // Ports change only after rising edges, so the streams are sampled on the falling
  // edge. pkt_out_ready stays high, so every word seen valid there moves.
  logic [31:0] report [$];

  always @(negedge pkt_clk) begin
    if (checking && pkt_out_valid === 1'b1 && pkt_out_ready === 1'b1) report.push_back(pkt_out_data);
  end

  task automatic send_word(input logic [31:0] word);
    bit moved;
    int waited;
    @(negedge pkt_clk);
    pkt_in_data = word;
    pkt_in_valid = 1'b1;
    moved = 1'b0;
    waited = 0;
    while (!moved && waited < READY_WAIT) begin
      moved = (pkt_in_ready === 1'b1);
      @(posedge pkt_clk);
      @(negedge pkt_clk);
      waited++;
    end
    if (!moved) fail($sformatf("command word %h not taken in %0d pkt_clk cycles", word, READY_WAIT));
    pkt_in_valid = 1'b0;
    pkt_in_data = '0;
  endtask

  initial begin : reset_and_status
    int unknown_before;
    int waited;
    logic [31:0] expected_header;

    // unknown start with both clocks running
    #(UNRESET_NS);
    unknown_before = unknown_controls();
    $display("[%0t] xcheck: %0d of 5 control outputs unknown before reset", $time, unknown_before);
    if (unknown_before == 0) fail("no control output was unknown before reset, so the start was not unknown");

    // Both resets low for the specified length, placed off the clock edges.
    @(posedge pkt_clk);
    #2.45;
    core_rst_n = 1'b0;
    pkt_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    pkt_rst_n = 1'b1;
    checking = 1'b1;
    $display("[%0t] xcheck: resets released after %0.1f ns", $time, RESET_NS);

    // ready for a command
    waited = 0;
    while (pkt_in_ready !== 1'b1 && waited < READY_WAIT) begin
      @(posedge pkt_clk);
      waited++;
    end
    if (pkt_in_ready !== 1'b1) fail($sformatf("pkt_in_ready not high %0d pkt_clk cycles after the resets", READY_WAIT));
    else $display("[%0t] xcheck: pkt_in_ready high %0d pkt_clk cycles after the resets", $time, waited);

    // one STATUS command and its report
    send_word({OP_STATUS, STATUS_TAG, 16'd0});
    waited = 0;
    while (report.size() < STATUS_REPORT_LENGTH + 1 && waited < REPORT_WAIT) begin
      @(negedge pkt_clk);
      waited++;
    end

    expected_header = {OP_STATUS | 8'h80, STATUS_TAG, 16'(STATUS_REPORT_LENGTH)};
    if (report.size() < STATUS_REPORT_LENGTH + 1) begin
      fail($sformatf("STATUS report has %0d of %0d words after %0d pkt_clk cycles",
                     report.size(), STATUS_REPORT_LENGTH + 1, REPORT_WAIT));
    end else begin
      // Payload word 0 is the status, words 1 to 4 the fields.
      $display("[%0t] xcheck: report header %h", $time, report[0]);
      if ($isunknown(report[0])) fail($sformatf("report header %h has unknown bits", report[0]));
      for (int k = 1; k <= STATUS_REPORT_LENGTH; k++) begin
        $display("[%0t] xcheck: report word %0d %h", $time, k - 1, report[k]);
        if ($isunknown(report[k])) fail($sformatf("report word %0d %h has unknown bits", k - 1, report[k]));
      end
      if (report[0] !== expected_header) fail($sformatf("report header %h, expected %h", report[0], expected_header));
      if (report[1] !== 32'd0) fail($sformatf("report status %h, expected OK", report[1]));
    end

    repeat (TAIL_CYCLES) @(posedge pkt_clk);
    if (report.size() > STATUS_REPORT_LENGTH + 1) fail($sformatf("%0d report words, expected %0d", report.size(), STATUS_REPORT_LENGTH + 1));

    if (error_count != 0) begin
      $error("xcheck: FAIL %0d faults", error_count);
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

endmodule
