module slvt_case (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  NAND2xp5_ASAP7_75t_R u_keep (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_slvt (.A(n1), .Y(y));
endmodule
