deliberate test bug: dac_q keeps two's complement, so only dac_i follows DAC_FORMAT

--- a/build/eco/src/rtl/adder_tree.sv
+++ b/build/eco/src/rtl/adder_tree.sv
@@ -158,7 +158,7 @@
       dac_q <= '0;
     end else if (saturated_valid) begin
       dac_i <= {saturated_i[15] ^ dac_format, saturated_i[14:0]};
-      dac_q <= {saturated_q[15] ^ dac_format, saturated_q[14:0]};
+      dac_q <= {saturated_q[15], saturated_q[14:0]};
     end
   end
 
