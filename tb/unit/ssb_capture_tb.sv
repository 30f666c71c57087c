// Unit testbench of the SSB path on synthetic bursts from model/ssb_vectors.py
module ssb_capture_tb;

  localparam int CADENCE = 21;
  localparam int MAX_CASES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic signed [11:0] in_i = '0;
  logic signed [11:0] in_q = '0;
  logic cap_start = 1'b0;
  logic cap_pass = 1'b0;
  logic cap_first = 1'b0;
  logic cap_last = 1'b0;
  logic [1:0] nid2 = '0;
  logic [9:0] cell_id = '0;
  logic cap_busy;
  logic cap_done;
  logic [9:0] sss_cell_id;
  logic sss_valid;
  logic [2:0] ssb_index;
  logic ssb_valid;

  logic cap0_cs;
  logic cap0_we;
  logic [3:0] cap0_wmask;
  logic [8:0] cap0_addr;
  logic [31:0] cap0_wdata;
  logic [31:0] cap0_rdata;
  logic cap1_cs;
  logic cap1_we;
  logic [3:0] cap1_wmask;
  logic [8:0] cap1_addr;
  logic [31:0] cap1_wdata;
  logic [31:0] cap1_rdata;
  logic comb_cs;
  logic comb_we;
  logic [3:0] comb_wmask;
  logic [8:0] comb_addr;
  logic [31:0] comb_wdata;
  logic [31:0] comb_rdata;
  logic fft_cs0;
  logic fft_we0;
  logic [3:0] fft_wmask0;
  logic [7:0] fft_addr0;
  logic [31:0] fft_wdata0;
  logic fft_cs1;
  logic [7:0] fft_addr1;
  logic [31:0] fft_rdata1;

  logic [31:0] cap0_memory [512];
  logic [31:0] cap1_memory [512];
  logic [31:0] comb_memory [512];
  logic [31:0] fft_memory [256];
  logic [31:0] cap0_stage;
  logic [31:0] cap1_stage;
  logic [31:0] comb_stage;
  logic [31:0] fft_stage;
  logic cap0_pending = 1'b0;
  logic cap1_pending = 1'b0;
  logic comb_pending = 1'b0;
  logic fft_pending = 1'b0;

  logic [31:0] case_count [1];
  logic [31:0] setup [5];
  logic [31:0] inputs [1078];
  logic [31:0] expected_cap0 [512];
  logic [31:0] expected_cap1 [512];
  logic [31:0] expected_comb [344];

  string case_root;
  string case_dir;
  bit inject_fault;
  int errors = 0;
  int checks = 0;
  int burst_cycles;
  int processing_cycles;
  int input_count;

  always #5 clk = ~clk;

  ssb_capture u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .cap_start(cap_start),
    .cap_pass(cap_pass),
    .cap_first(cap_first),
    .cap_last(cap_last),
    .nid2(nid2),
    .cell_id(cell_id),
    .cap_busy(cap_busy),
    .cap_done(cap_done),
    .sss_cell_id(sss_cell_id),
    .sss_valid(sss_valid),
    .ssb_index(ssb_index),
    .ssb_valid(ssb_valid),
    .cap0_cs(cap0_cs),
    .cap0_we(cap0_we),
    .cap0_wmask(cap0_wmask),
    .cap0_addr(cap0_addr),
    .cap0_wdata(cap0_wdata),
    .cap0_rdata(cap0_rdata),
    .cap1_cs(cap1_cs),
    .cap1_we(cap1_we),
    .cap1_wmask(cap1_wmask),
    .cap1_addr(cap1_addr),
    .cap1_wdata(cap1_wdata),
    .cap1_rdata(cap1_rdata),
    .comb_cs(comb_cs),
    .comb_we(comb_we),
    .comb_wmask(comb_wmask),
    .comb_addr(comb_addr),
    .comb_wdata(comb_wdata),
    .comb_rdata(comb_rdata),
    .fft_cs0(fft_cs0),
    .fft_we0(fft_we0),
    .fft_wmask0(fft_wmask0),
    .fft_addr0(fft_addr0),
    .fft_wdata0(fft_wdata0),
    .fft_rdata0(32'd0),
    .fft_cs1(fft_cs1),
    .fft_addr1(fft_addr1),
    .fft_rdata1(fft_rdata1)
  );

  function automatic logic [31:0] masked(input logic [31:0] old_word, input logic [31:0] new_word, input logic [3:0] mask);
    logic [31:0] word;
    word = old_word;
    for (int b = 0; b < 4; b++) begin
      if (mask[b]) begin
        word[8 * b +: 8] = new_word[8 * b +: 8];
      end
    end
    return word;
  endfunction

  // memories: read data two cycles after the request, held until the next read
  always_ff @(posedge clk) begin
    cap0_pending <= cap0_cs && !cap0_we;
    if (cap0_cs && cap0_we) begin
      cap0_memory[cap0_addr] <= masked(cap0_memory[cap0_addr], cap0_wdata, cap0_wmask);
    end else if (cap0_cs) begin
      cap0_stage <= cap0_memory[cap0_addr];
    end
    if (cap0_pending) begin
      cap0_rdata <= cap0_stage;
    end

    cap1_pending <= cap1_cs && !cap1_we;
    if (cap1_cs && cap1_we) begin
      cap1_memory[cap1_addr] <= masked(cap1_memory[cap1_addr], cap1_wdata, cap1_wmask);
    end else if (cap1_cs) begin
      cap1_stage <= cap1_memory[cap1_addr];
    end
    if (cap1_pending) begin
      cap1_rdata <= cap1_stage;
    end

    comb_pending <= comb_cs && !comb_we;
    if (comb_cs && comb_we) begin
      comb_memory[comb_addr] <= masked(comb_memory[comb_addr], comb_wdata, comb_wmask);
    end else if (comb_cs) begin
      comb_stage <= comb_memory[comb_addr];
    end
    if (comb_pending) begin
      comb_rdata <= comb_stage;
    end

    fft_pending <= fft_cs1;
    if (fft_cs0 && fft_we0) begin
      fft_memory[fft_addr0] <= masked(fft_memory[fft_addr0], fft_wdata0, fft_wmask0);
    end
    if (fft_cs1) begin
      fft_stage <= fft_memory[fft_addr1];
    end
    if (fft_pending) begin
      fft_rdata1 <= fft_stage;
    end
  end

  // port rules: capture memories and u_comb only while busy, u_fft from outside only while the engine idles
  always @(posedge clk) begin
    if (rst_n && !cap_busy && (cap0_cs || cap1_cs || comb_cs)) begin
      $error("memory request outside a burst");
      errors++;
    end
    if (rst_n && u_dut.u_fft_engine.busy && (u_dut.load_valid || u_dut.fetch_valid)) begin
      $error("u_fft request from outside while the engine runs");
      errors++;
    end
  end

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      if (errors < 20) begin
        $display("MISMATCH %s %s: got %08h expected %08h", case_dir, name, got, expected);
      end
    end
  endtask

  task automatic run_burst(input bit pass, input bit first, input bit last);
    int cycles;
    bit finished;
    @(posedge clk);
    #1;
    cap_start = 1'b1;
    cap_pass = pass;
    cap_first = first;
    cap_last = last;
    @(posedge clk);
    #1;
    cap_start = 1'b0;
    cycles = 1;
    input_count = 0;
    finished = 1'b0;
    if (first) begin
      check("result valid cleared by cap_first", {30'd0, sss_valid, ssb_valid}, 32'd0);
    end
    while (!finished) begin
      @(posedge clk);
      #1;
      cycles++;
      finished = cap_done;
      if (cycles % CADENCE == 0) begin
        in_valid = 1'b1;
        if (input_count < 1078) begin
          in_i = inputs[input_count][27:16];
          in_q = inputs[input_count][11:0];
        end else begin
          in_i = '0;
          in_q = '0;
        end
        input_count++;
        if (input_count == 1078) begin
          processing_cycles = 0;
        end
      end else begin
        in_valid = 1'b0;
      end
      processing_cycles++;
      if (cycles > 200000) begin
        $error("burst did not finish");
        $fatal(1);
      end
    end
    in_valid = 1'b0;
    burst_cycles = cycles;
    $display("%s pass %0d burst first=%0d last=%0d: %0d cycles from cap_start to cap_done, %0d after the last captured input",
             case_dir, pass, first, last, burst_cycles, processing_cycles);
  endtask

  task automatic run_case(input int number);
    logic [9:0] expected_cell;
    case_dir = $sformatf("%s/case%0d", case_root, number);
    setup[0] = 32'hffffffff;
    expected_comb[343] = 32'hx;
    expected_cap1[511] = 32'hx;
    $readmemh({case_dir, "/setup.hex"}, setup);
    $readmemh({case_dir, "/inputs.hex"}, inputs);
    $readmemh({case_dir, "/cap0.hex"}, expected_cap0);
    $readmemh({case_dir, "/cap1.hex"}, expected_cap1);
    $readmemh({case_dir, "/comb.hex"}, expected_comb);
    if (setup[0] != 32'd1078 || $isunknown(expected_comb[343]) || $isunknown(expected_cap1[511])) begin
      $error("case files of %s missing or short", case_dir);
      $fatal(1);
    end
    nid2 = setup[1][1:0];
    expected_cell = setup[2][9:0];
    if (inject_fault && number == 0) begin
      expected_cell = expected_cell + 10'd3;
    end

    // SSS pass
    for (int burst = 0; burst < int'(setup[4]); burst++) begin
      run_burst(1'b0, burst == 0, burst == int'(setup[4]) - 1);
    end
    check("sss_valid", {31'd0, sss_valid}, 32'd1);
    check("sss_cell_id", {22'd0, sss_cell_id}, {22'd0, expected_cell});
    for (int a = 0; a < 512; a++) begin
      check($sformatf("u_cap0[%0d]", a), cap0_memory[a], expected_cap0[a]);
      check($sformatf("u_cap1[%0d]", a), cap1_memory[a], expected_cap1[a]);
    end
    for (int a = 0; a < 336; a++) begin
      check($sformatf("u_comb[%0d]", a), comb_memory[a], expected_comb[a]);
    end

    // DMRS pass for the decided cell
    cell_id = sss_cell_id;
    for (int burst = 0; burst < int'(setup[4]); burst++) begin
      run_burst(1'b1, burst == 0, burst == int'(setup[4]) - 1);
    end
    check("ssb_valid", {31'd0, ssb_valid}, 32'd1);
    check("ssb_index", {29'd0, ssb_index}, setup[3]);
    for (int a = 336; a < 344; a++) begin
      check($sformatf("u_comb[%0d]", a), comb_memory[a], expected_comb[a]);
    end
    $display("%s: N_ID %0d, SSB index %0d", case_dir, sss_cell_id, ssb_index);
  endtask

  initial begin
    inject_fault = $test$plusargs("inject_fault");
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases/unit_ssb";
    end
    case_count[0] = 32'hffffffff;
    $readmemh({case_root, "/cases.hex"}, case_count);
    if (case_count[0] == 32'd0 || case_count[0] > MAX_CASES) begin
      $error("no case list in %s", case_root);
      $fatal(1);
    end
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    checks++;
    if ($isunknown({cap_busy, cap_done, sss_cell_id, sss_valid, ssb_index, ssb_valid,
                    cap0_cs, cap0_we, cap0_wmask, cap0_addr, cap0_wdata,
                    cap1_cs, cap1_we, cap1_wmask, cap1_addr, cap1_wdata,
                    comb_cs, comb_we, comb_wmask, comb_addr, comb_wdata,
                    fft_cs0, fft_we0, fft_wmask0, fft_addr0, fft_wdata0, fft_cs1, fft_addr1})) begin
      $error("unknown output after reset");
      errors++;
    end
    for (int number = 0; number < int'(case_count[0]); number++) begin
      run_case(number);
    end
    if (errors != 0 || checks == 0) begin
      $error("ssb_capture_tb FAIL: %0d errors in %0d checks", errors, checks);
      $fatal(1);
    end
    $display("ssb_capture_tb PASS: %0d cases, %0d checks", case_count[0], checks);
    $finish;
  end

endmodule
