// Isonzo-CS top: units, memories, core reset and the memory port multiplexers
module isonzo (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic pkt_clk,
  input  logic pkt_rst_n,

  input  logic fe_valid,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  output logic [15:0] fe_freq_word,
  output logic fe_freq_load,

  input  logic [31:0] pkt_in_data,
  input  logic pkt_in_valid,
  output logic pkt_in_ready,
  output logic [31:0] pkt_out_data,
  output logic pkt_out_valid,
  input  logic pkt_out_ready,

  output logic ts_strobe,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  import isonzo_pkg::*;

  localparam int LANES = FREQ_HYPOTHESES;
  localparam logic [3:0] MEMORY_CAP0 = 4'd5;
  localparam logic [3:0] MEMORY_CAP1 = 4'd6;
  localparam logic [3:0] MEMORY_FFT = 4'd7;
  localparam logic [3:0] MEMORY_COMB = 4'd8;

  // Scan chains are stitched in the layout, which replaces these ties.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^{scan_en, scan_in};

  // core reset
  logic core_rst_sync_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_sync_n)
  );

  //--------------------------------------------------------------------------
  // Search path
  //--------------------------------------------------------------------------

  logic in_valid;
  logic in_odd;
  logic signed [11:0] in_i;
  logic signed [11:0] in_q;
  logic dec_valid;
  logic signed [11:0] dec_i;
  logic signed [11:0] dec_q;

  fe_decim u_fe_decim (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .fe_valid(fe_valid),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .in_valid(in_valid),
    .in_odd(in_odd),
    .in_i(in_i),
    .in_q(in_q),
    .dec_valid(dec_valid),
    .dec_i(dec_i),
    .dec_q(dec_q)
  );

  logic seg_valid;
  logic [1:0] seg_root;
  logic [3:0][16:0] seg_i;
  logic [3:0][16:0] seg_q;

  pss_corr u_pss_corr (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .dec_valid(dec_valid),
    .dec_i(dec_i),
    .dec_q(dec_q),
    .seg_valid(seg_valid),
    .seg_root(seg_root),
    .seg_i(seg_i),
    .seg_q(seg_q)
  );

  logic lane_valid;
  logic [1:0] lane_root;
  logic [LANES-1:0][31:0] lane_energy;
  logic best_valid;
  logic [31:0] best_energy;
  logic [1:0] best_root;
  logic [2:0] best_lane;

  freq_comb u_freq_comb (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .seg_valid(seg_valid),
    .seg_root(seg_root),
    .seg_i(seg_i),
    .seg_q(seg_q),
    .lane_valid(lane_valid),
    .lane_root(lane_root),
    .lane_energy(lane_energy),
    .best_valid(best_valid),
    .best_energy(best_energy),
    .best_root(best_root),
    .best_lane(best_lane)
  );

  // The best lane of a sample is not needed after the bins, which keep the root alone.
  logic unused_best_lane;
  assign unused_best_lane = ^best_lane;

  //--------------------------------------------------------------------------
  // Sequencer and bins
  //--------------------------------------------------------------------------

  logic [13:0] cfg_period_bins;
  logic [3:0] cfg_search_bursts;
  logic [3:0] cfg_refine_bursts;
  logic [4:0] cfg_capture_bursts;
  logic [4:0] cfg_scale_shift;
  logic [1:0] cfg_leak;
  logic [15:0] cfg_lock_threshold;
  logic start_req;
  logic [15:0] start_centre;
  logic abort_req;
  logic acq_busy;
  logic [31:0] status_word1;
  logic [31:0] status_word2;
  logic [31:0] status_word3;
  logic [31:0] status_word4;

  logic acq_start;
  logic acq_stop;
  logic [15:0] burst_samples;
  logic [4:0] scale_shift;
  logic [15:0] lock_threshold;
  logic sample_search;
  logic sample_refine;
  logic sample_track;
  logic [15:0] sample_index;
  logic sample_burst;
  logic [2:0] sample_macro;
  logic [8:0] sample_address;
  logic burst_first;
  logic burst_last;
  logic track_enable;
  logic [15:0] track_sample;
  logic track_burst;
  logic [15:0] after_sample;
  logic after_burst;
  logic [13:0] winner_bin;
  logic [5:0] winner_energy;
  logic [1:0] winner_root;
  logic [3:0] exponent;
  logic [15:0] refine_sample;
  logic [2:0] refine_lane;
  logic refine_readback;
  logic track_settled;
  logic track_measured;
  logic [31:0] energy_minus;
  logic [31:0] energy_centre;
  logic [31:0] energy_plus;
  logic [15:0] tracked_energy;
  logic locked;
  logic bin_busy;

  logic cap_start;
  logic cap_pass;
  logic cap_first;
  logic cap_last;
  logic [9:0] cell_id;
  logic cap_busy;
  logic cap_done;
  logic [9:0] sss_cell_id;
  logic sss_valid;
  logic [2:0] ssb_index;
  logic ssb_valid;
  logic [1:0] mem_owner;

  acq_ctrl u_acq_ctrl (
    .clk(core_clk),
    .test_mode(test_mode),
    .rst_n(core_rst_sync_n),
    .cfg_period_bins(cfg_period_bins),
    .cfg_search_bursts(cfg_search_bursts),
    .cfg_refine_bursts(cfg_refine_bursts),
    .cfg_capture_bursts(cfg_capture_bursts),
    .cfg_scale_shift(cfg_scale_shift),
    .cfg_leak(cfg_leak),
    .cfg_lock_threshold(cfg_lock_threshold),
    .start_req(start_req),
    .start_centre(start_centre),
    .abort_req(abort_req),
    .acq_busy(acq_busy),
    .status_word1(status_word1),
    .status_word2(status_word2),
    .status_word3(status_word3),
    .status_word4(status_word4),
    .in_valid(in_valid),
    .in_odd(in_odd),
    .dec_valid(dec_valid),
    .fe_freq_word(fe_freq_word),
    .fe_freq_load(fe_freq_load),
    .acq_start(acq_start),
    .acq_stop(acq_stop),
    .burst_samples(burst_samples),
    .scale_shift(scale_shift),
    .lock_threshold(lock_threshold),
    .sample_search(sample_search),
    .sample_refine(sample_refine),
    .sample_track(sample_track),
    .sample_index(sample_index),
    .sample_burst(sample_burst),
    .sample_macro(sample_macro),
    .sample_address(sample_address),
    .burst_first(burst_first),
    .burst_last(burst_last),
    .refine_readback(refine_readback),
    .track_settled(track_settled),
    .track_enable(track_enable),
    .track_sample(track_sample),
    .track_burst(track_burst),
    .after_sample(after_sample),
    .after_burst(after_burst),
    .winner_bin(winner_bin),
    .winner_energy(winner_energy),
    .winner_root(winner_root),
    .exponent(exponent),
    .refine_sample(refine_sample),
    .refine_lane(refine_lane),
    .track_measured(track_measured),
    .energy_minus(energy_minus),
    .energy_centre(energy_centre),
    .energy_plus(energy_plus),
    .tracked_energy(tracked_energy),
    .locked(locked),
    .bin_busy(bin_busy),
    .cap_start(cap_start),
    .cap_pass(cap_pass),
    .cap_first(cap_first),
    .cap_last(cap_last),
    .cell_id(cell_id),
    .cap_busy(cap_busy),
    .cap_done(cap_done),
    .sss_cell_id(sss_cell_id),
    .sss_valid(sss_valid),
    .ssb_index(ssb_index),
    .ssb_valid(ssb_valid),
    .mem_owner(mem_owner)
  );

  logic [4:0] search_bins_cs;
  logic search_bins_we;
  logic [3:0] search_bins_wmask;
  logic [8:0] search_bins_addr;
  logic [31:0] search_bins_wdata;
  logic [4:0][31:0] bins_rdata;
  logic search_comb_cs;
  logic search_comb_we;
  logic [3:0] search_comb_wmask;
  logic [8:0] search_comb_addr;
  logic [31:0] search_comb_wdata;
  logic [31:0] comb_rdata;

  bin_comb u_bin_comb (
    .clk(core_clk),
    .test_mode(test_mode),
    .rst_n(core_rst_sync_n),
    .acq_start(acq_start),
    .acq_stop(acq_stop),
    .burst_samples(burst_samples),
    .scale_shift(scale_shift),
    .lock_threshold(lock_threshold),
    .sample_search(sample_search),
    .sample_refine(sample_refine),
    .sample_track(sample_track),
    .sample_index(sample_index),
    .sample_burst(sample_burst),
    .sample_macro(sample_macro),
    .sample_address(sample_address),
    .burst_first(burst_first),
    .burst_last(burst_last),
    .refine_readback(refine_readback),
    .track_settled(track_settled),
    .track_enable(track_enable),
    .track_sample(track_sample),
    .track_burst(track_burst),
    .after_sample(after_sample),
    .after_burst(after_burst),
    .lane_valid(lane_valid),
    .lane_root(lane_root),
    .lane_energy(lane_energy),
    .best_valid(best_valid),
    .best_energy(best_energy),
    .best_root(best_root),
    .winner_bin(winner_bin),
    .winner_energy(winner_energy),
    .winner_root(winner_root),
    .exponent(exponent),
    .refine_sample(refine_sample),
    .refine_lane(refine_lane),
    .track_measured(track_measured),
    .energy_minus(energy_minus),
    .energy_centre(energy_centre),
    .energy_plus(energy_plus),
    .tracked_energy(tracked_energy),
    .locked(locked),
    .ts_strobe(ts_strobe),
    .busy(bin_busy),
    .bins_cs(search_bins_cs),
    .bins_we(search_bins_we),
    .bins_wmask(search_bins_wmask),
    .bins_addr(search_bins_addr),
    .bins_wdata(search_bins_wdata),
    .bins_rdata(bins_rdata),
    .comb_cs(search_comb_cs),
    .comb_we(search_comb_we),
    .comb_wmask(search_comb_wmask),
    .comb_addr(search_comb_addr),
    .comb_wdata(search_comb_wdata),
    .comb_rdata(comb_rdata)
  );

  //--------------------------------------------------------------------------
  // SSB path
  //--------------------------------------------------------------------------

  logic ssb_cap0_cs;
  logic ssb_cap0_we;
  logic [3:0] ssb_cap0_wmask;
  logic [8:0] ssb_cap0_addr;
  logic [31:0] ssb_cap0_wdata;
  logic [31:0] cap0_rdata;
  logic ssb_cap1_cs;
  logic ssb_cap1_we;
  logic [3:0] ssb_cap1_wmask;
  logic [8:0] ssb_cap1_addr;
  logic [31:0] ssb_cap1_wdata;
  logic [31:0] cap1_rdata;
  logic ssb_comb_cs;
  logic ssb_comb_we;
  logic [3:0] ssb_comb_wmask;
  logic [8:0] ssb_comb_addr;
  logic [31:0] ssb_comb_wdata;
  logic ssb_fft_cs0;
  logic ssb_fft_we0;
  logic [3:0] ssb_fft_wmask0;
  logic [7:0] ssb_fft_addr0;
  logic [31:0] ssb_fft_wdata0;
  logic [31:0] fft_rdata0;
  logic fft_cs1;
  logic fft_clk_en0;
  logic fft_clk_en1;
  logic [7:0] fft_addr1;
  logic [31:0] fft_rdata1;

  ssb_capture u_ssb_capture (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .cap_start(cap_start),
    .cap_pass(cap_pass),
    .cap_first(cap_first),
    .cap_last(cap_last),
    .nid2(winner_root),
    .cell_id(cell_id),
    .cap_busy(cap_busy),
    .cap_done(cap_done),
    .sss_cell_id(sss_cell_id),
    .sss_valid(sss_valid),
    .ssb_index(ssb_index),
    .ssb_valid(ssb_valid),
    .cap0_cs(ssb_cap0_cs),
    .cap0_we(ssb_cap0_we),
    .cap0_wmask(ssb_cap0_wmask),
    .cap0_addr(ssb_cap0_addr),
    .cap0_wdata(ssb_cap0_wdata),
    .cap0_rdata(cap0_rdata),
    .cap1_cs(ssb_cap1_cs),
    .cap1_we(ssb_cap1_we),
    .cap1_wmask(ssb_cap1_wmask),
    .cap1_addr(ssb_cap1_addr),
    .cap1_wdata(ssb_cap1_wdata),
    .cap1_rdata(cap1_rdata),
    .comb_cs(ssb_comb_cs),
    .comb_we(ssb_comb_we),
    .comb_wmask(ssb_comb_wmask),
    .comb_addr(ssb_comb_addr),
    .comb_wdata(ssb_comb_wdata),
    .comb_rdata(comb_rdata),
    .fft_cs0(ssb_fft_cs0),
    .fft_we0(ssb_fft_we0),
    .fft_wmask0(ssb_fft_wmask0),
    .fft_addr0(ssb_fft_addr0),
    .fft_wdata0(ssb_fft_wdata0),
    .fft_rdata0(fft_rdata0),
    .fft_cs1(fft_cs1),
    .fft_clk_en0(fft_clk_en0),
    .fft_clk_en1(fft_clk_en1),
    .fft_addr1(fft_addr1),
    .fft_rdata1(fft_rdata1)
  );

  //--------------------------------------------------------------------------
  // Packets
  //--------------------------------------------------------------------------

  logic rb_req;
  logic [3:0] rb_mem;
  logic [8:0] rb_select;
  logic [8:0] rb_addr;
  logic [31:0] rb_rdata;

  pkt_if u_pkt_if (
    .core_clk(core_clk),
    .core_rst_n_raw(core_rst_n),
    .core_rst_n(core_rst_sync_n),
    .pkt_clk(pkt_clk),
    .pkt_rst_n_raw(pkt_rst_n),
    .test_mode(test_mode),
    .pkt_in_data(pkt_in_data),
    .pkt_in_valid(pkt_in_valid),
    .pkt_in_ready(pkt_in_ready),
    .pkt_out_data(pkt_out_data),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_ready(pkt_out_ready),
    .cfg_period_bins(cfg_period_bins),
    .cfg_search_bursts(cfg_search_bursts),
    .cfg_refine_bursts(cfg_refine_bursts),
    .cfg_capture_bursts(cfg_capture_bursts),
    .cfg_scale_shift(cfg_scale_shift),
    .cfg_leak(cfg_leak),
    .cfg_lock_threshold(cfg_lock_threshold),
    .start_req(start_req),
    .start_centre(start_centre),
    .abort_req(abort_req),
    .acq_busy(acq_busy),
    .status_word1(status_word1),
    .status_word2(status_word2),
    .status_word3(status_word3),
    .status_word4(status_word4),
    .rb_req(rb_req),
    .rb_mem(rb_mem),
    .rb_select(rb_select),
    .rb_addr(rb_addr),
    .rb_rdata(rb_rdata)
  );

  //--------------------------------------------------------------------------
  // Memories and their port 0 owners
  //--------------------------------------------------------------------------

  logic search_owns;
  logic ssb_owns;
  logic readback_owns;

  assign search_owns = mem_owner == OWNER_SEARCH;
  assign ssb_owns = mem_owner == OWNER_SSB;
  assign readback_owns = mem_owner == OWNER_READBACK;

  // read-back requests, one memory at a time
  logic [8:0] readback_select;

  always_comb begin
    readback_select = '0;
    for (int m = 0; m < 9; m++) begin
      if (rb_mem == 4'(m)) readback_select[m] = rb_req & readback_owns;
    end
  end

  // bins: the search or the read-back
  logic [4:0] bins_cs;
  logic bins_we;
  logic [8:0] bins_addr;

  assign bins_cs = search_owns ? search_bins_cs : readback_select[4:0];
  assign bins_we = search_owns & search_bins_we;
  assign bins_addr = search_owns ? search_bins_addr : rb_addr;

  // capture memories and u_fft port 0: the SSB path or the read-back
  logic cap0_cs;
  logic cap0_we;
  logic [8:0] cap0_addr;
  logic cap1_cs;
  logic cap1_we;
  logic [8:0] cap1_addr;
  logic fft_cs0;
  logic fft_we0;
  logic [7:0] fft_addr0;

  assign cap0_cs = ssb_owns ? ssb_cap0_cs : readback_select[MEMORY_CAP0];
  assign cap0_we = ssb_owns & ssb_cap0_we;
  assign cap0_addr = ssb_owns ? ssb_cap0_addr : rb_addr;
  assign cap1_cs = ssb_owns ? ssb_cap1_cs : readback_select[MEMORY_CAP1];
  assign cap1_we = ssb_owns & ssb_cap1_we;
  assign cap1_addr = ssb_owns ? ssb_cap1_addr : rb_addr;
  assign fft_cs0 = ssb_owns ? ssb_fft_cs0 : readback_select[MEMORY_FFT];
  assign fft_we0 = ssb_owns & ssb_fft_we0;
  assign fft_addr0 = ssb_owns ? ssb_fft_addr0 : rb_addr[7:0];

  // u_comb: refinement sums, SSB energies or the read-back
  logic comb_cs;
  logic comb_we;
  logic [3:0] comb_wmask;
  logic [8:0] comb_addr;
  logic [31:0] comb_wdata;

  always_comb begin
    if (search_owns) begin
      comb_cs = search_comb_cs;
      comb_we = search_comb_we;
      comb_addr = search_comb_addr;
    end else if (ssb_owns) begin
      comb_cs = ssb_comb_cs;
      comb_we = ssb_comb_we;
      comb_addr = ssb_comb_addr;
    end else begin
      comb_cs = readback_select[MEMORY_COMB];
      comb_we = 1'b0;
      comb_addr = rb_addr;
    end
  end

  assign comb_wmask = search_owns ? search_comb_wmask : ssb_comb_wmask;
  assign comb_wdata = search_owns ? search_comb_wdata : ssb_comb_wdata;

  // Macro clock enables. Each is the OR of every registered select that can reach the
  // port, with no owner multiplexer, so it stays one gate from the flops. A select of a
  // unit that does not own the port only costs the macro an idle edge.
  logic [4:0] bins_clk_en;
  logic cap0_clk_en;
  logic cap1_clk_en;
  logic comb_clk_en;
  logic fft_port0_clk_en;

  assign bins_clk_en = search_bins_cs | rb_select[4:0];
  assign cap0_clk_en = ssb_cap0_cs | rb_select[MEMORY_CAP0];
  assign cap1_clk_en = ssb_cap1_cs | rb_select[MEMORY_CAP1];
  assign comb_clk_en = search_comb_cs | ssb_comb_cs | rb_select[MEMORY_COMB];
  assign fft_port0_clk_en = fft_clk_en0 | rb_select[MEMORY_FFT];

  // Port 1 is idle on every macro but u_fft; its read data is never used.
  logic [31:0] idle_rdata1 [8];
  logic unused_rdata1;

  assign unused_rdata1 = ^{idle_rdata1[0], idle_rdata1[1], idle_rdata1[2], idle_rdata1[3],
                           idle_rdata1[4], idle_rdata1[5], idle_rdata1[6], idle_rdata1[7]};

  sram_512x32 #(.USE_PORT1(1'b0)) u_bins0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .clk_en0(bins_clk_en[0]),
    .clk_en1(1'b0),
    .cs0(bins_cs[0]),
    .we0(bins_we),
    .wmask0(search_bins_wmask),
    .addr0(bins_addr),
    .wdata0(search_bins_wdata),
    .rdata0(bins_rdata[0]),
    .cs1(1'b0),
    .addr1(9'd0),
    .rdata1(idle_rdata1[0])
  );

  sram_512x32 #(.USE_PORT1(1'b0)) u_bins1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .clk_en0(bins_clk_en[1]),
    .clk_en1(1'b0),
    .cs0(bins_cs[1]),
    .we0(bins_we),
    .wmask0(search_bins_wmask),
    .addr0(bins_addr),
    .wdata0(search_bins_wdata),
    .rdata0(bins_rdata[1]),
    .cs1(1'b0),
    .addr1(9'd0),
    .rdata1(idle_rdata1[1])
  );

  sram_512x32 #(.USE_PORT1(1'b0)) u_bins2 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .clk_en0(bins_clk_en[2]),
    .clk_en1(1'b0),
    .cs0(bins_cs[2]),
    .we0(bins_we),
    .wmask0(search_bins_wmask),
    .addr0(bins_addr),
    .wdata0(search_bins_wdata),
    .rdata0(bins_rdata[2]),
    .cs1(1'b0),
    .addr1(9'd0),
    .rdata1(idle_rdata1[2])
  );

  sram_512x32 #(.USE_PORT1(1'b0)) u_bins3 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .clk_en0(bins_clk_en[3]),
    .clk_en1(1'b0),
    .cs0(bins_cs[3]),
    .we0(bins_we),
    .wmask0(search_bins_wmask),
    .addr0(bins_addr),
    .wdata0(search_bins_wdata),
    .rdata0(bins_rdata[3]),
    .cs1(1'b0),
    .addr1(9'd0),
    .rdata1(idle_rdata1[3])
  );

  sram_512x32 #(.USE_PORT1(1'b0)) u_bins4 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .clk_en0(bins_clk_en[4]),
    .clk_en1(1'b0),
    .cs0(bins_cs[4]),
    .we0(bins_we),
    .wmask0(search_bins_wmask),
    .addr0(bins_addr),
    .wdata0(search_bins_wdata),
    .rdata0(bins_rdata[4]),
    .cs1(1'b0),
    .addr1(9'd0),
    .rdata1(idle_rdata1[4])
  );

  sram_512x32 #(.USE_PORT1(1'b0)) u_cap0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .clk_en0(cap0_clk_en),
    .clk_en1(1'b0),
    .cs0(cap0_cs),
    .we0(cap0_we),
    .wmask0(ssb_cap0_wmask),
    .addr0(cap0_addr),
    .wdata0(ssb_cap0_wdata),
    .rdata0(cap0_rdata),
    .cs1(1'b0),
    .addr1(9'd0),
    .rdata1(idle_rdata1[5])
  );

  sram_512x32 #(.USE_PORT1(1'b0)) u_cap1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .clk_en0(cap1_clk_en),
    .clk_en1(1'b0),
    .cs0(cap1_cs),
    .we0(cap1_we),
    .wmask0(ssb_cap1_wmask),
    .addr0(cap1_addr),
    .wdata0(ssb_cap1_wdata),
    .rdata0(cap1_rdata),
    .cs1(1'b0),
    .addr1(9'd0),
    .rdata1(idle_rdata1[6])
  );

  sram_512x32 #(.USE_PORT1(1'b0)) u_comb (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .clk_en0(comb_clk_en),
    .clk_en1(1'b0),
    .cs0(comb_cs),
    .we0(comb_we),
    .wmask0(comb_wmask),
    .addr0(comb_addr),
    .wdata0(comb_wdata),
    .rdata0(comb_rdata),
    .cs1(1'b0),
    .addr1(9'd0),
    .rdata1(idle_rdata1[7])
  );

  sram_256x32 #(.USE_PORT1(1'b1)) u_fft (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .clk_en0(fft_port0_clk_en),
    .clk_en1(fft_clk_en1),
    .cs0(fft_cs0),
    .we0(fft_we0),
    .wmask0(ssb_fft_wmask0),
    .addr0(fft_addr0),
    .wdata0(ssb_fft_wdata0),
    .rdata0(fft_rdata0),
    .cs1(fft_cs1),
    .addr1(fft_addr1),
    .rdata1(fft_rdata1)
  );

  // read-back data, selected by the memory of the request two cycles before
  logic [3:0] rb_mem_delay [2];

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      rb_mem_delay[0] <= '0;
      rb_mem_delay[1] <= '0;
    end else begin
      rb_mem_delay[0] <= rb_mem;
      rb_mem_delay[1] <= rb_mem_delay[0];
    end
  end

  always_comb begin
    case (rb_mem_delay[1])
      MEMORY_CAP0: rb_rdata = cap0_rdata;
      MEMORY_CAP1: rb_rdata = cap1_rdata;
      MEMORY_FFT: rb_rdata = fft_rdata0;
      MEMORY_COMB: rb_rdata = comb_rdata;
      4'd0: rb_rdata = bins_rdata[0];
      4'd1: rb_rdata = bins_rdata[1];
      4'd2: rb_rdata = bins_rdata[2];
      4'd3: rb_rdata = bins_rdata[3];
      4'd4: rb_rdata = bins_rdata[4];
      default: rb_rdata = '0;
    endcase
  end

endmodule
