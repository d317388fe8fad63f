Metal revision 0x20 to 0x21 (ID bits 15:8) in the RTL and the model

--- a/rtl/shama3df_pkg.sv
+++ b/rtl/shama3df_pkg.sv
@@ -21,7 +21,7 @@
 
   // identification: revision in ID bits 15:8, base revision in the upper
   // nibble and metal revision in the lower one
-  localparam logic [7:0] REVISION = 8'h20;
+  localparam logic [7:0] REVISION = 8'h21;
 
   localparam int READY_DELAY = 12;
   localparam int RESULT_DELAY = 6;
--- a/model/shama3df_model.py
+++ b/model/shama3df_model.py
@@ -6,7 +6,7 @@
 SUPERLAYERS = 9
 CONTEXTS = 4
 # ID bits 15:8, base revision above metal revision
-REVISION = 0x20
+REVISION = 0x21
 READY_DELAY = 12
 RESULT_DELAY = 6
 HEADER_SPACING = 48
