--- a/rtl/acq_ctrl.sv
+++ b/rtl/acq_ctrl.sv
@@ -39,6 +39,7 @@
   output logic [15:0] burst_samples,
   output logic [4:0] scale_shift,
   output logic [15:0] lock_threshold,
+  output logic [1:0] leak,
   output logic sample_search,
   output logic sample_refine,
   output logic sample_track,
@@ -93,9 +94,15 @@
   // 2 cycles after the pulse, which is the earliest input that may complete sample 0.
   localparam logic [1:0] ARM_DELAY = 2'd3;
 
-  // The leak field only matters to the leaky revision of the bin update.
-  logic unused_leak;
-  assign unused_leak = ^cfg_leak;
+  // The leak field keeps the free clock. A metal-only revision can add no clock gate,
+  // so its register is an enable flop beside the gated working configuration.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      leak <= '0;
+    end else if (start_req) begin
+      leak <= cfg_leak;
+    end
+  end
 
   logic [2:0] state;
   logic [3:0] burst_count;
--- a/rtl/bin_comb.sv
+++ b/rtl/bin_comb.sv
@@ -1,7 +1,8 @@
 // Search back end behind the frequency combiner, and the timing strobe.
 // In a search burst the largest best energy of each bin's four samples is scaled by the
 // block exponent and merged into its byte of the bin memories by one read-modify-write,
-// and the last burst keeps the first bin of largest energy. In a refine burst the lanes
+// in which the stored value first loses the share that the leak field selects. The last
+// burst keeps the first bin of largest energy. In a refine burst the lanes
 // of the winning root at the 12 samples around the winner are summed into u_comb, and in
 // tracking the centre-lane energies around the tracked sample are kept for the filter and
 // the tracked sample raises ts_strobe one cycle after its best_valid.
@@ -16,6 +17,7 @@
   input  logic [15:0] burst_samples,
   input  logic [4:0] scale_shift,
   input  logic [15:0] lock_threshold,
+  input  logic [1:0] leak,
 
   // sample in flight
   input  logic sample_search,
@@ -95,7 +97,7 @@
   //--------------------------------------------------------------------------
 
   logic bin_closing;
-  logic [3:0] update_stage;
+  logic [4:0] update_stage;
   logic [31:0] bin_energy;
   logic [1:0] bin_root;
 
@@ -120,7 +122,7 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) update_stage <= '0;
-    else update_stage <= {update_stage[2:0], bin_closing};
+    else update_stage <= {update_stage[3:0], bin_closing};
   end
 
   // block exponent, stepped at the first sample of each burst
@@ -217,16 +219,34 @@
   assign stored_energy = update_first ? 6'd0 : stored_byte[5:0];
   assign stored_root = update_first ? 2'd0 : stored_byte[7:6];
 
-  // bin update
+  // Bin update. The halved bin first loses the leak's share. The share and its
+  // subtraction take most of a cycle after the stored byte arrives, so the kept value
+  // is registered and the bin is written one cycle after it.
+  logic [5:0] halved_energy;
+  logic [5:0] leak_share;
   logic [5:0] kept_energy;
   logic [6:0] merged_sum;
   logic [1:0] merged_root;
 
-  assign kept_energy = stored_energy >> halve;
+  assign halved_energy = stored_energy >> halve;
+
+  always_comb begin
+    case (leak)
+      2'd1: leak_share = halved_energy >> 2;
+      2'd2: leak_share = halved_energy >> 3;
+      2'd3: leak_share = halved_energy >> 4;
+      default: leak_share = 6'd0;
+    endcase
+  end
+
+  always_ff @(posedge clk) begin
+    if (update_stage[3]) kept_energy <= halved_energy - leak_share;
+  end
+
   assign merged_sum = {1'b0, kept_energy} + {1'b0, fresh_energy};
   assign merged_energy = merged_sum[6] ? BIN_LIMIT : merged_sum[5:0];
   assign merged_root = (fresh_energy != 6'd0) ? fresh_root : stored_root;
-  assign bin_commit = update_stage[3];
+  assign bin_commit = update_stage[4];
 
   // winner of the last search burst, the first bin of largest energy
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/isonzo.sv
+++ b/rtl/isonzo.sv
@@ -150,6 +150,7 @@
   logic [15:0] burst_samples;
   logic [4:0] scale_shift;
   logic [15:0] lock_threshold;
+  logic [1:0] leak;
   logic sample_search;
   logic sample_refine;
   logic sample_track;
@@ -220,6 +221,7 @@
     .burst_samples(burst_samples),
     .scale_shift(scale_shift),
     .lock_threshold(lock_threshold),
+    .leak(leak),
     .sample_search(sample_search),
     .sample_refine(sample_refine),
     .sample_track(sample_track),
@@ -283,6 +285,7 @@
     .burst_samples(burst_samples),
     .scale_shift(scale_shift),
     .lock_threshold(lock_threshold),
+    .leak(leak),
     .sample_search(sample_search),
     .sample_refine(sample_refine),
     .sample_track(sample_track),
