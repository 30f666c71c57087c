// Clear handshake for one side of the packet FIFOs. Each side of the two FIFOs
// runs one of these, and the two exchange their state through synchronizers.
// A side leaves RUN on its own reset or when it sees the other side stop, clears
// its pointers only once the other side has stopped, and runs again only once
// the other side has cleared, so it never sees a pointer move that it has not
// stopped for.
module link_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] far_state,
  output logic [1:0] state,
  output logic       running,
  output logic       running_next,
  output logic       clear_pointers
);

  localparam logic [1:0] RUN = 2'b00;
  localparam logic [1:0] STOP = 2'b01;
  localparam logic [1:0] CLEAR = 2'b11;
  localparam logic [1:0] DONE = 2'b10;

  logic [1:0] far_seen;
  logic       far_stopped;
  logic       far_cleared;
  logic [1:0] state_next;
  logic       clear_held;

  // The synchronizer resets to RUN, which holds a side in STOP, so a side just
  // out of reset waits until it sees the other side for real.
  sync_2ff #(.WIDTH(2)) u_far_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (far_state),
    .q     (far_seen)
  );

  assign far_stopped = far_seen[0];
  assign far_cleared = far_seen[1];

  // Clear sequence, with the code that the other side sees:
  //   RUN   (00) to STOP  on our own reset, or when the other side is in STOP
  //                       or CLEAR; the stream stops and the other side's
  //                       pointer is ignored from here on
  //   STOP  (01) to CLEAR when the other side is in STOP or CLEAR; our
  //                       pointers are cleared on this edge, and the ones
  //                       that the other side reads on the next
  //   CLEAR (11) to DONE  when the other side is in CLEAR or DONE, and not
  //                       before the second edge in CLEAR
  //   DONE  (10) to RUN   when the other side is in DONE or RUN
  //   DONE  (10) to CLEAR when the other side is back in STOP after a reset
  // Every step but a reset changes one bit of the code. A reset in DONE changes
  // both, and the other side may then see RUN for one cycle and run briefly
  // before it sees STOP, as if the reset had come a little later.
  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (far_stopped) begin
          state_next = STOP;
        end
      end
      STOP: begin
        if (far_stopped) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (far_cleared && clear_held) begin
          state_next = DONE;
        end
      end
      default: begin
        if (far_seen == STOP) begin
          state_next = CLEAR;
        end else if (!far_stopped) begin
          state_next = RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STOP;
    end else begin
      state <= state_next;
    end
  end

  // The FIFOs clear the pointers that the other side reads one edge after
  // clear_pointers, so DONE waits a cycle in CLEAR to keep them a cycle ahead
  // of the code that lets the other side run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_held <= 1'b0;
    end else begin
      clear_held <= (state == CLEAR);
    end
  end

  assign running = (state == RUN);
  assign running_next = (state_next == RUN);
  assign clear_pointers = (state == STOP) && far_stopped;

endmodule
