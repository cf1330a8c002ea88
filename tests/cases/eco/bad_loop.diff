--- new.v
+++ bad_loop.v
@@ -1,4 +1,4 @@
-/* New RTL as ORFS synthesizes it, hierarchical and unscanned */
+/* A combinational loop through the changed cone */
 
 (* keep_hierarchy = 1 *)
 module \core$eco_case.u_core (a, b, c, clk, rst_n, y);
@@ -32,7 +32,7 @@
     .X(_0_)
   );
   sg13g2_or2_1 _3_ (
-    .A(b),
+    .A(sum),
     .B(a),
     .X(_1_)
   );
