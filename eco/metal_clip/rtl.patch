# =============================================================================
# rtl.patch
# Symmetric clip of the delayed pair and metal revision 3
# =============================================================================

--- a/rtl/psd_gain.sv
+++ b/rtl/psd_gain.sv
@@ -108,13 +108,19 @@
     end
   end
 
+  // The output register delivers -128 as -127, so the delivered pair is
+  // symmetric about zero. The corrected pair of the branch metrics keeps -128.
+  function automatic logic [7:0] symmetric_clip(input logic [7:0] sample);
+    return (sample == 8'h80) ? 8'h81 : sample;
+  endfunction
+
   logic [15:0] delayed;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       delayed <= '0;
     end else begin
-      delayed <= ring_read;
+      delayed <= {symmetric_clip(ring_read[15:8]), symmetric_clip(ring_read[7:0])};
     end
   end
 
--- a/rtl/psd_apb.sv
+++ b/rtl/psd_apb.sv
@@ -76,7 +76,7 @@
 
   localparam logic [23:0] ID_PART  = 24'h505344;
   localparam logic [3:0]  ID_LOGIC = 4'h1;
-  localparam logic [3:0]  ID_METAL = 4'h0;
+  localparam logic [3:0]  ID_METAL = 4'h3;
 
   logic [9:0] word;
   logic       read_only;
