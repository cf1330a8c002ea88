// Routed start as OpenROAD writes it: scan flops, a clock buffer, an antenna diode and fill
module eco_case (a,
    b,
    c,
    clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out,
    y);
 input a;
 input b;
 input c;
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 output scan_out;
 output y;

 wire clknet_0_clk;
 wire net1;
 wire \u_core/sum ;
 wire \u_core/r ;
 wire \u_core/q ;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_and2_1 \u_core/_1_  (.A(a),
    .B(b),
    .X(\u_core/sum ));
 sg13g2_sdfrbpq_1 \u_core/r$_DFF_PN0_  (.CLK(clknet_0_clk),
    .D(\u_core/sum ),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .SCE(scan_en),
    .Q(\u_core/r ));
 sg13g2_sdfrbpq_1 \u_core/q$_DFF_PN0_  (.CLK(clknet_0_clk),
    .D(\u_core/r ),
    .RESET_B(rst_n),
    .SCD(\u_core/r ),
    .SCE(scan_en),
    .Q(\u_core/q ));
 sg13g2_buf_2 output1 (.A(\u_core/q ),
    .X(net1));
 sg13g2_antennanp ANTENNA_1 (.A(\u_core/sum ));
 sg13g2_fill_2 FILLER_0_0 ();
 assign y = net1;
 assign scan_out = \u_core/q ;
endmodule
