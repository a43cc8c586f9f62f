diff -ru a/rtl/daly_dmc.v b/rtl/daly_dmc.v
--- a/rtl/daly_dmc.v	2026-12-22 06:52:36.465059958 +0000
+++ b/rtl/daly_dmc.v	2026-12-22 07:15:31.843188348 +0000
@@ -270,6 +270,8 @@
     .cpl_tag_pin   (cpl_tag),
     .cpl_error_pin (cpl_error),
     .cpl_enable    (cpl_enable),
+    .atom_valid    (dfi_atom_valid),
+    .atom_tag      (dfi_atom_tag),
     .rel_valid     (rel_valid),
     .rel_hit       (rel_hit),
     .rel_last      (rel_last),
diff -ru a/rtl/lat_tracker.v b/rtl/lat_tracker.v
--- a/rtl/lat_tracker.v	2026-12-22 06:52:36.464980547 +0000
+++ b/rtl/lat_tracker.v	2026-12-22 07:15:31.842851055 +0000
@@ -34,6 +34,8 @@
   input  [8:0]   cpl_tag_pin,
   input          cpl_error_pin,
   input          cpl_enable,
+  input          atom_valid,
+  input  [8:0]   atom_tag,
   output         rel_valid,
   output         rel_hit,
   output         rel_last,
@@ -386,6 +388,7 @@
   wire [7:0]              cpl_key;
   reg                     capture_q;
   reg [TRACKER_DEPTH-1:0] hit_q;
+  wire [TRACKER_DEPTH-1:0] hit_taken;
   reg [8:0]               capture_tag_q;
   reg                     capture_error_q;
   reg [19:0]              capture_now_q;
@@ -393,6 +396,23 @@
 
   assign cpl_key = cpl_tag_pin[7:0];
 
+  // Last atom on DFI
+  // The column command of a request's last atom arms its entry for the last
+  // completion, which comes one cycle later at the earliest.
+  reg       arm_valid_q;
+  reg [7:0] arm_key_q;
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      arm_valid_q <= 1'b0;
+    else
+      arm_valid_q <= atom_valid & atom_tag[8];
+  end
+
+  always @(posedge clk) begin
+    arm_key_q <= atom_tag[7:0];
+  end
+
   // Address-error release by index
   wire [TRACKER_DEPTH-1:0] drop;
 
@@ -457,10 +477,12 @@
         .admit_slot   (lane_slot_q),
         .admit_client (lane_client_q),
         .admit_late   (lane_late_now),
+        .arm_valid    (arm_valid_q),
+        .arm_key      (arm_key_q),
         .cpl_valid    (cpl_valid_pin),
         .cpl_key      (cpl_key),
         .cpl_last     (cpl_tag_pin[8]),
-        .error_set    (hit_q[e] & capture_error_q),
+        .error_set    (hit_taken[e] & capture_error_q),
         .drop         (drop[e]),
         .free         (entry_free[e]),
         .valid        (entry_valid[e]),
@@ -515,7 +537,10 @@
     capture_now_q <= now;
   end
 
-  assign capture_hit = |hit_q;
+  // A last completion that an entry refused leaves the entry valid, so the
+  // hit vector is qualified one cycle later, away from the pins.
+  assign hit_taken = hit_q & ~({TRACKER_DEPTH{capture_tag_q[8]}} & entry_valid);
+  assign capture_hit = |hit_taken;
 
   reg        rel_valid_q;
   reg        rel_hit_q;
@@ -538,8 +563,8 @@
     rel_last_q <= capture_tag_q[8];
     rel_client_q <= capture_tag_q[7:5];
     rel_slot_q <= capture_tag_q[4:0];
-    rel_late_q <= |(hit_q & entry_was_late);
-    rel_error_q <= (|(hit_q & entry_error)) | (capture_hit & capture_error_q);
+    rel_late_q <= |(hit_taken & entry_was_late);
+    rel_error_q <= (|(hit_taken & entry_error)) | (capture_hit & capture_error_q);
     rel_now_q <= capture_now_q;
   end
 
diff -ru a/rtl/tracker_entry.v b/rtl/tracker_entry.v
--- a/rtl/tracker_entry.v	2026-12-22 06:52:36.464902302 +0000
+++ b/rtl/tracker_entry.v	2026-12-22 07:15:31.842136338 +0000
@@ -15,6 +15,9 @@
   input  [2:0]  admit_client,
   input         admit_late,
 
+  input         arm_valid,
+  input  [7:0]  arm_key,
+
   input         cpl_valid,
   input  [7:0]  cpl_key,
   input         cpl_last,
@@ -37,6 +40,7 @@
   reg        error_q;
   reg [19:0] expiry_q;
   reg [4:0]  slot_q;
+  reg        armed_q;
 
   // Deadline compare
   // The entry holds deadline + 1 and tests it for equality with the time
@@ -53,6 +57,16 @@
   // Completion match
   assign match = valid_q & cpl_valid & ~drop & ({client_q, slot_q} == cpl_key);
 
+  // Last atom issued
+  // A last completion releases the entry only once the request's last atom
+  // has been on DFI. The arm compare uses registered values only, so it
+  // stays off the path from the completion pins.
+  wire arm;
+  wire release_ok;
+
+  assign arm = arm_valid & valid_q & ({client_q, slot_q} == arm_key);
+  assign release_ok = armed_q | arm;
+
   // State
   // A record that was cancelled on its way to the entry frees the entry.
   always @(posedge clk) begin
@@ -64,11 +78,18 @@
     end else if (admit) begin
       held_q <= 1'b0;
       valid_q <= ~admit_cancel;
-    end else if (drop | (match & cpl_last)) begin
+    end else if (drop | (match & cpl_last & release_ok)) begin
       valid_q <= 1'b0;
     end
   end
 
+  always @(posedge clk) begin
+    if (!rst_n | grant)
+      armed_q <= 1'b0;
+    else if (arm)
+      armed_q <= 1'b1;
+  end
+
   // Late and error flags
   always @(posedge clk) begin
     if (admit) begin
