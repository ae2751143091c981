module acq_apb
  import acq_pkg::*;
(
  // APB side
  input  logic         clk,
  input  logic         rst_n,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // acquisition side
  input  logic         acq_clk,
  input  logic         acq_rst_n,
  output logic         enable,
  output logic [31:0]  threshold,
  input  logic [1:0]   engine_state,
  input  logic         est_valid,
  input  logic         est_front,
  input  logic         mode_n,
  output logic         ld_req,
  output logic         ld_sel,
  output logic [7:0]   ld_addr,
  output logic [63:0]  ld_data,
  input  logic         ld_ack
);

  // APB4 register slave on pclk. ID, CTRL, THRESHOLD and the REF_LO holding
  // register answer after one wait state. STATUS, TWIDDLE and REF_HI travel
  // to clk_acq over one four-phase request/acknowledge handshake, whose data
  // the sender holds until the acknowledge comes back. The same handshake
  // sends CTRL and THRESHOLD to the engine after every write to them, after an
  // APB reset and whenever the engine reports that it lost its copy.

  // threshold at reset: a W word at about -12 dBFS
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_4000 << (2 * (CORR_BITS - 4));

  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd1;
  localparam logic [1:0] KIND_TWIDDLE = 2'd2;
  localparam logic [1:0] KIND_REFERENCE = 2'd3;

  localparam logic [31:0] IDENTITY = 32'h4143_5101;

  // register file
  logic        control_enable;
  logic [31:0] threshold_value;
  logic [31:0] holding;

  // access decode
  logic        access;
  logic        aligned;
  logic        full_strobe;
  logic        is_identity;
  logic        is_control;
  logic        is_threshold;
  logic        is_status;
  logic        is_twiddle;
  logic        is_reference_low;
  logic        is_reference_high;
  logic        remote;
  logic        local_write;
  logic        local_read;
  logic [31:0] local_data;
  logic [1:0]  remote_kind;

  // handshake
  logic        request;
  logic        request_config;
  logic [1:0]  request_kind;
  logic [7:0]  request_address;
  logic [63:0] request_data;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        response_error;
  logic [31:0] response_data;
  logic        agent_ready;
  logic        agent_ready_seen;
  logic        config_valid;
  logic        config_valid_seen;
  logic        config_valid_last;
  logic        config_pending;
  logic        channel_free;
  logic        send_config;
  logic        send_access;
  logic        remote_busy;
  logic        remote_sent;
  logic        remote_done;
  logic        remote_abandon;

  // decode
  assign access = psel & penable & ~pready & ~remote_busy;
  assign aligned = paddr[1:0] == 2'b00;
  assign full_strobe = pstrb == 4'hf;
  assign is_identity = paddr == 12'h000;
  assign is_control = paddr == 12'h004;
  assign is_threshold = paddr == 12'h008;
  assign is_status = paddr == 12'h00c;
  assign is_twiddle = aligned & (paddr[11:8] == 4'h1);
  assign is_reference_low = aligned & paddr[11] & ~paddr[2];
  assign is_reference_high = aligned & paddr[11] & paddr[2];

  assign local_read = ~pwrite & (is_identity | is_control | is_threshold);
  assign local_write = pwrite & full_strobe & (is_control | is_threshold | is_reference_low);
  assign remote = (~pwrite & is_status) | (pwrite & full_strobe & (is_twiddle | is_reference_high));

  always_comb begin
    if (is_identity) begin
      local_data = IDENTITY;
    end else if (is_control) begin
      local_data = {31'd0, control_enable};
    end else begin
      local_data = threshold_value;
    end
  end

  always_comb begin
    if (is_status) begin
      remote_kind = KIND_STATUS;
    end else if (is_twiddle) begin
      remote_kind = KIND_TWIDDLE;
    end else begin
      remote_kind = KIND_REFERENCE;
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (~rst_n) begin
      control_enable <= 1'b1;
      threshold_value <= THRESHOLD_RESET;
      holding <= '0;
    end else if (access & local_write) begin
      if (is_control) begin
        control_enable <= pwdata[0];
      end
      if (is_threshold) begin
        threshold_value <= pwdata;
      end
      if (is_reference_low) begin
        holding <= pwdata;
      end
    end
  end

  // synchronisers from the acquisition side
  acq_sync2 u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  acq_sync2 u_ready_sync (
    .clk      (clk),
    .data_in  (agent_ready),
    .data_out (agent_ready_seen)
  );

  acq_sync2 u_config_sync (
    .clk      (clk),
    .data_in  (config_valid),
    .data_out (config_valid_seen)
  );

  // channel use, configuration first
  assign channel_free = ~request & ~acknowledge_seen & agent_ready_seen;
  assign send_config = channel_free & config_pending;
  assign send_access = channel_free & ~config_pending & remote_busy & ~remote_sent;
  assign remote_done = request & ~request_config & acknowledge_seen;
  assign remote_abandon = remote_busy & ~agent_ready_seen;

  // Any write to CTRL or THRESHOLD, an APB reset, a refused send and a lost
  // engine copy all call for a new send.
  always_ff @(posedge clk) begin
    if (~rst_n) begin
      config_pending <= 1'b1;
    end else if (access & local_write & (is_control | is_threshold)) begin
      config_pending <= 1'b1;
    end else if (config_valid_last & ~config_valid_seen) begin
      config_pending <= 1'b1;
    end else if (request & request_config & acknowledge_seen & response_error) begin
      config_pending <= 1'b1;
    end else if (request & request_config & ~agent_ready_seen) begin
      config_pending <= 1'b1;
    end else if (send_config) begin
      config_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      config_valid_last <= 1'b0;
    end else begin
      config_valid_last <= config_valid_seen;
    end
  end

  // request level
  always_ff @(posedge clk) begin
    if (~rst_n) begin
      request <= 1'b0;
    end else if (send_config | send_access) begin
      request <= 1'b1;
    end else if (acknowledge_seen | ~agent_ready_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_config) begin
      request_config <= 1'b1;
      request_kind <= KIND_CONFIG;
      request_address <= '0;
      request_data <= {31'd0, control_enable, threshold_value};
    end else if (send_access) begin
      request_config <= 1'b0;
      request_kind <= remote_kind;
      request_address <= is_twiddle ? {2'b00, paddr[7:2]} : paddr[10:3];
      request_data <= is_twiddle ? {36'd0, pwdata[27:0]} : {pwdata, holding};
    end
  end

  // access on the handshake
  always_ff @(posedge clk) begin
    if (~rst_n) begin
      remote_busy <= 1'b0;
      remote_sent <= 1'b0;
    end else if (remote_done | remote_abandon) begin
      remote_busy <= 1'b0;
      remote_sent <= 1'b0;
    end else if (access & remote & agent_ready_seen) begin
      remote_busy <= 1'b1;
    end else if (send_access) begin
      remote_sent <= 1'b1;
    end
  end

  // response, registered
  always_ff @(posedge clk) begin
    if (~rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else if (remote_done) begin
      pready <= 1'b1;
      pslverr <= response_error;
      prdata <= (response_error | (request_kind != KIND_STATUS)) ? 32'd0 : response_data;
    end else if (remote_abandon) begin
      pready <= 1'b1;
      pslverr <= 1'b1;
      prdata <= '0;
    end else if (access & ~(remote & agent_ready_seen)) begin
      pready <= 1'b1;
      pslverr <= ~(local_read | local_write);
      prdata <= local_read ? local_data : 32'd0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end
  end

  // clk_acq end
  acq_apb_agent u_agent (
    .clk             (acq_clk),
    .rst_n           (acq_rst_n),
    .request         (request),
    .request_kind    (request_kind),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data),
    .ready           (agent_ready),
    .enable          (enable),
    .threshold       (threshold),
    .config_valid    (config_valid),
    .status          ({mode_n, est_front, est_valid, engine_state}),
    .ld_req          (ld_req),
    .ld_sel          (ld_sel),
    .ld_addr         (ld_addr),
    .ld_data         (ld_data),
    .ld_ack          (ld_ack)
  );

endmodule
