// Asynchronous FIFO with Gray pointers. Each side has a running input, which
// must be low whenever the other side may be clearing, and a clear input that
// zeroes its own pointer. The storage is written on the write clock and read
// by the read side only under the synchronized write pointer.
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_BITS = 3,
  parameter bit GATE_STORAGE = 1'b0
) (
  input  logic                    test_mode,
  input  logic                    write_clk,
  input  logic                    write_rst_n,
  input  logic                    write_running,
  input  logic                    write_clear,
  input  logic                    write_enable,
  input  logic [WIDTH-1:0]        write_data,
  output logic [ADDRESS_BITS:0]   write_free,
  input  logic                    read_clk,
  input  logic                    read_rst_n,
  input  logic                    read_running,
  input  logic                    read_clear,
  input  logic                    read_enable,
  output logic                    read_valid,
  output logic [WIDTH-1:0]        read_data
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  // packed, so that the gated words stay registers and are never read as a memory
  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [POINTER_BITS-1:0] write_used;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_seen;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] value;
    value[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // The pointers have no asynchronous reset on purpose. A reset would move a
  // pointer while the other side still reads it, so they are cleared only by
  // the handshake, once the other side has stopped.

  // write side
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  // A word that is written once in many cycles gets a clock gate of its own.
  if (GATE_STORAGE) begin : g_gated
    for (genvar w = 0; w < DEPTH; w++) begin : g_word
      logic word_clk;

      clock_gate u_word_gate (
        .clk(write_clk),
        .enable(write_enable && write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(w)),
        .test_mode(test_mode),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        storage[w] <= write_data;
      end
    end
  end else begin : g_free
    logic unused_test_mode;
    assign unused_test_mode = test_mode;

    always_ff @(posedge write_clk) begin
      if (write_enable) begin
        storage[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
      end
    end
  end

  sync_2ff #(.WIDTH(POINTER_BITS)) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign write_used = write_pointer - to_binary(read_gray_seen);
  assign write_free = write_running ? POINTER_BITS'(DEPTH) - write_used : '0;

  // read side
  sync_2ff #(.WIDTH(POINTER_BITS)) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign read_valid = read_running && (write_gray_seen != read_gray);
  assign read_data = storage[read_pointer[ADDRESS_BITS-1:0]];
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
    end
  end

endmodule
