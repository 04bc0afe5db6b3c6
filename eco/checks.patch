--- a/tb/reset_check_top_tb.sv
+++ b/tb/reset_check_top_tb.sv
@@ -94,7 +94,7 @@
   localparam logic [31:0] RUN = 32'h1;
   localparam logic [31:0] CLUTTER_EN = 32'h4;
   localparam logic [31:0] NOISE_EN = 32'h8;
-  localparam logic [31:0] ID_VALUE = 32'hCA5C0001;
+  localparam logic [31:0] ID_VALUE = 32'hCA5C0002;
   localparam logic [31:0] IDCODE_VALUE = 32'h1CA5C001;
 
   localparam logic [1:0] OKAY = 2'b00;
--- a/tb/test_mode_check_tb.sv
+++ b/tb/test_mode_check_tb.sv
@@ -87,7 +87,7 @@
 
   localparam logic [31:0] CLUTTER_EN = 32'h4;
   localparam logic [31:0] NOISE_EN = 32'h8;
-  localparam logic [31:0] ID_VALUE = 32'hCA5C0001;
+  localparam logic [31:0] ID_VALUE = 32'hCA5C0002;
 
   localparam logic [1:0] OKAY = 2'b00;
 
