// Frequency combiner: one lane per frequency hypothesis, then the best of the sample.
// Each root's four segment sums first pass a shared stage that turns segments 1 and 3
// by 45 degrees, and every lane then adds the four segments turned by fixed wiring,
// scales the sum by 1/16 and squares it in two stages. The energies of the three roots
// leave on three consecutive cycles, 5 cycles after their segment sums, and two more
// stages keep the first maximum over roots and lanes. best_valid follows the last root's
// seg_valid by 7 cycles, which is 41 cycles after dec_valid at the correlator.
module freq_comb (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic seg_valid,
  input  logic [1:0] seg_root,
  input  logic [3:0][16:0] seg_i,
  input  logic [3:0][16:0] seg_q,
  output logic lane_valid,
  output logic [1:0] lane_root,
  output logic [isonzo_pkg::FREQ_HYPOTHESES-1:0][31:0] lane_energy,
  output logic best_valid,
  output logic [31:0] best_energy,
  output logic [1:0] best_root,
  output logic [2:0] best_lane
);

  localparam int LANES = isonzo_pkg::FREQ_HYPOTHESES;
  localparam int CENTRE = isonzo_pkg::CENTRE_LANE;
  localparam int LANE_BITS = isonzo_pkg::LANE_BITS;
  localparam int ENERGY_BITS = isonzo_pkg::ENERGY_BITS;
  localparam int SEGMENTS = 4;
  localparam int SEGMENT_BITS = isonzo_pkg::SEGMENT_BITS;
  localparam int TURN_BITS = SEGMENT_BITS + 1;
  localparam int LANE_SUM_BITS = 20;
  localparam int AMPLITUDE_BITS = LANE_SUM_BITS - 4;
  localparam int GROUPS = (LANES + 3) / 4;
  localparam int LAST_ROOT = 2;

  typedef struct packed {
    logic [ENERGY_BITS-1:0] energy;
    logic [LANE_BITS-1:0] lane;
  } candidate_t;

  // a later candidate wins only when strictly larger
  function automatic candidate_t first_maximum(candidate_t earlier, candidate_t later);
    return later.energy > earlier.energy ? later : earlier;
  endfunction

  // (x * 181) >>> 8, 181 = 128 + 32 + 16 + 4 + 1
  function automatic logic signed [TURN_BITS-1:0] scale_root_half(
      input logic signed [TURN_BITS-1:0] value);
    logic signed [TURN_BITS+7:0] wide;
    logic signed [TURN_BITS+7:0] product;
    wide = (TURN_BITS+8)'(value);
    product = (wide <<< 7) + (wide <<< 5) + (wide <<< 4) + (wide <<< 2) + wide;
    return TURN_BITS'(product >>> 8);
  endfunction

  // With a = 256 h + l, h signed and l unsigned: a * a = (h * h) << 16 + (h * l) << 9 + l * l.
  // Bit 1 of a square is always 0 and bit 0 is the low bit of its root, so a square is
  // kept as its bits from 2 up and rebuilt from them. Any segment sums keep |a| below
  // 19,777 and h within -78..77, so h * h stays below 2^13.
  function automatic logic [10:0] high_square_part(input logic signed [7:0] high);
    logic [15:0] square;
    square = high * high;
    return 11'(square >> 2);
  endfunction

  function automatic logic [13:0] low_square_part(input logic [7:0] low);
    logic [15:0] square;
    square = low * low;
    return 14'(square >> 2);
  endfunction

  function automatic logic signed [15:0] cross_product(input logic signed [AMPLITUDE_BITS-1:0] value);
    logic signed [7:0] high;
    logic signed [8:0] low;
    high = value[15:8];
    low = {1'b0, value[7:0]};
    return high * low;
  endfunction

  function automatic logic [ENERGY_BITS-1:0] square_word(
      input logic [10:0] high_part,
      input logic [13:0] low_part,
      input logic [1:0] low_bits);
    return {3'b000, high_part, 1'b0, low_bits[1], low_part, 1'b0, low_bits[0]};
  endfunction

  // control pipeline
  logic turn_valid;
  logic align_valid;
  logic amplitude_valid;
  logic product_valid;
  logic group_valid;
  logic [1:0] turn_root;
  logic [1:0] align_root;
  logic [1:0] amplitude_root;
  logic [1:0] product_root;
  logic [1:0] group_root;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_valid <= 1'b0;
      align_valid <= 1'b0;
      amplitude_valid <= 1'b0;
      product_valid <= 1'b0;
      lane_valid <= 1'b0;
      group_valid <= 1'b0;
      turn_root <= 2'd0;
      align_root <= 2'd0;
      amplitude_root <= 2'd0;
      product_root <= 2'd0;
      lane_root <= 2'd0;
      group_root <= 2'd0;
    end else begin
      turn_valid <= seg_valid;
      align_valid <= turn_valid;
      amplitude_valid <= align_valid;
      product_valid <= amplitude_valid;
      lane_valid <= product_valid;
      group_valid <= lane_valid;
      turn_root <= seg_root;
      align_root <= turn_root;
      amplitude_root <= align_root;
      product_root <= amplitude_root;
      lane_root <= product_root;
      group_root <= lane_root;
    end
  end

  // Registers behind a clock gate load on every cycle that it is open. A stage that
  // holds no root then takes stale values, and the valids above say which stage is live.
  logic front_clk;

  clock_gate u_front_gate (
    .clk(clk),
    .enable(seg_valid | turn_valid),
    .test_mode(test_mode),
    .gated_clk(front_clk)
  );

  // Sum and difference of segments 1 and 3. Both have the same lowest bit, so the sum
  // keeps only the bits above it.
  logic signed [SEGMENT_BITS-1:0] turn_segment_i [SEGMENTS];
  logic signed [SEGMENT_BITS-1:0] turn_segment_q [SEGMENTS];
  logic signed [TURN_BITS-1:0] odd_difference [2];
  logic signed [TURN_BITS-2:0] odd_sum_high [2];

  always_ff @(posedge front_clk) begin
    for (int k = 0; k < SEGMENTS; k++) begin
      turn_segment_i[k] <= seg_i[k];
      turn_segment_q[k] <= seg_q[k];
    end
    for (int j = 0; j < 2; j++) begin
      odd_difference[j] <= TURN_BITS'($signed(seg_i[2*j+1])) - TURN_BITS'($signed(seg_q[2*j+1]));
      odd_sum_high[j] <= (TURN_BITS-1)'((TURN_BITS'($signed(seg_i[2*j+1]))
                                         + TURN_BITS'($signed(seg_q[2*j+1]))) >>> 1);
    end
  end

  // 45-degree turn of segments 1 and 3
  logic signed [SEGMENT_BITS-1:0] align_segment_i [SEGMENTS];
  logic signed [SEGMENT_BITS-1:0] align_segment_q [SEGMENTS];
  logic signed [TURN_BITS-1:0] eighth_i [2];
  logic signed [TURN_BITS-1:0] eighth_q [2];

  always_ff @(posedge front_clk) begin
    align_segment_i <= turn_segment_i;
    align_segment_q <= turn_segment_q;
    for (int j = 0; j < 2; j++) begin
      eighth_i[j] <= scale_root_half(odd_difference[j]);
      eighth_q[j] <= scale_root_half({odd_sum_high[j], odd_difference[j][0]});
    end
  end

  // lanes
  candidate_t candidate [GROUPS*4];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int OFFSET = lane - CENTRE;

    logic lane_clk;

    clock_gate u_lane_gate (
      .clk(clk),
      .enable(align_valid | amplitude_valid | product_valid),
      .test_mode(test_mode),
      .gated_clk(lane_clk)
    );

    // segment k turned by ((-OFFSET * k) mod 8) * 45 degrees
    logic signed [LANE_SUM_BITS-1:0] part_i [SEGMENTS];
    logic signed [LANE_SUM_BITS-1:0] part_q [SEGMENTS];

    for (genvar k = 0; k < SEGMENTS; k++) begin : g_part
      localparam int ANGLE = ((-OFFSET * k) % 8 + 8) % 8;
      localparam int QUARTER = ANGLE / 2;

      logic signed [LANE_SUM_BITS-1:0] source_i;
      logic signed [LANE_SUM_BITS-1:0] source_q;

      if (ANGLE % 2 == 1) begin : g_odd
        assign source_i = LANE_SUM_BITS'(eighth_i[k/2]);
        assign source_q = LANE_SUM_BITS'(eighth_q[k/2]);
      end else begin : g_even
        assign source_i = LANE_SUM_BITS'(align_segment_i[k]);
        assign source_q = LANE_SUM_BITS'(align_segment_q[k]);
      end

      if (QUARTER == 0) begin : g_turn0
        assign part_i[k] = source_i;
        assign part_q[k] = source_q;
      end else if (QUARTER == 1) begin : g_turn90
        assign part_i[k] = -source_q;
        assign part_q[k] = source_i;
      end else if (QUARTER == 2) begin : g_turn180
        assign part_i[k] = -source_i;
        assign part_q[k] = -source_q;
      end else begin : g_turn270
        assign part_i[k] = source_q;
        assign part_q[k] = -source_i;
      end
    end

    // Lane sum scaled by 1/16. Lanes of even offset add segment sums alone, so their
    // scaled sums and cross products need one bit less.
    localparam int KEPT_BITS = OFFSET % 2 == 0 ? AMPLITUDE_BITS - 1 : AMPLITUDE_BITS;

    logic signed [LANE_SUM_BITS-1:0] lane_sum_i;
    logic signed [LANE_SUM_BITS-1:0] lane_sum_q;
    logic signed [KEPT_BITS-1:0] scaled_i;
    logic signed [KEPT_BITS-1:0] scaled_q;
    logic signed [AMPLITUDE_BITS-1:0] amplitude_i;
    logic signed [AMPLITUDE_BITS-1:0] amplitude_q;

    assign lane_sum_i = part_i[0] + part_i[1] + part_i[2] + part_i[3];
    assign lane_sum_q = part_q[0] + part_q[1] + part_q[2] + part_q[3];

    always_ff @(posedge lane_clk) begin
      scaled_i <= KEPT_BITS'(lane_sum_i >>> 4);
      scaled_q <= KEPT_BITS'(lane_sum_q >>> 4);
    end

    assign amplitude_i = AMPLITUDE_BITS'(scaled_i);
    assign amplitude_q = AMPLITUDE_BITS'(scaled_q);

    // square in two stages
    logic [10:0] high_square_i;
    logic [10:0] high_square_q;
    logic [13:0] low_square_i;
    logic [13:0] low_square_q;
    logic [1:0] square_bits_i;
    logic [1:0] square_bits_q;
    logic signed [KEPT_BITS-1:0] cross_i;
    logic signed [KEPT_BITS-1:0] cross_q;

    always_ff @(posedge lane_clk) begin
      high_square_i <= high_square_part(amplitude_i[15:8]);
      high_square_q <= high_square_part(amplitude_q[15:8]);
      low_square_i <= low_square_part(amplitude_i[7:0]);
      low_square_q <= low_square_part(amplitude_q[7:0]);
      square_bits_i <= {amplitude_i[8], amplitude_i[0]};
      square_bits_q <= {amplitude_q[8], amplitude_q[0]};
      cross_i <= KEPT_BITS'(cross_product(amplitude_i));
      cross_q <= KEPT_BITS'(cross_product(amplitude_q));
    end

    // The sum wraps at 32 bits, and the energy always fits.
    logic [ENERGY_BITS-1:0] energy;

    always_ff @(posedge lane_clk) begin
      energy <= square_word(high_square_i, low_square_i, square_bits_i)
              + square_word(high_square_q, low_square_q, square_bits_q)
              + (ENERGY_BITS'(cross_i) <<< 9) + (ENERGY_BITS'(cross_q) <<< 9);
    end

    assign lane_energy[lane] = energy;
    assign candidate[lane] = '{energy: energy, lane: LANE_BITS'(lane)};
  end

  // Empty places of the last group hold zero energy after every lane, so they never win.
  for (genvar place = LANES; place < GROUPS * 4; place++) begin : g_empty
    assign candidate[place] = '{energy: '0, lane: LANE_BITS'(place)};
  end

  // Best of each group of four lanes. Its lane is kept as the place in the group, whose
  // low bits alone can change, and a group of one lane keeps no place at all.
  candidate_t group_best [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int SIZE = LANES - 4 * g < 4 ? LANES - 4 * g : 4;

    logic [ENERGY_BITS-1:0] energy;

    if (SIZE == 1) begin : g_single
      always_ff @(posedge clk) begin
        energy <= candidate[4*g].energy;
      end

      assign group_best[g] = '{energy: energy, lane: LANE_BITS'(4 * g)};
    end else begin : g_several
      localparam int PLACE_BITS = SIZE > 2 ? 2 : 1;

      candidate_t pick;
      logic [PLACE_BITS-1:0] place;

      assign pick = first_maximum(first_maximum(candidate[4*g], candidate[4*g+1]),
                                  first_maximum(candidate[4*g+2], candidate[4*g+3]));

      always_ff @(posedge clk) begin
        energy <= pick.energy;
        place <= pick.lane[PLACE_BITS-1:0];
      end

      assign group_best[g] = '{energy: energy, lane: LANE_BITS'(4 * g) + LANE_BITS'(place)};
    end
  end

  // best of the root, then of the sample
  candidate_t root_best;

  always_comb begin
    root_best = group_best[0];
    for (int g = 1; g < GROUPS; g++) begin
      root_best = first_maximum(root_best, group_best[g]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_energy <= '0;
      best_root <= 2'd0;
      best_lane <= '0;
    end else begin
      best_valid <= group_valid && group_root == 2'(LAST_ROOT);
      if (group_valid && (group_root == 2'd0 || root_best.energy > best_energy)) begin
        best_energy <= root_best.energy;
        best_root <= group_root;
        best_lane <= root_best.lane;
      end
    end
  end

endmodule
