// Search back end behind the frequency combiner, and the timing strobe.
// In a search burst the largest best energy of each bin's four samples is scaled by the
// block exponent and merged into its byte of the bin memories by one read-modify-write,
// and the last burst keeps the first bin of largest energy. In a refine burst the lanes
// of the winning root at the 12 samples around the winner are summed into u_comb, and in
// the settle burst the winning lane's 12 sums are read back twice for their median, the
// filter's start. In tracking the centre-lane energies around the tracked sample are
// kept for the filter, and the tracked sample of a settled filter raises ts_strobe one
// cycle after its best_valid.
module bin_comb (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n,

  // acquisition
  input  logic acq_start,
  input  logic acq_stop,
  input  logic [15:0] burst_samples,
  input  logic [4:0] scale_shift,
  input  logic [15:0] lock_threshold,

  // sample in flight
  input  logic sample_search,
  input  logic sample_refine,
  input  logic sample_track,
  input  logic [15:0] sample_index,
  input  logic sample_burst,
  input  logic [2:0] sample_macro,
  input  logic [8:0] sample_address,
  input  logic burst_first,
  input  logic burst_last,

  // start of tracking and tracked sample
  input  logic refine_readback,
  input  logic track_settled,
  input  logic track_enable,
  input  logic [15:0] track_sample,
  input  logic track_burst,
  input  logic [15:0] after_sample,
  input  logic after_burst,

  // frequency combiner
  input  logic lane_valid,
  input  logic [1:0] lane_root,
  input  logic [isonzo_pkg::FREQ_HYPOTHESES-1:0][31:0] lane_energy,
  input  logic best_valid,
  input  logic [31:0] best_energy,
  input  logic [1:0] best_root,

  // results
  output logic [13:0] winner_bin,
  output logic [5:0] winner_energy,
  output logic [1:0] winner_root,
  output logic [3:0] exponent,
  output logic [15:0] refine_sample,
  output logic [2:0] refine_lane,
  output logic track_measured,
  output logic [31:0] energy_minus,
  output logic [31:0] energy_centre,
  output logic [31:0] energy_plus,
  output logic [15:0] tracked_energy,
  output logic locked,
  output logic ts_strobe,
  output logic busy,

  // bin memories, port 0
  output logic [4:0] bins_cs,
  output logic bins_we,
  output logic [3:0] bins_wmask,
  output logic [8:0] bins_addr,
  output logic [31:0] bins_wdata,
  input  logic [4:0][31:0] bins_rdata,

  // combining memory, port 0
  output logic comb_cs,
  output logic comb_we,
  output logic [3:0] comb_wmask,
  output logic [8:0] comb_addr,
  output logic [31:0] comb_wdata,
  input  logic [31:0] comb_rdata
);

  localparam int LANES = isonzo_pkg::FREQ_HYPOTHESES;
  localparam int CENTRE = isonzo_pkg::CENTRE_LANE;
  localparam int BIN_MACROS = 5;
  localparam int WINDOW_SAMPLES = 12;
  localparam int LAST_REFINE_STEP = 2 * LANES + 1;
  localparam logic [5:0] BIN_LIMIT = 6'd63;

  // shared right shifter
  logic [31:0] shift_in;
  logic [5:0] shift_amount;
  logic [31:0] shift_out;

  assign shift_out = shift_amount[5] ? 32'd0 : shift_in >> shift_amount[4:0];

  //--------------------------------------------------------------------------
  // Search
  //--------------------------------------------------------------------------

  logic bin_closing;
  logic [3:0] update_stage;
  logic [31:0] bin_energy;
  logic [1:0] bin_root;

  assign bin_closing = best_valid & sample_search & (sample_index[1:0] == 2'd3);

  // bin maximum, the first sample of a bin always loads
  logic sample_clk;

  clock_gate u_sample_gate (
    .clk(clk),
    .enable(best_valid & sample_search),
    .test_mode(test_mode),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (sample_index[1:0] == 2'd0 || best_energy > bin_energy) begin
      bin_energy <= best_energy;
      bin_root <= best_root;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) update_stage <= '0;
    else update_stage <= {update_stage[2:0], bin_closing};
  end

  // block exponent, stepped at the first sample of each burst
  logic halve;
  logic reached;
  logic [5:0] search_shift;
  logic bin_commit;
  logic [5:0] merged_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= '0;
      halve <= 1'b0;
      reached <= 1'b0;
      search_shift <= '0;
    end else if (acq_start) begin
      exponent <= '0;
      halve <= 1'b0;
      reached <= 1'b0;
    end else if (best_valid && sample_search && sample_index == 16'd0) begin
      if (burst_first) begin
        exponent <= '0;
        halve <= 1'b0;
        search_shift <= {1'b0, scale_shift};
      end else begin
        exponent <= exponent + 4'(reached);
        halve <= reached;
        search_shift <= 6'(scale_shift) + 6'(exponent) + 6'(reached);
      end
      reached <= 1'b0;
    end else if (bin_commit && merged_energy[5]) begin
      reached <= 1'b1;
    end
  end

  // bin in update, taken before the next sample's context arrives
  logic [2:0] update_macro;
  logic [8:0] update_address;
  logic [1:0] update_byte;
  logic [13:0] update_bin;
  logic update_first;
  logic update_last;

  logic closing_clk;

  clock_gate u_closing_gate (
    .clk(clk),
    .enable(bin_closing),
    .test_mode(test_mode),
    .gated_clk(closing_clk)
  );

  always_ff @(posedge closing_clk) begin
    update_macro <= sample_macro;
    update_address <= sample_address;
    update_byte <= sample_index[3:2];
    update_bin <= sample_index[15:2];
    update_first <= burst_first;
    update_last <= burst_last;
  end

  // fresh energy c of the bin
  logic [5:0] fresh_energy;
  logic [1:0] fresh_root;

  logic fresh_clk;

  clock_gate u_fresh_gate (
    .clk(clk),
    .enable(update_stage[0]),
    .test_mode(test_mode),
    .gated_clk(fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    fresh_energy <= (|shift_out[31:6]) ? BIN_LIMIT : shift_out[5:0];
    fresh_root <= bin_root;
  end

  // stored byte, read two cycles after the request
  logic [31:0] stored_word;
  logic [7:0] stored_byte;
  logic [5:0] stored_energy;
  logic [1:0] stored_root;

  always_comb begin
    stored_word = '0;
    for (int m = 0; m < BIN_MACROS; m++) begin
      if (update_macro == 3'(m)) stored_word = bins_rdata[m];
    end
  end

  assign stored_byte = stored_word[8 * update_byte +: 8];
  assign stored_energy = update_first ? 6'd0 : stored_byte[5:0];
  assign stored_root = update_first ? 2'd0 : stored_byte[7:6];

  // bin update
  logic [5:0] kept_energy;
  logic [6:0] merged_sum;
  logic [1:0] merged_root;

  assign kept_energy = stored_energy >> halve;
  assign merged_sum = {1'b0, kept_energy} + {1'b0, fresh_energy};
  assign merged_energy = merged_sum[6] ? BIN_LIMIT : merged_sum[5:0];
  assign merged_root = (fresh_energy != 6'd0) ? fresh_root : stored_root;
  assign bin_commit = update_stage[3];

  // winner of the last search burst, the first bin of largest energy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_bin <= '0;
      winner_energy <= '0;
      winner_root <= '0;
    end else if (acq_start) begin
      winner_bin <= '0;
      winner_energy <= '0;
      winner_root <= '0;
    end else if (bin_commit && update_last && (update_bin == 14'd0 || merged_energy > winner_energy)) begin
      winner_bin <= update_bin;
      winner_energy <= merged_energy;
      winner_root <= merged_root;
    end
  end

  // bin memory requests
  logic [4:0] update_select;

  always_comb begin
    update_select = '0;
    for (int m = 0; m < BIN_MACROS; m++) begin
      if (update_macro == 3'(m)) update_select[m] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bins_cs <= '0;
      bins_we <= 1'b0;
    end else begin
      bins_cs <= '0;
      bins_we <= 1'b0;
      if (update_stage[0] && !update_first) begin
        bins_cs <= update_select;
      end
      if (bin_commit) begin
        bins_cs <= update_select;
        bins_we <= 1'b1;
      end
    end
  end

  always_ff @(posedge fresh_clk) begin
    bins_addr <= update_address;
    bins_wmask <= 4'b0001 << update_byte;
  end

  // The write data keep the free clock, since the leaky revision moves the commit.
  always_ff @(posedge clk) begin
    if (bin_commit) begin
      bins_wdata <= {4{merged_root, merged_energy}};
    end
  end

  //--------------------------------------------------------------------------
  // Refinement
  //--------------------------------------------------------------------------

  // window of 12 samples from 4 (winner - 1), modulo the burst
  logic [15:0] window_start;
  logic [16:0] window_offset;
  logic [15:0] window_position;
  logic in_window;
  logic [3:0] window_slot;

  always_ff @(posedge clk) begin
    window_start <= (winner_bin == 14'd0) ? burst_samples - 16'd4 : {winner_bin, 2'b00} - 16'd4;
    window_offset <= {1'b0, sample_index} - {1'b0, window_start};
  end

  assign window_position = window_offset[16] ? window_offset[15:0] + burst_samples : window_offset[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_window <= 1'b0;
      window_slot <= '0;
    end else begin
      in_window <= window_position < 16'(WINDOW_SAMPLES);
      window_slot <= window_position[3:0];
    end
  end

  // lanes of one sample, handed to the shifter one at a time
  logic refine_load;
  logic refine_active;
  logic [4:0] refine_step;
  logic [31:0] lane_hold [LANES];
  logic [6:0] refine_base;
  logic [3:0] refine_slot;
  logic refine_first;
  logic refine_last;

  assign refine_load = lane_valid & sample_refine & in_window & (lane_root == winner_root) & ~refine_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refine_active <= 1'b0;
      refine_step <= '0;
    end else if (refine_load) begin
      refine_active <= 1'b1;
      refine_step <= '0;
    end else if (refine_active) begin
      refine_active <= refine_step != 5'(LAST_REFINE_STEP);
      refine_step <= refine_step + 5'd1;
    end
  end

  // Each lane takes a read on an even step, its shift two steps later and its sum and
  // write on the odd step after that, so reads and writes never share a cycle.
  logic read_step;
  logic shift_step;
  logic sum_step;
  logic [2:0] read_lane;
  logic [2:0] write_lane;

  assign read_step = refine_active & ~refine_step[0] & (refine_step < 5'(2 * LANES)) & ~refine_first;
  assign shift_step = refine_active & ~refine_step[0] & (refine_step >= 5'd2) & (refine_step <= 5'(2 * LANES));
  assign sum_step = refine_active & refine_step[0] & (refine_step >= 5'd3);
  assign read_lane = refine_step[3:1];
  assign write_lane = 3'((refine_step - 5'd3) >> 1);

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(refine_load | shift_step),
    .test_mode(test_mode),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (refine_load) begin
      for (int k = 0; k < LANES; k++) begin
        lane_hold[k] <= lane_energy[k];
      end
      refine_base <= 7'(window_slot * LANES);
      refine_slot <= window_slot;
      refine_first <= burst_first;
      refine_last <= burst_last;
    end else begin
      for (int k = 0; k < LANES - 1; k++) begin
        lane_hold[k] <= lane_hold[k+1];
      end
    end
  end

  // Read-back of the winning lane's sums in the settle burst, twice from slot 0 up: the
  // first pass sums them, the second finds their median. A slot is read on an even step
  // and taken three steps later, as the refine steps take their reads.
  localparam int SCAN_READS = 2 * WINDOW_SAMPLES;

  logic scan_active;
  logic [5:0] scan_step;
  logic scan_read;
  logic scan_take;
  logic [4:0] scan_read_index;
  logic [4:0] scan_take_index;
  logic [3:0] scan_read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_step <= '0;
    end else if (acq_start || acq_stop) begin
      scan_active <= 1'b0;
    end else if (refine_readback) begin
      scan_active <= 1'b1;
      scan_step <= '0;
    end else if (scan_active) begin
      scan_active <= scan_step != 6'(2 * SCAN_READS + 1);
      scan_step <= scan_step + 6'd1;
    end
  end

  assign scan_read = scan_active & ~scan_step[0] & (scan_step < 6'(2 * SCAN_READS));
  assign scan_take = scan_active & scan_step[0] & (scan_step >= 6'd3);
  assign scan_read_index = scan_step[5:1];
  assign scan_take_index = 5'((scan_step - 6'd3) >> 1);
  assign scan_read_slot = (scan_read_index >= 5'(WINDOW_SAMPLES)) ? 4'(scan_read_index - 5'(WINDOW_SAMPLES)) :
                          scan_read_index[3:0];

  // E >> sigma and the saturating sum
  logic [31:0] scaled_lane;
  logic [32:0] lane_total;
  logic [31:0] lane_sum;

  logic shift_clk;

  clock_gate u_shift_gate (
    .clk(clk),
    .enable(shift_step),
    .test_mode(test_mode),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    scaled_lane <= shift_out;
  end

  assign lane_total = {1'b0, refine_first ? 32'd0 : comb_rdata} + {1'b0, scaled_lane};
  assign lane_sum = lane_total[32] ? 32'hFFFF_FFFF : lane_total[31:0];

  // combining memory requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_cs <= 1'b0;
      comb_we <= 1'b0;
    end else begin
      comb_cs <= read_step | sum_step | scan_read;
      comb_we <= sum_step;
    end
  end

  logic request_clk;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(read_step | sum_step | scan_read),
    .test_mode(test_mode),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (read_step) comb_addr <= {2'b00, refine_base + 7'(read_lane)};
    if (scan_read) comb_addr <= {2'b00, 7'(scan_read_slot * LANES) + 7'(refine_lane)};
    if (sum_step) begin
      comb_addr <= {2'b00, refine_base + 7'(write_lane)};
      comb_wdata <= lane_sum;
    end
  end

  assign comb_wmask = 4'b1111;

  // best (sample, lane) of the last refine burst; a tie goes to the earlier window slot
  logic best_found;
  logic [31:0] best_sum;
  logic [3:0] best_slot;
  logic [16:0] refine_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found <= 1'b0;
      best_slot <= '0;
      refine_lane <= '0;
    end else if (acq_start) begin
      best_found <= 1'b0;
      best_slot <= '0;
      refine_lane <= '0;
    end else if (sum_step && refine_last) begin
      if (!best_found || lane_sum > best_sum || (lane_sum == best_sum && refine_slot < best_slot)) begin
        best_found <= 1'b1;
        best_slot <= refine_slot;
        refine_lane <= write_lane;
      end
    end
  end

  logic best_clk;

  clock_gate u_best_gate (
    .clk(clk),
    .enable(sum_step & refine_last),
    .test_mode(test_mode),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (!best_found || lane_sum > best_sum || (lane_sum == best_sum && refine_slot < best_slot)) begin
      best_sum <= lane_sum;
    end
  end

  // Median of the winning lane's sums: the first slot at which the sums of the slots up
  // to it reach half of all 12. A word is held first, since it leaves the memory after
  // the falling edge.
  logic held_take;
  logic held_second;
  logic [3:0] held_slot;
  logic [31:0] held_word;
  logic [35:0] scan_total;
  logic [35:0] scan_part;
  logic [35:0] part_next;
  logic median_found;
  logic median_before;
  logic [3:0] median_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) held_take <= 1'b0;
    else held_take <= scan_take;
  end

  logic scan_clk;

  clock_gate u_scan_gate (
    .clk(clk),
    .enable(scan_take | held_take),
    .test_mode(test_mode),
    .gated_clk(scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    if (scan_take) begin
      held_word <= comb_rdata;
      held_second <= scan_take_index >= 5'(WINDOW_SAMPLES);
      held_slot <= (scan_take_index >= 5'(WINDOW_SAMPLES)) ? 4'(scan_take_index - 5'(WINDOW_SAMPLES)) :
                   scan_take_index[3:0];
    end
  end

  assign part_next = ((held_slot == 4'd0) ? 36'd0 : scan_part) + {4'd0, held_word};
  assign median_before = (held_slot != 4'd0) & median_found;

  always_ff @(posedge scan_clk) begin
    if (held_take && !held_second) scan_total <= ((held_slot == 4'd0) ? 36'd0 : scan_total) + {4'd0, held_word};
    if (held_take && held_second) scan_part <= part_next;
  end

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      median_found <= 1'b0;
      median_slot <= '0;
    end else if (held_take && held_second) begin
      median_found <= median_before | ({part_next, 1'b0} >= {1'b0, scan_total});
      if (!median_before && {part_next, 1'b0} >= {1'b0, scan_total}) median_slot <= held_slot;
    end
  end

  // the filter starts from the median, the lane comes from the best (sample, lane)
  assign refine_position = {1'b0, window_start} + 17'(median_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) refine_sample <= '0;
    else if (refine_position >= {1'b0, burst_samples}) refine_sample <= refine_position[15:0] - burst_samples;
    else refine_sample <= refine_position[15:0];
  end

  //--------------------------------------------------------------------------
  // Tracking and the strobe
  //--------------------------------------------------------------------------

  // threshold << sigma, one shift a cycle after the start; bit 32 marks out of reach
  logic [32:0] threshold_scaled;
  logic [4:0] threshold_shifts;

  logic threshold_clk;

  clock_gate u_threshold_gate (
    .clk(clk),
    .enable(acq_start | (threshold_shifts != 5'd0)),
    .test_mode(test_mode),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_scaled <= '0;
      threshold_shifts <= '0;
    end else if (acq_start) begin
      threshold_scaled <= {17'd0, lock_threshold};
      threshold_shifts <= scale_shift;
    end else if (threshold_shifts != 5'd0) begin
      threshold_scaled <= {threshold_scaled[32] | threshold_scaled[31], threshold_scaled[30:0], 1'b0};
      threshold_shifts <= threshold_shifts - 5'd1;
    end
  end

  // matches against the tracked sample and the one after it
  logic centre_hit;
  logic after_hit;
  logic track_feed;
  logic strobe_armed;
  logic [31:0] history [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_hit <= 1'b0;
      after_hit <= 1'b0;
    end else begin
      centre_hit <= track_enable & (sample_index == track_sample) & (sample_burst == track_burst);
      after_hit <= track_enable & (sample_index == after_sample) & (sample_burst == after_burst);
    end
  end

  assign track_feed = lane_valid & sample_track & (lane_root == winner_root);

  // Energies of the last three samples, newest first. The filter reads them at the
  // sample after the tracked one, so u-1 may lie in the previous burst and u+1 in the next.
  logic feed_clk;

  clock_gate u_feed_gate (
    .clk(clk),
    .enable(track_feed),
    .test_mode(test_mode),
    .gated_clk(feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    history[0] <= lane_energy[CENTRE];
    history[1] <= history[0];
    history[2] <= history[1];
  end

  assign energy_plus = history[0];
  assign energy_centre = history[1];
  assign energy_minus = history[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_armed <= 1'b0;
      track_measured <= 1'b0;
      ts_strobe <= 1'b0;
    end else if (acq_start || acq_stop) begin
      strobe_armed <= 1'b0;
      track_measured <= 1'b0;
      ts_strobe <= 1'b0;
    end else begin
      if (track_feed && centre_hit) begin
        strobe_armed <= track_settled & ({1'b0, lane_energy[CENTRE]} >= threshold_scaled);
      end else if (best_valid) begin
        strobe_armed <= 1'b0;
      end
      track_measured <= track_feed & after_hit;
      ts_strobe <= best_valid & sample_track & strobe_armed;
    end
  end

  // reported energy of the tracked sample, from the settled measurements alone, so that
  // locked stands for a strobe
  logic [15:0] centre_scaled;

  assign centre_scaled = (|shift_out[31:16]) ? 16'hFFFF : shift_out[15:0];

  logic measured_clk;

  clock_gate u_measured_gate (
    .clk(clk),
    .enable(acq_start | (track_measured & track_settled)),
    .test_mode(test_mode),
    .gated_clk(measured_clk)
  );

  always_ff @(posedge measured_clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked_energy <= '0;
      locked <= 1'b0;
    end else if (acq_start) begin
      tracked_energy <= '0;
      locked <= 1'b0;
    end else if (track_measured && track_settled) begin
      tracked_energy <= centre_scaled;
      locked <= centre_scaled >= lock_threshold;
    end
  end

  // shifter operand
  always_comb begin
    if (update_stage[0]) begin
      shift_in = bin_energy;
      shift_amount = search_shift;
    end else if (shift_step) begin
      shift_in = lane_hold[0];
      shift_amount = {1'b0, scale_shift};
    end else begin
      shift_in = history[1];
      shift_amount = {1'b0, scale_shift};
    end
  end

  assign busy = (|update_stage) | refine_active | scan_active | (|bins_cs) | comb_cs;

endmodule
