# =============================================================================
# bench.patch
# Metal revision 2 expected in the ID register
# =============================================================================

--- a/tb/psd_tb.sv
+++ b/tb/psd_tb.sv
@@ -30,7 +30,7 @@
   // change sets the metal revision here and in the RTL.
   localparam logic [23:0] ID_PART_CODE      = 24'h505344;
   localparam logic [3:0]  ID_LOGIC_REVISION = 4'h1;
-  localparam logic [3:0]  ID_METAL_REVISION = 4'h0;
+  localparam logic [3:0]  ID_METAL_REVISION = 4'h2;
   localparam logic [31:0] ID_VALUE          = {ID_PART_CODE, ID_LOGIC_REVISION, ID_METAL_REVISION};
 
   // ==========================================================================
