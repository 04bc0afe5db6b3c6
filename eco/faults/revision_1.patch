deliberate test bug: the patched bench, model and cases on release 1.0 RTL, which has no DAC_FORMAT and reads ID 0xCA5C0001

diff -ruN a/build/eco/src/rtl/adder_tree.sv b/build/eco/src/rtl/adder_tree.sv
--- a/build/eco/src/rtl/adder_tree.sv
+++ b/build/eco/src/rtl/adder_tree.sv
@@ -11,7 +11,6 @@
   input  logic signed [15:0]                        clutter_q,
   input  logic signed [14:0]                        noise_i,
   input  logic signed [14:0]                        noise_q,
-  input  logic                                      dac_format,   // AXI register, related clock
   output logic                                      sample_valid,
   output logic [15:0]                               dac_i,
   output logic [15:0]                               dac_q,
@@ -157,8 +156,8 @@
       dac_i <= '0;
       dac_q <= '0;
     end else if (saturated_valid) begin
-      dac_i <= {saturated_i[15] ^ dac_format, saturated_i[14:0]};
-      dac_q <= {saturated_q[15] ^ dac_format, saturated_q[14:0]};
+      dac_i <= saturated_i;
+      dac_q <= saturated_q;
     end
   end
 
diff -ruN a/build/eco/src/rtl/cascavel.sv b/build/eco/src/rtl/cascavel.sv
--- a/build/eco/src/rtl/cascavel.sv
+++ b/build/eco/src/rtl/cascavel.sv
@@ -76,7 +76,6 @@
   logic                                   axi_bank;
   logic                                   axi_clutter_enable;
   logic                                   axi_noise_enable;
-  logic                                   axi_dac_format;
   logic                                   bank_select;
   logic [11:0]                            code_length;
   logic [7:0]                             scan_step;
@@ -296,7 +295,6 @@
     .bank           (axi_bank),
     .clutter_enable (axi_clutter_enable),
     .noise_enable   (axi_noise_enable),
-    .dac_format     (axi_dac_format),
     .bank_select    (bank_select),
     .code_length    (code_length),
     .scan_step      (scan_step),
@@ -549,7 +547,6 @@
     .clutter_q      (clutter_q),
     .noise_i        (noise_i),
     .noise_q        (noise_q),
-    .dac_format     (axi_dac_format),
     .sample_valid   (sample_valid),
     .dac_i          (dac_i),
     .dac_q          (dac_q),
diff -ruN a/build/eco/src/rtl/register_file.sv b/build/eco/src/rtl/register_file.sv
--- a/build/eco/src/rtl/register_file.sv
+++ b/build/eco/src/rtl/register_file.sv
@@ -15,7 +15,6 @@
   output logic        bank,
   output logic        clutter_enable,
   output logic        noise_enable,
-  output logic        dac_format,                // 1: offset binary at the DAC
   output logic        bank_select,               // BANK changed with RUN low before and after
   output logic [11:0] code_length,
   output logic [7:0]  scan_step,
@@ -31,7 +30,7 @@
   localparam logic [15:0] CLUTTER_A1_ADDRESS = 16'h0018;
   localparam logic [15:0] CLUTTER_A2_ADDRESS = 16'h001C;
   localparam logic [15:0] NOISE_LEVEL_ADDRESS = 16'h0020;
-  localparam logic [31:0] ID_VALUE = 32'hCA5C0002;
+  localparam logic [31:0] ID_VALUE = 32'hCA5C0001;
 
   logic control_write;
 
@@ -44,7 +43,6 @@
       bank <= 1'b0;
       clutter_enable <= 1'b0;
       noise_enable <= 1'b0;
-      dac_format <= 1'b0;
       bank_select <= 1'b0;
       code_length <= '0;
       scan_step <= '0;
@@ -58,7 +56,6 @@
         bank <= wdata[1];
         clutter_enable <= wdata[2];
         noise_enable <= wdata[3];
-        dac_format <= wdata[4];
       end
       if (write && address == CODE_LENGTH_ADDRESS) begin
         code_length <= wdata[11:0];
@@ -84,7 +81,7 @@
     rdata = '0;
     case (address)
       ID_ADDRESS:          rdata = ID_VALUE;
-      CONTROL_ADDRESS:     rdata = {27'd0, dac_format, noise_enable, clutter_enable, bank, run};
+      CONTROL_ADDRESS:     rdata = {28'd0, noise_enable, clutter_enable, bank, run};
       CODE_LENGTH_ADDRESS: rdata = {20'd0, code_length};
       SCAN_STEP_ADDRESS:   rdata = {24'd0, scan_step};
       CLUTTER_A1_ADDRESS:  rdata = clutter_a1;
