--- new.v
+++ bad_register.v
@@ -1,4 +1,4 @@
-/* New RTL as ORFS synthesizes it, hierarchical and unscanned */
+/* The start register q is gone, and its output port now reads r */
 
 (* keep_hierarchy = 1 *)
 module \core$eco_case.u_core (a, b, c, clk, rst_n, y);
@@ -48,11 +48,9 @@
     .Q(r),
     .RESET_B(rst_n)
   );
-  sg13g2_dfrbpq_1 \q$_DFF_PN0_  (
-    .CLK(clk),
-    .D(r),
-    .Q(y),
-    .RESET_B(rst_n)
+  sg13g2_buf_1 _5_ (
+    .A(r),
+    .X(y)
   );
 endmodule
 
