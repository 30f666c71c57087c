// Report encoder and memory read-back. For each request from the decoder it
// writes the header and the status word into the report FIFO, then the four
// status words for STATUS or the memory words for READ. The fixed words start
// only when the FIFO has room for all of them, so the status words are sampled
// in consecutive cycles. Memory reads are issued only against FIFO room that no
// earlier read has claimed, so read data never waits.
module report_encoder (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        running,

  // request from the decoder
  input  logic        report_start,
  input  logic [7:0]  report_opcode,
  input  logic [7:0]  report_tag,
  input  logic [7:0]  report_status,
  input  logic        report_status_words,
  input  logic        report_read,
  input  logic [3:0]  report_read_memory,
  input  logic [8:0]  report_read_address,
  input  logic [7:0]  report_read_count,
  output logic        encoder_idle,

  input  logic [31:0] status_word1,
  input  logic [31:0] status_word2,
  input  logic [31:0] status_word3,
  input  logic [31:0] status_word4,

  // report FIFO
  input  logic [3:0]  fifo_free,
  output logic        fifo_write,
  output logic [31:0] fifo_data,

  // memory read-back
  output logic        rb_req,
  output logic [3:0]  rb_mem,
  output logic [8:0]  rb_select,
  output logic [8:0]  rb_addr,
  input  logic [31:0] rb_rdata
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] FIXED = 2'd1;
  localparam logic [1:0] READ = 2'd2;
  localparam logic [3:0] FFT_MEMORY = 4'd7;

  logic [1:0]  phase;
  logic [31:0] header_word;
  logic [7:0]  status;
  logic        with_status_words;
  logic        with_read;
  logic [2:0]  word_index;
  logic [2:0]  last_index;
  logic        fixed_write;
  logic [31:0] fixed_word;
  logic [8:0]  read_count;
  logic [8:0]  issue_left;
  logic [2:0]  pending;
  logic        issue;
  logic        requested_d1;
  logic        requested_d2;
  logic        read_data_valid;
  logic [31:0] read_data;
  logic [8:0]  start_address;
  logic [8:0]  address_step;

  assign encoder_idle = (phase == IDLE);

  // READ fields: count 0 means 256, and u_fft addresses wrap at 256
  assign read_count = (report_read_count == 8'd0) ? 9'd256 : {1'b0, report_read_count};
  assign start_address[7:0] = report_read_address[7:0];
  assign start_address[8] = report_read_address[8] && (report_read_memory != FFT_MEMORY);
  assign address_step[7:0] = rb_addr[7:0] + 8'd1;
  assign address_step[8] = (rb_mem != FFT_MEMORY) && (rb_addr[8] ^ (rb_addr[7:0] == 8'hff));

  // header, status and status words
  assign fixed_write = (phase == FIXED) && ((word_index != 3'd0) || (fifo_free > {1'b0, last_index}));

  always_comb begin
    case (word_index)
      3'd0: fixed_word = header_word;
      3'd1: fixed_word = {24'd0, status};
      3'd2: fixed_word = status_word1;
      3'd3: fixed_word = status_word2;
      3'd4: fixed_word = status_word3;
      default: fixed_word = status_word4;
    endcase
  end

  assign last_index = with_status_words ? 3'd5 : 3'd1;
  assign fifo_write = fixed_write || read_data_valid;
  assign fifo_data = (phase == READ) ? read_data : fixed_word;

  // Each issued read holds one FIFO place until its data is written, four
  // cycles later, so a read goes out only while the FIFO has a free place
  // beyond those held.
  assign issue = (phase == READ) && (issue_left != 9'd0) && (fifo_free > {1'b0, pending});

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      word_index <= 3'd0;
      with_status_words <= 1'b0;
      with_read <= 1'b0;
      issue_left <= 9'd0;
    end else if (!running) begin
      phase <= IDLE;
      word_index <= 3'd0;
      with_status_words <= 1'b0;
      with_read <= 1'b0;
      issue_left <= 9'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (report_start) begin
            phase <= FIXED;
            word_index <= 3'd0;
            with_status_words <= report_status_words;
            with_read <= report_read;
            if (report_read) begin
              issue_left <= read_count;
            end
          end
        end
        FIXED: begin
          if (fixed_write) begin
            word_index <= word_index + 3'd1;
            if (word_index == last_index) begin
              phase <= with_read ? READ : IDLE;
            end
          end
        end
        default: begin
          if (issue) begin
            issue_left <= issue_left - 9'd1;
          end
          if (issue_left == 9'd0 && pending == 3'd0) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // report header and status
  logic header_clk;

  clock_gate u_header_gate (
    .clk(clk),
    .enable(encoder_idle && report_start),
    .test_mode(test_mode),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_word <= 32'd0;
      status <= 8'd0;
    end else begin
      header_word[31:24] <= report_opcode;
      header_word[23:16] <= report_tag;
      status <= report_status;
      if (report_status_words) begin
        header_word[15:0] <= 16'd5;
      end else if (report_read) begin
        header_word[15:0] <= {7'd0, read_count} + 16'd1;
      end else begin
        header_word[15:0] <= 16'd1;
      end
    end
  end

  // read requests
  logic [3:0] next_mem;

  assign next_mem = (encoder_idle && report_start && report_read) ? report_read_memory : rb_mem;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_req <= 1'b0;
      rb_mem <= 4'd0;
      rb_addr <= 9'd0;
    end else if (!running) begin
      rb_req <= 1'b0;
    end else begin
      rb_req <= issue;
      if (encoder_idle && report_start && report_read) begin
        rb_mem <= report_read_memory;
        rb_addr <= start_address;
      end else if (rb_req) begin
        rb_addr <= address_step;
      end
    end
  end

  // The request decoded by memory, a register of its own so that the memory clock
  // gates take their enables straight from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_select <= '0;
    end else if (!running) begin
      rb_select <= '0;
    end else begin
      for (int m = 0; m < 9; m++) begin
        rb_select[m] <= issue && next_mem == 4'(m);
      end
    end
  end

  // read data, two cycles after the request, registered once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requested_d1 <= 1'b0;
      requested_d2 <= 1'b0;
      read_data_valid <= 1'b0;
      pending <= 3'd0;
    end else if (!running) begin
      requested_d1 <= 1'b0;
      requested_d2 <= 1'b0;
      read_data_valid <= 1'b0;
      pending <= 3'd0;
    end else begin
      requested_d1 <= rb_req;
      requested_d2 <= requested_d1;
      read_data_valid <= requested_d2;
      pending <= pending + {2'd0, issue} - {2'd0, read_data_valid};
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(requested_d2),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= rb_rdata;
  end

endmodule
