// Bad input for scripts/scan_shift.py: three chains of three flops. Chain 0 is
// sound. In chain 1 the middle flop's SE is tied low, so it captures D. Chain 2
// runs behind a clock gate whose test enable is tied low, so its clock stops.
module scan_case (core_clk, rst_n, scan_en, scan_in, scan_out);
 input core_clk;
 input rst_n;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire low;
 wire gated_clk;
 wire a0, a1, a2, b0, b1, b2, c0, c1, c2;

 TIELOx1_ASAP7_75t_R tie (.L(low));

 SDFHx4_ASAP7_75t_R f00 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx4_ASAP7_75t_R f01 (.CLK(core_clk), .D(a0), .SE(scan_en), .SI(a0), .QN(a1));
 SDFHx4_ASAP7_75t_R f02 (.CLK(core_clk), .D(a1), .SE(scan_en), .SI(a1), .QN(a2));
 BUFx2_ASAP7_75t_R out0 (.A(a2), .Y(scan_out[0]));

 SDFHx4_ASAP7_75t_R f10 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx4_ASAP7_75t_R f11 (.CLK(core_clk), .D(low), .SE(low), .SI(b0), .QN(b1));
 SDFHx4_ASAP7_75t_R f12 (.CLK(core_clk), .D(b1), .SE(scan_en), .SI(b1), .QN(b2));
 INVx1_ASAP7_75t_R out1 (.A(b2), .Y(scan_out[1]));

 ICGx1_ASAP7_75t_R gate (.CLK(core_clk), .ENA(low), .SE(low), .GCLK(gated_clk));
 SDFHx4_ASAP7_75t_R f20 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(c0));
 SDFHx4_ASAP7_75t_R f21 (.CLK(gated_clk), .D(c0), .SE(scan_en), .SI(c0), .QN(c1));
 SDFHx4_ASAP7_75t_R f22 (.CLK(core_clk), .D(c1), .SE(scan_en), .SI(c1), .QN(c2));
 assign scan_out[2] = c2;
endmodule
