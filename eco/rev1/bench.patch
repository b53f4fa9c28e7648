diff --git a/tb/ektara_tb.sv b/tb/ektara_tb.sv
index 253c69a..2377434 100644
--- a/tb/ektara_tb.sv
+++ b/tb/ektara_tb.sv
@@ -8,9 +8,9 @@ module ektara_tb;
   // ==========================================================================
   // Sizes and limits
   // ==========================================================================
-  localparam int MaxSamples    = 65536;
-  localparam int MaxTones      = 32768;
-  localparam int MaxOutputs    = 32768;
+  localparam int MaxSamples    = 131072;
+  localparam int MaxTones      = 65536;
+  localparam int MaxOutputs    = 65536;
   localparam int MaxReads      = 4096;
   localparam int MaxEvents     = 1024;
   localparam int MaxPending    = 64;
