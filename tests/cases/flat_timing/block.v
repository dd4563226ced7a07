// Bad input for scripts/flat_timing.py: a block whose capture flop sits behind
// eight clock buffers, so the clock skews by far more than 100 ps, and whose
// data path of twelve buffers misses the 150 ps period of case_func.sdc.
module flat_block (clk, d, q);
 input clk;
 input d;
 output q;

 wire a, b, c0, c1, c2, c3, c4, c5, c6, c7;
 wire d0, d1, d2, d3, d4, d5, d6, d7, d8, d9, d10, d11;

 DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(a));
 BUFx2_ASAP7_75t_R p0 (.A(a), .Y(d0));
 BUFx2_ASAP7_75t_R p1 (.A(d0), .Y(d1));
 BUFx2_ASAP7_75t_R p2 (.A(d1), .Y(d2));
 BUFx2_ASAP7_75t_R p3 (.A(d2), .Y(d3));
 BUFx2_ASAP7_75t_R p4 (.A(d3), .Y(d4));
 BUFx2_ASAP7_75t_R p5 (.A(d4), .Y(d5));
 BUFx2_ASAP7_75t_R p6 (.A(d5), .Y(d6));
 BUFx2_ASAP7_75t_R p7 (.A(d6), .Y(d7));
 BUFx2_ASAP7_75t_R p8 (.A(d7), .Y(d8));
 BUFx2_ASAP7_75t_R p9 (.A(d8), .Y(d9));
 BUFx2_ASAP7_75t_R p10 (.A(d9), .Y(d10));
 BUFx2_ASAP7_75t_R p11 (.A(d10), .Y(d11));

 BUFx2_ASAP7_75t_R k0 (.A(clk), .Y(c0));
 BUFx2_ASAP7_75t_R k1 (.A(c0), .Y(c1));
 BUFx2_ASAP7_75t_R k2 (.A(c1), .Y(c2));
 BUFx2_ASAP7_75t_R k3 (.A(c2), .Y(c3));
 BUFx2_ASAP7_75t_R k4 (.A(c3), .Y(c4));
 BUFx2_ASAP7_75t_R k5 (.A(c4), .Y(c5));
 BUFx2_ASAP7_75t_R k6 (.A(c5), .Y(c6));
 BUFx2_ASAP7_75t_R k7 (.A(c6), .Y(c7));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(c7), .D(d11), .QN(b));
 assign q = b;
endmodule
