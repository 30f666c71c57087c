// Report stream framer. It counts the words of the report under way from its
// header, and when the link stops in the middle of a report it completes the
// report with zero words to the length in its header. Reports still in the
// FIFO are dropped by the clear, so the next word sent is a header again.
module pkt_framer_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic        fifo_valid,
  input  logic [31:0] fifo_data,
  output logic        fifo_read,
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  logic [15:0] remaining;
  logic [15:0] remaining_next;
  logic        padding;
  logic        padding_next;
  logic        load;
  logic        pad_word;
  logic        at_header;

  assign load = !out_valid || out_ready;
  assign at_header = (remaining == 16'd0);
  assign pad_word = load && padding;
  assign fifo_read = load && !padding && fifo_valid;

  // words left in the report under way
  always_comb begin
    remaining_next = remaining;
    if (pad_word) begin
      remaining_next = remaining - 16'd1;
    end else if (fifo_read) begin
      if (at_header) begin
        remaining_next = fifo_data[15:0];
      end else begin
        remaining_next = remaining - 16'd1;
      end
    end
  end

  // pad a report cut by a stop
  always_comb begin
    padding_next = padding;
    if (remaining_next == 16'd0) begin
      padding_next = 1'b0;
    end else if (!running) begin
      padding_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 16'd0;
      padding <= 1'b0;
      out_valid <= 1'b0;
      out_data <= 32'd0;
    end else begin
      remaining <= remaining_next;
      padding <= padding_next;
      if (load) begin
        out_valid <= pad_word || fifo_read;
      end
      if (pad_word) begin
        out_data <= 32'd0;
      end else if (fifo_read) begin
        out_data <= fifo_data;
      end
    end
  end

endmodule
