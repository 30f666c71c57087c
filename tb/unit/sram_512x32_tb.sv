// Unit testbench of sram_512x32 and sram_256x32 against a reference array
`timescale 1ns/1ps
module sram_512x32_tb;

  localparam real PERIOD_NS = 12.0;
  localparam int OPERATIONS = 4000;
  localparam int UNKNOWN_CYCLES = 6;
  localparam int START_IDLE_CYCLES = 20;
  localparam int LONG_IDLE_CYCLES = 400;
  localparam int IDLE_EDGE_CYCLES = 300;
  localparam int TEST_MODE_CYCLES = 600;

  // The clock itself stays unknown for the first three periods, then rises
  // every period from FIRST_RISE_PS on.
  localparam longint PERIOD_PS = 12000;
  localparam longint FIRST_RISE_PS = 3 * PERIOD_PS + PERIOD_PS / 2;

  logic clk;

  initial begin
    clk = 1'bx;
    #(3 * PERIOD_NS);
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  int errors = 0;

  logic test_mode;
  logic rst_n;

  // wide memory, port 1 idle
  logic        cs0;
  logic        clk_en0;
  logic        we0;
  logic [3:0]  wmask0;
  logic [8:0]  addr0;
  logic [31:0] wdata0;
  logic [31:0] rdata0;
  logic        cs1;
  logic        clk_en1;
  logic [8:0]  addr1;
  logic [31:0] rdata1;

  sram_512x32 #(.USE_PORT1(1'b0)) dut (
    .clk, .rst_n, .test_mode,
    .cs0, .clk_en0, .we0, .wmask0, .addr0, .wdata0, .rdata0,
    .cs1, .clk_en1, .addr1, .rdata1
  );

  // small memory, both ports
  logic        small_cs0;
  logic        small_clk_en0;
  logic        small_we0;
  logic [3:0]  small_wmask0;
  logic [7:0]  small_addr0;
  logic [31:0] small_wdata0;
  logic [31:0] small_rdata0;
  logic        small_cs1;
  logic        small_clk_en1;
  logic [7:0]  small_addr1;
  logic [31:0] small_rdata1;

  sram_256x32 #(.USE_PORT1(1'b1)) small_dut (
    .clk, .rst_n, .test_mode,
    .cs0(small_cs0), .clk_en0(small_clk_en0), .we0(small_we0), .wmask0(small_wmask0),
    .addr0(small_addr0), .wdata0(small_wdata0), .rdata0(small_rdata0),
    .cs1(small_cs1), .clk_en1(small_clk_en1), .addr1(small_addr1), .rdata1(small_rdata1)
  );

  // reference contents and expected read data, two cycles deep
  logic [31:0] reference [512];
  logic [31:0] small_reference [256];
  logic [31:0] expect0 [3];
  logic [31:0] expect_small0 [3];
  logic [31:0] expect_small1 [3];
  logic [31:0] expect_small1_new [3];

  // traffic counts
  int reads = 0;
  int collisions_old = 0;
  int collisions_new = 0;
  int test_mode_accesses = 0;
  logic [15:0] masks_written [2] = '{default: '0};

  task automatic fault(string message);
    errors++;
    if (errors < 20) $display("ERROR %s at %0t", message, $time);
  endtask

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] mask);
    for (int b = 0; b < 4; b++) begin
      if (mask[b]) old[8*b +: 8] = data[8*b +: 8];
    end
    return old;
  endfunction

  task automatic check(string name, logic [31:0] seen, logic [31:0] wanted);
    if (seen !== wanted) begin
      errors++;
      if (errors < 20) $display("ERROR %s at %0t: read %h, expected %h", name, $time, seen, wanted);
    end
  endtask

  // Macro clocks: wide port 0, wide port 1, small port 0, small port 1
  localparam int PORTS = 4;
  localparam string PORT_NAMES [PORTS] = '{"wide port 0", "wide port 1", "small port 0", "small port 1"};

  logic [PORTS-1:0] macro_clocks;
  logic [PORTS-1:0] port_enables;
  logic [PORTS-1:0] gate_open;
  logic             mode_sampled;
  logic             gate_checks = 1'b0;
  int enabled_cycles [PORTS][2] = '{default: '{default: 0}};
  int macro_edges [PORTS][2] = '{default: '{default: 0}};
  int unknown_phase_edges [PORTS] = '{default: 0};
  int idle_edges [PORTS] = '{default: 0};

  assign macro_clocks = {small_dut.macro_clk1, small_dut.macro_clk0, dut.macro_clk1, dut.macro_clk0};

  // Each used port's gate also opens in the cycle after an access, and through reset,
  // so that the macro registers its deselect. The idle port keeps its tied clock.
  logic [PORTS-1:0] closing;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) closing <= '1;
    else closing <= {small_cs1, small_cs0, 1'b0, cs0};
  end

  assign port_enables = {small_clk_en1 | closing[3] | test_mode, small_clk_en0 | closing[2] | test_mode, 1'b0,
                         clk_en0 | closing[0] | test_mode};

  // The macro's registered select is off from the second cycle after every access.
  logic [PORTS-1:0] selects;
  logic [PORTS-1:0] selected [2];
  logic [PORTS-1:0] macro_deselected;
  int deselect_checks = 0;

  assign selects = {small_cs1, small_cs0, 1'b0, cs0};
  assign macro_deselected = {small_dut.u_sram.csb1_q, small_dut.u_sram.csb0_q, 1'b1, dut.u_sram.csb0_q};

  always @(posedge clk) begin
    selected[1] <= selected[0];
    selected[0] <= selects;
    #0.5;
    if (gate_checks && rst_n === 1'b1) begin
      for (int p = 0; p < PORTS; p++) begin
        if (selected[0][p] === 1'b0 && selected[1][p] === 1'b0) begin
          deselect_checks++;
          if (macro_deselected[p] !== 1'b1) fault($sformatf("%s: macro still selected two cycles after its access", PORT_NAMES[p]));
        end
      end
    end
  end

  // enables as the gate's latch holds them at the next rising edge
  always @(negedge clk) begin
    gate_open = port_enables;
    mode_sampled = test_mode;
    #0.5;
    if (gate_checks) begin
      for (int p = 0; p < PORTS; p++) begin
        if (macro_clocks[p] !== 1'b0) fault($sformatf("%s: macro clock %b in the low phase", PORT_NAMES[p], macro_clocks[p]));
      end
    end
  end

  always @(posedge clk) begin
    if (gate_checks) begin
      for (int p = 0; p < PORTS; p++) begin
        if (gate_open[p] === 1'b1) enabled_cycles[p][mode_sampled]++;
      end
    end
    #0.5;
    if (gate_checks) begin
      for (int p = 0; p < PORTS; p++) begin
        if (macro_clocks[p] !== gate_open[p]) begin
          fault($sformatf("%s: macro clock %b in the high phase, enable %b", PORT_NAMES[p], macro_clocks[p], gate_open[p]));
        end
      end
    end
  end

  // macro clock edges, off-edge pulses
  for (genvar p = 0; p < PORTS; p++) begin : g_edges
    always @(posedge macro_clocks[p]) begin
      if (!gate_checks) begin
        unknown_phase_edges[p]++;
      end else begin
        macro_edges[p][mode_sampled]++;
        if ((longint'($realtime * 1000.0) - FIRST_RISE_PS) % PERIOD_PS != 0) begin
          fault($sformatf("%s: macro clock rises away from a clock edge", PORT_NAMES[p]));
        end
      end
    end
  end

  function automatic int edges_seen(int port);
    return macro_edges[port][0] + macro_edges[port][1];
  endfunction

  // Checks the read data of the requests two cycles back, then shifts the
  // expectations. New requests are driven 1 ns after the edge.
  task automatic next_cycle();
    @(posedge clk);
    #1;
    check("rdata0", rdata0, expect0[0]);
    check("small rdata0", small_rdata0, expect_small0[0]);
    check("idle rdata1", rdata1, 32'd0);

    // A port 1 read of the word that port 0 writes in the same cycle may give
    // the old or the new word.
    if (expect_small1_new[0] !== expect_small1[0] && small_rdata1 === expect_small1_new[0]) begin
      collisions_new++;
    end else begin
      check("small rdata1", small_rdata1, expect_small1[0]);
      if (expect_small1_new[0] !== expect_small1[0]) collisions_old++;
    end

    expect0[0] = expect0[1];
    expect_small0[0] = expect_small0[1];
    expect_small1[0] = expect_small1[1];
    expect_small1_new[0] = expect_small1_new[1];
  endtask

  // Takes the requests now on the ports into the reference model.
  task automatic record();
    if (!test_mode) begin
      if ((cs0 && !clk_en0) || (small_cs0 && !small_clk_en0) || (small_cs1 && !small_clk_en1)) begin
        fault("testbench drives a chip select without its enable");
      end
    end else if ((cs0 && !clk_en0) || (small_cs0 && !small_clk_en0) || (small_cs1 && !small_clk_en1)) begin
      test_mode_accesses++;
    end
    if (!cs0 && clk_en0) idle_edges[0]++;
    if (!cs1 && clk_en1) idle_edges[1]++;
    if (!small_cs0 && small_clk_en0) idle_edges[2]++;
    if (!small_cs1 && small_clk_en1) idle_edges[3]++;

    // reads see the contents before this cycle's write
    if (cs0 && !we0) begin
      expect0[1] = reference[addr0];
      reads++;
    end else begin
      expect0[1] = expect0[0];
    end
    if (small_cs0 && !small_we0) expect_small0[1] = small_reference[small_addr0];
    else expect_small0[1] = expect_small0[0];
    if (small_cs1) begin
      expect_small1[1] = small_reference[small_addr1];
      expect_small1_new[1] = expect_small1[1];
      if (small_cs0 && small_we0 && small_addr0 == small_addr1) begin
        expect_small1_new[1] = merge(small_reference[small_addr1], small_wdata0, small_wmask0);
      end
    end else begin
      expect_small1[1] = expect_small1[0];
      expect_small1_new[1] = expect_small1_new[0];
    end

    if (cs0 && we0) begin
      reference[addr0] = merge(reference[addr0], wdata0, wmask0);
      masks_written[0][wmask0] = 1'b1;
    end
    if (small_cs0 && small_we0) begin
      small_reference[small_addr0] = merge(small_reference[small_addr0], small_wdata0, small_wmask0);
      masks_written[1][small_wmask0] = 1'b1;
    end
  endtask

  // request helpers, each with its enable
  task automatic quiet();
    cs0 = 0;
    clk_en0 = 0;
    cs1 = 0;
    clk_en1 = 0;
    small_cs0 = 0;
    small_clk_en0 = 0;
    small_cs1 = 0;
    small_clk_en1 = 0;
  endtask

  task automatic write_both(int address, logic [31:0] data, logic [3:0] mask);
    cs0 = 1;
    clk_en0 = 1;
    we0 = 1;
    wmask0 = mask;
    addr0 = 9'(address);
    wdata0 = data;
    small_cs0 = 1;
    small_clk_en0 = 1;
    small_we0 = 1;
    small_wmask0 = mask;
    small_addr0 = 8'(address);
    small_wdata0 = ~data;
  endtask

  task automatic read_both(int address);
    cs0 = 1;
    clk_en0 = 1;
    we0 = 0;
    addr0 = 9'(address);
    small_cs0 = 1;
    small_clk_en0 = 1;
    small_we0 = 0;
    small_addr0 = 8'(address);
  endtask

  task automatic read_small1(int address);
    small_cs1 = 1;
    small_clk_en1 = 1;
    small_addr1 = 8'(address);
  endtask

  task automatic idle_cycles(int cycles);
    for (int n = 0; n < cycles; n++) begin
      next_cycle();
      quiet();
      record();
    end
  endtask

  task automatic random_request();
    cs0 = ($urandom % 4) != 0;
    we0 = 1'($urandom % 2);
    wmask0 = $bits(wmask0)'($urandom);
    addr0 = $bits(addr0)'($urandom);
    wdata0 = $bits(wdata0)'($urandom);
    cs1 = $bits(cs1)'($urandom);
    addr1 = $bits(addr1)'($urandom);
    small_cs0 = ($urandom % 4) != 0;
    small_we0 = 1'($urandom % 2);
    small_wmask0 = $bits(small_wmask0)'($urandom);
    small_addr0 = $bits(small_addr0)'($urandom);
    small_wdata0 = $bits(small_wdata0)'($urandom);
    small_cs1 = $bits(small_cs1)'($urandom);
    small_addr1 = $bits(small_addr1)'($urandom);
    if (small_cs0 && small_we0 && small_cs1) begin
      while (small_addr1 == small_addr0) small_addr1 = 8'($urandom);
    end
  endtask

  // Enables follow the chip selects, plus an idle edge in idle_percent of the
  // cycles. With any_enable they are drawn apart from the selects, for test mode.
  task automatic random_enables(int idle_percent, bit any_enable);
    clk_en0 = cs0 | (($urandom % 100) < idle_percent);
    clk_en1 = cs1 | (($urandom % 100) < idle_percent);
    small_clk_en0 = small_cs0 | (($urandom % 100) < idle_percent);
    small_clk_en1 = small_cs1 | (($urandom % 100) < idle_percent);
    if (any_enable) begin
      clk_en0 = 1'($urandom);
      clk_en1 = 1'($urandom);
      small_clk_en0 = 1'($urandom);
      small_clk_en1 = 1'($urandom);
    end
  endtask

  task automatic random_traffic(int cycles, int idle_percent, bit any_enable);
    for (int n = 0; n < cycles; n++) begin
      next_cycle();
      random_request();
      random_enables(idle_percent, any_enable);
      record();
    end
  endtask

  // every word through both small ports and the wide port 0, back to back
  task automatic read_all();
    for (int a = 0; a < 512; a++) begin
      next_cycle();
      quiet();
      cs0 = 1;
      clk_en0 = 1;
      we0 = 0;
      addr0 = 9'(a);
      if (a < 256) begin
        small_cs0 = 1;
        small_clk_en0 = 1;
        small_we0 = 0;
        small_addr0 = 8'(a);
        read_small1(255 - a);
      end
      record();
    end
    idle_cycles(2);
  endtask

  int reset_edges [PORTS];

  task automatic expect_no_edges(int port, string when);
    if (edges_seen(port) != reset_edges[port]) begin
      fault($sformatf("%s: %0d macro clock edges after the reset's before %s", PORT_NAMES[port],
                      edges_seen(port) - reset_edges[port], when));
    end
  endtask

  initial begin
    automatic int held_edges [PORTS];
    automatic int test_mode_cycles = 0;

    // start-up with every input unknown, in reset
    rst_n = 1'b0;
    test_mode = 'x;
    cs0 = 'x;
    clk_en0 = 'x;
    we0 = 'x;
    wmask0 = 'x;
    addr0 = 'x;
    wdata0 = 'x;
    cs1 = 'x;
    clk_en1 = 'x;
    addr1 = 'x;
    small_cs0 = 'x;
    small_clk_en0 = 'x;
    small_we0 = 'x;
    small_wmask0 = 'x;
    small_addr0 = 'x;
    small_wdata0 = 'x;
    small_cs1 = 'x;
    small_clk_en1 = 'x;
    small_addr1 = 'x;
    for (int a = 0; a < 512; a++) reference[a] = 'x;
    for (int a = 0; a < 256; a++) small_reference[a] = 'x;
    expect0 = '{default: 'x};
    expect_small0 = '{default: 'x};
    expect_small1 = '{default: 'x};
    expect_small1_new = '{default: 'x};
    repeat (UNKNOWN_CYCLES) @(posedge clk);

    // Enables low from here on, as after a reset. Addresses, data and write
    // enables stay unknown, and the macros must see no edge.
    #1;
    test_mode = 0;
    quiet();
    gate_checks = 1;
    idle_cycles(4);

    // Reset release. The gates were open through reset and pass one more edge after it.
    rst_n = 1'b1;
    idle_cycles(2);
    for (int p = 0; p < PORTS; p++) reset_edges[p] = edges_seen(p);
    if (reset_edges[0] == 0 || reset_edges[2] == 0 || reset_edges[3] == 0 || reset_edges[1] != 0) begin
      fault("macro clock edges through reset");
    end
    idle_cycles(START_IDLE_CYCLES);

    // first write, then first read of the same word
    next_cycle();
    for (int p = 0; p < PORTS; p++) expect_no_edges(p, "the first write");
    quiet();
    write_both(77, 32'hc0de_5a17, 4'hf);
    record();
    next_cycle();
    expect_no_edges(3, "the first port 1 read");
    quiet();
    read_both(77);
    read_small1(77);
    record();
    idle_cycles(2);
    // write, read and the read's deselect edge; port 1 the read and its deselect edge
    if (edges_seen(0) - reset_edges[0] != 3 || edges_seen(2) - reset_edges[2] != 3 || edges_seen(3) - reset_edges[3] != 2) begin
      fault("macro clock edges of the first accesses");
    end
    $display("start-up: %0d, %0d, %0d, %0d unknown macro clock rises while the inputs were unknown",
             unknown_phase_edges[0], unknown_phase_edges[1], unknown_phase_edges[2], unknown_phase_edges[3]);

    // fill both memories
    for (int a = 0; a < 512; a++) begin
      next_cycle();
      quiet();
      cs0 = 1;
      clk_en0 = 1;
      we0 = 1;
      wmask0 = 4'hf;
      addr0 = 9'(a);
      wdata0 = $urandom;
      if (a < 256) begin
        small_cs0 = 1;
        small_clk_en0 = 1;
        small_we0 = 1;
        small_wmask0 = 4'hf;
        small_addr0 = 8'(a);
        small_wdata0 = $urandom;
      end
      record();
    end

    // random traffic, enables equal to the selects
    random_traffic(OPERATIONS, 0, 1'b0);
    if (masks_written[0] != 16'hffff || masks_written[1] != 16'hffff) begin
      fault($sformatf("write masks not all seen: %h, %h", masks_written[0], masks_written[1]));
    end

    // read-read, on both small ports too
    next_cycle();
    quiet();
    read_both(300);
    read_small1(11);
    record();
    next_cycle();
    quiet();
    read_both(301);
    read_small1(12);
    record();
    next_cycle();
    quiet();
    read_both(301);
    read_small1(12);
    record();

    // write then read of the same word
    next_cycle();
    quiet();
    write_both(300, 32'h1234_5678, 4'b0101);
    record();
    next_cycle();
    quiet();
    read_both(300);
    read_small1(300 % 256);
    record();

    // read right after a write elsewhere, then the written word
    next_cycle();
    quiet();
    write_both(302, 32'h9abc_def0, 4'b1111);
    record();
    next_cycle();
    quiet();
    read_both(301);
    record();
    next_cycle();
    quiet();
    read_both(302);
    read_small1(302 % 256);
    record();

    // read then write of the same word, which must give the old word
    next_cycle();
    quiet();
    read_both(303);
    record();
    next_cycle();
    quiet();
    write_both(303, 32'h5555_aaaa, 4'b1001);
    record();
    next_cycle();
    quiet();
    write_both(303, 32'h0f0f_f0f0, 4'b0110);
    record();
    next_cycle();
    quiet();
    read_both(303);
    record();
    idle_cycles(3);

    // port 0 write while port 1 reads the same word, then both read it
    for (int n = 0; n < 4; n++) begin
      next_cycle();
      quiet();
      write_both(40 + n, $urandom, 4'(1 << n) | 4'b0001);
      read_small1(40 + n);
      record();
      next_cycle();
      quiet();
      read_both(40 + n);
      read_small1(40 + n);
      record();
    end
    idle_cycles(2);
    if (collisions_old + collisions_new != 4) fault($sformatf("%0d same-word reads seen", collisions_old + collisions_new));
    $display("port 1 reads of a word written on port 0 in the same cycle: %0d gave the old word, %0d the new",
             collisions_old, collisions_new);

    // long idle after a read, then a read
    next_cycle();
    quiet();
    write_both(123, 32'hfeed_beef, 4'hf);
    record();
    next_cycle();
    quiet();
    read_both(123);
    read_small1(124);
    record();
    // the read's own edge and its deselect edge are still to come
    for (int p = 0; p < PORTS; p++) held_edges[p] = edges_seen(p) + (p == 1 ? 0 : 2);
    for (int n = 0; n < LONG_IDLE_CYCLES; n++) begin
      next_cycle();
      random_request();
      quiet();
      record();
    end
    for (int p = 0; p < PORTS; p++) begin
      if (edges_seen(p) != held_edges[p]) fault($sformatf("%s: macro clock edges in the long idle", PORT_NAMES[p]));
    end
    next_cycle();
    quiet();
    read_both(123);
    read_small1(123);
    record();
    idle_cycles(2);

    // idle edges alone, then every word read back
    for (int n = 0; n < IDLE_EDGE_CYCLES; n++) begin
      next_cycle();
      random_request();
      quiet();
      random_enables(70, 1'b0);
      record();
    end
    read_all();

    // idle edges among accesses
    random_traffic(OPERATIONS / 4, 30, 1'b0);
    idle_cycles(2);
    for (int p = 0; p < PORTS; p++) begin
      if (p != 1 && idle_edges[p] == 0) fault($sformatf("%s: no idle edge driven", PORT_NAMES[p]));
    end

    // test mode, enables drawn apart from the selects
    next_cycle();
    quiet();
    test_mode = 1;
    record();
    random_traffic(TEST_MODE_CYCLES, 0, 1'b1);
    idle_cycles(20);
    next_cycle();
    quiet();
    test_mode = 0;
    record();
    read_all();
    if (test_mode_accesses == 0) fault("no access in test mode with its enable low");
    repeat (2) @(negedge clk);

    // macro clock edges against enabled cycles
    for (int p = 0; p < PORTS; p++) begin
      $display("%s: %0d macro clock edges in %0d enabled cycles, %0d edges in %0d test mode cycles",
               PORT_NAMES[p], macro_edges[p][0], enabled_cycles[p][0], macro_edges[p][1], enabled_cycles[p][1]);
      if (macro_edges[p][0] != enabled_cycles[p][0]) fault($sformatf("%s: edge count", PORT_NAMES[p]));
      if (macro_edges[p][1] != enabled_cycles[p][1]) fault($sformatf("%s: test mode edge count", PORT_NAMES[p]));
    end
    test_mode_cycles = enabled_cycles[0][1];
    if (test_mode_cycles < TEST_MODE_CYCLES || enabled_cycles[2][1] != test_mode_cycles
        || enabled_cycles[3][1] != test_mode_cycles || enabled_cycles[1][1] != 0) begin
      fault("test mode cycles");
    end

    $display("%0d port 0 reads of the wide memory checked, %0d test mode accesses with the enable low",
             reads, test_mode_accesses);
    $display("deselect: %0d checks of the registered select two cycles after an access", deselect_checks);
    if (deselect_checks < 1000) fault("too few deselect checks");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
