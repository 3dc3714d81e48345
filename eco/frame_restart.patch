diff --git a/rtl/btr_matched_filter.sv b/rtl/btr_matched_filter.sv
index 278b0d3..4d52364 100644
--- a/rtl/btr_matched_filter.sv
+++ b/rtl/btr_matched_filter.sv
@@ -27,7 +27,9 @@ module btr_matched_filter #(
   output logic [9:0]  mf_q,
   output logic        mf_synced,
   output logic [5:0]  mf_slot,
-  output logic [10:0] mf_index
+  output logic [10:0] mf_index,
+  // a later slot-0 start of the output's carrier lies in its taps
+  output logic        mf_stale
 );
 
   // One tap is at most 128 * 512 = 2^16 in magnitude, so a sum over fewer
@@ -118,10 +120,29 @@ module btr_matched_filter #(
     end
   end
 
-  // carrier, centre restart and valid along the pipeline
+  // An output whose centre sample came before a slot-0 start of its carrier
+  // carries the tags of the count that this start ended, which the new count
+  // repeats. It is marked stale while that start lies in its taps, newer than
+  // the centre: the taps at ages 0, 4, .., CENTRE_AGE - 4. A start that comes
+  // after the newest tap does so at least four cycles later, since a carrier's
+  // samples are four cycles apart at least, and the output reaches the
+  // sequencer PIPE + 1 cycles after that tap (6 at most, for 21 taps). The
+  // start clears its entry at once and arms it four cycles later, so such an
+  // output meets no entry armed by the start.
+  logic newer_origin;
+
+  always_comb begin
+    newer_origin = in_origin;
+    for (int k = 1; k < HALF - 1; k++) begin
+      newer_origin = newer_origin | line_origin[4*k];
+    end
+  end
+
+  // carrier, centre restart, staleness and valid along the pipeline
   logic       pipe_valid [PIPE];
   logic [1:0] pipe_carrier [PIPE];
   logic       pipe_origin [PIPE];
+  logic       pipe_stale [PIPE];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -129,15 +150,18 @@ module btr_matched_filter #(
         pipe_valid[stage]   <= 1'b0;
         pipe_carrier[stage] <= '0;
         pipe_origin[stage]  <= 1'b0;
+        pipe_stale[stage]   <= 1'b0;
       end
     end else begin
       pipe_valid[0]   <= in_valid;
       pipe_carrier[0] <= in_carrier;
       pipe_origin[0]  <= line_origin[CENTRE_AGE];
+      pipe_stale[0]   <= newer_origin;
       for (int stage = 1; stage < PIPE; stage++) begin
         pipe_valid[stage]   <= pipe_valid[stage-1];
         pipe_carrier[stage] <= pipe_carrier[stage-1];
         pipe_origin[stage]  <= pipe_origin[stage-1];
+        pipe_stale[stage]   <= pipe_stale[stage-1];
       end
     end
   end
@@ -302,6 +326,7 @@ module btr_matched_filter #(
       mf_synced  <= 1'b0;
       mf_slot    <= '0;
       mf_index   <= '0;
+      mf_stale   <= 1'b0;
     end else begin
       mf_valid   <= pipe_valid[PIPE-1];
       mf_carrier <= out_carrier;
@@ -309,6 +334,7 @@ module btr_matched_filter #(
       mf_q       <= saturate(scaled_q);
       mf_synced  <= next_synced;
       {mf_slot, mf_index} <= next_position;
+      mf_stale   <= pipe_stale[PIPE-1];
     end
   end
 
diff --git a/rtl/btr_slot_sequencer.sv b/rtl/btr_slot_sequencer.sv
index 2402503..f7d9ebe 100644
--- a/rtl/btr_slot_sequencer.sv
+++ b/rtl/btr_slot_sequencer.sv
@@ -19,6 +19,7 @@ module btr_slot_sequencer (
   input  logic        mf_synced,
   input  logic [5:0]  mf_slot,
   input  logic [10:0] mf_index,
+  input  logic        mf_stale,
 
   // configuration
   input  logic [3:0]       carrier_enable,
@@ -248,8 +249,12 @@ module btr_slot_sequencer (
   logic [2:0] match_entry;
   logic       match;
 
+  // A slot-0 start arms the even entry with tags that the count it ended
+  // also gave, so an even output whose centre came before that start (stale)
+  // starts no window. An odd entry was armed before the start and keeps its
+  // window.
   assign match_entry = {mf_carrier, mf_slot[0]};
-  assign match = mf_valid & mf_synced & armed[match_entry]
+  assign match = mf_valid & mf_synced & ~(mf_stale & ~mf_slot[0]) & armed[match_entry]
                & (armed_slot[match_entry] == mf_slot[5:1])
                & (mf_index == {armed_window[match_entry], 2'b00});
 
diff --git a/rtl/coconut_btr.sv b/rtl/coconut_btr.sv
index 4cedeaf..f311526 100644
--- a/rtl/coconut_btr.sv
+++ b/rtl/coconut_btr.sv
@@ -99,6 +99,7 @@ module coconut_btr #(
   logic        mf_synced;
   logic [5:0]  mf_slot;
   logic [10:0] mf_index;
+  logic        mf_stale;
 
   btr_matched_filter #(
     .MF_TAPS (MF_TAPS)
@@ -120,7 +121,8 @@ module coconut_btr #(
     .mf_q         (mf_q),
     .mf_synced    (mf_synced),
     .mf_slot      (mf_slot),
-    .mf_index     (mf_index)
+    .mf_index     (mf_index),
+    .mf_stale     (mf_stale)
   );
 
   // slot sequencer and slot table
@@ -169,6 +171,7 @@ module coconut_btr #(
     .mf_synced      (mf_synced),
     .mf_slot        (mf_slot),
     .mf_index       (mf_index),
+    .mf_stale       (mf_stale),
     .carrier_enable (carrier_enable),
     .coefficient_slot (coefficient_slot),
     .gain_kp        (gain_kp),
