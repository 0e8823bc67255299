# =============================================================================
# rtl.patch
# Gray-mapped dibit and metal revision 2
# =============================================================================

--- a/rtl/psd_output.sv
+++ b/rtl/psd_output.sv
@@ -90,7 +90,7 @@
       det_sample1 <= '0;
       det_valid   <= 1'b0;
     end else begin
-      det_bits    <= decided_bits;
+      det_bits    <= {decided_bits[1], ^decided_bits};  // Gray-mapped dibit
       det_sample0 <= corrected0_stage[source_state];
       det_sample1 <= corrected1_stage[source_state];
       det_valid   <= 1'b1;
--- a/rtl/psd_apb.sv
+++ b/rtl/psd_apb.sv
@@ -76,7 +76,7 @@
 
   localparam logic [23:0] ID_PART  = 24'h505344;
   localparam logic [3:0]  ID_LOGIC = 4'h1;
-  localparam logic [3:0]  ID_METAL = 4'h0;
+  localparam logic [3:0]  ID_METAL = 4'h2;
 
   logic [9:0] word;
   logic       read_only;
