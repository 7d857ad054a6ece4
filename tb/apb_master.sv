// APB3 master for the testbench
`timescale 1ns / 1ps

module apb_master
  import hakea_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WAIT_LIMIT = 4000;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // Signals are driven and sampled on the falling edge, half a cycle away from the
  // slave's rising edge, so that no simulator can order the two differently.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output apb_status_t status);
    int waits;
    rdata = 'x;
    status = APB_TIMEOUT;
    waits = 0;

    // Setup phase
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;

    // Access phase, ending at the rising edge after pready is seen
    @(negedge pclk or negedge presetn);
    if (presetn !== 1'b1) begin
      status = APB_ABANDONED;
    end else begin
      penable = 1'b1;
      forever begin
        @(negedge pclk or negedge presetn);
        if (presetn !== 1'b1) begin
          status = APB_ABANDONED;
          break;
        end
        if (pready === 1'b1) begin
          rdata = prdata;
          status = (pslverr === 1'b0) ? APB_OK : APB_SLVERR;
          @(negedge pclk);
          break;
        end
        waits++;
        if (waits >= WAIT_LIMIT) break;
      end
    end

    psel = 1'b0;
    penable = 1'b0;
  endtask

endmodule
