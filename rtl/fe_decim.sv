// Front-end pin registers and the half-band decimator from 3.84 to 1.92 Msps.
// The sample pins go straight into the first flops, and tap lines behind them keep the
// inputs before. Each odd input sends I and then Q, one cycle apart, through one shared
// filter of three register stages: the symmetric pair sums, two shift-and-add partial
// sums, and the rounded, saturated output. dec_valid comes exactly 4 cycles after
// in_valid of that input, and 5 cycles after its fe_valid at the pin.
module fe_decim (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic fe_valid,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  output logic in_valid,
  output logic in_odd,
  output logic signed [11:0] in_i,
  output logic signed [11:0] in_q,
  output logic dec_valid,
  output logic signed [11:0] dec_i,
  output logic signed [11:0] dec_q
);

  localparam int TAPS = 10;
  localparam int PAIR_BITS = 13;
  localparam int OUTER_BITS = 21;
  localparam int HALF_BITS = 20;
  localparam int SUM_BITS = 21;
  localparam logic signed [12:0] OUTPUT_LIMIT = 13'sd2047;

  // Both partial sums are kept at half scale. Taps 3, -25 and 256 with the rounding
  // constant give the outer sum, whose lowest bit cannot carry into the result because
  // every inner term is even, so it is dropped.
  function automatic logic signed [HALF_BITS-1:0] outer_taps(
      input logic signed [PAIR_BITS-1:0] far_pair,
      input logic signed [PAIR_BITS-1:0] mid_pair,
      input logic signed [11:0] centre_tap);
    logic signed [OUTER_BITS-1:0] far;
    logic signed [OUTER_BITS-1:0] mid;
    logic signed [OUTER_BITS-1:0] middle;
    far = OUTER_BITS'(far_pair);
    mid = OUTER_BITS'(mid_pair);
    middle = OUTER_BITS'(centre_tap);
    return HALF_BITS'(((far <<< 1) + far - (mid <<< 4) - (mid <<< 3) - mid + (middle <<< 8)
                       + OUTER_BITS'(256)) >>> 1);
  endfunction

  // half of tap 150: 75 = 64 + 8 + 2 + 1
  function automatic logic signed [HALF_BITS-1:0] inner_taps(
      input logic signed [PAIR_BITS-1:0] near_pair);
    logic signed [HALF_BITS-1:0] near;
    near = HALF_BITS'(near_pair);
    return (near <<< 6) + (near <<< 3) + (near <<< 1) + near;
  endfunction

  function automatic logic signed [11:0] round_saturate(
      input logic signed [HALF_BITS-1:0] outer,
      input logic signed [HALF_BITS-1:0] inner);
    logic signed [SUM_BITS-1:0] total;
    logic signed [SUM_BITS-9:0] scaled;
    total = SUM_BITS'(outer) + SUM_BITS'(inner);
    scaled = (SUM_BITS-8)'(total >>> 8);
    if (scaled > OUTPUT_LIMIT) return 12'(OUTPUT_LIMIT);
    if (scaled < -OUTPUT_LIMIT) return 12'(-OUTPUT_LIMIT);
    return scaled[11:0];
  endfunction

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) in_valid <= 1'b0;
    else in_valid <= fe_valid;
  end

  always_ff @(posedge clk) begin
    in_i <= fe_i;
    in_q <= fe_q;
  end

  // input index parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) in_odd <= 1'b0;
    else if (in_valid) in_odd <= ~in_odd;
  end

  // tap lines
  logic tap_clk;
  logic signed [11:0] tap_i [TAPS];
  logic signed [11:0] tap_q [TAPS+1];

  clock_gate u_tap_gate (
    .clk(clk),
    .enable(in_valid),
    .test_mode(test_mode),
    .gated_clk(tap_clk)
  );

  // Cleared by reset, because the inputs before input 0 count as zero. The Q line is one
  // longer, because Q is filtered a cycle later, after the lines have shifted.
  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < TAPS; j++) tap_i[j] <= '0;
      for (int j = 0; j <= TAPS; j++) tap_q[j] <= '0;
    end else begin
      tap_i[0] <= in_i;
      tap_q[0] <= in_q;
      for (int j = 1; j < TAPS; j++) tap_i[j] <= tap_i[j-1];
      for (int j = 1; j <= TAPS; j++) tap_q[j] <= tap_q[j-1];
    end
  end

  // filter passes: I in the start cycle, Q in the next
  logic start;
  logic second_pass;
  logic third_pass;
  logic last_pass;

  assign start = in_valid & in_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pass <= 1'b0;
      third_pass <= 1'b0;
      last_pass <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      second_pass <= start;
      third_pass <= second_pass;
      last_pass <= third_pass;
      dec_valid <= last_pass;
    end
  end

  // Filter stages load on every cycle that the gate is open. A stage that holds no pass
  // then takes stale values, which the pass after it overwrites.
  logic filter_clk;

  clock_gate u_filter_gate (
    .clk(clk),
    .enable(start | second_pass | third_pass | last_pass),
    .test_mode(test_mode),
    .gated_clk(filter_clk)
  );

  // symmetric pairs of input n
  logic signed [PAIR_BITS-1:0] far_pair;
  logic signed [PAIR_BITS-1:0] mid_pair;
  logic signed [PAIR_BITS-1:0] near_pair;
  logic signed [11:0] centre_tap;

  always_ff @(posedge filter_clk) begin
    if (second_pass) begin
      far_pair <= PAIR_BITS'(tap_q[0]) + PAIR_BITS'(tap_q[10]);
      mid_pair <= PAIR_BITS'(tap_q[2]) + PAIR_BITS'(tap_q[8]);
      near_pair <= PAIR_BITS'(tap_q[4]) + PAIR_BITS'(tap_q[6]);
      centre_tap <= tap_q[5];
    end else begin
      far_pair <= PAIR_BITS'(in_i) + PAIR_BITS'(tap_i[9]);
      mid_pair <= PAIR_BITS'(tap_i[1]) + PAIR_BITS'(tap_i[7]);
      near_pair <= PAIR_BITS'(tap_i[3]) + PAIR_BITS'(tap_i[5]);
      centre_tap <= tap_i[4];
    end
  end

  // partial sums
  logic signed [HALF_BITS-1:0] outer;
  logic signed [HALF_BITS-1:0] inner;

  always_ff @(posedge filter_clk) begin
    outer <= outer_taps(far_pair, mid_pair, centre_tap);
    inner <= inner_taps(near_pair);
  end

  // The I result passes through dec_q on its way to dec_i, and Q follows it a cycle later.
  always_ff @(posedge filter_clk) begin
    dec_q <= round_saturate(outer, inner);
    dec_i <= dec_q;
  end

endmodule
