// Estimate read port and the double buffer u_est0 / u_est1 behind it.
// A read accepted at the pins (est_ren while est_ready) is registered, reads the front
// buffer in the next cycle and returns from an output register, three cycles in all. The
// per-bin pass writes the back buffer. When its last word is written, est_ready falls for
// four cycles, the buffers swap in the middle of that window and est_done follows.
module acq_est_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        idle_port,

  // pins
  input  logic [8:0]  est_raddr,
  input  logic        est_ren,
  output logic [31:0] est_rdata,
  output logic        est_rvalid,
  output logic        est_ready,

  // status
  output logic        est_valid,
  output logic        est_front,
  output logic        est_done,

  // back buffer writes from the per-bin pass
  input  logic        estimate_write,
  input  logic [7:0]  estimate_address,
  input  logic [63:0] estimate_data,
  input  logic        pass_done,

  // buffers
  output logic [1:0]  buffer_enable,
  output logic [1:0]  buffer_write,
  output logic [7:0]  buffer_address [2],
  output logic [63:0] buffer_write_data,
  input  logic [63:0] buffer_read_data [2]
);

  // swap window
  logic [2:0] swap_count;
  logic       ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_count <= 3'd0;
      est_valid <= 1'b0;
      est_front <= 1'b0;
      ready <= 1'b0;
      est_done <= 1'b0;
    end
    else begin
      if (pass_done) begin
        swap_count <= 3'd4;
      end
      else if (swap_count != 3'd0) begin
        swap_count <= swap_count - 3'd1;
      end
      if (swap_count == 3'd3) begin
        est_front <= ~est_front;
        est_valid <= 1'b1;
      end
      ready <= est_valid & ~idle_port & ~pass_done & (swap_count <= 3'd1);
      est_done <= (swap_count == 3'd1);
    end
  end

  assign est_ready = ready & ~rst;

  // read pipeline
  logic       access;
  logic [8:0] access_bin;
  logic       returning;
  logic       returning_buffer;
  logic       returning_high;
  logic       delivered;

  always_ff @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
      returning <= 1'b0;
      delivered <= 1'b0;
    end
    else begin
      access <= est_ren & ready;
      returning <= access;
      delivered <= returning;
    end
  end

  assign est_rvalid = delivered & ~rst;

  always_ff @(posedge clk) begin
    access_bin <= est_raddr;
    returning_buffer <= est_front;
    returning_high <= access_bin[8];
  end

  logic [63:0] returned_word;

  assign returned_word = buffer_read_data[returning_buffer];

  always_ff @(posedge clk) begin
    if (returning) begin
      est_rdata <= returning_high ? returned_word[63:32] : returned_word[31:0];
    end
  end

  // front buffer is read, back buffer is written
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (est_front == 1'(b)) begin
        buffer_enable[b] = access;
        buffer_write[b] = 1'b0;
        buffer_address[b] = access_bin[7:0];
      end
      else begin
        buffer_enable[b] = estimate_write;
        buffer_write[b] = 1'b1;
        buffer_address[b] = estimate_address;
      end
    end
  end

  assign buffer_write_data = estimate_data;

endmodule
