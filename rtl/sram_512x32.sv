// 512 x 32 memory macro with registered read data
module sram_512x32 #(
  parameter bit USE_PORT1 = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cs0,
  input  logic        clk_en0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic        cs1,
  input  logic        clk_en1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  logic        macro_clk0;
  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        macro_clk1;
  logic        macro_csb1;
  logic [8:0]  macro_addr1;
  logic        read0_pending;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (macro_clk0),
    .csb0   (~cs0),
    .web0   (~we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (macro_dout0),
    .clk1   (macro_clk1),
    .csb1   (macro_csb1),
    .addr1  (macro_addr1),
    .dout1  (macro_dout1)
  );

  // The macro sees an edge only in a cycle of its own and in the cycle after it, whose
  // edge registers the deselect, so that the macro never rests selected with its clock
  // stopped. Reset holds the gate open for the same reason. The capture flops below
  // keep the free clock and load at the edge after a read, as without the gate.
  logic closing0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) closing0 <= 1'b1;
    else closing0 <= cs0;
  end

  clock_gate u_clock_gate0 (
    .clk(clk),
    .enable(clk_en0 | closing0),
    .test_mode(test_mode),
    .gated_clk(macro_clk0)
  );

  // port 0 read capture
  always_ff @(posedge clk) begin
    read0_pending <= cs0 & ~we0;
  end

  always_ff @(posedge clk) begin
    if (read0_pending) begin
      rdata0 <= macro_dout0;
    end
  end

  if (USE_PORT1) begin : g_port1
    logic read1_pending;

    logic closing1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) closing1 <= 1'b1;
      else closing1 <= cs1;
    end

    clock_gate u_clock_gate1 (
      .clk(clk),
      .enable(clk_en1 | closing1),
      .test_mode(test_mode),
      .gated_clk(macro_clk1)
    );

    assign macro_csb1 = ~cs1;
    assign macro_addr1 = addr1;

    // port 1 read capture
    always_ff @(posedge clk) begin
      read1_pending <= cs1;
    end

    always_ff @(posedge clk) begin
      if (read1_pending) begin
        rdata1 <= macro_dout1;
      end
    end
  end else begin : g_port1_idle
    // port 1 tied off
    assign macro_clk1 = 1'b0;
    assign macro_csb1 = 1'b1;
    assign macro_addr1 = '0;
    assign rdata1 = '0;

    // The idle port's inputs and read pins are left unread on purpose.
    logic unused_port1;
    assign unused_port1 = ^{cs1, clk_en1, addr1, macro_dout1};
  end

endmodule
