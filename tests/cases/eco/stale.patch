deliberate test bug: a hunk whose context the frozen RTL does not have
--- a/rtl/top/map_output.sv
+++ b/rtl/top/map_output.sv
@@ -20,7 +20,7 @@
   // Words in flight are limited to the output register and two skid entries.
   localparam logic [2:0] Credits = 3'd3;
 
-  logic             front;
+  logic             front_buffer;
   logic             swap;
   logic             drop;
   logic             take;
