--- start.v
+++ bad_unknown_cell.v
@@ -1,4 +1,4 @@
-// Routed start as OpenROAD writes it: scan flops, a clock buffer, an antenna diode and fill
+// The start with a cell that the Liberty does not have
 module eco_case (a,
     b,
     c,
@@ -26,7 +26,7 @@
 
  sg13g2_buf_8 clkbuf_0_clk (.A(clk),
     .X(clknet_0_clk));
- sg13g2_and2_1 \u_core/_1_  (.A(a),
+ sg13g2_and2_9 \u_core/_1_  (.A(a),
     .B(b),
     .X(\u_core/sum ));
  sg13g2_sdfrbpq_1 \u_core/r$_DFF_PN0_  (.CLK(clknet_0_clk),
