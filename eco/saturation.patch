Saturation report: ERR.SATURATED is set by every saturation, not only the first after a core reset

--- a/rtl/rss_xbar.sv
+++ b/rtl/rss_xbar.sv
@@ -503,16 +503,13 @@
   end
 
-  // first saturation since reset
-  logic saturation_seen;
-
+  // Every saturation is reported, so that ERR.SATURATED is set again after software clears it. The
+  // registers keep the first bucket in SAT_BUCKET until the next core reset.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      saturation_seen <= 1'b0;
       sat_valid <= 1'b0;
       sat_bucket <= '0;
     end else begin
       sat_valid <= 1'b0;
-      if (!saturation_seen && |bank_sat) begin
-        saturation_seen <= 1'b1;
+      if (|bank_sat) begin
         sat_valid <= 1'b1;
         for (int n = 2 * BANKS - 1; n >= 0; n--) begin
