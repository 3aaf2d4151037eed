--- a/rtl/grd_pkg.sv
+++ b/rtl/grd_pkg.sv
@@ -30,6 +30,6 @@
   // REGISTER MAP
   localparam int REG_ADDR_W = 7;
   localparam int CSR_ADDR_W = 6;
-  localparam logic [31:0] ID_VALUE = 32'h4752_4401;
+  localparam logic [31:0] ID_VALUE = 32'h4752_4402;     // revision 2: stepping E1
 
 endpackage
