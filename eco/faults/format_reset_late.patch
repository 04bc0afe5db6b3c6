deliberate test bug: DAC_FORMAT clears one AXI edge late in an AXI reset, so the sample after the clearing edge keeps offset binary

--- a/build/eco/src/rtl/register_file.sv
+++ b/build/eco/src/rtl/register_file.sv
@@ -34,9 +34,18 @@
   localparam logic [31:0] ID_VALUE = 32'hCA5C0002;
 
   logic control_write;
+  logic format_reset_n;
 
   assign control_write = write && (address == CONTROL_ADDRESS);
 
+  always_ff @(posedge clk) begin
+    format_reset_n <= reset_n;
+    if (!format_reset_n)
+      dac_format <= 1'b0;
+    else if (reset_n && control_write)
+      dac_format <= wdata[4];
+  end
+
   // REGISTERS
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -44,7 +53,6 @@
       bank <= 1'b0;
       clutter_enable <= 1'b0;
       noise_enable <= 1'b0;
-      dac_format <= 1'b0;
       bank_select <= 1'b0;
       code_length <= '0;
       scan_step <= '0;
@@ -58,7 +66,6 @@
         bank <= wdata[1];
         clutter_enable <= wdata[2];
         noise_enable <= wdata[3];
-        dac_format <= wdata[4];
       end
       if (write && address == CODE_LENGTH_ADDRESS) begin
         code_length <= wdata[11:0];
