--- a/rtl/dqp_context.sv
+++ b/rtl/dqp_context.sv
@@ -109,6 +109,13 @@
   logic [31:0]       dirty;
   logic [31:0]       in_flight;
 
+  // A memory test clears the working registers as a core reset does, and
+  // holds every consumer marked until the test releases the macros, so that
+  // the cleared tail and credit are written back after it.
+  logic              clear;
+
+  assign clear = ~rst_n | bist.en;
+
   logic              set_context;
   logic              set_free;
 
@@ -167,13 +174,13 @@
 
     dqp_clock_gate u_gate (
       .clk     (clk),
-      .en      (add_here | issue_here | retire_here | set_here | ~rst_n),
+      .en      (add_here | issue_here | retire_here | set_here | clear),
       .test_en (test_en),
       .gclk    (consumer_gclk)
     );
 
     always_ff @(posedge consumer_gclk) begin
-      if (!rst_n) begin
+      if (clear) begin
         tail_q   <= '0;
         credit_q <= '0;
         flight_q <= '0;
@@ -407,19 +414,20 @@
   end
 
   // A change in the same cycle as the write marks the consumer again. A core
-  // reset marks every consumer, so that the cleared working registers are
-  // written back before a context read can return the old tail and credit.
+  // reset or a memory test marks every consumer, so that the cleared working
+  // registers are written back before a context read can return the old tail
+  // and credit.
   logic dirty_gclk;
 
   dqp_clock_gate u_dirty_gate (
     .clk     (clk),
-    .en      (credit_add | retire | clean_write | set_context | ~rst_n),
+    .en      (credit_add | retire | clean_write | set_context | clear),
     .test_en (test_en),
     .gclk    (dirty_gclk)
   );
 
   always_ff @(posedge dirty_gclk) begin
-    if (!rst_n) begin
+    if (clear) begin
       dirty <= '1;
     end else begin
       for (int c = 0; c < 32; c++) begin
