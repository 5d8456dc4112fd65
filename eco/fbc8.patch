--- a/rtl/fbc_pkg.sv
+++ b/rtl/fbc_pkg.sv
@@ -5,7 +5,7 @@
 package fbc_pkg;
 
   // Sizing parameter
-  localparam int ENGINES = 7;
+  localparam int ENGINES = 8;
 
   // Tile format
   localparam int TILE_BITS   = 512;
