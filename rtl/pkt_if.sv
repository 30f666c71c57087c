// Packet interface. The framers and the packet side of the two FIFOs run on
// pkt_clk, the decoder, configuration registers, encoder and read-back on
// core_clk. A reset of either domain empties both FIFOs through the clear
// handshake, while the framers keep the host's packet boundaries.
module pkt_if (
  input  logic        core_clk,
  input  logic        core_rst_n_raw,
  input  logic        core_rst_n,
  input  logic        pkt_clk,
  input  logic        pkt_rst_n_raw,
  input  logic        test_mode,

  // streams
  input  logic [31:0] pkt_in_data,
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  output logic [31:0] pkt_out_data,
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready,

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
  input  logic [31:0] status_word1,
  input  logic [31:0] status_word2,
  input  logic [31:0] status_word3,
  input  logic [31:0] status_word4,

  // memory read-back
  output logic        rb_req,
  output logic [3:0]  rb_mem,
  output logic [8:0]  rb_select,
  output logic [8:0]  rb_addr,
  input  logic [31:0] rb_rdata
);

  logic        pkt_rst_n;
  logic [1:0]  pkt_link_state;
  logic        pkt_running;
  logic        pkt_running_next;
  logic        pkt_clear;
  logic [1:0]  core_link_state;
  logic        core_running;
  logic        core_clear;

  logic [3:0]  command_free;
  logic        command_write;
  logic        command_valid;
  logic [31:0] command_data;
  logic        command_read;

  logic [3:0]  report_free;
  logic        report_write;
  logic [31:0] report_data;
  logic        report_valid;
  logic [31:0] report_word;
  logic        report_read;

  logic        encoder_idle;
  logic        report_start;
  logic [7:0]  report_opcode;
  logic [7:0]  report_tag;
  logic [7:0]  report_status;
  logic        report_status_words;
  logic        report_with_read;
  logic [3:0]  report_read_memory;
  logic [8:0]  report_read_address;
  logic [7:0]  report_read_count;

  // The core side sees the core reset through its own link state, which the
  // synchronized core_rst_n clears at once, so the raw pin is not needed here.
  logic unused_core_rst_n_raw;
  assign unused_core_rst_n_raw = core_rst_n_raw;

  // packet domain reset
  reset_sync u_pkt_reset_sync (
    .clk       (pkt_clk),
    .rst_n_in  (pkt_rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (pkt_rst_n)
  );

  // clear handshake
  link_reset u_pkt_link (
    .clk            (pkt_clk),
    .rst_n          (pkt_rst_n),
    .far_state      (core_link_state),
    .state          (pkt_link_state),
    .running        (pkt_running),
    .running_next   (pkt_running_next),
    .clear_pointers (pkt_clear)
  );

  link_reset u_core_link (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .far_state      (pkt_link_state),
    .state          (core_link_state),
    .running        (core_running),
    // verilator lint_off PINCONNECTEMPTY
    .running_next   (),
    // verilator lint_on PINCONNECTEMPTY
    .clear_pointers (core_clear)
  );

  // command path
  pkt_framer_in u_framer_in (
    .clk          (pkt_clk),
    .rst_n        (pkt_rst_n),
    .running      (pkt_running),
    .running_next (pkt_running_next),
    .in_length    (pkt_in_data[15:0]),
    .in_valid     (pkt_in_valid),
    .in_ready     (pkt_in_ready),
    .fifo_free    (command_free),
    .fifo_write   (command_write)
  );

  async_fifo #(.WIDTH(32), .ADDRESS_BITS(3)) u_command_fifo (
    .test_mode     (test_mode),
    .write_clk     (pkt_clk),
    .write_rst_n   (pkt_rst_n),
    .write_running (pkt_running),
    .write_clear   (pkt_clear),
    .write_enable  (command_write),
    .write_data    (pkt_in_data),
    .write_free    (command_free),
    .read_clk      (core_clk),
    .read_rst_n    (core_rst_n),
    .read_running  (core_running),
    .read_clear    (core_clear),
    .read_enable   (command_read),
    .read_valid    (command_valid),
    .read_data     (command_data)
  );

  cmd_decoder u_decoder (
    .clk                 (core_clk),
    .test_mode           (test_mode),
    .rst_n               (core_rst_n),
    .running             (core_running),
    .fifo_valid          (command_valid),
    .fifo_data           (command_data),
    .fifo_read           (command_read),
    .cfg_period_bins     (cfg_period_bins),
    .cfg_search_bursts   (cfg_search_bursts),
    .cfg_refine_bursts   (cfg_refine_bursts),
    .cfg_capture_bursts  (cfg_capture_bursts),
    .cfg_scale_shift     (cfg_scale_shift),
    .cfg_leak            (cfg_leak),
    .cfg_lock_threshold  (cfg_lock_threshold),
    .start_req           (start_req),
    .start_centre        (start_centre),
    .abort_req           (abort_req),
    .acq_busy            (acq_busy),
    .encoder_idle        (encoder_idle),
    .report_start        (report_start),
    .report_opcode       (report_opcode),
    .report_tag          (report_tag),
    .report_status       (report_status),
    .report_status_words (report_status_words),
    .report_read         (report_with_read),
    .report_read_memory  (report_read_memory),
    .report_read_address (report_read_address),
    .report_read_count   (report_read_count)
  );

  // report path
  report_encoder u_encoder (
    .clk                 (core_clk),
    .test_mode           (test_mode),
    .rst_n               (core_rst_n),
    .running             (core_running),
    .report_start        (report_start),
    .report_opcode       (report_opcode),
    .report_tag          (report_tag),
    .report_status       (report_status),
    .report_status_words (report_status_words),
    .report_read         (report_with_read),
    .report_read_memory  (report_read_memory),
    .report_read_address (report_read_address),
    .report_read_count   (report_read_count),
    .encoder_idle        (encoder_idle),
    .status_word1        (status_word1),
    .status_word2        (status_word2),
    .status_word3        (status_word3),
    .status_word4        (status_word4),
    .fifo_free           (report_free),
    .fifo_write          (report_write),
    .fifo_data           (report_data),
    .rb_req              (rb_req),
    .rb_mem              (rb_mem),
    .rb_select           (rb_select),
    .rb_addr             (rb_addr),
    .rb_rdata            (rb_rdata)
  );

  async_fifo #(.WIDTH(32), .ADDRESS_BITS(3), .GATE_STORAGE(1'b1)) u_report_fifo (
    .test_mode     (test_mode),
    .write_clk     (core_clk),
    .write_rst_n   (core_rst_n),
    .write_running (core_running),
    .write_clear   (core_clear),
    .write_enable  (report_write),
    .write_data    (report_data),
    .write_free    (report_free),
    .read_clk      (pkt_clk),
    .read_rst_n    (pkt_rst_n),
    .read_running  (pkt_running),
    .read_clear    (pkt_clear),
    .read_enable   (report_read),
    .read_valid    (report_valid),
    .read_data     (report_word)
  );

  pkt_framer_out u_framer_out (
    .clk        (pkt_clk),
    .rst_n      (pkt_rst_n),
    .running    (pkt_running),
    .fifo_valid (report_valid),
    .fifo_data  (report_word),
    .fifo_read  (report_read),
    .out_data   (pkt_out_data),
    .out_valid  (pkt_out_valid),
    .out_ready  (pkt_out_ready)
  );

endmodule
