`timescale 1ns/1ps
// Scan shift harness: a random pattern through every chain of the placed lane or top
module sims_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 18;
`else
  localparam int CHAINS = 2;
`endif
  localparam int PATTERN = 96;
  localparam real PERIOD = 10.0;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift mode; the functional clocks stand still
`ifdef SCAN_TOP
  acq_top dut (
    .clk_w      (1'b0),
    .clk_n      (1'b0),
    .scan_clk   (scan_clk),
    .smp_data   (128'h0),
    .smp_valid  (1'b0),
    .rpt_data   (),
    .rpt_valid  (),
    .est_raddr  (9'h0),
    .est_ren    (1'b0),
    .est_rdata  (),
    .est_rvalid (),
    .est_ready  (),
    .pclk       (1'b0),
    .presetn    (1'b1),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (12'h0),
    .pwdata     (32'h0),
    .pstrb      (4'h0),
    .pprot      (3'h0),
    .prdata     (),
    .pready     (),
    .pslverr    (),
    .acq_rst_n  (1'b1),
    .rate_sel   (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  acq_lane dut (
    .clk_w         (1'b0),
    .clk_n         (1'b0),
    .scan_clk      (scan_clk),
    .rate_sel      (1'b0),
    .test_mode     (1'b1),
    .acq_rst_n     (1'b1),
    .smp_data      (128'h0),
    .smp_valid     (1'b0),
    .ctl_clear     (1'b0),
    .ctl_block_end (1'b0),
    .ctl_word128   (1'b0),
    .pk_valid      (),
    .pk_metric     (),
    .pk_offset     (),
    .pk_ca_i       (),
    .pk_ca_q       (),
    .pk_cb_i       (),
    .pk_cb_q       (),
    .pk_lag_i      (),
    .pk_lag_q      (),
    .clk_sel_w     (),
    .clk_sel_n     (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // chains as traced in the netlist: port, length, inversion parity
  int length [CHAINS];
  bit parity [CHAINS];
  bit traced [CHAINS];
  bit pattern [CHAINS][$];

  initial begin
    string path;
    string port;
    int handle;
    int flops;
    int odd;
    int index;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot read %s", path);
    while ($fscanf(handle, "scan_out[%d] %d %d\n", index, flops, odd) == 3) begin
      length[index] = flops;
      parity[index] = odd[0];
      traced[index] = 1'b1;
    end
    $fclose(handle);
  end

  // one bit a cycle into each chain, changed on the falling edge and sampled out before the rising one
  int edges = 0;
  int faults [CHAINS];
  int early [CHAINS];
  int checked [CHAINS];

  initial begin
    automatic int longest = 0;
    automatic int failures = 0;

    foreach (length[chain]) if (length[chain] > longest) longest = length[chain];
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit value = 1'($urandom_range(1));
        automatic int position;

        // scan_out shows what the last flop took at the latest edge; bit k reaches it at edge k + length
        position = edges - length[chain];
        if (edges > 0 && position < 0 && scan_out[chain] !== 1'bx) early[chain]++;
        if (position >= 0 && position < pattern[chain].size()) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][position] ^ parity[chain])) begin
            if (faults[chain] < 3) begin
              $display("FAIL chain %0d: after %0d edges scan_out is %b, expected %b", chain, edges, scan_out[chain],
                       pattern[chain][position] ^ parity[chain]);
            end
            faults[chain]++;
          end
        end
        scan_in[chain] = value;
        pattern[chain].push_back(value);
      end
      #(PERIOD / 4.0);
      scan_clk = 1'b1;
      edges++;
      #(PERIOD / 2.0);
      scan_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!traced[chain]) begin
        $display("FAIL chain %0d: not in the traced list", chain);
        failures++;
      end
      else if (faults[chain] == 0 && early[chain] == 0 && checked[chain] >= PATTERN - 1) begin
        $display("PASS chain %0d: pattern out after exactly %0d shifts, %s, %0d bits compared", chain, length[chain],
                 parity[chain] ? "inverted" : "true", checked[chain]);
      end
      else begin
        $display("FAIL chain %0d: %0d wrong bits of %0d, %0d known bits before %0d shifts", chain, faults[chain],
                 checked[chain], early[chain], length[chain]);
        failures++;
      end
    end
    $display("sims scan: %0d failed checks", failures);
    if (failures != 0) $error("scan simulation failed");
    $finish;
  end

endmodule
