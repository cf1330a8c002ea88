--- new.v
+++ bad_floating.v
@@ -1,4 +1,4 @@
-/* New RTL as ORFS synthesizes it, hierarchical and unscanned */
+/* The changed cone reads a net that nothing drives */
 
 (* keep_hierarchy = 1 *)
 module \core$eco_case.u_core (a, b, c, clk, rst_n, y);
@@ -19,6 +19,7 @@
   wire sum;
   wire r;
   wire keep;
+  wire select;
   (* src = "core.sv:12.3" *)
   sg13g2_dfrbpq_1 \keep$_DFF_PN0_  (
     .CLK(clk),
@@ -39,7 +40,7 @@
   sg13g2_mux2_1 _4_ (
     .A0(_0_),
     .A1(_1_),
-    .S(keep),
+    .S(select),
     .X(sum)
   );
   sg13g2_dfrbpq_1 \r$_DFF_PN0_  (
