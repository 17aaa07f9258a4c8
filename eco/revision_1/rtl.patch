--- a/rtl/tile/tile_regs.sv
+++ b/rtl/tile/tile_regs.sv
@@ -124,7 +124,9 @@
   // Metal revision
   logic [7:0] revision;
 
-  cdr_revision metal_revision (
+  cdr_revision #(
+    .VALUE (8'h01)
+  ) metal_revision (
     .value (revision)
   );
 
--- a/rtl/top/top_reg_bridge.sv
+++ b/rtl/top/top_reg_bridge.sv
@@ -109,7 +109,9 @@
   // Metal revision
   logic [7:0] revision;
 
-  cdr_revision u_metal_revision (
+  cdr_revision #(
+    .VALUE (8'h01)
+  ) u_metal_revision (
     .value (revision)
   );
 
