// Command stream framer. It counts the payload words of the packet under way
// from its header, so that when the link stops in the middle of a packet the
// rest of that packet is taken from the host and dropped, and the next word
// into the command FIFO is a header again.
module pkt_framer_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic        running_next,
  input  logic [15:0] in_length,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [3:0]  fifo_free,
  output logic        fifo_write
);

  logic [15:0] remaining;
  logic [15:0] remaining_next;
  logic        discarding;
  logic        discarding_next;
  logic        accepted;
  logic        at_header;

  assign accepted = in_valid && in_ready;
  assign at_header = (remaining == 16'd0);

  // in_ready is low whenever the link is not running, so an accepted word
  // always finds the link running.
  assign fifo_write = accepted && !discarding;

  // words left in the packet under way
  always_comb begin
    remaining_next = remaining;
    if (accepted) begin
      if (at_header) begin
        remaining_next = in_length;
      end else begin
        remaining_next = remaining - 16'd1;
      end
    end
  end

  // drop the rest of a packet cut by a stop
  always_comb begin
    discarding_next = discarding;
    if (remaining_next == 16'd0) begin
      discarding_next = 1'b0;
    end else if (!running) begin
      discarding_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 16'd0;
      discarding <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      remaining <= remaining_next;
      discarding <= discarding_next;
      in_ready <= running_next && (fifo_free > {3'd0, fifo_write});
    end
  end

endmodule
