module acq_top
  import acq_pkg::*;
(
  // clocks, south
  input  logic                   clk_w,
  input  logic                   clk_n,
  input  logic                   scan_clk,

  // samples from the deserializer, south
  input  logic [127:0]           smp_data,
  input  logic                   smp_valid,

  // acquisition report, south
  output logic [47:0]            rpt_data,
  output logic                   rpt_valid,

  // estimate read port, south
  input  logic [8:0]             est_raddr,
  input  logic                   est_ren,
  output logic [31:0]            est_rdata,
  output logic                   est_rvalid,
  output logic                   est_ready,

  // APB4, west
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [11:0]            paddr,
  input  logic [31:0]            pwdata,
  input  logic [3:0]             pstrb,
  input  logic [2:0]             pprot,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,

  // control, west
  input  logic                   acq_rst_n,
  input  logic                   rate_sel,

  // test, west
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [TOP_CHAINS-1:0]  scan_in,
  output logic [TOP_CHAINS-1:0]  scan_out
);

endmodule
