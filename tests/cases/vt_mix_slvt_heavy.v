// Bad input for scripts/vt_mix.py: two of three cells are SLVT, over the 32% limit
module vt_mix_slvt_heavy (input a, input b, output y);
  wire n1;
  wire n2;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(y));
endmodule
