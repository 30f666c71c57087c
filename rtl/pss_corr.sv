// PSS correlator over a 128-sample window of decimated samples in flops.
// The window shifts once per decimated sample, behind its own clock gate. Then 12 lanes
// (3 roots by 4 segments of 32 samples) each take one window sample a cycle through a
// 32-way multiplexer per segment, turn it by the conjugate reference phase with swaps
// and negations, and accumulate. The sums are ready 32 cycles after dec_valid and leave
// one root a cycle, so seg_valid is high in cycles 32, 33 and 34 after dec_valid.
module pss_corr (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic dec_valid,
  input  logic signed [11:0] dec_i,
  input  logic signed [11:0] dec_q,
  output logic seg_valid,
  output logic [1:0] seg_root,
  output logic [3:0][16:0] seg_i,
  output logic [3:0][16:0] seg_q
);

  localparam int ROOTS = 3;
  localparam int SEGMENTS = 4;
  localparam int SEGMENT_LENGTH = 32;
  localparam int WINDOW = SEGMENTS * SEGMENT_LENGTH;
  localparam int SUM_BITS = isonzo_pkg::SEGMENT_BITS;

  // phase index of root r at window position n
  function automatic logic [1:0] reference_phase(input logic [1:0] root, input logic [6:0] position);
    return pss_ref_pkg::PSS_PHASE[root][2 * position +: 2];
  endfunction

  // sum + value or sum - value, one adder with the carry in
  function automatic logic signed [SUM_BITS-1:0] accumulate(
      input logic signed [SUM_BITS-1:0] sum,
      input logic signed [11:0] value,
      input logic negate);
    logic signed [SUM_BITS-1:0] extended;
    extended = SUM_BITS'(value);
    return sum + (extended ^ {SUM_BITS{negate}}) + SUM_BITS'(negate);
  endfunction

  // window
  logic window_clk;
  logic signed [11:0] window_i [WINDOW];
  logic signed [11:0] window_q [WINDOW];

  clock_gate u_window_gate (
    .clk(clk),
    .enable(dec_valid),
    .test_mode(test_mode),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int j = 0; j < WINDOW - 1; j++) begin
      window_i[j] <= window_i[j+1];
      window_q[j] <= window_q[j+1];
    end
    window_i[WINDOW-1] <= dec_i;
    window_q[WINDOW-1] <= dec_q;
  end

  // The window is not reset. Positions below first_valid hold no sample since reset
  // and are read as zero, like the inputs before sample 0.
  logic [7:0] first_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) first_valid <= 8'(WINDOW);
    else if (dec_valid && first_valid != 8'd0) first_valid <= first_valid - 8'd1;
  end

  // step sequence
  logic running;
  logic head_valid;
  logic [4:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      head_valid <= 1'b0;
      step <= 5'd0;
    end else begin
      head_valid <= dec_valid | running;
      if (dec_valid) begin
        running <= 1'b1;
        step <= 5'd2;
      end else if (running) begin
        step <= step + 5'd1;
        if (step == 5'(SEGMENT_LENGTH - 1)) running <= 1'b0;
      end
    end
  end

  // In the dec_valid cycle the window has not shifted yet, so sample 0 of each segment
  // is read one position further on, and sample 1 goes straight into the sums from a
  // fixed position two further on. Steps 2 to 31 follow from the shifted window.
  logic [4:0] select;

  assign select = step | {4'd0, dec_valid};

  // lane clock, open from dec_valid to the last accumulation
  logic lane_clk;

  clock_gate u_lane_gate (
    .clk(clk),
    .enable(dec_valid | head_valid),
    .test_mode(test_mode),
    .gated_clk(lane_clk)
  );

  logic signed [SUM_BITS-1:0] sum_i [ROOTS][SEGMENTS];
  logic signed [SUM_BITS-1:0] sum_q [ROOTS][SEGMENTS];

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment
    localparam logic [6:0] BASE = 7'(SEGMENT_LENGTH * k);
    localparam logic [6:0] FIRST_POSITION = BASE + 7'd2;

    // head sample of the segment
    logic signed [11:0] head_i;
    logic signed [11:0] head_q;
    logic head_present;
    logic first_present;

    assign head_present = {1'b0, BASE + 7'(select)} >= first_valid;
    assign first_present = {1'b0, FIRST_POSITION} >= first_valid;

    always_ff @(posedge lane_clk) begin
      head_i <= head_present ? window_i[BASE + 7'(select)] : '0;
      head_q <= head_present ? window_q[BASE + 7'(select)] : '0;
    end

    for (genvar r = 0; r < ROOTS; r++) begin : g_root
      localparam logic [1:0] FIRST_PHASE = reference_phase(2'(r), BASE + 7'd1);

      // sample 1 turned by its fixed phase
      logic signed [SUM_BITS-1:0] first_i;
      logic signed [SUM_BITS-1:0] first_q;
      logic signed [11:0] first_sample_i;
      logic signed [11:0] first_sample_q;

      assign first_sample_i = first_present ? window_i[FIRST_POSITION] : '0;
      assign first_sample_q = first_present ? window_q[FIRST_POSITION] : '0;
      assign first_i = accumulate('0, FIRST_PHASE[0] ? first_sample_q : first_sample_i, FIRST_PHASE[1]);
      assign first_q = accumulate('0, FIRST_PHASE[0] ? first_sample_i : first_sample_q,
                                  FIRST_PHASE[1] ^ FIRST_PHASE[0]);

      // Phase q turns by -q: q = 1 gives (Q, -I), q = 2 gives (-I, -Q), q = 3 gives (-Q, I).
      logic [1:0] phase;

      always_ff @(posedge lane_clk) begin
        phase <= reference_phase(2'(r), BASE + 7'(step));
      end

      always_ff @(posedge lane_clk) begin
        if (dec_valid) begin
          sum_i[r][k] <= first_i;
          sum_q[r][k] <= first_q;
        end else begin
          sum_i[r][k] <= accumulate(sum_i[r][k], phase[0] ? head_q : head_i, phase[1]);
          sum_q[r][k] <= accumulate(sum_q[r][k], phase[0] ? head_i : head_q, phase[1] ^ phase[0]);
        end
      end
    end
  end

  // output, one root a cycle after the last accumulation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
      seg_root <= 2'd0;
    end else if (head_valid && !running) begin
      seg_valid <= 1'b1;
      seg_root <= 2'd0;
    end else if (seg_valid) begin
      seg_valid <= seg_root != 2'(ROOTS - 1);
      seg_root <= seg_root == 2'(ROOTS - 1) ? 2'd0 : seg_root + 2'd1;
    end
  end

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      case (seg_root)
        2'd1: begin
          seg_i[k] = sum_i[1][k];
          seg_q[k] = sum_q[1][k];
        end
        2'd2: begin
          seg_i[k] = sum_i[2][k];
          seg_q[k] = sum_q[2][k];
        end
        default: begin
          seg_i[k] = sum_i[0][k];
          seg_q[k] = sum_q[0][k];
        end
      endcase
    end
  end

endmodule
