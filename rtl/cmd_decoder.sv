// Command decoder and configuration registers. It takes one command packet at
// a time from the command FIFO, checks its opcode, length, the acquisition
// state and its fields, applies it, and hands the report to the encoder once
// the encoder is idle. Packets of a wrong length or opcode are consumed whole.
module cmd_decoder
  import isonzo_pkg::*;
(
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        running,

  // command FIFO
  input  logic        fifo_valid,
  input  logic [31:0] fifo_data,
  output logic        fifo_read,

  // configuration and control
  output logic [13:0] cfg_period_bins,
  output logic [3:0]  cfg_search_bursts,
  output logic [3:0]  cfg_refine_bursts,
  output logic [4:0]  cfg_capture_bursts,
  output logic [4:0]  cfg_scale_shift,
  output logic [1:0]  cfg_leak,
  output logic [15:0] cfg_lock_threshold,
  output logic        start_req,
  output logic [15:0] start_centre,
  output logic        abort_req,
  input  logic        acq_busy,

  // report request
  input  logic        encoder_idle,
  output logic        report_start,
  output logic [7:0]  report_opcode,
  output logic [7:0]  report_tag,
  output logic [7:0]  report_status,
  output logic        report_status_words,
  output logic        report_read,
  output logic [3:0]  report_read_memory,
  output logic [8:0]  report_read_address,
  output logic [7:0]  report_read_count
);

  localparam logic [1:0] HEADER = 2'd0;
  localparam logic [1:0] PAYLOAD = 2'd1;
  localparam logic [1:0] EXECUTE = 2'd2;

  logic [1:0]  phase;
  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic        opcode_known;
  logic        length_right;
  logic [15:0] words_left;
  logic [1:0]  words_taken;
  logic [31:0] payload0;
  logic [4:0]  payload_scale_shift;
  logic [1:0]  payload_leak;
  logic [15:0] payload_lock_threshold;
  logic [15:0] expected_length;
  logic        header_known;
  logic        needs_idle;
  logic        period_wrong;
  logic        capture_wrong;
  logic        memory_wrong;
  logic [7:0]  status;
  logic        execute;
  logic        applied;

  assign fifo_read = fifo_valid && (phase != EXECUTE);

  // payload length of each opcode
  always_comb begin
    header_known = 1'b1;
    expected_length = 16'd0;
    case (fifo_data[31:24])
      OP_CONFIGURE: expected_length = 16'd2;
      OP_START: expected_length = 16'd1;
      OP_ABORT: expected_length = 16'd0;
      OP_STATUS: expected_length = 16'd0;
      OP_READ: expected_length = 16'd1;
      default: header_known = 1'b0;
    endcase
  end

  // packet intake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= HEADER;
      words_left <= 16'd0;
      words_taken <= 2'd0;
    end else if (!running) begin
      phase <= HEADER;
      words_left <= 16'd0;
      words_taken <= 2'd0;
    end else if (phase == EXECUTE) begin
      if (execute) begin
        phase <= HEADER;
      end
    end else if (fifo_read) begin
      if (phase == HEADER) begin
        words_left <= fifo_data[15:0];
        words_taken <= 2'd0;
        phase <= (fifo_data[15:0] == 16'd0) ? EXECUTE : PAYLOAD;
      end else begin
        words_left <= words_left - 16'd1;
        if (words_taken != 2'd2) begin
          words_taken <= words_taken + 2'd1;
        end
        if (words_left == 16'd1) begin
          phase <= EXECUTE;
        end
      end
    end
  end

  // The header and payload registers load only as words leave the FIFO.
  logic word_clk;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(fifo_read),
    .test_mode(test_mode),
    .gated_clk(word_clk)
  );

  // header fields
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      opcode <= 8'd0;
      tag <= 8'd0;
      opcode_known <= 1'b0;
      length_right <= 1'b0;
    end else if (fifo_read && phase == HEADER) begin
      opcode <= fifo_data[31:24];
      tag <= fifo_data[23:16];
      opcode_known <= header_known;
      length_right <= (fifo_data[15:0] == expected_length);
    end
  end

  // first payload word and the fields of the second
  always_ff @(posedge word_clk) begin
    if (fifo_read && phase == PAYLOAD && words_taken == 2'd0) begin
      payload0 <= fifo_data;
    end
    if (fifo_read && phase == PAYLOAD && words_taken == 2'd1) begin
      payload_scale_shift <= fifo_data[4:0];
      payload_lock_threshold <= fifo_data[31:16];
    end
  end

  // The leak field keeps the free clock: the leaky revision reads it, and a metal-only
  // change can add no clock gate.
  always_ff @(posedge clk) begin
    if (fifo_read && phase == PAYLOAD && words_taken == 2'd1) begin
      payload_leak <= fifo_data[9:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_leak <= 2'd0;
    end else if (applied && opcode == OP_CONFIGURE) begin
      cfg_leak <= payload_leak;
    end
  end

  // status of the command
  assign needs_idle = (opcode == OP_CONFIGURE) || (opcode == OP_START) || (opcode == OP_READ);
  assign period_wrong = (payload0[13:0] < 14'(PERIOD_MIN_BINS)) || (payload0[13:0] > 14'(PERIOD_MAX_BINS));
  assign capture_wrong = (payload0[28:24] > 5'd16);
  assign memory_wrong = (payload0[3:0] > 4'd8);

  always_comb begin
    if (!opcode_known) begin
      status = ST_OPCODE;
    end else if (!length_right) begin
      status = ST_LENGTH;
    end else if (needs_idle && acq_busy) begin
      status = ST_BUSY;
    end else if (opcode == OP_CONFIGURE && (period_wrong || capture_wrong)) begin
      status = ST_VALUE;
    end else if (opcode == OP_READ && memory_wrong) begin
      status = ST_VALUE;
    end else begin
      status = ST_OK;
    end
  end

  assign execute = running && (phase == EXECUTE) && encoder_idle;
  assign applied = execute && (status == ST_OK);

  // report request
  assign report_start = execute;
  assign report_opcode = opcode | REPORT_FLAG;
  assign report_tag = tag;
  assign report_status = status;
  assign report_status_words = (opcode == OP_STATUS) && (status == ST_OK);
  assign report_read = (opcode == OP_READ) && (status == ST_OK);
  assign report_read_memory = payload0[3:0];
  assign report_read_address = payload0[16:8];
  assign report_read_count = payload0[31:24];

  // The configuration and the start word load only when a command executes.
  logic execute_clk;

  clock_gate u_execute_gate (
    .clk(clk),
    .enable(execute),
    .test_mode(test_mode),
    .gated_clk(execute_clk)
  );

  // configuration registers
  always_ff @(posedge execute_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_period_bins <= 14'(PERIOD_MAX_BINS);
      cfg_search_bursts <= 4'd15;
      cfg_refine_bursts <= 4'd3;
      cfg_capture_bursts <= 5'd4;
      cfg_scale_shift <= 5'd16;
      cfg_lock_threshold <= 16'd1;
    end else if (applied && opcode == OP_CONFIGURE) begin
      cfg_period_bins <= payload0[13:0];
      cfg_search_bursts <= payload0[19:16];
      cfg_refine_bursts <= payload0[23:20];
      cfg_capture_bursts <= payload0[28:24];
      cfg_scale_shift <= payload_scale_shift;
      cfg_lock_threshold <= payload_lock_threshold;
    end
  end

  // start and abort
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_req <= 1'b0;
      abort_req <= 1'b0;
    end else begin
      start_req <= applied && (opcode == OP_START);
      abort_req <= applied && (opcode == OP_ABORT);
    end
  end

  always_ff @(posedge execute_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_centre <= 16'd0;
    end else if (applied && opcode == OP_START) begin
      start_centre <= payload0[15:0];
    end
  end

endmodule
