// Unit testbench of pkt_if: command traffic, resets of each domain and of both
`timescale 1ns/1ps
module pkt_if_tb;
  import isonzo_pkg::*;

  localparam real RESET_NS = 480.0;
  localparam int READY_RISE_LIMIT = 16;
  localparam int TRAFFIC_COMMANDS = 400;
  localparam int RANDOM_RESETS = 40;
  localparam longint WATCHDOG_NS = 3_000_000;

  // clocks and resets
  real core_period = 12.0;
  real pkt_period = 20.0;
  real pkt_phase = 0.0;
  int  seed = 1;
  bit  verbose = 1'b0;

  logic core_clk = 1'b0;
  logic pkt_clk = 1'b0;
  logic core_rst_n_raw = 1'b0;
  logic pkt_rst_n_raw = 1'b0;
  logic core_rst_n;
  logic test_mode = 1'b0;

  // streams
  logic [31:0] pkt_in_data = '0;
  logic        pkt_in_valid = 1'b0;
  logic        pkt_in_ready;
  logic [31:0] pkt_out_data;
  logic        pkt_out_valid;
  logic        pkt_out_ready = 1'b0;

  // core side
  logic [13:0] cfg_period_bins;
  logic [3:0]  cfg_search_bursts;
  logic [3:0]  cfg_refine_bursts;
  logic [4:0]  cfg_capture_bursts;
  logic [4:0]  cfg_scale_shift;
  logic [1:0]  cfg_leak;
  logic [15:0] cfg_lock_threshold;
  logic        start_req;
  logic [15:0] start_centre;
  logic        abort_req;
  logic        acq_busy;
  logic [31:0] status_word1;
  logic [31:0] status_word2;
  logic [31:0] status_word3;
  logic [31:0] status_word4;
  logic        rb_req;
  logic [3:0]  rb_mem;
  logic [8:0]  rb_addr;
  logic [31:0] rb_rdata;

  initial begin
    void'($value$plusargs("core_period=%f", core_period));
    void'($value$plusargs("pkt_period=%f", pkt_period));
    void'($value$plusargs("pkt_phase=%f", pkt_phase));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
  end

  always #(core_period / 2.0) core_clk = ~core_clk;

  // A stretch of one low half period moves pkt_clk against core_clk at run time.
  real pkt_stretch = 0.0;

  initial begin
    #(pkt_phase);
    forever begin
      #(pkt_period / 2.0) pkt_clk = ~pkt_clk;
      if (!pkt_clk && pkt_stretch > 0.0) begin
        #(pkt_stretch);
        pkt_stretch = 0.0;
      end
    end
  end

  // core reset synchronizer, as at the top
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  pkt_if dut (
    .core_clk, .core_rst_n_raw, .core_rst_n, .pkt_clk, .pkt_rst_n_raw, .test_mode,
    .pkt_in_data, .pkt_in_valid, .pkt_in_ready, .pkt_out_data, .pkt_out_valid, .pkt_out_ready,
    .cfg_period_bins, .cfg_search_bursts, .cfg_refine_bursts, .cfg_capture_bursts,
    .cfg_scale_shift, .cfg_leak, .cfg_lock_threshold, .start_req, .start_centre, .abort_req,
    .acq_busy, .status_word1, .status_word2, .status_word3, .status_word4,
    .rb_req, .rb_mem, .rb_addr, .rb_rdata
  );

  int errors = 0;
  string stage = "power-up";

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------- core model

  // Status words carry their index and a slow epoch, so a report shows when and
  // how close together they were sampled.
  int core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  function automatic int epoch_now();
    return core_cycle >> 8;
  endfunction

  assign status_word1 = {4'd1, 12'd0, 16'(core_cycle >> 8)};
  assign status_word2 = {4'd2, 12'd0, 16'(core_cycle >> 8)};
  assign status_word3 = {4'd3, 12'd0, 16'(core_cycle >> 8)};
  assign status_word4 = {4'd4, 12'd0, 16'(core_cycle >> 8)};

  // acquisition busy from START to ABORT, cleared by the core reset
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) acq_busy <= 1'b0;
    else if (start_req) acq_busy <= 1'b1;
    else if (abort_req) acq_busy <= 1'b0;
  end

  function automatic logic [31:0] memory_word(logic [3:0] memory, logic [8:0] address);
    logic [15:0] mixed;
    mixed = 16'(address * 16'd40503) ^ 16'(memory * 16'd9973) ^ 16'h5a5a;
    return {memory, 3'd0, address, mixed};
  endfunction

  // read-back: data two cycles after the request, poison otherwise
  logic       rb_valid1 = 1'b0;
  logic       rb_valid2 = 1'b0;
  logic [12:0] rb_where1;
  logic [12:0] rb_where2;
  int read_requests = 0;

  always @(posedge core_clk) begin
    rb_valid1 <= rb_req;
    rb_where1 <= {rb_mem, rb_addr};
    rb_valid2 <= rb_valid1;
    rb_where2 <= rb_where1;
    if (rb_req) begin
      read_requests++;
      if (rb_mem > 4'd8) fail($sformatf("rb_mem %0d out of range", rb_mem));
      if (rb_mem == 4'd7 && rb_addr[8]) fail("u_fft read above address 255");
    end
  end

  assign rb_rdata = rb_valid2 ? memory_word(rb_where2[12:9], rb_where2[8:0]) : 32'hdead_beef;

  // start and abort pulses
  int start_count[int];
  int starts = 0;
  int aborts = 0;
  logic start_req_seen = 1'b0;
  logic abort_req_seen = 1'b0;

  always @(posedge core_clk) begin
    start_req_seen <= start_req;
    abort_req_seen <= abort_req;
    if (start_req) begin
      starts++;
      if (start_count.exists(int'(start_centre))) start_count[int'(start_centre)]++;
      else start_count[int'(start_centre)] = 1;
      if (start_count[int'(start_centre)] > 1) fail($sformatf("START %04h executed twice", start_centre));
      if (acq_busy) fail("start_req while busy");
      if (start_req_seen) fail("start_req longer than one cycle");
    end
    if (abort_req) begin
      aborts++;
      if (abort_req_seen) fail("abort_req longer than one cycle");
    end
  end

  // ---------------------------------------------------------------- commands

  class Command;
    int          id;
    logic [7:0]  opcode;
    logic [7:0]  tag;
    logic [31:0] words[$];
    bit          at_risk;
    int          first_epoch;
  endclass

  Command to_send[$];
  Command outstanding[$];
  Command sending;
  int     sending_index;
  int     next_id = 0;
  int     reports_checked = 0;
  int     reports_padded = 0;
  int     commands_dropped = 0;
  bit     in_recovery = 1'b0;

  // model of the configuration and of the busy state
  logic [31:0] model_config0;
  logic [31:0] model_config1;
  bit          model_busy;
  bit          model_busy_known;
  logic [31:0] risky_config0[$];
  logic [31:0] risky_config1[$];

  localparam logic [31:0] RESET_CONFIG0 = {3'd0, 5'd4, 4'd3, 4'd15, 2'd0, 14'd9600};
  localparam logic [31:0] RESET_CONFIG1 = {16'd1, 6'd0, 2'd0, 3'd0, 5'd16};

  function automatic logic [31:0] header(logic [7:0] opcode, logic [7:0] tag, int length);
    return {opcode, tag, 16'(length)};
  endfunction

  function automatic Command make_command(int kind);
    Command command = new();
    int length;
    command.id = next_id;
    command.tag = 8'(next_id);
    next_id++;
    case (kind)
      0: begin
        logic [31:0] word0;
        logic [31:0] word1;
        command.opcode = OP_CONFIGURE;
        word0 = $urandom;
        word1 = $urandom;
        // mostly valid values
        if ($urandom % 4 != 0) begin
          word0[13:0] = 14'(40 + $urandom % 9561);
          word0[28:24] = 5'($urandom % 17);
        end
        command.words.push_back(header(command.opcode, command.tag, 2));
        command.words.push_back(word0);
        command.words.push_back(word1);
      end
      1: begin
        command.opcode = OP_START;
        command.words.push_back(header(command.opcode, command.tag, 1));
        command.words.push_back({16'($urandom), 16'(command.id)});
      end
      2: begin
        command.opcode = OP_ABORT;
        command.words.push_back(header(command.opcode, command.tag, 0));
      end
      3: begin
        command.opcode = OP_STATUS;
        command.words.push_back(header(command.opcode, command.tag, 0));
      end
      4: begin
        logic [31:0] word0;
        command.opcode = OP_READ;
        word0 = $urandom;
        word0[3:0] = ($urandom % 8 == 0) ? 4'(9 + $urandom % 7) : 4'($urandom % 9);
        word0[31:24] = ($urandom % 6 == 0) ? 8'($urandom) : 8'($urandom % 12);
        command.words.push_back(header(command.opcode, command.tag, 1));
        command.words.push_back(word0);
      end
      5: begin
        // unknown opcode, consumed whole
        command.opcode = ($urandom % 2) ? 8'(6 + $urandom % 250) : 8'h00;
        length = $urandom % 6;
        command.words.push_back(header(command.opcode, command.tag, length));
        for (int i = 0; i < length; i++) command.words.push_back($urandom);
      end
      7: begin
        // a long packet of a wrong length
        command.opcode = OP_STATUS;
        command.words.push_back(header(command.opcode, command.tag, 6));
        for (int i = 0; i < 6; i++) command.words.push_back($urandom);
      end
      default: begin
        // known opcode with a wrong length
        int right;
        command.opcode = 8'(1 + $urandom % 5);
        right = (command.opcode == OP_CONFIGURE) ? 2 : (command.opcode == OP_START || command.opcode == OP_READ) ? 1 : 0;
        do length = $urandom % 7; while (length == right);
        command.words.push_back(header(command.opcode, command.tag, length));
        for (int i = 0; i < length; i++) command.words.push_back($urandom);
      end
    endcase
    return command;
  endfunction

  function automatic Command random_command();
    int pick = $urandom % 20;
    if (pick < 4) return make_command(0);
    if (pick < 6) return make_command(1);
    if (pick < 8) return make_command(2);
    if (pick < 11) return make_command(3);
    if (pick < 15) return make_command(4);
    if (pick < 17) return make_command(5);
    return make_command(6);
  endfunction

  // ---------------------------------------------------------------- host

  int  pause_at = -1;
  int  hold_after = -1;
  int  gap_percent = 20;
  int  ready_percent = 70;
  int  words_accepted = 0;
  int  words_received = 0;

  // sender: one word at a time, held until it moves
  always @(posedge pkt_clk) begin
    if (pkt_in_valid && pkt_in_ready) begin
      words_accepted++;
      if (in_recovery || !core_rst_n_raw || !pkt_rst_n_raw) sending.at_risk = 1'b1;
      if (sending_index == 0) begin
        sending.first_epoch = epoch_now();
        outstanding.push_back(sending);
      end
      sending_index++;
      if (sending_index == sending.words.size()) sending = null;
    end
  end

  initial begin
    forever begin
      @(posedge pkt_clk);
      #1;
      if (!pkt_rst_n_raw) begin
        // the host starts again with a header after a packet reset
        if (sending != null) begin
          sending.at_risk = 1'b1;
          sending = null;
        end
        pkt_in_valid = 1'b0;
      end else if (pkt_in_valid && !(sending != null && sending_index < sending.words.size()
                   && pkt_in_data === sending.words[sending_index])) begin
        // the word moved at the last edge; choose the next one
        pkt_in_valid = 1'b0;
      end
      if (pkt_rst_n_raw && !pkt_in_valid) begin
        if (sending == null && to_send.size() != 0) begin
          sending = to_send.pop_front();
          sending_index = 0;
        end
        if (sending != null && sending_index != pause_at && ($urandom % 100) >= gap_percent) begin
          pkt_in_data = sending.words[sending_index];
          pkt_in_valid = 1'b1;
        end
      end
    end
  end

  // receiver
  logic [31:0] report[$];
  int          report_length = -1;
  logic [31:0] last_out_data;
  logic        last_out_valid = 1'b0;
  logic        last_out_ready = 1'b0;

  always @(posedge pkt_clk) begin
    if (pkt_rst_n_raw) begin
      if (last_out_valid && !last_out_ready && (!pkt_out_valid || pkt_out_data !== last_out_data))
        fail("pkt_out_valid fell or its word changed before it moved");
    end
    last_out_valid <= pkt_out_valid;
    last_out_ready <= pkt_out_ready;
    last_out_data <= pkt_out_data;
    if (pkt_out_valid && pkt_out_ready) begin
      words_received++;
      if (report_length < 0) begin
        report = {};
        report_length = int'(pkt_out_data[15:0]);
      end
      report.push_back(pkt_out_data);
      if (report.size() == report_length + 1) begin
        take_report();
        report_length = -1;
      end
    end
  end

  initial begin
    forever begin
      @(posedge pkt_clk);
      #1;
      pkt_out_ready = !(hold_after >= 0 && words_received >= hold_after) && (($urandom % 100) < ready_percent);
    end
  end

  // ---------------------------------------------------------------- checks

  function automatic bit needs_idle(logic [7:0] opcode);
    return opcode == OP_CONFIGURE || opcode == OP_START || opcode == OP_READ;
  endfunction

  function automatic int right_length(logic [7:0] opcode);
    case (opcode)
      OP_CONFIGURE: return 2;
      OP_START: return 1;
      OP_ABORT: return 0;
      OP_STATUS: return 0;
      OP_READ: return 1;
      default: return -1;
    endcase
  endfunction

  // expected status with a given busy state
  function automatic logic [7:0] expected_status(Command command, bit busy);
    int length = int'(command.words[0][15:0]);
    if (right_length(command.opcode) < 0) return ST_OPCODE;
    if (length != right_length(command.opcode)) return ST_LENGTH;
    if (needs_idle(command.opcode) && busy) return ST_BUSY;
    if (command.opcode == OP_CONFIGURE) begin
      if (command.words[1][13:0] < 14'd40 || command.words[1][13:0] > 14'd9600) return ST_VALUE;
      if (command.words[1][28:24] > 5'd16) return ST_VALUE;
    end
    if (command.opcode == OP_READ && command.words[1][3:0] > 4'd8) return ST_VALUE;
    return ST_OK;
  endfunction

  function automatic int read_count(Command command);
    int count = int'(command.words[1][31:24]);
    return (count == 0) ? 256 : count;
  endfunction

  // expected words of the whole report
  function automatic void expected_report(Command command, logic [7:0] status, output logic [31:0] words[$]);
    words = {};
    if (status == ST_OK && command.opcode == OP_STATUS) begin
      words.push_back(header(command.opcode | REPORT_FLAG, command.tag, 5));
    end else if (status == ST_OK && command.opcode == OP_READ) begin
      words.push_back(header(command.opcode | REPORT_FLAG, command.tag, 1 + read_count(command)));
    end else begin
      words.push_back(header(command.opcode | REPORT_FLAG, command.tag, 1));
    end
    words.push_back({24'd0, status});
    if (status == ST_OK && command.opcode == OP_STATUS) begin
      // placeholders, checked by their index and epoch
      for (int k = 1; k <= 4; k++) words.push_back({4'(k), 28'd0});
    end
    if (status == ST_OK && command.opcode == OP_READ) begin
      logic [3:0] memory = command.words[1][3:0];
      logic [8:0] address = command.words[1][16:8];
      if (memory == 4'd7) address[8] = 1'b0;
      for (int i = 0; i < read_count(command); i++) begin
        words.push_back(memory_word(memory, address));
        address = (memory == 4'd7) ? {1'b0, address[7:0] + 8'd1} : address + 9'd1;
      end
    end
  endfunction

  // compares a report, allowing a zero tail where a reset cut it
  function automatic bit report_matches(Command command, logic [7:0] status, bit padded_allowed, output bit padded);
    logic [31:0] wanted[$];
    bit zeros_from_here;
    padded = 1'b0;
    expected_report(command, status, wanted);
    if (report.size() != wanted.size()) return 1'b0;
    if (report[0] !== wanted[0]) return 1'b0;
    zeros_from_here = 1'b0;
    for (int i = 1; i < report.size(); i++) begin
      bit right;
      if (command.opcode == OP_STATUS && status == ST_OK && i >= 2) begin
        // status words: their index, an epoch no older than the command, and
        // all four sampled within one epoch step
        right = report[i][31:28] === wanted[i][31:28] && report[i][27:16] === 12'd0
                && int'(report[i][15:0]) >= (command.first_epoch & 16'hffff)
                && int'(report[i][15:0]) <= (epoch_now() & 16'hffff)
                && report[i][15:0] - report[2][15:0] <= 16'd1;
      end else begin
        right = report[i] === wanted[i];
      end
      if (!zeros_from_here && !right) begin
        if (!padded_allowed) return 1'b0;
        zeros_from_here = 1'b1;
        padded = 1'b1;
      end
      if (zeros_from_here && report[i] !== 32'd0) return 1'b0;
    end
    return 1'b1;
  endfunction
  function automatic void apply_model(Command command, logic [7:0] status);
    if (status != ST_OK) return;
    case (command.opcode)
      OP_CONFIGURE: begin
        model_config0 = command.words[1];
        model_config1 = command.words[2];
      end
      OP_START: begin
        model_busy = 1'b1;
      end
      OP_ABORT: begin
        model_busy = 1'b0;
      end
      default: ;
    endcase
  endfunction

  function automatic void take_report();
    Command command;
    bit matched;
    bit padded;
    logic [7:0] status;
    // commands cut by a reset may be missing; any other must be answered in order
    while (outstanding.size() != 0 && outstanding[0].tag !== report[0][23:16]) begin
      command = outstanding.pop_front();
      if (!command.at_risk) fail($sformatf("no report for command %0d (opcode %02h)", command.id, command.opcode));
      else commands_dropped++;
    end
    if (outstanding.size() == 0) begin
      fail($sformatf("report %08h answers no command", report[0]));
      return;
    end
    command = outstanding.pop_front();
    matched = 1'b0;
    for (int busy = 0; busy < 2 && !matched; busy++) begin
      if (model_busy_known && !command.at_risk && busy != int'(model_busy)) continue;
      status = expected_status(command, busy[0]);
      matched = report_matches(command, status, command.at_risk, padded);
    end
    if (!matched) begin
      if (errors < 3) foreach (report[i]) $display("  word %0d: %08h", i, report[i]);
      fail($sformatf("report of command %0d (opcode %02h, %0d words) wrong: header %08h status %08h",
                     command.id, command.opcode, report.size(), report[0], report.size() > 1 ? report[1] : 0));
      return;
    end
    reports_checked++;
    if (padded) reports_padded++;
    if (command.at_risk) model_busy_known = 1'b0;
    apply_model(command, report[1][7:0]);
  endfunction

  task automatic check_config(string when);
    logic [31:0] seen0;
    logic [31:0] seen1;
    bit found;
    seen0 = {3'd0, cfg_capture_bursts, cfg_refine_bursts, cfg_search_bursts, 2'd0, cfg_period_bins};
    seen1 = {cfg_lock_threshold, 6'd0, cfg_leak, 3'd0, cfg_scale_shift};
    found = (seen0 == (model_config0 & 32'h1fff3fff)) && (seen1 == (model_config1 & 32'hffff031f));
    for (int i = 0; i < risky_config0.size(); i++) begin
      if (seen0 == (risky_config0[i] & 32'h1fff3fff) && seen1 == (risky_config1[i] & 32'hffff031f)) found = 1'b1;
    end
    if (!found) fail($sformatf("%s: configuration %08h %08h, expected %08h %08h", when, seen0, seen1,
                               model_config0 & 32'h1fff3fff, model_config1 & 32'hffff031f));
    model_config0 = seen0;
    model_config1 = seen1;
    risky_config0 = {};
    risky_config1 = {};
  endtask

  // waits until every queued command is sent and answered
  task automatic drain(string when);
    int quiet = 0;
    int waited = 0;
    while (quiet < 200 && waited < 200000) begin
      @(posedge pkt_clk);
      waited++;
      if (sending == null && to_send.size() == 0 && report_length < 0 && !pkt_out_valid && !pkt_in_valid) quiet++;
      else quiet = 0;
    end
    if (waited >= 200000) fail($sformatf("%s: traffic did not drain", when));
    foreach (outstanding[i]) begin
      if (!outstanding[i].at_risk) fail($sformatf("%s: command %0d never answered", when, outstanding[i].id));
      else commands_dropped++;
    end
    outstanding = {};
  endtask

  // No control output may be unknown once the first reset has ended; this
  // matters only in a four-state simulator.
  bit powered_up = 1'b0;

  always @(negedge core_clk) begin
    if (powered_up && $isunknown({cfg_period_bins, cfg_search_bursts, cfg_refine_bursts, cfg_capture_bursts,
                                  cfg_scale_shift, cfg_leak, cfg_lock_threshold, start_req, start_centre,
                                  abort_req, rb_req, rb_mem, rb_addr}))
      fail("unknown core-side output");
  end

  always @(negedge pkt_clk) begin
    if (powered_up && $isunknown({pkt_in_ready, pkt_out_valid, pkt_out_data}))
      fail("unknown packet-side output");
  end

  // ---------------------------------------------------------------- resets

  int worst_ready_rise = 0;
  int resets_applied = 0;

  // pkt_in_ready must stay low while either reset is asserted, three pkt_clk
  // edges after a core reset at the latest
  int edges_in_core_reset = 0;
  always @(posedge pkt_clk) begin
    if (!core_rst_n_raw) edges_in_core_reset <= edges_in_core_reset + 1;
    else edges_in_core_reset <= 0;
  end

  always @(negedge pkt_clk) begin
    if (!pkt_rst_n_raw && (pkt_in_ready !== 1'b0 || pkt_out_valid !== 1'b0))
      fail("pkt_in_ready or pkt_out_valid high in a packet reset");
    if (!core_rst_n_raw && edges_in_core_reset >= 3 && pkt_in_ready !== 1'b0)
      fail("pkt_in_ready high three pkt_clk cycles into a core reset");
  end

  task automatic mark_at_risk();
    foreach (outstanding[i]) begin
      outstanding[i].at_risk = 1'b1;
      if (outstanding[i].opcode == OP_CONFIGURE && outstanding[i].words.size() == 3) begin
        risky_config0.push_back(outstanding[i].words[1]);
        risky_config1.push_back(outstanding[i].words[2]);
      end
    end
    if (sending != null) sending.at_risk = 1'b1;
  endtask

  // asserts the chosen resets now, for the minimum length, then waits for
  // pkt_in_ready and counts the pkt_clk edges that it took
  task automatic apply_reset(bit core, bit pkt, string what, Command probe);
    int edges;
    resets_applied++;
    if (verbose) $display("%0.1f %s", $realtime, what);
    in_recovery = 1'b1;
    mark_at_risk();
    model_busy_known = 1'b0;
    if (core) core_rst_n_raw = 1'b0;
    if (pkt) pkt_rst_n_raw = 1'b0;
    #0.1;
    if (pkt && (pkt_in_ready !== 1'b0 || pkt_out_valid !== 1'b0))
      fail($sformatf("%s: pkt_in_ready or pkt_out_valid not low at once", what));
    if (pkt) begin
      report_length = -1;
      report = {};
    end
    // the probe is queued once pkt_in_ready is low, so that it is the first
    // new command offered when pkt_in_ready rises
    #(RESET_NS / 2.0 - 0.1);
    pause_at = -1;
    hold_after = -1;
    if (probe != null) to_send.push_back(probe);
    #(RESET_NS / 2.0);
    core_rst_n_raw = 1'b1;
    pkt_rst_n_raw = 1'b1;
    edges = 0;
    do begin
      @(posedge pkt_clk);
      #0.1;
      edges++;
    end while (pkt_in_ready !== 1'b1 && edges < 10 * READY_RISE_LIMIT);
    if (edges > worst_ready_rise) worst_ready_rise = edges;
    if (edges > READY_RISE_LIMIT) fail($sformatf("%s: pkt_in_ready rose %0d pkt_clk cycles after the reset", what, edges));
    in_recovery = 1'b0;
    // no old command can run from here on
    model_busy = acq_busy;
    model_busy_known = 1'b1;
    if (core) begin
      model_config0 = RESET_CONFIG0;
      model_config1 = RESET_CONFIG1;
      risky_config0 = {};
      risky_config1 = {};
    end
  endtask

  function automatic string reset_name(bit core, bit pkt);
    if (core && pkt) return "both resets";
    if (core) return "core reset";
    return "packet reset";
  endfunction

  // a reset at a given time after the last of some words of a command, then a
  // STATUS offered in the first cycle that pkt_in_ready is high
  task automatic reset_in_command(bit core, bit pkt, int kind, int words_before, real delay);
    Command command;
    Command probe;
    int accepted_before;
    string what;
    what = $sformatf("%s %0.1f ns after %0d words of a command", reset_name(core, pkt), delay, words_before);
    stage = what;
    command = make_command(kind);
    if (words_before > command.words.size()) fail($sformatf("%s: the command is shorter", what));
    accepted_before = words_accepted;
    pause_at = words_before;
    to_send.push_back(command);
    while (words_accepted - accepted_before < words_before) @(posedge pkt_clk);
    #(delay);
    probe = make_command(3);
    apply_reset(core, pkt, what, probe);
    drain(what);
    if (probe.at_risk) fail($sformatf("%s: first command after the reset was cut", what));
    check_config(what);
  endtask

  // a reset at a given time after some words of a READ report have left
  task automatic reset_in_report(bit core, bit pkt, int words_before, real delay);
    Command command;
    Command probe;
    int received_before;
    string what;
    what = $sformatf("%s %0.1f ns after %0d words of a report", reset_name(core, pkt), delay, words_before);
    stage = what;
    command = make_command(4);
    command.words[1][3:0] = 4'($urandom % 9);
    command.words[1][31:24] = 8'd40;
    // an ABORT first, so that the READ is not answered BUSY
    to_send.push_back(make_command(2));
    drain(what);
    received_before = words_received;
    hold_after = received_before + words_before;
    to_send.push_back(command);
    // the report is held part-way, with the FIFO full behind it
    for (int wait_edges = 0; wait_edges < 400 && words_received != hold_after; wait_edges++) @(posedge pkt_clk);
    repeat (20) @(posedge pkt_clk);
    if (words_received != hold_after) fail($sformatf("%s: %0d words left instead of %0d", what, words_received - received_before, words_before));
    #(delay);
    probe = make_command(3);
    apply_reset(core, pkt, what, probe);
    drain(what);
    if (probe.at_risk) fail($sformatf("%s: first command after the reset was cut", what));
    check_config(what);
  endtask

  // ---------------------------------------------------------------- stream rates

  // Rates are taken from word RATE_SKIP of a stream to its last word, past the first
  // FIFO load, in words per pkt_clk cycle.
  localparam int RATE_SKIP = 16;
  localparam int RATE_COMMANDS = 64;
  localparam int RATE_PHASES = 16;

  // This bench's least rates over the phases at core_clk 12 ns and pkt_clk 20 ns were
  // 0.7774 (READ report) and 0.8883 (commands). The bounds keep about 1% below them.
  localparam real OUT_RATE_BOUND = 0.77;
  localparam real IN_RATE_BOUND = 0.88;

  longint pkt_cycle = 0;
  bit     rate_out = 1'b0;
  bit     rate_in = 1'b0;
  real    pkt_edge;
  longint out_edges[$];
  longint in_edges[$];

  function automatic real stream_rate(longint edges[$]);
    int last;
    last = edges.size() - 1;
    if (last <= RATE_SKIP) return 0.0;
    return real'(last - RATE_SKIP) / real'(edges[last] - edges[RATE_SKIP]);
  endfunction

  // delay of pkt_clk against core_clk, modulo a core_clk period, and in all
  real pkt_delay;
  real pkt_shift;

  task automatic move_pkt_clk(real delay);
    real step;
    step = delay - pkt_delay;
    step = step - core_period * $floor(step / core_period);
    pkt_delay = delay;
    pkt_shift = pkt_shift + step;
    pkt_stretch = step;
    repeat (3) @(posedge pkt_clk);
    #0.1;
    step = pkt_edge - pkt_shift - pkt_period / 2.0;
    step = step - pkt_period * $floor(step / pkt_period + 0.001);
    if (step > 0.01) fail($sformatf("pkt_clk edge at %0.2f ns is not on a delay of %0.2f ns", pkt_edge, delay));
  endtask

  // a 256-word READ report with pkt_out_ready held high, then a stream of CONFIGURE
  // commands with pkt_in_valid held high
  task automatic measure_rates(real delay, output real out_rate, output real in_rate);
    Command command;
    string what;
    what = $sformatf("rates at a pkt_clk delay of %0.2f ns", delay);
    stage = what;
    gap_percent = 0;
    ready_percent = 100;
    to_send.push_back(make_command(2));
    drain(what);
    move_pkt_clk(delay);

    command = make_command(4);
    command.words[1][3:0] = 4'd1;
    command.words[1][31:24] = 8'd0;
    out_edges = {};
    rate_out = 1'b1;
    to_send.push_back(command);
    drain(what);
    rate_out = 1'b0;
    if (out_edges.size() != 258) fail($sformatf("%s: READ report of %0d words, expected 258", what, out_edges.size()));
    out_rate = stream_rate(out_edges);

    in_edges = {};
    rate_in = 1'b1;
    for (int i = 0; i < RATE_COMMANDS; i++) to_send.push_back(make_command(0));
    drain(what);
    rate_in = 1'b0;
    if (in_edges.size() != 3 * RATE_COMMANDS)
      fail($sformatf("%s: %0d command words accepted, expected %0d", what, in_edges.size(), 3 * RATE_COMMANDS));
    in_rate = stream_rate(in_edges);
    check_config(what);
    $display("%s: pkt_out %0.4f, pkt_in %0.4f words per pkt_clk cycle", what, out_rate, in_rate);
  endtask

  // ---------------------------------------------------------------- sequence

  initial begin
    #(WATCHDOG_NS);
    $display("watchdog in %s: %0d to send, %0d outstanding, report length %0d, in_ready %b, out_valid %b, busy %b",
             stage, to_send.size(), outstanding.size(), report_length, pkt_in_ready, pkt_out_valid, acq_busy);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  int report_positions[5] = '{0, 1, 2, 9, 30};
  real reset_delays[5] = '{0.3, 9.0, 21.0, 33.0, 57.0};

  initial begin
    int edges;
    model_config0 = RESET_CONFIG0;
    model_config1 = RESET_CONFIG1;
    model_busy = 1'b0;
    model_busy_known = 1'b1;

    // power-up: both resets at the minimum length
    #(RESET_NS);
    core_rst_n_raw = 1'b1;
    pkt_rst_n_raw = 1'b1;
    edges = 0;
    do begin
      @(posedge pkt_clk);
      #0.1;
      edges++;
    end while (pkt_in_ready !== 1'b1 && edges < 10 * READY_RISE_LIMIT);
    if (edges > READY_RISE_LIMIT) fail($sformatf("pkt_in_ready rose %0d pkt_clk cycles after power-up", edges));
    powered_up = 1'b1;
    check_config("after power-up");

    // plain traffic
    for (int i = 0; i < TRAFFIC_COMMANDS; i++) to_send.push_back(random_command());
    drain("traffic");
    check_config("after traffic");
    $display("traffic: %0d reports checked, %0d read requests", reports_checked, read_requests);

    // each reset alone and both, within a command and within a report, at
    // several times against the crossing of the last word
    for (int which = 0; which < 3; which++) begin
      bit core;
      bit pkt;
      core = (which != 1);
      pkt = (which != 0);
      foreach (reset_delays[d]) begin
        for (int k = 1; k <= 3; k++) reset_in_command(core, pkt, 0, k, reset_delays[d]);
        reset_in_command(core, pkt, 7, 2, reset_delays[d]);
        reset_in_command(core, pkt, 4, 1, reset_delays[d]);
        foreach (report_positions[j]) reset_in_report(core, pkt, report_positions[j], reset_delays[d]);
      end
    end
    $display("reset cases: %0d reports checked, %0d padded, %0d commands dropped", reports_checked, reports_padded, commands_dropped);

    // resets at random times in random traffic
    for (int n = 0; n < RANDOM_RESETS; n++) begin
      int pick;
      pick = $urandom % 3;
      for (int i = 0; i < 12; i++) to_send.push_back(random_command());
      repeat (20 + $urandom % 400) @(posedge core_clk);
      #0.7;
      apply_reset(pick != 1, pick != 0, $sformatf("random %s", reset_name(pick != 1, pick != 0)), null);
      drain("random resets");
      check_config("random resets");
    end

    // Stream rates at delays spread over a core_clk period, none on a shared edge. At 12
    // and 20 ns only the delay modulo 4 ns changes the alignment, and the 16 delays fall
    // on 16 different values of it.
    begin
      real out_rate;
      real in_rate;
      real out_least;
      real out_most;
      real in_least;
      real in_most;
      out_least = 1.0;
      out_most = 0.0;
      in_least = 1.0;
      in_most = 0.0;
      pkt_delay = pkt_phase;
      pkt_shift = pkt_phase;
      for (int phase = 0; phase < RATE_PHASES; phase++) begin
        measure_rates(0.3 + real'(phase) * core_period / real'(RATE_PHASES), out_rate, in_rate);
        if (out_rate < out_least) out_least = out_rate;
        if (out_rate > out_most) out_most = out_rate;
        if (in_rate < in_least) in_least = in_rate;
        if (in_rate > in_most) in_most = in_rate;
      end
      $display("READ report on pkt_out: %0.4f to %0.4f words per pkt_clk cycle over %0d phases",
               out_least, out_most, RATE_PHASES);
      $display("commands on pkt_in: %0.4f to %0.4f words per pkt_clk cycle over %0d phases",
               in_least, in_most, RATE_PHASES);
      if (core_period != 12.0 || pkt_period != 20.0) begin
        $display("rate bounds not applied: they hold at core_clk 12 ns and pkt_clk 20 ns only");
      end else begin
        if (out_least < OUT_RATE_BOUND)
          fail($sformatf("READ report rate %0.4f below %0.2f words per pkt_clk cycle", out_least, OUT_RATE_BOUND));
        if (in_least < IN_RATE_BOUND)
          fail($sformatf("command rate %0.4f below %0.2f words per pkt_clk cycle", in_least, IN_RATE_BOUND));
      end
    end

    $display("%0d resets, %0d reports checked, %0d padded, %0d commands dropped, %0d starts, %0d aborts",
             resets_applied, reports_checked, reports_padded, commands_dropped, starts, aborts);
    $display("worst pkt_in_ready rise after the resets ended: %0d pkt_clk cycles", worst_ready_rise);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Placed after the other processes, so that they keep their random streams.
  always @(posedge pkt_clk) begin
    pkt_cycle <= pkt_cycle + 1;
    pkt_edge = $realtime;
    if (rate_out && pkt_out_valid && pkt_out_ready) out_edges.push_back(pkt_cycle);
    if (rate_in && pkt_in_valid && pkt_in_ready) in_edges.push_back(pkt_cycle);
  end

endmodule
