// Top of the flat timing case: one flop of its own and one block instance.
module flat_case (clk, d, q);
 input clk;
 input d;
 output q;

 wire inner, outer;

 DFFHQNx1_ASAP7_75t_R own (.CLK(clk), .D(d), .QN(inner));
 flat_block u_block (.clk(clk), .d(inner), .q(outer));
 BUFx2_ASAP7_75t_R out (.A(outer), .Y(q));
endmodule
