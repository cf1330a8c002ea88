/* New RTL as ORFS synthesizes it, hierarchical and unscanned */

(* keep_hierarchy = 1 *)
module \core$eco_case.u_core (a, b, c, clk, rst_n, y);
  input a;
  wire a;
  input b;
  wire b;
  input c;
  wire c;
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  output y;
  wire y;
  wire _0_;
  wire _1_;
  wire sum;
  wire r;
  wire keep;
  (* src = "core.sv:12.3" *)
  sg13g2_dfrbpq_1 \keep$_DFF_PN0_  (
    .CLK(clk),
    .D(c),
    .Q(keep),
    .RESET_B(rst_n)
  );
  sg13g2_and2_1 _2_ (
    .A(a),
    .B(b),
    .X(_0_)
  );
  sg13g2_or2_1 _3_ (
    .A(b),
    .B(a),
    .X(_1_)
  );
  sg13g2_mux2_1 _4_ (
    .A0(_0_),
    .A1(_1_),
    .S(keep),
    .X(sum)
  );
  sg13g2_dfrbpq_1 \r$_DFF_PN0_  (
    .CLK(clk),
    .D(sum),
    .Q(r),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \q$_DFF_PN0_  (
    .CLK(clk),
    .D(r),
    .Q(y),
    .RESET_B(rst_n)
  );
endmodule

module eco_case (a, b, c, clk, rst_n, scan_en, scan_in, scan_out, y);
  input a;
  wire a;
  input b;
  wire b;
  input c;
  wire c;
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input scan_en;
  wire scan_en;
  input scan_in;
  wire scan_in;
  output scan_out;
  wire scan_out;
  output y;
  wire y;
  wire _0_;
  \core$eco_case.u_core  u_core (
    .a(a),
    .b(b),
    .c(c),
    .clk(clk),
    .rst_n(rst_n),
    .y(y)
  );
  sg13g2_tielo _1_ (
    .L_LO(_0_)
  );
  sg13g2_buf_1 _2_ (
    .A(_0_),
    .X(scan_out)
  );
endmodule
