// Unit testbench of the command and report FIFOs with resets that meet a writing edge
//
// A zero-delay simulation cannot show the race itself, because every flop sees the
// reset and the clock edge in the one order that the scheduler gives them, and the
// sign-off crossing check covers the structure. What we show here is that for
// each order of the two events, and for resets a few cycles after a write, the read
// side presents only words that were written whole, in order and once, that no port
// takes a word while its side is in reset, and that both FIFOs pass words again
// after the clear handshake.
`timescale 1ns/1ps

// Tagged writer, reader and scoreboard of one FIFO
module fifo_reset_traffic #(
  parameter string       NAME = "fifo",
  parameter logic [15:0] CHECK = 16'h0000
) (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_clear,
  input  logic [3:0]  write_free,
  output logic        write_enable,
  output logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_clear,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  output logic        read_enable,
  input  logic        writing,
  input  logic        ports_checked,
  input  int          write_percent,
  input  int          read_percent
);

  int   written = 0;
  int   next_word = 0;
  int   taken = 0;
  int   read_clears = 0;
  int   errors = 0;
  logic offer = 1'b0;
  logic willing = 1'b0;

  // A word carries its sequence number and a check pattern of its own FIFO.
  function automatic logic [31:0] tag(int index);
    logic [15:0] number;
    number = 16'(index);
    return {number, (number * 16'd40503) ^ CHECK};
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) $display("ERROR at %0.3f ns, %s: %s", $realtime, NAME, text);
  endfunction

  // The writer and reader obey the FIFO's own flow control, as the framers,
  // decoder and encoder do, so a word taken in reset is the FIFO's fault.
  assign write_enable = offer && write_free != 4'd0;
  assign write_data = tag(written);
  assign read_enable = read_valid && willing;

  // writer
  always @(posedge write_clk) begin
    if (ports_checked && write_rst_n !== 1'b1 && write_free !== 4'd0) fail($sformatf("write side open in reset, %0d free", write_free));
    if (write_enable) begin
      if (ports_checked && write_rst_n !== 1'b1) fail($sformatf("word %0d accepted in reset", written));
      written <= written + 1;
    end
    offer <= writing && $urandom_range(99) < write_percent;
  end

  // reader and scoreboard
  always @(posedge read_clk) begin
    if (read_valid) begin
      if (ports_checked && read_rst_n !== 1'b1) fail("word presented in reset");
      if (read_clear) fail("word presented while the read side clears");
      if (read_data !== tag(next_word)) begin
        fail($sformatf("presented %h where word %0d (%h) is due", read_data, next_word, tag(next_word)));
      end else if (next_word >= written) begin
        fail($sformatf("word %0d presented before it was written", next_word));
      end
      if (read_enable) begin
        next_word <= next_word + 1;
        taken++;
      end
    end

    // every word written so far is dropped by the clear
    if (read_clear) begin
      read_clears++;
      next_word <= written;
    end
    willing <= $urandom_range(99) < read_percent;
  end

endmodule

module fifo_reset_tb;

  localparam real CORE_PERIOD = 12.0;
  localparam real PKT_PERIOD = 20.0;
  localparam real RESET_NS = 480.0;
  localparam real RELEASE_OFFSET_NS = 3.3;
  localparam int STOP_LIMIT = 3;
  localparam int READY_RISE_LIMIT = 16;
  localparam int NEW_WORDS = 4;
  localparam int NEW_WORDS_LIMIT = 80;
  localparam real WATCHDOG_NS = 200_000.0;

  localparam logic [1:0] STOP = 2'b01;

  typedef enum int {SETTLED_FIRST, PIN_FIRST, EDGE_FIRST, OFF_EDGE} order_t;

  logic core_clk = 1'b0;
  logic pkt_clk = 1'b0;
  logic core_rst_n_raw;
  logic pkt_rst_n_raw;
  logic core_rst_n;
  logic pkt_rst_n;
  logic test_mode = 1'b0;

  logic [1:0] pkt_link_state;
  logic [1:0] core_link_state;
  logic       pkt_running;
  logic       pkt_running_next;
  logic       pkt_clear;
  logic       core_running;
  logic       core_clear;

  logic [3:0]  command_free;
  logic        command_write;
  logic [31:0] command_data;
  logic        command_valid;
  logic [31:0] command_word;
  logic        command_read;

  logic [3:0]  report_free;
  logic        report_write;
  logic [31:0] report_data;
  logic        report_valid;
  logic [31:0] report_word;
  logic        report_read;

  bit writing = 1'b0;
  bit ports_checked = 1'b0;
  int command_write_percent = 90;
  int command_read_percent = 60;
  int report_write_percent = 70;
  int report_read_percent = 80;
  int errors = 0;
  bit verbose = 1'b0;

  initial verbose = $test$plusargs("verbose");

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // race controls, read by the clock generators
  bit     race_armed = 1'b0;
  bit     race_any_edge = 1'b0;
  bit     race_meet = 1'b0;
  bit     race_on_core = 1'b0;
  bit     race_core = 1'b0;
  bit     race_pkt = 1'b0;
  order_t race_order = SETTLED_FIRST;
  bit     race_done = 1'b0;
  int     race_count = 0;
  real    pkt_stretch = 0.0;
  real    pkt_phase = 0.0;
  real    core_rise_time = 0.0;
  real    pkt_rise_time = 0.0;

  task automatic raise(bit on_core);
    if (on_core) core_clk = 1'b1;
    else pkt_clk = 1'b1;
  endtask

  task automatic assert_resets();
    if (race_core) core_rst_n_raw = 1'b0;
    if (race_pkt) pkt_rst_n_raw = 1'b0;
  endtask

  // One rising edge with the armed resets in the same time step
  // verilator lint_off INITIALDLY
  task automatic race_edge(bit on_core);
    race_armed = 1'b0;
    race_count = on_core ? u_report.written : u_command.written;
    case (race_order)
      SETTLED_FIRST: begin
        // Reset first, settled: we wait until the reset has stopped its side and
        // closed the ports, then let the NBA region drain (the clock gates' latches
        // update there) by raising the clock with a nonblocking assignment after #0.
        assert_resets();
        wait ((!race_core || (core_rst_n === 1'b0 && core_link_state == STOP && report_free == 4'd0
                              && !report_write && !command_valid))
              && (!race_pkt || (pkt_rst_n === 1'b0 && pkt_link_state == STOP && command_free == 4'd0
                                && !command_write && !report_valid)));
        #0;
        if (on_core) core_clk <= 1'b1;
        else pkt_clk <= 1'b1;
      end
      PIN_FIRST: begin
        // Reset pin first: the clock rises after #0, in the inactive region, so the
        // flops see the edge before the synchronizer's NBA takes their reset low.
        assert_resets();
        #0;
        raise(on_core);
      end
      default: begin
        // Clock edge first: the pins fall through nonblocking assignments, after
        // every flop has sampled the edge.
        raise(on_core);
        if (race_core) core_rst_n_raw <= 1'b0;
        if (race_pkt) pkt_rst_n_raw <= 1'b0;
      end
    endcase
    race_done = 1'b1;
  endtask
  // verilator lint_on INITIALDLY

  // clocks
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_rise_time = $realtime;
      if (race_armed && race_on_core && (race_any_edge || report_write)
          && (!race_meet || pkt_rise_time == $realtime || pkt_rise_time + PKT_PERIOD == $realtime)) race_edge(1'b1);
      else core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(PKT_PERIOD / 2.0);
      if (pkt_stretch > 0.0) begin
        #(pkt_stretch);
        pkt_stretch = 0.0;
      end
      pkt_rise_time = $realtime;
      if (race_armed && !race_on_core && (race_any_edge || command_write)
          && (!race_meet || core_rise_time == $realtime || core_rise_time + CORE_PERIOD == $realtime)) race_edge(1'b0);
      else pkt_clk = 1'b1;
      #(PKT_PERIOD / 2.0);
      pkt_clk = 1'b0;
    end
  end

  // reset synchronizers, the core one as at the top
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_pkt_reset_sync (
    .clk       (pkt_clk),
    .rst_n_in  (pkt_rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (pkt_rst_n)
  );

  // FIFO pair and clear handshake, wired as in the packet interface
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

  async_fifo #(.WIDTH(32), .ADDRESS_BITS(3)) u_command_fifo (
    .test_mode     (test_mode),
    .write_clk     (pkt_clk),
    .write_rst_n   (pkt_rst_n),
    .write_running (pkt_running),
    .write_clear   (pkt_clear),
    .write_enable  (command_write),
    .write_data    (command_data),
    .write_free    (command_free),
    .read_clk      (core_clk),
    .read_rst_n    (core_rst_n),
    .read_running  (core_running),
    .read_clear    (core_clear),
    .read_enable   (command_read),
    .read_valid    (command_valid),
    .read_data     (command_word)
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

  fifo_reset_traffic #(.NAME("command FIFO"), .CHECK(16'h3c5a)) u_command (
    .write_clk     (pkt_clk),
    .write_rst_n   (pkt_rst_n),
    .write_clear   (pkt_clear),
    .write_free    (command_free),
    .write_enable  (command_write),
    .write_data    (command_data),
    .read_clk      (core_clk),
    .read_rst_n    (core_rst_n),
    .read_clear    (core_clear),
    .read_valid    (command_valid),
    .read_data     (command_word),
    .read_enable   (command_read),
    .writing       (writing),
    .ports_checked (ports_checked),
    .write_percent (command_write_percent),
    .read_percent  (command_read_percent)
  );

  fifo_reset_traffic #(.NAME("report FIFO"), .CHECK(16'hc3a5)) u_report (
    .write_clk     (core_clk),
    .write_rst_n   (core_rst_n),
    .write_clear   (core_clear),
    .write_free    (report_free),
    .write_enable  (report_write),
    .write_data    (report_data),
    .read_clk      (pkt_clk),
    .read_rst_n    (pkt_rst_n),
    .read_clear    (pkt_clear),
    .read_valid    (report_valid),
    .read_data     (report_word),
    .read_enable   (report_read),
    .writing       (writing),
    .ports_checked (ports_checked),
    .write_percent (report_write_percent),
    .read_percent  (report_read_percent)
  );

  // ---------------------------------------------------------------- trials

  int trials = 0;
  int race_writes = 0;
  int coincident_edges = 0;
  int empty_writes = 0;
  int worst_ready_rise = 0;
  int worst_core_rise = 0;
  real phases[5] = '{0.0, 1.0, 2.0, 3.0, 0.5};
  int  phase_pick = -1;
  bit  sparse_traffic = 1'b0;
  int write_percents[2] = '{90, 30};
  int read_percents[3] = '{25, 60, 100};

  function automatic string trial_name(bit core, bit pkt, bit on_core, order_t order, int delay, bit meet);
    string resets;
    string orders[4] = '{"reset settled first", "reset pin first", "edge first", "off the edge"};
    resets = (core && pkt) ? "both resets" : core ? "core reset" : "packet reset";
    return $sformatf("%s at %s edge %0d after a write, %s%s", resets, on_core ? "core_clk" : "pkt_clk",
                     delay, orders[order], meet ? ", on an edge of both clocks" : "");
  endfunction

  // Move pkt_clk's rising edges to a new offset, modulo 4 ns, from core_clk's.
  // An offset of 0 puts an edge of both clocks in one time step every 60 ns.
  task automatic set_phase(real phase);
    real shift;
    shift = phase - pkt_phase;
    if (shift < 0.0) shift += 4.0;
    pkt_stretch = shift;
    pkt_phase = phase;
    repeat (2) @(posedge pkt_clk);
  endtask

  // A write into an empty FIFO, with every earlier word read, is the next word
  // that the read side presents, which is where a slot not written whole would
  // show. We wait up to 16 edges for one, and take any write after that.
  task automatic wait_write_edge(bit on_core);
    bit wrote;
    bit empty;
    int edges;
    edges = 0;
    do begin
      if (on_core) @(posedge core_clk);
      else @(posedge pkt_clk);
      wrote = on_core ? report_write : command_write;
      empty = on_core ? u_report.next_word == u_report.written : u_command.next_word == u_command.written;
      edges++;
    end while (!(wrote && (empty || edges > 16)));
    if (empty) empty_writes++;
  endtask

  // The interface's bound on pkt_in_ready's rise holds for the link state behind it, and
  // both FIFOs must pass new words in each direction.
  task automatic recover(string name);
    int cycles;
    int command_start;
    int report_start;
    cycles = 0;
    do begin
      @(posedge pkt_clk);
      #0.1;
      cycles++;
    end while (!pkt_running && cycles < 4 * READY_RISE_LIMIT);
    if (!pkt_running || cycles > READY_RISE_LIMIT) fail($sformatf("%s: packet side running %0d pkt_clk cycles after the resets ended", name, cycles));
    if (cycles > worst_ready_rise) worst_ready_rise = cycles;
    while (!core_running && cycles < 4 * READY_RISE_LIMIT) begin
      @(posedge pkt_clk);
      #0.1;
      cycles++;
    end
    if (!core_running) fail($sformatf("%s: core side not running %0d pkt_clk cycles after the resets ended", name, cycles));
    if (cycles > worst_core_rise) worst_core_rise = cycles;

    command_start = u_command.taken;
    report_start = u_report.taken;
    cycles = 0;
    while ((u_command.taken < command_start + NEW_WORDS || u_report.taken < report_start + NEW_WORDS)
           && cycles < NEW_WORDS_LIMIT) begin
      @(posedge pkt_clk);
      cycles++;
    end
    if (u_command.taken < command_start + NEW_WORDS || u_report.taken < report_start + NEW_WORDS) begin
      fail($sformatf("%s: %0d command and %0d report words passed after the clear",
                     name, u_command.taken - command_start, u_report.taken - report_start));
    end
  endtask

  task automatic run_trial(bit core, bit pkt, bit on_core, order_t order, int delay, bit meet);
    string name;
    real   race_time;
    name = trial_name(core, pkt, on_core, order, delay, meet);
    set_phase(meet ? 0.0 : phases[phase_pick >= 0 ? phase_pick : trials % 5]);
    // A FIFO that runs full never presents its newest word before the stop, so
    // every rate pair is used, from nearly empty to full.
    command_write_percent = write_percents[trials % 2];
    report_write_percent = write_percents[(trials + 1) % 2];
    command_read_percent = read_percents[trials % 3];
    report_read_percent = read_percents[(trials + 1) % 3];
    if (sparse_traffic) begin
      command_write_percent = 30;
      report_write_percent = 30;
      command_read_percent = 100;
      report_read_percent = 100;
    end
    repeat (2) @(posedge pkt_clk);

    race_core = core;
    race_pkt = pkt;
    race_on_core = on_core;
    race_order = order;
    race_done = 1'b0;
    if (order == OFF_EDGE) begin
      // a quarter period after the edge, or at the falling edge
      wait_write_edge(on_core);
      repeat (delay) begin
        if (on_core) @(posedge core_clk);
        else @(posedge pkt_clk);
      end
      #((on_core ? CORE_PERIOD : PKT_PERIOD) * (delay == 0 ? 0.25 : 0.5));
      assert_resets();
    end else begin
      if (delay > 0) begin
        wait_write_edge(on_core);
        repeat (delay - 1) begin
          if (on_core) @(posedge core_clk);
          else @(posedge pkt_clk);
        end
      end
      race_any_edge = delay > 0;
      race_meet = meet;
      race_armed = 1'b1;
      wait (race_done);
    end
    race_time = $realtime;
    #1.0;
    if (order != OFF_EDGE) begin
      bit took;
      bit own;
      took = (on_core ? u_report.written : u_command.written) != race_count;
      if (took) race_writes++;
      if (core_rise_time == race_time && pkt_rise_time == race_time) coincident_edges++;
      else if (meet) fail($sformatf("%s: the racing edge met no edge of the other clock", name));

      // A word offered at the racing edge is taken unless the writing side's own
      // reset settled first. Otherwise the orders were not made as intended.
      own = on_core ? core : pkt;
      if (delay == 0 && took != !(own && order == SETTLED_FIRST)) begin
        fail($sformatf("%s: the racing edge %s the word offered", name, took ? "took" : "did not take"));
      end
      if (verbose) $display("%0.3f ns: %s, word %s", race_time, name, took ? "taken" : "not taken");
    end else if (verbose) begin
      $display("%0.3f ns: %s", race_time, name);
    end

    // A core reset alone must stop the packet side within 3 pkt_clk cycles.
    if (core && !pkt) begin
      repeat (STOP_LIMIT) @(posedge pkt_clk);
      #0.1;
      if (pkt_running || command_free != 4'd0) fail($sformatf("%s: packet side still open %0d pkt_clk cycles after the core reset", name, STOP_LIMIT));
    end

    #(race_time + RESET_NS + RELEASE_OFFSET_NS - $realtime);
    core_rst_n_raw = 1'b1;
    pkt_rst_n_raw = 1'b1;
    recover(name);
    trials++;
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog after %0.0f ns", WATCHDOG_NS);
    $display("BENCH FAIL: time-out");
    $finish;
  end

  // core reset, packet reset, racing clock is core_clk
  bit combos[6][3] = '{'{1, 0, 1}, '{0, 1, 0}, '{1, 1, 1}, '{1, 1, 0}, '{1, 0, 0}, '{0, 1, 1}};

  initial begin
    int drain_cycles;

    // Power-up. The reset pins are low from time 0, which a two-state simulator
    // does not take as an edge, so the asynchronous resets act only from the
    // first clock edge there. The ports are checked from the first edge of both.
    core_rst_n_raw = 1'b0;
    pkt_rst_n_raw = 1'b0;
    writing = 1'b1;
    @(posedge pkt_clk);
    #1.0;
    ports_checked = 1'b1;
    #(RESET_NS);
    core_rst_n_raw = 1'b1;
    pkt_rst_n_raw = 1'b1;
    recover("power-up");

    // The first four cases reset the side that writes at the racing edge, or both
    // sides; the last two reset the other side of the FIFO being written.
    foreach (combos[c]) begin
      if (c < 4) begin
        for (int order = SETTLED_FIRST; order <= EDGE_FIRST; order++) begin
          run_trial(combos[c][0], combos[c][1], combos[c][2], order_t'(order), 0, 1'b1);
          for (int delay = 0; delay <= 3; delay++) run_trial(combos[c][0], combos[c][1], combos[c][2], order_t'(order), delay, 1'b0);
        end
        for (int delay = 0; delay <= 1; delay++) run_trial(combos[c][0], combos[c][1], combos[c][2], OFF_EDGE, delay, 1'b0);
      end else begin
        for (int order = SETTLED_FIRST; order <= EDGE_FIRST; order++) begin
          run_trial(combos[c][0], combos[c][1], combos[c][2], order_t'(order), 0, 1'b0);
        end
      end
    end

    // A word whose pointer has moved but whose slot is not yet written shows only
    // when a reset settles on the next edge, the read side still runs and the word
    // is the next one it presents. That case has a trial at every phase, with
    // sparse writes and fast reads.
    sparse_traffic = 1'b1;
    for (int c = 0; c < 2; c++) begin
      for (int phase = 0; phase < 5; phase++) begin
        phase_pick = phase;
        run_trial(combos[c][0], combos[c][1], combos[c][2], SETTLED_FIRST, 1, 1'b0);
      end
    end
    phase_pick = -1;
    sparse_traffic = 1'b0;

    // drain: every word written since the last clear must arrive
    writing = 1'b0;
    command_read_percent = 100;
    report_read_percent = 100;
    drain_cycles = 0;
    while ((u_command.next_word != u_command.written || u_report.next_word != u_report.written) && drain_cycles < 100) begin
      @(posedge pkt_clk);
      drain_cycles++;
    end
    repeat (8) @(posedge pkt_clk);
    if (u_command.next_word != u_command.written || u_report.next_word != u_report.written || command_valid || report_valid) begin
      fail($sformatf("drain: command %0d of %0d, report %0d of %0d", u_command.next_word, u_command.written,
                     u_report.next_word, u_report.written));
    end

    errors += u_command.errors + u_report.errors;
    $display("%0d trials, %0d racing edges took a word, %0d met an edge of the other clock, %0d resets followed a write into an empty FIFO",
             trials, race_writes, coincident_edges, empty_writes);
    $display("command FIFO: %0d words written, %0d read, %0d clears; report FIFO: %0d written, %0d read, %0d clears",
             u_command.written, u_command.taken, u_command.read_clears, u_report.written, u_report.taken, u_report.read_clears);
    $display("worst rise after the resets ended: packet side %0d, core side %0d pkt_clk cycles", worst_ready_rise, worst_core_rise);
    $display("finished at %0.0f ns", $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
