module low_rvt_case (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  TAPCELL_ASAP7_75t_R u_tap ();
  NAND2xp5_ASAP7_75t_R u_rvt (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u_first (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_second (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_third (.A(n3), .Y(y));
endmodule
