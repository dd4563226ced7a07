// Bad input for scripts/scan_shift.py: one chain whose middle flop runs on the
// fabric clock, so the chain crosses clock domains.
module scan_mixed (core_clk, fabric_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input fabric_clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire a0, a1, a2;

 SDFHx4_ASAP7_75t_R f0 (.CLK(core_clk), .D(a2), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx4_ASAP7_75t_R f1 (.CLK(fabric_clk), .D(a0), .SE(scan_en), .SI(a0), .QN(a1));
 SDFHx4_ASAP7_75t_R f2 (.CLK(core_clk), .D(a1), .SE(scan_en), .SI(a1), .QN(a2));
 assign scan_out[0] = a2;
endmodule
