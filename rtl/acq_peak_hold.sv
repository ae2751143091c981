module acq_peak_hold
  import acq_pkg::*;
(
  input  logic                                clk,
  input  logic                                flush,
  input  logic                                valid,
  input  logic                                block_first,
  input  logic                                block_end,
  input  logic [METRIC_BITS-1:0]              metric,
  input  logic signed [CA_BITS-1:0]           ca_i,
  input  logic signed [CA_BITS-1:0]           ca_q,
  input  logic signed [CA_BITS-1:0]           cb_i,
  input  logic signed [CA_BITS-1:0]           cb_q,

  output logic [METRIC_BITS-1:0]              peak_metric,
  output logic [OFFSET_BITS-1:0]              peak_offset,
  output logic signed [CA_BITS-1:0]           peak_ca_i,
  output logic signed [CA_BITS-1:0]           peak_ca_q,
  output logic signed [CA_BITS-1:0]           peak_cb_i,
  output logic signed [CA_BITS-1:0]           peak_cb_q
);

  // The first vector of a block loads the hold registers, and a later one
  // replaces them only with a strictly larger metric, so ties keep the earliest.

  logic [OFFSET_BITS-1:0] position;

  // vector position in the block
  always_ff @(posedge clk) begin
    if (flush) begin
      position <= '0;
    end else if (valid | block_end) begin
      position <= block_end ? '0 : position + 1'b1;
    end
  end

  // largest metric
  always_ff @(posedge clk) begin
    if (valid && (block_first || metric > peak_metric)) begin
      peak_metric <= metric;
      peak_offset <= position;
      peak_ca_i <= ca_i;
      peak_ca_q <= ca_q;
      peak_cb_i <= cb_i;
      peak_cb_q <= cb_q;
    end
  end

endmodule
