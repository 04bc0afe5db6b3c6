deliberate test bug: the noise source's clock gate ignores the enable and its delay, so a draw left for the gate is still stale when active rises

--- a/build/eco/src/rtl/noise_gen.sv
+++ b/build/eco/src/rtl/noise_gen.sv
@@ -42,7 +42,7 @@
   assign active = enable_history[ENABLE_DELAY-1];
   assign enable_pending = enable || |enable_history;
   assign commit = sample_valid && active;
-  assign gate_enable = enable_pending || !reset_n || bist_active;
+  assign gate_enable = active || !reset_n || bist_active;
 
   clock_gate u_clock_gate (
     .clk         (clk),
