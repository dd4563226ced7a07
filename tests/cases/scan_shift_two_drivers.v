// Bad input for scripts/scan_shift.py: the chain's output net also has a tie
// cell's buffer on it, as write_verilog shows a port net left behind by a stitch.
module scan_two_drivers (core_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire a0, a1, low;

 SDFHx4_ASAP7_75t_R f0 (.CLK(core_clk), .D(a1), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx4_ASAP7_75t_R f1 (.CLK(core_clk), .D(a0), .SE(scan_en), .SI(a0), .QN(a1));
 TIELOx1_ASAP7_75t_R tie (.L(low));
 BUFx2_ASAP7_75t_R left_behind (.A(low), .Y(scan_out[0]));
 assign scan_out[0] = a1;
endmodule
