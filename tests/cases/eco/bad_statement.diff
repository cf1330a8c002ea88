--- new.v
+++ bad_statement.v
@@ -1,4 +1,4 @@
-/* New RTL as ORFS synthesizes it, hierarchical and unscanned */
+/* A new netlist with a behavioural statement */
 
 (* keep_hierarchy = 1 *)
 module \core$eco_case.u_core (a, b, c, clk, rst_n, y);
@@ -19,6 +19,8 @@
   wire sum;
   wire r;
   wire keep;
+  reg held;
+  always @(posedge clk) held <= r;
   (* src = "core.sv:12.3" *)
   sg13g2_dfrbpq_1 \keep$_DFF_PN0_  (
     .CLK(clk),
