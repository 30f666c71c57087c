// Unit testbench of fft_engine against a direct model of the same arithmetic
module fft_engine_tb;
  import ssb_tables_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic hadamard = 1'b0;
  logic busy;

  assign busy = u_dut.busy;
  logic done;
  logic load_valid = 1'b0;
  logic [7:0] load_address = '0;
  logic [31:0] load_data = '0;
  logic fetch_valid = 1'b0;
  logic [7:0] fetch_address = '0;
  logic fft_cs0;
  logic fft_we0;
  logic [3:0] fft_wmask0;
  logic [7:0] fft_addr0;
  logic [31:0] fft_wdata0;
  logic fft_cs1;
  logic [7:0] fft_addr1;
  logic [31:0] fft_rdata1;

  logic [31:0] memory [256];
  logic [31:0] read_stage;
  logic read_pending = 1'b0;

  int errors = 0;
  int checks = 0;
  int transform_cycles;
  bit inject_fault;

  logic signed [15:0] model_re [256];
  logic signed [15:0] model_im [256];
  logic [31:0] result [256];

  always #5 clk = ~clk;

  fft_engine u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .start(start),
    .hadamard(hadamard),
    .done(done),
    .load_valid(load_valid),
    .load_address(load_address),
    .load_data(load_data),
    .fetch_valid(fetch_valid),
    .fetch_address(fetch_address),
    .fft_cs0(fft_cs0),
    .fft_we0(fft_we0),
    .fft_wmask0(fft_wmask0),
    .fft_addr0(fft_addr0),
    .fft_wdata0(fft_wdata0),
    .fft_cs1(fft_cs1),
    .fft_addr1(fft_addr1),
    .fft_rdata1(fft_rdata1)
  );

  // u_fft: read data two cycles after the request
  always @(posedge clk) begin
    if (fft_cs0 && fft_we0 && fft_wmask0 == 4'hf) begin
      memory[fft_addr0] <= fft_wdata0;
    end
    read_pending <= fft_cs1;
    if (fft_cs1) begin
      read_stage <= memory[fft_addr1];
    end
    if (read_pending) begin
      fft_rdata1 <= read_stage;
    end
  end

  // reads on port 1 and writes on port 0 never overlap on one address within a stage
  always @(posedge clk) begin
    if (busy && fft_cs0 && fft_cs1 && fft_addr0 == fft_addr1) begin
      $error("read and write of address %0d in one cycle", fft_addr0);
    end
  end

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    logic [7:0] reversed;
    for (int i = 0; i < 8; i++) begin
      reversed[i] = value[7 - i];
    end
    return reversed;
  endfunction

  function automatic logic signed [15:0] saturate(input longint value);
    if (value > 32767) begin
      return 16'sh7fff;
    end
    if (value < -32768) begin
      return -16'sh8000;
    end
    return 16'(value);
  endfunction

  // in place on memory order, as the engine does it
  function automatic void model_transform(input bit is_hadamard);
    int stages;
    int points;
    stages = is_hadamard ? 7 : 8;
    points = is_hadamard ? 128 : 256;
    for (int stage = 0; stage < stages; stage++) begin
      int half;
      bit halve;
      half = 1 << stage;
      halve = is_hadamard || (stage % 2 == 0);
      for (int group = 0; group < points; group += 2 * half) begin
        for (int j = 0; j < half; j++) begin
          int top;
          int bottom;
          int k;
          longint twiddle_re;
          longint twiddle_im;
          longint product_re;
          longint product_im;
          longint sum;
          longint difference;
          top = group + j;
          bottom = top + half;
          k = is_hadamard ? 0 : (j << (7 - stage));
          twiddle_re = longint'(signed'(TWIDDLE_COS[k]));
          twiddle_im = longint'(signed'(TWIDDLE_SIN[k]));
          product_re = (model_re[bottom] * twiddle_re - model_im[bottom] * twiddle_im + 8192) >>> 14;
          product_im = (model_re[bottom] * twiddle_im + model_im[bottom] * twiddle_re + 8192) >>> 14;
          sum = longint'(model_re[top]) + product_re;
          difference = longint'(model_re[top]) - product_re;
          if (halve) begin
            sum = sum >>> 1;
            difference = difference >>> 1;
          end
          model_re[top] = saturate(sum);
          model_re[bottom] = saturate(difference);
          sum = longint'(model_im[top]) + product_im;
          difference = longint'(model_im[top]) - product_im;
          if (halve) begin
            sum = sum >>> 1;
            difference = difference >>> 1;
          end
          model_im[top] = saturate(sum);
          model_im[bottom] = saturate(difference);
        end
      end
    end
  endfunction

  task automatic load_memory(input bit is_hadamard);
    int points;
    points = is_hadamard ? 128 : 256;
    for (int n = 0; n < points; n++) begin
      @(posedge clk);
      #1;
      load_valid = 1'b1;
      load_address = is_hadamard ? 8'(n) : bit_reverse(8'(n));
      load_data = {model_re[n], model_im[n]};
    end
    @(posedge clk);
    #1;
    load_valid = 1'b0;
  endtask

  task automatic run_transform(input bit is_hadamard);
    int cycles;
    @(posedge clk);
    #1;
    start = 1'b1;
    hadamard = is_hadamard;
    @(posedge clk);
    #1;
    start = 1'b0;
    cycles = 1;
    while (!done) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    transform_cycles = cycles;
  endtask

  task automatic fetch_memory(input int points);
    for (int n = 0; n < points + 2; n++) begin
      @(posedge clk);
      #1;
      fetch_valid = n < points;
      fetch_address = 8'(n);
      if (n >= 2) begin
        result[n - 2] = fft_rdata1;
      end
    end
    fetch_valid = 1'b0;
  endtask

  task automatic compare(input string name, input int points);
    int case_errors;
    case_errors = 0;
    for (int n = 0; n < points; n++) begin
      logic [31:0] expected;
      expected = {model_re[n], model_im[n]};
      if (inject_fault && n == 5) begin
        expected[0] = ~expected[0];
      end
      checks++;
      if (result[n] !== expected) begin
        if (case_errors < 4) begin
          $display("MISMATCH %s word %0d: got %08h expected %08h", name, n, result[n], expected);
        end
        case_errors++;
      end
    end
    errors += case_errors;
    $display("%s: %0d words, %0d mismatches, %0d cycles", name, points, case_errors, transform_cycles);
  endtask

  task automatic transform_case(input string name, input bit is_hadamard);
    load_memory(is_hadamard);
    if (is_hadamard) begin
      // the engine must not touch the upper half in Hadamard mode
      for (int n = 128; n < 256; n++) begin
        memory[n] = 32'hdead0000 | 32'(n);
      end
    end
    if (!is_hadamard) begin
      logic signed [15:0] natural_re [256];
      logic signed [15:0] natural_im [256];
      natural_re = model_re;
      natural_im = model_im;
      for (int n = 0; n < 256; n++) begin
        model_re[bit_reverse(8'(n))] = natural_re[n];
        model_im[bit_reverse(8'(n))] = natural_im[n];
      end
    end
    model_transform(is_hadamard);
    run_transform(is_hadamard);
    fetch_memory(is_hadamard ? 128 : 256);
    compare(name, is_hadamard ? 128 : 256);
    if (is_hadamard) begin
      for (int n = 128; n < 256; n++) begin
        if (memory[n] !== (32'hdead0000 | 32'(n))) begin
          $display("MISMATCH %s upper word %0d changed", name, n);
          errors++;
        end
      end
    end
  endtask

  // tone of amplitude 1000 at bin 37: the result must peak there at about 1000 * 256 / 16
  task automatic tone_case();
    real peak;
    real magnitude;
    int peak_bin;
    for (int n = 0; n < 256; n++) begin
      model_re[n] = 16'($rtoi(1000.0 * $cos(2.0 * 3.14159265358979 * 37.0 * n / 256.0)));
      model_im[n] = 16'($rtoi(1000.0 * $sin(2.0 * 3.14159265358979 * 37.0 * n / 256.0)));
    end
    transform_case("tone", 1'b0);
    peak = 0.0;
    peak_bin = -1;
    for (int n = 0; n < 256; n++) begin
      magnitude = $sqrt(real'(signed'(result[n][31:16])) ** 2 + real'(signed'(result[n][15:0])) ** 2);
      if (magnitude > peak) begin
        peak = magnitude;
        peak_bin = n;
      end
    end
    checks++;
    if (peak_bin != 37 || peak < 15800.0 || peak > 16200.0) begin
      $display("MISMATCH tone: peak %0.1f at bin %0d, expected about 16000 at bin 37", peak, peak_bin);
      errors++;
    end
  endtask

  initial begin
    inject_fault = $test$plusargs("inject_fault");
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    for (int n = 0; n < 256; n++) begin
      model_re[n] = 16'($signed(12'($urandom)));
      model_im[n] = 16'($signed(12'($urandom)));
    end
    transform_case("fft random 12-bit", 1'b0);

    for (int n = 0; n < 256; n++) begin
      model_re[n] = 16'($urandom);
      model_im[n] = 16'($urandom);
    end
    transform_case("fft random 16-bit", 1'b0);

    for (int n = 0; n < 256; n++) begin
      model_re[n] = (n % 2 == 0) ? 16'sh7fff : -16'sh8000;
      model_im[n] = 16'sh7fff;
    end
    transform_case("fft full scale", 1'b0);

    tone_case();

    for (int n = 0; n < 256; n++) begin
      model_re[n] = (n == 0) ? 16'sd0 : 16'($urandom);
      model_im[n] = (n == 0) ? 16'sd0 : 16'($urandom);
    end
    transform_case("hadamard random 16-bit", 1'b1);

    for (int n = 0; n < 256; n++) begin
      model_re[n] = 16'sh7fff;
      model_im[n] = -16'sh8000;
    end
    transform_case("hadamard full scale", 1'b1);

    if (errors != 0 || checks == 0) begin
      $error("fft_engine_tb FAIL: %0d errors in %0d checks", errors, checks);
      $fatal(1);
    end
    $display("fft_engine_tb PASS: %0d checks", checks);
    $finish;
  end

  initial begin
    #2000000;
    $error("fft_engine_tb FAIL: time-out");
    $fatal(1);
  end

endmodule
