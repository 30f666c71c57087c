// Acquisition sequencer: states, sample and burst counters, frequency word, tracking
// filter, capture passes and the STATUS words. A start loads the centre word and counts
// decimated samples from the first odd input registered 3 cycles after that load pulse;
// every delivered sample then carries its burst position and purpose to bin_comb. The
// burst after the refinement has the winning lane's sums read back after its sample 4,
// loads the refined word after its sample 8 and starts the filter, which places the
// tracked sample, the strobe window and, once settled, the capture starts.
module acq_ctrl (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n,

  // configuration and commands
  input  logic [13:0] cfg_period_bins,
  input  logic [3:0] cfg_search_bursts,
  input  logic [3:0] cfg_refine_bursts,
  input  logic [4:0] cfg_capture_bursts,
  input  logic [4:0] cfg_scale_shift,
  input  logic [1:0] cfg_leak,
  input  logic [15:0] cfg_lock_threshold,
  input  logic start_req,
  input  logic [15:0] start_centre,
  input  logic abort_req,
  output logic acq_busy,
  output logic [31:0] status_word1,
  output logic [31:0] status_word2,
  output logic [31:0] status_word3,
  output logic [31:0] status_word4,

  // front end
  input  logic in_valid,
  input  logic in_odd,
  input  logic dec_valid,
  output logic [15:0] fe_freq_word,
  output logic fe_freq_load,

  // bin combiner
  output logic acq_start,
  output logic acq_stop,
  output logic [15:0] burst_samples,
  output logic [4:0] scale_shift,
  output logic [15:0] lock_threshold,
  output logic sample_search,
  output logic sample_refine,
  output logic sample_track,
  output logic [15:0] sample_index,
  output logic sample_burst,
  output logic [2:0] sample_macro,
  output logic [8:0] sample_address,
  output logic burst_first,
  output logic burst_last,
  output logic refine_readback,
  output logic track_settled,
  output logic track_enable,
  output logic [15:0] track_sample,
  output logic track_burst,
  output logic [15:0] after_sample,
  output logic after_burst,
  input  logic [13:0] winner_bin,
  input  logic [5:0] winner_energy,
  input  logic [1:0] winner_root,
  input  logic [3:0] exponent,
  input  logic [15:0] refine_sample,
  input  logic [2:0] refine_lane,
  input  logic track_measured,
  input  logic [31:0] energy_minus,
  input  logic [31:0] energy_centre,
  input  logic [31:0] energy_plus,
  input  logic [15:0] tracked_energy,
  input  logic locked,
  input  logic bin_busy,

  // SSB path
  output logic cap_start,
  output logic cap_pass,
  output logic cap_first,
  output logic cap_last,
  output logic [9:0] cell_id,
  input  logic cap_busy,
  input  logic cap_done,
  input  logic [9:0] sss_cell_id,
  input  logic sss_valid,
  input  logic [2:0] ssb_index,
  input  logic ssb_valid,

  output logic [1:0] mem_owner
);

  import isonzo_pkg::*;

  localparam int BIN_MACROS = 5;
  localparam int LOAD_SAMPLE = 8;
  // the last refine sums are written well before the settle burst's sample 4 is delivered
  localparam int READBACK_SAMPLE = 4;
  localparam int LANE_STEP_SHIFT = 7;

  // An input registered this many cycles after the load pulse had its fe_valid at the pin
  // 2 cycles after the pulse, which is the earliest input that may complete sample 0.
  localparam logic [1:0] ARM_DELAY = 2'd3;

  // The leak field only matters to the leaky revision of the bin update.
  logic unused_leak;
  assign unused_leak = ^cfg_leak;

  logic [2:0] state;
  logic [3:0] burst_count;

  //--------------------------------------------------------------------------
  // Working configuration
  //--------------------------------------------------------------------------

  logic [15:0] last_sample;
  logic [3:0] search_last;
  logic [3:0] refine_last;
  logic [4:0] capture_bursts;
  logic [15:0] centre_word;

  // working configuration, loaded at START
  logic start_clk;

  clock_gate u_start_gate (
    .clk(clk),
    .enable(start_req),
    .test_mode(test_mode),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_samples <= 16'(PERIOD_MAX_BINS * 4);
      last_sample <= 16'(PERIOD_MAX_BINS * 4 - 1);
      search_last <= '0;
      refine_last <= '0;
      capture_bursts <= '0;
      scale_shift <= '0;
      lock_threshold <= '0;
      centre_word <= '0;
    end else begin
      burst_samples <= {cfg_period_bins, 2'b00};
      last_sample <= {cfg_period_bins, 2'b00} - 16'd1;
      search_last <= cfg_search_bursts;
      refine_last <= cfg_refine_bursts;
      capture_bursts <= cfg_capture_bursts;
      scale_shift <= cfg_scale_shift;
      lock_threshold <= cfg_lock_threshold;
      centre_word <= start_centre;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_start <= 1'b0;
      acq_stop <= 1'b0;
    end else begin
      acq_start <= start_req;
      acq_stop <= abort_req & ~start_req;
    end
  end

  //--------------------------------------------------------------------------
  // Sample 0 and the sample counters
  //--------------------------------------------------------------------------

  logic [1:0] arm_count;
  logic waiting;
  logic counting;
  logic sample_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_count <= '0;
      waiting <= 1'b0;
      counting <= 1'b0;
    end else if (start_req) begin
      arm_count <= ARM_DELAY;
      waiting <= 1'b1;
      counting <= 1'b0;
    end else if (abort_req) begin
      waiting <= 1'b0;
      counting <= 1'b0;
    end else begin
      if (arm_count != 2'd0) arm_count <= arm_count - 2'd1;
      if (waiting && arm_count == 2'd0 && in_valid && in_odd) begin
        waiting <= 1'b0;
        counting <= 1'b1;
      end
    end
  end

  assign sample_event = dec_valid & counting;

  // position of the next sample to be delivered
  logic [15:0] next_sample;
  logic next_burst;
  logic [2:0] next_macro;
  logic [8:0] next_address;
  logic next_is_last;
  logic next_is_load;
  logic next_is_readback;
  logic burst_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_is_last <= 1'b0;
      next_is_load <= 1'b0;
      next_is_readback <= 1'b0;
    end else begin
      next_is_last <= next_sample == last_sample;
      next_is_load <= next_sample == 16'(LOAD_SAMPLE);
      next_is_readback <= next_sample == 16'(READBACK_SAMPLE);
    end
  end

  assign burst_end = sample_event & next_is_last;

  logic count_clk;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(start_req | sample_event),
    .test_mode(test_mode),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_sample <= '0;
      next_burst <= 1'b0;
      next_macro <= '0;
      next_address <= '0;
    end else if (start_req) begin
      next_sample <= '0;
      next_macro <= '0;
      next_address <= '0;
    end else if (burst_end) begin
      next_sample <= '0;
      next_burst <= ~next_burst;
      next_macro <= '0;
      next_address <= '0;
    end else if (sample_event) begin
      next_sample <= next_sample + 16'd1;
      if (next_sample[3:0] == 4'hF) begin
        if (next_macro == 3'(BIN_MACROS - 1)) begin
          next_macro <= '0;
          next_address <= next_address + 9'd1;
        end else begin
          next_macro <= next_macro + 3'd1;
        end
      end
    end
  end

  // context of the sample in flight, held until the next delivery
  logic delivery_clk;

  clock_gate u_delivery_gate (
    .clk(clk),
    .enable(start_req | abort_req | dec_valid),
    .test_mode(test_mode),
    .gated_clk(delivery_clk)
  );

  always_ff @(posedge delivery_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_search <= 1'b0;
      sample_refine <= 1'b0;
      sample_track <= 1'b0;
      sample_index <= '0;
      sample_burst <= 1'b0;
      sample_macro <= '0;
      sample_address <= '0;
      burst_first <= 1'b0;
      burst_last <= 1'b0;
    end else if (start_req || abort_req) begin
      sample_search <= 1'b0;
      sample_refine <= 1'b0;
      sample_track <= 1'b0;
    end else if (dec_valid) begin
      sample_search <= counting & (state == STATE_SEARCH);
      sample_refine <= counting & (state == STATE_REFINE);
      sample_track <= counting & (state == STATE_SETTLE || state == STATE_SSS ||
                                  state == STATE_DMRS || state == STATE_TRACK);
      sample_index <= next_sample;
      sample_burst <= next_burst;
      sample_macro <= next_macro;
      sample_address <= next_address;
      burst_first <= burst_count == 4'd0;
      burst_last <= (state == STATE_SEARCH) ? burst_count == search_last : burst_count == refine_last;
    end
  end

  //--------------------------------------------------------------------------
  // Frequency word and tracking
  //--------------------------------------------------------------------------

  logic settle_load;
  logic signed [3:0] lane_offset;
  logic [15:0] refined_word;
  logic [2:0] status_lane;

  assign settle_load = sample_event & next_is_load & (state == STATE_SETTLE) & ~abort_req;
  assign refine_readback = sample_event & next_is_readback & (state == STATE_SETTLE) & ~start_req & ~abort_req;
  assign lane_offset = $signed({1'b0, refine_lane}) - $signed(4'(CENTRE_LANE));
  assign refined_word = centre_word + (16'(lane_offset) << LANE_STEP_SHIFT);

  // The port flops load nothing but these words, so the front-end budget sees no logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_freq_word <= '0;
      fe_freq_load <= 1'b0;
    end else begin
      fe_freq_load <= start_req | settle_load;
      if (start_req) fe_freq_word <= start_centre;
      else if (settle_load) fe_freq_word <= refined_word;
    end
  end

  logic filter_done;
  logic measure_taken;
  logic tracked_wraps;
  logic next_track_burst;
  logic after_wraps;
  logic [15:0] capture_sample;
  logic capture_early;

  // A measurement that bin_comb registers in the cycle of a START or ABORT belongs to the
  // acquisition that ended, since bin_comb sees the request a cycle late.
  assign measure_taken = track_measured & ~acq_start & ~acq_stop;

  track_filter u_track_filter (
    .clk(clk),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .clear(start_req | abort_req),
    .burst_samples(burst_samples),
    .init(settle_load),
    .init_sample(refine_sample),
    .init_word(refined_word),
    .init_span(5'(refine_last) + 5'd4),
    .measure(measure_taken),
    .energy_minus(energy_minus),
    .energy_centre(energy_centre),
    .energy_plus(energy_plus),
    .done(filter_done),
    .settled(track_settled),
    .tracked_sample(track_sample),
    .tracked_wraps(tracked_wraps),
    .after_sample(after_sample),
    .after_wraps(after_wraps),
    .capture_sample(capture_sample),
    .capture_early(capture_early)
  );

  // The filter's result is for the SSB one period after the one it measured, which lies
  // in the burst after the measured one unless u crossed a burst start. The load in the
  // settle burst counts as that burst's measurement, so the first result is for the next.
  assign next_track_burst = track_burst ^ ~tracked_wraps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_enable <= 1'b0;
      track_burst <= 1'b0;
      after_burst <= 1'b0;
    end else if (start_req || abort_req) begin
      track_enable <= 1'b0;
    end else if (settle_load) begin
      track_burst <= next_burst;
    end else if (filter_done) begin
      track_enable <= 1'b1;
      track_burst <= next_track_burst;
      after_burst <= next_track_burst ^ after_wraps;
    end
  end

  //--------------------------------------------------------------------------
  // Capture passes
  //--------------------------------------------------------------------------

  logic cap_armed;
  logic cap_burst;
  logic [15:0] cap_sample;
  logic cap_match;
  logic cap_launch;
  logic cap_active;
  logic pass_active;
  logic [4:0] issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_armed <= 1'b0;
      cap_burst <= 1'b0;
      cap_sample <= '0;
    end else if (start_req || abort_req) begin
      cap_armed <= 1'b0;
    end else if (filter_done) begin
      cap_armed <= track_settled;
      cap_burst <= next_track_burst ^ capture_early;
      cap_sample <= capture_sample;
    end else if (sample_event && cap_match) begin
      cap_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) cap_match <= 1'b0;
    else cap_match <= cap_armed & (next_sample == cap_sample) & (next_burst == cap_burst);
  end

  assign cap_launch = sample_event & cap_match & cap_armed & pass_active & (issued != capture_bursts) &
                      ~cap_active & ~cap_busy & ~abort_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_start <= 1'b0;
      cap_active <= 1'b0;
      cap_first <= 1'b0;
      cap_last <= 1'b0;
    end else begin
      cap_start <= cap_launch;
      if (cap_launch) begin
        cap_active <= 1'b1;
        cap_first <= issued == 5'd0;
        cap_last <= issued == capture_bursts - 5'd1;
      end else if (cap_done) begin
        cap_active <= 1'b0;
      end
    end
  end

  // results of the passes
  logic cell_valid;
  logic index_valid;
  logic [2:0] status_ssb_index;
  logic pass_decided;

  assign pass_decided = cap_done & cap_active & cap_last & pass_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      cap_pass <= 1'b0;
      issued <= '0;
      cell_id <= '0;
      cell_valid <= 1'b0;
      status_ssb_index <= '0;
      index_valid <= 1'b0;
    end else if (start_req) begin
      pass_active <= 1'b0;
      cap_pass <= 1'b0;
      issued <= '0;
      cell_id <= '0;
      cell_valid <= 1'b0;
      status_ssb_index <= '0;
      index_valid <= 1'b0;
    end else if (abort_req) begin
      pass_active <= 1'b0;
    end else if (settle_load) begin
      pass_active <= capture_bursts != 5'd0;
      cap_pass <= 1'b0;
      issued <= '0;
    end else if (cap_launch) begin
      issued <= issued + 5'd1;
    end else if (pass_decided && !cap_pass) begin
      cell_id <= sss_cell_id;
      cell_valid <= sss_valid;
      cap_pass <= 1'b1;
      issued <= '0;
    end else if (pass_decided) begin
      status_ssb_index <= ssb_index;
      index_valid <= ssb_valid;
      pass_active <= 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // States
  //--------------------------------------------------------------------------

  logic [2:0] settled_state;

  always_comb begin
    if (capture_bursts == 5'd0) settled_state = STATE_TRACK;
    else if (!pass_active) settled_state = cap_pass ? STATE_TRACK : STATE_SSS;
    else settled_state = cap_pass ? STATE_DMRS : STATE_SSS;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      burst_count <= '0;
    end else if (start_req) begin
      state <= STATE_SEARCH;
      burst_count <= '0;
    end else if (abort_req) begin
      state <= STATE_IDLE;
      burst_count <= '0;
    end else if (pass_decided && (state == STATE_SSS || state == STATE_DMRS)) begin
      state <= cap_pass ? STATE_TRACK : STATE_DMRS;
      burst_count <= '0;
    end else if (burst_end) begin
      case (state)
        STATE_SEARCH: begin
          if (burst_count == search_last) begin
            state <= STATE_REFINE;
            burst_count <= '0;
          end else begin
            burst_count <= burst_count + 4'd1;
          end
        end
        STATE_REFINE: begin
          if (burst_count == refine_last) begin
            state <= STATE_SETTLE;
            burst_count <= '0;
          end else begin
            burst_count <= burst_count + 4'd1;
          end
        end
        STATE_SETTLE: begin
          state <= settled_state;
          burst_count <= '0;
        end
        STATE_SSS, STATE_DMRS, STATE_TRACK: begin
          burst_count <= burst_count + 4'd1;
        end
        default: begin
        end
      endcase
    end
  end

  //--------------------------------------------------------------------------
  // Ownership, busy and STATUS
  //--------------------------------------------------------------------------

  logic search_state;

  assign search_state = state == STATE_SEARCH || state == STATE_REFINE || state == STATE_SETTLE;

  // After an abort the SSB path and the bin update run to their end, and hold the memories
  // and the busy answer until they have.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_owner <= OWNER_READBACK;
    end else if (cap_launch || (cap_active && !cap_done)) begin
      mem_owner <= OWNER_SSB;
    end else if (search_state || bin_busy) begin
      mem_owner <= OWNER_SEARCH;
    end else begin
      mem_owner <= OWNER_READBACK;
    end
  end

  assign acq_busy = (state != STATE_IDLE && state != STATE_TRACK) | cap_active | bin_busy;

  logic [15:0] status_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_lane <= '0;
      status_sample <= '0;
    end else if (start_req) begin
      status_lane <= '0;
      status_sample <= '0;
    end else begin
      if (settle_load) status_lane <= refine_lane;
      if (measure_taken) status_sample <= track_sample;
    end
  end

  assign status_word1 = {9'd0, status_lane, 2'd0, winner_root, exponent, 1'b0, index_valid, cell_valid,
                         locked, burst_count, 1'b0, state};
  assign status_word2 = {10'd0, winner_energy, 2'd0, winner_bin};
  assign status_word3 = {6'd0, cell_id, status_sample};
  assign status_word4 = {tracked_energy, 13'd0, status_ssb_index};

endmodule
