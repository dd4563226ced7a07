// Bad input for scripts/flat_timing.py: the block of the flat timing case with a
// tie cell's buffer left on its output net, a second driver of q.
module flat_block (clk, d, q);
 input clk;
 input d;
 output q;

 wire a, low;

 DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(a));
 TIELOx1_ASAP7_75t_R tie (.L(low));
 BUFx2_ASAP7_75t_R left_behind (.A(low), .Y(q));
 assign q = a;
endmodule
