module acq_apb_agent
  import acq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // request from the APB side, held stable while request is high
  input  logic         request,
  input  logic [1:0]   request_kind,
  input  logic [7:0]   request_address,
  input  logic [63:0]  request_data,
  output logic         acknowledge,
  output logic         response_error,
  output logic [31:0]  response_data,
  output logic         ready,

  // engine configuration
  output logic         enable,
  output logic [31:0]  threshold,
  output logic         config_valid,
  input  logic [4:0]   status,

  // memory loads
  output logic         ld_req,
  output logic         ld_sel,
  output logic [7:0]   ld_addr,
  output logic [63:0]  ld_data,
  input  logic         ld_ack
);

  // The clk_acq end of the register handshake. A request seen high through the
  // synchroniser is served once and acknowledged; the acknowledge falls when
  // the request does. After a reset the agent first waits to see the request
  // low, and answers a request that was already high with an error and no
  // action, because the APB side may have abandoned it during the reset.

  // threshold at reset: a W word at about -12 dBFS
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_4000 << (2 * (CORR_BITS - 4));

  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd1;
  localparam logic [1:0] KIND_TWIDDLE = 2'd2;

  logic request_seen;
  logic armed;
  logic load_wait;
  logic start;

  acq_sync2 u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign start = request_seen & ~acknowledge & ~ld_req & ~load_wait;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      armed <= 1'b0;
    end else if (~request_seen) begin
      armed <= 1'b1;
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (~rst_n) begin
      acknowledge <= 1'b0;
    end else if (~request_seen) begin
      acknowledge <= 1'b0;
    end else if (load_wait) begin
      acknowledge <= 1'b1;
    end else if (start & (~armed | (request_kind == KIND_CONFIG) | (request_kind == KIND_STATUS))) begin
      acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_wait) begin
      response_error <= ~ld_ack;
    end else if (start) begin
      response_error <= ~armed;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      response_data <= {27'd0, status};
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (~rst_n) begin
      enable <= 1'b1;
      threshold <= THRESHOLD_RESET;
      config_valid <= 1'b0;
    end else if (start & armed & (request_kind == KIND_CONFIG)) begin
      enable <= request_data[32];
      threshold <= request_data[31:0];
      config_valid <= 1'b1;
    end
  end

  // memory load, answered one cycle after ld_req
  always_ff @(posedge clk) begin
    if (~rst_n) begin
      ld_req <= 1'b0;
      load_wait <= 1'b0;
    end else begin
      ld_req <= start & armed & request_kind[1];
      load_wait <= ld_req;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      ld_sel <= request_kind != KIND_TWIDDLE;
      ld_addr <= request_address;
      ld_data <= request_data;
    end
  end

endmodule
