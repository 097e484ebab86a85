Release 1.2 RTL: EPOCH_LEN floor of 16,384 cycles and ID 0x0002_5253

--- a/rtl/rss_pkg.sv
+++ b/rtl/rss_pkg.sv
@@ -38,7 +38,7 @@
 
   // epochs
   localparam int EPOCH_W = 19;
-  localparam logic [EPOCH_W-1:0] EPOCH_LEN_MIN = 19'd8192;
+  localparam logic [EPOCH_W-1:0] EPOCH_LEN_MIN = 19'd16384;
 
   // bank of a bucket and its word address
   function automatic logic [BANK_W-1:0] bank_of(input logic [BUCKET_W-1:0] bucket);
--- a/rtl/rss_regs.sv
+++ b/rtl/rss_regs.sv
@@ -93,7 +93,7 @@
   localparam logic [9:0] A_TBL_ADDR    = 10'h040;
   localparam logic [9:0] A_TBL_DATA    = 10'h041;
 
-  localparam logic [31:0] ID_VALUE = 32'h0001_5253;
+  localparam logic [31:0] ID_VALUE = 32'h0002_5253;
 
   logic [9:0]          index;
   logic [2:0]          err;
