# =============================================================================
# rtl.patch
# Metal revision 1 in the ID register
# =============================================================================

--- a/rtl/psd_apb.sv
+++ b/rtl/psd_apb.sv
@@ -76,7 +76,7 @@
 
   localparam logic [23:0] ID_PART  = 24'h505344;
   localparam logic [3:0]  ID_LOGIC = 4'h1;
-  localparam logic [3:0]  ID_METAL = 4'h0;
+  localparam logic [3:0]  ID_METAL = 4'h1;
 
   logic [9:0] word;
   logic       read_only;
