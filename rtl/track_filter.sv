// Alpha-beta filter of the tracked peak position, one update per tracking burst.
// Position p and drift d are kept in 1/256 sample modulo 4P * 256; keeping d modulo the
// same period changes no later position. An update divides 256 (Ep - Em) by
// E0 + |Ep - Em| with a restoring divider (8 quotient bits, one a cycle), reads the
// quotient through the offset table, forms the innovation and the new p and d in a few
// more cycles, and publishes the next tracked sample u, whether it lies outside the burst
// after the measured one, its successor and the capture sample 18 cycles after the
// measure pulse. The first FAST_MEASUREMENTS updates take the whole innovation into p,
// and those measurements strobe nothing and start no capture. Each update steps p on by
// the drift that it has just formed.
module track_filter (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic clear,
  input  logic [15:0] burst_samples,

  input  logic init,
  input  logic [15:0] init_sample,
  input  logic signed [15:0] init_word,
  input  logic [4:0] init_span,

  input  logic measure,
  input  logic [31:0] energy_minus,
  input  logic [31:0] energy_centre,
  input  logic [31:0] energy_plus,

  output logic done,
  output logic settled,
  output logic [15:0] tracked_sample,
  output logic tracked_wraps,
  output logic [15:0] after_sample,
  output logic after_wraps,
  output logic [15:0] capture_sample,
  output logic capture_early
);

  localparam int CAPTURE_LEAD = 130;
  localparam int QUOTIENT_BITS = 8;
  localparam logic [1:0] FAST_MEASUREMENTS = 2'd3;

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_TOTAL,
    STEP_DIVIDE,
    STEP_ERROR,
    STEP_INNOVATION,
    STEP_WRAP,
    STEP_ADVANCE,
    STEP_ADVANCE_WRAP,
    STEP_DRIFT,
    STEP_DRIFT_WRAP,
    STEP_PLACE,
    STEP_ROUND,
    STEP_PUBLISH
  } step_t;

  step_t step;
  logic [2:0] divide_count;

  logic [23:0] modulus;
  logic [23:0] half_modulus;

  assign modulus = {burst_samples, 8'd0};
  assign half_modulus = {1'b0, burst_samples, 7'd0};

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      divide_count <= '0;
    end else if (clear) begin
      step <= STEP_IDLE;
    end else if (init) begin
      step <= STEP_PLACE;
    end else if (measure) begin
      step <= STEP_TOTAL;
    end else begin
      case (step)
        STEP_TOTAL: begin
          step <= STEP_DIVIDE;
          divide_count <= '0;
        end
        STEP_DIVIDE: begin
          divide_count <= divide_count + 3'd1;
          if (divide_count == 3'(QUOTIENT_BITS - 1)) step <= STEP_ERROR;
        end
        STEP_ERROR: step <= STEP_INNOVATION;
        STEP_INNOVATION: step <= STEP_WRAP;
        STEP_WRAP: step <= STEP_ADVANCE;
        STEP_ADVANCE: step <= STEP_ADVANCE_WRAP;
        STEP_ADVANCE_WRAP: step <= STEP_DRIFT;
        STEP_DRIFT: step <= STEP_DRIFT_WRAP;
        STEP_DRIFT_WRAP: step <= STEP_ROUND;
        STEP_PLACE: step <= STEP_ROUND;
        STEP_ROUND: step <= STEP_PUBLISH;
        default: step <= STEP_IDLE;
      endcase
    end
  end

  // The data path runs a few dozen cycles a burst, on a clock of its own.
  logic filter_clk;

  clock_gate u_filter_gate (
    .clk(clk),
    .enable(measure | init | clear | (step != STEP_IDLE)),
    .test_mode(test_mode),
    .gated_clk(filter_clk)
  );

  // energy sum and neighbour difference, both taken in the measure cycle
  logic [32:0] outer_difference;
  logic [31:0] centre_energy;
  logic [33:0] total;
  logic negative;
  logic [32:0] difference_size;

  assign difference_size = outer_difference[32] ? -outer_difference : outer_difference;

  always_ff @(posedge filter_clk) begin
    if (measure) begin
      outer_difference <= {1'b0, energy_plus} - {1'b0, energy_minus};
      centre_energy <= energy_centre;
    end
    if (step == STEP_TOTAL) begin
      negative <= outer_difference[32];
      total <= {2'b00, centre_energy} + {1'b0, difference_size};
    end
  end

  // |Ep - Em| * 256 / total, restoring, so that the quotient truncates toward zero. With
  // E0 = 0 every step succeeds and the quotient holds at 255.
  logic [34:0] remainder;
  logic [34:0] trial;
  logic [34:0] trial_rest;
  logic [QUOTIENT_BITS-1:0] quotient;

  assign trial = {remainder[33:0], 1'b0};
  assign trial_rest = trial - {1'b0, total};

  always_ff @(posedge filter_clk) begin
    if (step == STEP_TOTAL) begin
      remainder <= {2'b00, difference_size};
    end else if (step == STEP_DIVIDE) begin
      remainder <= trial_rest[34] ? trial : trial_rest;
      quotient <= {quotient[QUOTIENT_BITS-2:0], ~trial_rest[34]};
    end
  end

  // The offset table reads the measured offset |e| = 32 k + f as
  // OFFSET[k] + ((OFFSET[k+1] - OFFSET[k]) * f) >> 5, in 1/256 sample.
  logic [4:0] offset_fraction;
  logic [8:0] offset_low;
  logic [11:0] offset_step;
  logic [8:0] offset;

  assign offset_fraction = quotient[4:0];

  always_comb begin
    case (quotient[7:5])
      3'd0: begin offset_low = 9'd0; offset_step = 12'(offset_fraction) * 12'd53; end
      3'd1: begin offset_low = 9'd53; offset_step = 12'(offset_fraction) * 12'd32; end
      3'd2: begin offset_low = 9'd85; offset_step = 12'(offset_fraction) * 12'd24; end
      3'd3: begin offset_low = 9'd109; offset_step = 12'(offset_fraction) * 12'd23; end
      3'd4: begin offset_low = 9'd132; offset_step = 12'(offset_fraction) * 12'd21; end
      3'd5: begin offset_low = 9'd153; offset_step = 12'(offset_fraction) * 12'd26; end
      3'd6: begin offset_low = 9'd179; offset_step = 12'(offset_fraction) * 12'd46; end
      default: begin offset_low = 9'd225; offset_step = 12'(offset_fraction) * 12'd82; end
    endcase
  end

  assign offset = offset_low + 9'(offset_step >> 5);

  // innovation i = u * 256 + g - p, into -M/2 .. M/2 - 1
  logic signed [9:0] error;
  logic signed [25:0] innovation;
  logic [23:0] position;
  logic [23:0] drift;
  logic [15:0] centre_sample;

  always_ff @(posedge filter_clk) begin
    case (step)
      STEP_ERROR: begin
        if (total == 34'd0) error <= '0;
        else if (negative) error <= -$signed({1'b0, offset});
        else error <= $signed({1'b0, offset});
      end
      STEP_INNOVATION: begin
        innovation <= $signed({2'b00, centre_sample, 8'd0}) + 26'(error) - $signed({2'b00, position});
      end
      // u is p rounded, so u * 256 - p stays within half a sample unless the rounding
      // wrapped u to 0, which leaves it near -M. Only that side needs the correction.
      STEP_WRAP: begin
        if (innovation < -$signed({2'b00, half_modulus})) innovation <= innovation + $signed({2'b00, modulus});
      end
      default: begin
      end
    endcase
  end

  // updates since the start, held at FAST_MEASUREMENTS; the filter settles there
  logic [1:0] settle_count;
  logic fast;

  assign fast = settle_count != FAST_MEASUREMENTS;
  assign settled = !fast;

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) settle_count <= '0;
    else if (init || clear) settle_count <= '0;
    else if (step == STEP_DRIFT_WRAP && fast) settle_count <= settle_count + 2'd1;
  end

  // d + (i >>> 3) and p + (i >>> 1) + the new d, each brought back into 0 .. M - 1; the
  // first updates take the whole innovation into p and a quarter of it into d from the second
  logic signed [25:0] moved;
  logic signed [25:0] drift_next;

  always_ff @(posedge filter_clk) begin
    case (step)
      STEP_ADVANCE: begin
        if (!fast) begin
          moved <= $signed({2'b00, position}) + (innovation >>> 1);
          drift_next <= $signed({2'b00, drift}) + (innovation >>> 3);
        end else begin
          moved <= $signed({2'b00, position}) + innovation;
          if (settle_count == 2'd0) drift_next <= $signed({2'b00, drift});
          else drift_next <= $signed({2'b00, drift}) + (innovation >>> 2);
        end
      end
      STEP_ADVANCE_WRAP: begin
        if (moved < 26'sd0) moved <= moved + $signed({2'b00, modulus});
        else if (moved >= $signed({2'b00, modulus})) moved <= moved - $signed({2'b00, modulus});
        if (drift_next < 26'sd0) drift_next <= drift_next + $signed({2'b00, modulus});
        else if (drift_next >= $signed({2'b00, modulus})) drift_next <= drift_next - $signed({2'b00, modulus});
      end
      STEP_DRIFT: begin
        moved <= moved + drift_next;
      end
      default: begin
      end
    endcase
  end

  // filter state
  logic signed [22:0] drift_scaled;
  logic signed [15:0] drift_start;
  logic signed [21:0] lead;
  logic signed [25:0] position_start;

  // the whole frequency word counts, since a centre word also stands for reference error
  assign drift_scaled = 23'(init_word) * 23'(isonzo_pkg::DRIFT_PER_LANE);
  assign drift_start = 16'(drift_scaled >>> 7);

  // the start sample stands for the middle of the refine bursts, (R + 3) / 2 bursts back
  assign lead = (22'($signed({1'b0, init_span})) * 22'(drift_start)) >>> 1;
  // the start is taken at init and placed a cycle later
  logic [15:0] start_sample;
  logic signed [15:0] start_drift;
  logic signed [21:0] start_lead;

  always_ff @(posedge filter_clk) begin
    if (init) begin
      start_sample <= init_sample;
      start_drift <= drift_start;
      start_lead <= lead;
    end
  end

  assign position_start = $signed({2'b00, start_sample, 8'd0}) + 26'(start_lead);

  always_ff @(posedge filter_clk) begin
    if (step == STEP_PLACE) begin
      if (position_start < 26'sd0) position <= 24'(position_start + $signed({2'b00, modulus}));
      else if (position_start >= $signed({2'b00, modulus})) position <= 24'(position_start - $signed({2'b00, modulus}));
      else position <= 24'(position_start);
      if (start_drift < 16'sd0) drift <= modulus + 24'(start_drift);
      else drift <= 24'(start_drift);
    end else if (step == STEP_DRIFT_WRAP) begin
      if (moved >= $signed({2'b00, modulus})) position <= 24'(moved - $signed({2'b00, modulus}));
      else position <= 24'(moved);
      drift <= 24'(drift_next);
    end
  end

  // u = (p + 128) >> 8, modulo 4P
  logic [16:0] rounded;

  assign rounded = 17'(({1'b0, position} + 25'd128) >> 8);

  always_ff @(posedge filter_clk) begin
    if (step == STEP_ROUND) begin
      centre_sample <= (rounded == {1'b0, burst_samples}) ? 16'd0 : rounded[15:0];
    end
  end

  // next tracked sample, its successor and the capture start
  logic [15:0] last_sample;
  logic signed [16:0] sample_step;
  logic signed [16:0] half_burst;
  logic from_init;

  assign last_sample = burst_samples - 16'd1;
  assign half_burst = $signed({2'b00, burst_samples[15:1]});

  // The next SSB lies one period after the measured sample. Where u moved by half a burst
  // or more it crossed the start of a burst, so its sample lies in the measured burst
  // (u moved up) or two bursts on (u moved down), not in the burst after the measured one.
  assign sample_step = $signed({1'b0, centre_sample}) - $signed({1'b0, tracked_sample});

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) from_init <= 1'b0;
    else if (init) from_init <= 1'b1;
    else if (measure) from_init <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (step == STEP_PUBLISH) & ~clear & ~init & ~measure;
    end
  end

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked_sample <= '0;
      tracked_wraps <= 1'b0;
      after_sample <= '0;
      after_wraps <= 1'b0;
      capture_sample <= '0;
      capture_early <= 1'b0;
    end else begin
      if (step == STEP_PUBLISH) begin
        tracked_sample <= centre_sample;
        tracked_wraps <= ~from_init & (sample_step >= half_burst || sample_step < -half_burst);
        after_wraps <= centre_sample == last_sample;
        after_sample <= (centre_sample == last_sample) ? 16'd0 : centre_sample + 16'd1;
        capture_early <= centre_sample < 16'(CAPTURE_LEAD);
        if (centre_sample < 16'(CAPTURE_LEAD)) capture_sample <= centre_sample + burst_samples - 16'(CAPTURE_LEAD);
        else capture_sample <= centre_sample - 16'(CAPTURE_LEAD);
      end
    end
  end

endmodule
