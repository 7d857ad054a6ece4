// Registered wrapper on the 512x32 single-port SRAM macro

module ier_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        req_q;
  logic        we_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;
  logic        read_q;
  logic [31:0] dout;

  // Input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q  <= 1'b0;
      read_q <= 1'b0;
    end else begin
      req_q  <= req;
      read_q <= req_q & ~we_q;
    end
  end

  always_ff @(posedge clk) begin
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (req_q),
    .A_WEN       (req_q & we_q),
    .A_REN       (req_q & ~we_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Read data register
  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= dout;
    end
  end

endmodule
