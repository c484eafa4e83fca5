# ------------------------------------------------------------------------------
# model.patch
# Reference model with the infinity check of a block
# ------------------------------------------------------------------------------

--- a/wgrad_model_pkg.sv
+++ b/wgrad_model_pkg.sv
@@ -14,7 +14,8 @@
   localparam int BEATS_PER_TOKEN = 4;
   localparam int BEATS_PER_BLOCK = 64;
 
-  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;
+  localparam logic [31:0] FP32_QNAN     = 32'h7FC0_0000;
+  localparam logic [31:0] FP32_INFINITY = 32'h7F80_0000;
 
   typedef logic [15:0]  bf16_t;
   typedef logic [31:0]  fp32_t;
@@ -266,6 +267,14 @@
           return 1'b1;
       return 1'b0;
     endfunction
+
+    // Either sign of infinity
+    static function bit block_has_infinity(block_t block);
+      for (int element = 0; element < ROWS * COLUMNS; element++)
+        if (block[element / COLUMNS][element % COLUMNS][30:0] == FP32_INFINITY[30:0])
+          return 1'b1;
+      return 1'b0;
+    endfunction
 
     // -------------------------------------------------------------------------
     // Port formats
