Start the functional clock enable on during the power-on reset

The functional enable of each clock controller (u_func_sel1, u_func_sel2) has no reset, so
at power-up it can start off and hold the gated mclk stopped for two cycles. A channel slice
that powers up holding a command then presents it for up to 7 mclk cycles after por_n is
asserted, against 5 for every later reset. An OR of por_n and test_mode now sets the first
stage and clears the second outside test mode while por_n is low, which is the state that
both already hold in functional operation. In test mode the gate output is high and the
multiplexer works as before.

--- a/rtl/clock_ctrl.sv
+++ b/rtl/clock_ctrl.sv
@@ -25,6 +25,7 @@
   logic func_clk_n;
   logic test_clk_n;
   logic func_request;
+  logic func_clear_n;
   logic func_sel1_n;
   logic func_enable;
   logic test_request;
@@ -96,18 +97,26 @@
   // functional side enable
   assign func_request = ~test_mode & ~test_enable;
 
+  // Force the functional side on outside test mode while por_n is low. The enable has no
+  // other reset, so without this it can power up off and start the gated clock late.
+  OR2x2_ASAP7_75t_R u_func_clear (
+    .Y (func_clear_n),
+    .A (por_n),
+    .B (test_mode)
+  );
+
   DFFASRHQNx1_ASAP7_75t_R u_func_sel1 (
     .QN     (func_sel1_n),
     .D      (func_request),
     .RESETN (1'b1),
-    .SETN   (1'b1),
+    .SETN   (func_clear_n),
     .CLK    (func_clk_n)
   );
 
   DFFASRHQNx1_ASAP7_75t_R u_func_sel2 (
     .QN     (func_enable),
     .D      (func_sel1_n),
-    .RESETN (1'b1),
+    .RESETN (func_clear_n),
     .SETN   (1'b1),
     .CLK    (func_clk_n)
   );
