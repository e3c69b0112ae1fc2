Detector: keep every read of the held results inside their 12 entries

--- a/rtl/golconda_viterbi.sv
+++ b/rtl/golconda_viterbi.sv
@@ -230,7 +230,11 @@
   logic [1:0] held_row;
   logic [1:0] held_quadrant;
 
-  assign held_row = {scan[2], scan[1]};
+  // Every held read stays inside the 12 entries in every state. Scan cycles
+  // of two steps less than four cycles apart would set scan[1] and scan[2]
+  // together; the spacing assertion below rules that out, and the later row
+  // then takes the read, so no port changes in a reachable state.
+  assign held_row = {scan[2], scan[1] && !scan[2]};
   assign held_quadrant = {scan[2], scan[1] || scan[2]};
 
   always_comb begin
