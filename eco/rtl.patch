--- a/rtl/sav_state.sv
+++ b/rtl/sav_state.sv
@@ -18,6 +18,7 @@
   logic [ENTRIES-1:0] origin_match;
   logic [ENTRIES-1:0] length_fit;
   logic               matched;
+  logic               origin_matched;
   logic               covered;
   logic [1:0]         next_state;
 
@@ -71,6 +72,7 @@
 
   // validation state
   assign matched = |(origin_match & length_fit);
+  assign origin_matched = |origin_match;
   assign covered = |covers;
 
   always_comb begin
@@ -78,6 +80,8 @@
       next_state = STATE_NOT_FOUND;
     end else if (matched) begin
       next_state = STATE_VALID;
+    end else if (origin_matched) begin
+      next_state = STATE_INVALID_LENGTH;
     end else if (covered) begin
       next_state = STATE_INVALID;
     end else begin
