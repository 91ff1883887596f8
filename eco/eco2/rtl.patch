--- a/rtl/dqp_mbist.sv
+++ b/rtl/dqp_mbist.sv
@@ -20,6 +20,7 @@
   localparam logic [2:0] LAST_ELEMENT = 3'd5;
 
   state_t             state;
+  // high in the second pass of March C-
   logic               checkerboard;
   logic [2:0]         element;
   logic               second;
@@ -115,7 +116,11 @@
         bus.cmp     = ~write;
         bus.addr    = row;
         bus.value   = value;
-        bus.checkerboard = checkerboard;
+        // The checkerboard background runs in the first pass and the solid
+        // one in the second, so that the last write of March C- leaves every
+        // word of every macro at 0: each consumer's static context then has
+        // an empty queue mask until software writes it again.
+        bus.checkerboard = ~checkerboard;
       end
       FINISH: begin
         bus.en     = 1'b1;
