// Estimator side of the engine: capture, FFT, per-bin pass, estimate port and the eight
// memories. Capture writes the sample stream into u_data0..3 until a field's closing
// vector is in; the FFT then starts by itself, the per-bin pass fills the back estimate
// buffer and the port swaps the buffers. The datapath registers of FFT and per-bin pass
// run on a clock that is gated off outside an estimate.
module acq_estimator (
  input  logic         clk,
  input  logic         rst,

  // capture
  input  logic         cap_valid,
  input  logic [15:0]  cap_vec,
  input  logic [127:0] cap_data,
  input  logic         cap_enable,
  input  logic         cap_arm,
  input  logic [18:0]  cap_fs,
  output logic         cap_done,

  // engine control
  input  logic         abort,
  input  logic         idle_port,
  output logic         est_busy,
  output logic         est_done,
  output logic         est_valid,
  output logic         est_front,

  // memory loads
  input  logic         ld_req,
  input  logic         ld_sel,
  input  logic [7:0]   ld_addr,
  input  logic [63:0]  ld_data,
  output logic         ld_ack,
  output logic         ld_busy,

  // estimate read port
  input  logic [8:0]   est_raddr,
  input  logic         est_ren,
  output logic [31:0]  est_rdata,
  output logic         est_rvalid,
  output logic         est_ready,

  input  logic         scan_en
);

  // estimate ownership, from the closing vector to the last estimate word
  logic pass_done;
  logic busy;

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      busy <= 1'b0;
    end
    else if (cap_done) begin
      busy <= 1'b1;
    end
    else if (pass_done) begin
      busy <= 1'b0;
    end
  end

  assign est_busy = busy;

  // memory loads, refused while the engine owns u_twiddle and u_ref
  logic        load_write;
  logic        load_busy;
  logic        load_select;
  logic [7:0]  load_address;
  logic [63:0] load_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_write <= 1'b0;
      load_busy <= 1'b0;
    end
    else begin
      load_write <= ld_req & ~busy;
      load_busy <= ld_req & busy;
    end
  end

  always_ff @(posedge clk) begin
    if (ld_req) begin
      load_select <= ld_sel;
      load_address <= ld_addr;
      load_data <= ld_data;
    end
  end

  assign ld_ack = load_write;
  assign ld_busy = load_busy;

  // datapath clock
  logic datapath_clk;

  acq_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // capture
  logic         capture_write;
  logic [5:0]   capture_address;
  logic [255:0] capture_data;
  logic [255:0] capture_mask;
  logic [8:0]   rotation;

  acq_capture u_capture (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cap_valid     (cap_valid),
    .cap_vec       (cap_vec),
    .cap_data      (cap_data),
    .cap_enable    (cap_enable),
    .cap_arm       (cap_arm),
    .cap_fs        (cap_fs),
    .cap_done      (cap_done),
    .release_field (est_done),
    .abort         (abort),
    .rotation      (rotation),
    .write_enable  (capture_write),
    .write_address (capture_address),
    .write_data    (capture_data),
    .write_mask    (capture_mask)
  );

  // FFT
  logic [3:0]         fft_read_enable;
  logic [5:0]         fft_read_address;
  logic [3:0][63:0]   data_read;
  logic [3:0]         fft_write_enable;
  logic [5:0]         fft_write_address;
  logic [63:0]        fft_write_data;
  logic               fft_twiddle_valid;
  logic [8:0]         fft_twiddle_index;
  logic signed [14:0] cosine;
  logic signed [14:0] sine;
  logic               lead_valid;
  logic [8:0]         lead_bin;
  logic               lead_last;
  logic [31:0]        bin_value;

  acq_fft u_fft (
    .clk           (clk),
    .datapath_clk  (datapath_clk),
    .rst           (rst),
    .start         (cap_done),
    .abort         (abort),
    .read_enable   (fft_read_enable),
    .read_address  (fft_read_address),
    .read_data     (data_read),
    .write_enable  (fft_write_enable),
    .write_address (fft_write_address),
    .write_data    (fft_write_data),
    .twiddle_valid (fft_twiddle_valid),
    .twiddle_index (fft_twiddle_index),
    .cosine        (cosine),
    .sine          (sine),
    .lead_valid    (lead_valid),
    .lead_bin      (lead_bin),
    .lead_last     (lead_last),
    .bin_value     (bin_value)
  );

  // data memories, written by capture or by the FFT while busy, under the capture's mask
  logic [3:0]   data_write;
  logic [5:0]   data_write_address;
  logic [255:0] data_write_data;

  always_comb begin
    if (busy) begin
      data_write = fft_write_enable;
      data_write_address = fft_write_address;
      data_write_data = {4{fft_write_data}};
    end
    else begin
      data_write = {4{capture_write}};
      data_write_address = capture_address;
      data_write_data = capture_data;
    end
  end

  acq_regfile_64x64 u_data0 (
    .clk           (clk),
    .read_enable   (fft_read_enable[0]),
    .read_address  (fft_read_address),
    .read_data     (data_read[0]),
    .write_enable  (data_write[0]),
    .write_address (data_write_address),
    .write_data    (data_write_data[63:0]),
    .write_mask    (capture_mask[63:0])
  );

  acq_regfile_64x64 u_data1 (
    .clk           (clk),
    .read_enable   (fft_read_enable[1]),
    .read_address  (fft_read_address),
    .read_data     (data_read[1]),
    .write_enable  (data_write[1]),
    .write_address (data_write_address),
    .write_data    (data_write_data[127:64]),
    .write_mask    (capture_mask[127:64])
  );

  acq_regfile_64x64 u_data2 (
    .clk           (clk),
    .read_enable   (fft_read_enable[2]),
    .read_address  (fft_read_address),
    .read_data     (data_read[2]),
    .write_enable  (data_write[2]),
    .write_address (data_write_address),
    .write_data    (data_write_data[191:128]),
    .write_mask    (capture_mask[191:128])
  );

  acq_regfile_64x64 u_data3 (
    .clk           (clk),
    .read_enable   (fft_read_enable[3]),
    .read_address  (fft_read_address),
    .read_data     (data_read[3]),
    .write_enable  (data_write[3]),
    .write_address (data_write_address),
    .write_data    (data_write_data[255:192]),
    .write_mask    (capture_mask[255:192])
  );

  // per-bin pass
  logic               ramp_valid;
  logic [8:0]         ramp_index;
  logic               reference_enable;
  logic [7:0]         reference_address;
  logic [63:0]        reference_data;
  logic               estimate_write;
  logic [7:0]         estimate_address;
  logic [63:0]        estimate_data;

  acq_perbin u_perbin (
    .clk               (clk),
    .datapath_clk      (datapath_clk),
    .rst               (rst),
    .abort             (abort),
    .rotation          (rotation),
    .lead_valid        (lead_valid),
    .lead_bin          (lead_bin),
    .lead_last         (lead_last),
    .bin_value         (bin_value),
    .twiddle_valid     (ramp_valid),
    .twiddle_index     (ramp_index),
    .cosine            (cosine),
    .sine              (sine),
    .reference_enable  (reference_enable),
    .reference_address (reference_address),
    .reference_data    (reference_data),
    .estimate_write    (estimate_write),
    .estimate_address  (estimate_address),
    .estimate_data     (estimate_data),
    .pass_done         (pass_done)
  );

  // twiddle lookup, FFT stages 0 to 7 and the per-bin ramp never overlap
  logic       twiddle_request;
  logic [8:0] twiddle_index;
  logic       table_enable;
  logic [5:0] table_address;
  logic [27:0] table_data;

  assign twiddle_request = fft_twiddle_valid | ramp_valid;
  assign twiddle_index = fft_twiddle_valid ? fft_twiddle_index : ramp_index;

  acq_twiddle u_twiddle_lookup (
    .clk           (clk),
    .rst           (rst),
    .index_valid   (twiddle_request),
    .index         (twiddle_index),
    .table_enable  (table_enable),
    .table_address (table_address),
    .table_data    (table_data),
    .cosine        (cosine),
    .sine          (sine)
  );

  // an accepted load lands in the cycle after its request, before the engine reads the table
  logic twiddle_load;
  logic reference_load;

  assign twiddle_load = load_write & ~load_select;
  assign reference_load = load_write & load_select;

  acq_ram_64x28 u_twiddle (
    .clk          (clk),
    .enable       (twiddle_load | table_enable),
    .write_enable (twiddle_load),
    .address      (twiddle_load ? load_address[5:0] : table_address),
    .write_data   (load_data[27:0]),
    .read_data    (table_data)
  );

  acq_ram_256x64 u_ref (
    .clk          (clk),
    .enable       (reference_load | reference_enable),
    .write_enable (reference_load),
    .address      (reference_load ? load_address : reference_address),
    .write_data   (load_data),
    .read_data    (reference_data)
  );

  // estimate buffers and read port
  logic [1:0]  buffer_enable;
  logic [1:0]  buffer_write;
  logic [7:0]  buffer_address [2];
  logic [63:0] buffer_write_data;
  logic [63:0] buffer_read_data [2];

  acq_est_port u_est_port (
    .clk               (clk),
    .rst               (rst),
    .idle_port         (idle_port),
    .est_raddr         (est_raddr),
    .est_ren           (est_ren),
    .est_rdata         (est_rdata),
    .est_rvalid        (est_rvalid),
    .est_ready         (est_ready),
    .est_valid         (est_valid),
    .est_front         (est_front),
    .est_done          (est_done),
    .estimate_write    (estimate_write),
    .estimate_address  (estimate_address),
    .estimate_data     (estimate_data),
    .pass_done         (pass_done),
    .buffer_enable     (buffer_enable),
    .buffer_write      (buffer_write),
    .buffer_address    (buffer_address),
    .buffer_write_data (buffer_write_data),
    .buffer_read_data  (buffer_read_data)
  );

  acq_ram_256x64 u_est0 (
    .clk          (clk),
    .enable       (buffer_enable[0]),
    .write_enable (buffer_write[0]),
    .address      (buffer_address[0]),
    .write_data   (buffer_write_data),
    .read_data    (buffer_read_data[0])
  );

  acq_ram_256x64 u_est1 (
    .clk          (clk),
    .enable       (buffer_enable[1]),
    .write_enable (buffer_write[1]),
    .address      (buffer_address[1]),
    .write_data   (buffer_write_data),
    .read_data    (buffer_read_data[1])
  );

endmodule
