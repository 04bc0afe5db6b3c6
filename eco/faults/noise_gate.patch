deliberate test bug: the noise source's clock gate ignores the enable, so a draw left for the gate is still stale when active rises

--- a/build/eco/src/rtl/noise_gen.sv
+++ b/build/eco/src/rtl/noise_gen.sv
@@ -49,7 +49,7 @@
   end
 
   assign commit = sample_valid && active;
-  assign gate_enable = enable || active || !reset_n || bist_active;
+  assign gate_enable = active || !reset_n || bist_active;
 
   clock_gate u_clock_gate (
     .clk         (clk),
