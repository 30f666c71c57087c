// Radix-2 engine that works in place in u_fft: a 256-point decimation-in-time FFT
// on bit-reversed input, or a 128-point Hadamard transform, which is the same flow
// with twiddle index 0 on every butterfly. Port 1 reads the top and bottom word of
// one butterfly every two cycles, two multipliers form the twiddle product one
// component a cycle, and port 0 writes both results back 9 and 10 cycles after the
// top read. While idle, the engine hands both memory ports to the load and fetch
// requests from outside.
module fft_engine (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic start,
  input  logic hadamard,
  output logic done,
  input  logic load_valid,
  input  logic [7:0] load_address,
  input  logic [31:0] load_data,
  input  logic fetch_valid,
  input  logic [7:0] fetch_address,
  output logic fft_cs0,
  output logic fft_we0,
  output logic [3:0] fft_wmask0,
  output logic [7:0] fft_addr0,
  output logic [31:0] fft_wdata0,
  output logic fft_cs1,
  output logic fft_clk_en0,
  output logic fft_clk_en1,
  output logic [7:0] fft_addr1,
  input  logic [31:0] fft_rdata1
);

  // Stages work in place, so a stage reads only after the previous one has written
  // its last word: the last write lands 9 cycles after the last read, and the next
  // stage reads 2 cycles after that.
  localparam logic [3:0] DRAIN_LAST = 4'd9;

  logic engine_clk;
  logic busy;
  logic hadamard_mode;
  logic issuing;
  logic [2:0] stage;
  logic [7:0] issue_count;
  logic [3:0] drain_count;
  logic [7:0] last_issue;
  logic [2:0] last_stage;
  logic halve;

  logic read_cs;
  logic read_top;
  logic [7:0] read_address;
  logic [6:0] read_twiddle;
  logic [9:1] top_delay;
  logic [6:0] twiddle_delay [3];

  logic signed [15:0] twiddle_cos;
  logic signed [15:0] twiddle_sin;
  logic signed [15:0] top_re;
  logic signed [15:0] top_im;
  logic signed [15:0] top_re_late;
  logic signed [15:0] top_im_late;
  logic signed [15:0] top_re_final;
  logic signed [15:0] top_im_final;
  logic signed [15:0] top_re_out;
  logic signed [15:0] bottom_re;
  logic signed [15:0] bottom_im;
  logic signed [15:0] x_multiplicand;
  logic signed [15:0] x_multiplier;
  logic signed [15:0] y_multiplicand;
  logic signed [15:0] y_multiplier;
  logic signed [31:0] x_product;
  logic signed [31:0] y_product;
  logic signed [31:0] product_sum;
  logic signed [17:0] twiddled;
  logic signed [15:0] a_component;
  logic signed [18:0] sum_top;
  logic signed [18:0] sum_bottom;
  logic [15:0] out_top;
  logic [15:0] out_bottom;
  logic [15:0] bottom_re_out;
  logic [15:0] bottom_im_out;

  logic write_cs;
  logic [7:0] write_address;
  logic [31:0] write_data;
  logic [6:0] write_butterfly;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(start | busy | done),
    .test_mode(test_mode),
    .gated_clk(engine_clk)
  );

  function automatic logic [7:0] top_address(input logic [6:0] butterfly, input logic [2:0] span_bit);
    logic [7:0] low_mask;
    logic [7:0] wide;
    low_mask = (8'd1 << span_bit) - 8'd1;
    wide = {1'b0, butterfly};
    return ((wide & ~low_mask) << 1) | (wide & low_mask);
  endfunction

  function automatic logic [7:0] bottom_address(input logic [6:0] butterfly, input logic [2:0] span_bit);
    return top_address(butterfly, span_bit) | (8'd1 << span_bit);
  endfunction

  function automatic logic [15:0] saturate(input logic signed [18:0] sum, input logic halve_sum);
    logic signed [18:0] scaled;
    scaled = halve_sum ? (sum >>> 1) : sum;
    if (scaled > 19'sd32767) begin
      return 16'h7fff;
    end
    if (scaled < -19'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  assign last_issue = hadamard_mode ? 8'd127 : 8'd255;
  assign last_stage = hadamard_mode ? 3'd6 : 3'd7;
  assign halve = hadamard_mode | ~stage[0];

  // stage sequencing
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      hadamard_mode <= 1'b0;
      issuing <= 1'b0;
      stage <= 3'd0;
      issue_count <= 8'd0;
      drain_count <= 4'd0;
    end else begin
      done <= 1'b0;
      if (!busy) begin
        if (start) begin
          busy <= 1'b1;
          hadamard_mode <= hadamard;
          issuing <= 1'b1;
          stage <= 3'd0;
          issue_count <= 8'd0;
        end
      end else if (issuing) begin
        issue_count <= issue_count + 8'd1;
        if (issue_count == last_issue) begin
          issuing <= 1'b0;
          drain_count <= 4'd0;
        end
      end else begin
        drain_count <= drain_count + 4'd1;
        if (drain_count == DRAIN_LAST) begin
          if (stage == last_stage) begin
            busy <= 1'b0;
            done <= 1'b1;
          end else begin
            stage <= stage + 3'd1;
            issue_count <= 8'd0;
            issuing <= 1'b1;
          end
        end
      end
    end
  end

  // read requests
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_cs <= 1'b0;
      read_top <= 1'b0;
      top_delay <= '0;
    end else begin
      read_cs <= issuing;
      read_top <= issuing & ~issue_count[0];
      top_delay <= {top_delay[8:1], read_top};
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= 8'd0;
    end else if (issue_count[0]) begin
      read_address <= bottom_address(issue_count[7:1], stage);
    end else begin
      read_address <= top_address(issue_count[7:1], stage);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (hadamard_mode) begin
      read_twiddle <= 7'd0;
    end else begin
      read_twiddle <= 7'(issue_count[7:1] << (3'd7 - stage));
    end
    twiddle_delay[0] <= read_twiddle;
    twiddle_delay[1] <= twiddle_delay[0];
    twiddle_delay[2] <= twiddle_delay[1];
  end

  // operands
  always_ff @(posedge engine_clk) begin
    if (top_delay[2]) begin
      top_re <= fft_rdata1[31:16];
      top_im <= fft_rdata1[15:0];
    end
    if (top_delay[3]) begin
      bottom_re <= fft_rdata1[31:16];
      bottom_im <= fft_rdata1[15:0];
      twiddle_cos <= ssb_tables_pkg::TWIDDLE_COS[twiddle_delay[2]];
      twiddle_sin <= ssb_tables_pkg::TWIDDLE_SIN[twiddle_delay[2]];
    end
    if (top_delay[4]) begin
      top_re_late <= top_re;
      top_im_late <= top_im;
    end
    if (top_delay[6]) begin
      top_re_final <= top_re_late;
      top_im_final <= top_im_late;
    end
  end

  // twiddle product, real pair then imaginary pair
  assign x_multiplicand = bottom_re;
  assign x_multiplier = top_delay[4] ? twiddle_cos : twiddle_sin;
  assign y_multiplicand = bottom_im;
  assign y_multiplier = top_delay[4] ? twiddle_sin : twiddle_cos;

  pipelined_multiplier u_x_multiplier (
    .clk(engine_clk),
    .multiplicand(x_multiplicand),
    .multiplier(x_multiplier),
    .product(x_product)
  );

  pipelined_multiplier u_y_multiplier (
    .clk(engine_clk),
    .multiplicand(y_multiplicand),
    .multiplier(y_multiplier),
    .product(y_product)
  );

  assign product_sum = top_delay[6] ? (x_product - y_product) : (x_product + y_product);

  always_ff @(posedge engine_clk) begin
    twiddled <= 18'((product_sum + 32'sd8192) >>> 14);
  end

  // butterfly, real part then imaginary part
  assign a_component = top_delay[7] ? top_re_final : top_im_final;
  assign sum_top = 19'(a_component) + 19'(twiddled);
  assign sum_bottom = 19'(a_component) - 19'(twiddled);
  assign out_top = saturate(sum_top, halve);
  assign out_bottom = saturate(sum_bottom, halve);

  always_ff @(posedge engine_clk) begin
    if (top_delay[7]) begin
      top_re_out <= out_top;
      bottom_re_out <= out_bottom;
    end
    if (top_delay[8]) begin
      bottom_im_out <= out_bottom;
    end
  end

  // write back
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_cs <= 1'b0;
      write_butterfly <= 7'd0;
      write_address <= 8'd0;
    end else begin
      write_cs <= top_delay[8] | top_delay[9];
      if (!issuing && drain_count == DRAIN_LAST) begin
        write_butterfly <= 7'd0;
      end else if (top_delay[9]) begin
        write_butterfly <= write_butterfly + 7'd1;
      end
      if (top_delay[8]) begin
        write_address <= top_address(write_butterfly, stage);
      end
      if (top_delay[9]) begin
        write_address <= bottom_address(write_butterfly, stage);
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (top_delay[8]) begin
      write_data <= {top_re_out, out_top};
    end
    if (top_delay[9]) begin
      write_data <= {bottom_re_out, bottom_im_out};
    end
  end

  // memory ports
  assign fft_cs0 = busy ? write_cs : load_valid;
  assign fft_we0 = busy ? write_cs : load_valid;
  assign fft_wmask0 = 4'hf;
  assign fft_addr0 = busy ? write_address : load_address;
  assign fft_wdata0 = busy ? write_data : load_data;
  assign fft_cs1 = busy ? read_cs : fetch_valid;

  // Macro clock enables: every select that can reach a port, without the
  // multiplexer, so that each is one gate from the registers.
  assign fft_clk_en0 = write_cs | load_valid;
  assign fft_clk_en1 = read_cs | fetch_valid;
  assign fft_addr1 = busy ? read_address : fetch_address;

endmodule
