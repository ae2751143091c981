`timescale 1ns/1ps
// APB4 requester of the acquisition testbench
module acq_tb_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WAIT_LIMIT = 16;

  int errors;
  int transfers;
  int max_waits;
  real end_time;

  initial begin
    errors = 0;
    transfers = 0;
    max_waits = 0;
    end_time = -1.0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
    pstrb = 4'd0;
    pprot = 3'd0;
  end

  // One transfer, inputs changed 1 ns after the rising edge and outputs taken at the falling edge before
  // the completing edge. A transfer called right as the previous one ends follows it without an idle cycle.
  // A presetn pulse abandons the transfer.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, output logic [31:0] read_data, output logic error,
                          output int waits, output bit abandoned);
    if ($realtime != end_time) begin
      @(posedge pclk);
      #1;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'($urandom);
    pstrb = write ? strobe : 4'b0000;
    pprot = 3'($urandom);
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    abandoned = 0;
    read_data = 32'd0;
    error = 1'b0;
    forever begin
      @(negedge pclk);
      if (presetn !== 1'b1) begin
        abandoned = 1;
        break;
      end
      if (pready === 1'b1)
        break;
      if (pready !== 1'b0) begin
        errors++;
        $error("APB at %0.3f ns: pready unknown at 0x%03h", $realtime, address);
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        errors++;
        $error("APB at %0.3f ns: no pready after %0d cycles at 0x%03h", $realtime, WAIT_LIMIT, address);
        abandoned = 1;
        break;
      end
    end
    if (!abandoned) begin
      read_data = prdata;
      error = pslverr;
      if (pslverr !== 1'b0 && pslverr !== 1'b1) begin
        errors++;
        $error("APB at %0.3f ns: pslverr unknown at 0x%03h", $realtime, address);
      end
      @(posedge pclk);
      #1;
      end_time = $realtime;
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    transfers++;
    if (waits > max_waits)
      max_waits = waits;
  endtask

endmodule
