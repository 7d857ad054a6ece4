// Register map and APB outcomes shared by the testbench files
`timescale 1ns / 1ps

package hakea_tb_pkg;

  // Register addresses
  localparam logic [11:0] ADDR_CTRL    = 12'h000;
  localparam logic [11:0] ADDR_THRESH  = 12'h004;
  localparam logic [11:0] ADDR_QUALITY = 12'h008;
  localparam logic [11:0] ADDR_HOP     = 12'h00C;
  localparam logic [11:0] ADDR_CHAN    = 12'h010;
  localparam logic [11:0] ADDR_STATUS  = 12'h014;
  localparam logic [11:0] ADDR_DWELLS  = 12'h018;
  localparam logic [11:0] ADDR_SCAN    = 12'h01C;
  localparam logic [11:0] ADDR_ID      = 12'h020;
  localparam logic [11:0] ADDR_TWIDDLE = 12'h400;
  localparam logic [11:0] ADDR_QTABLE  = 12'h800;

  // Reset values
  localparam logic [31:0] RESET_CTRL    = 32'h0000_0F00;
  localparam logic [31:0] RESET_THRESH  = 32'h0000_0018;
  localparam logic [31:0] RESET_QUALITY = 32'h0000_0002;
  localparam logic [31:0] RESET_HOP     = 32'h0000_0040;
  localparam logic [31:0] RESET_CHAN    = 32'h0302_0100;
  localparam logic [31:0] RESET_STATUS  = 32'h0000_0002;
  localparam logic [31:0] ID_VALUE      = 32'h4945_0004;
  localparam logic [31:0] CLEARED_RECORD = 32'h0008_0000;

  // Field masks
  localparam logic [31:0] MASK_CTRL    = 32'h0000_0F01;
  localparam logic [31:0] MASK_THRESH  = 32'h0000_00FF;
  localparam logic [31:0] MASK_QUALITY = 32'h0000_0007;
  localparam logic [31:0] MASK_HOP     = 32'h0000_00FF;
  localparam logic [31:0] MASK_CHAN    = 32'hFFFF_FFFF;
  localparam logic [31:0] RECORD_ALLOW = 32'h0008_0000;

  localparam int STATUS_RUNNING   = 0;
  localparam int STATUS_CLEARING  = 1;
  localparam int STATUS_NOSET     = 2;
  localparam int STATUS_HOP_VALID = 3;

  typedef enum int {
    APB_OK,
    APB_SLVERR,
    APB_ABANDONED,
    APB_TIMEOUT
  } apb_status_t;

endpackage
