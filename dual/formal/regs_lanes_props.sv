// LANE_EN changes only after ENABLE has been low for four core cycles, or to all ones in reset

module ier_regs_lanes (
  input  logic        clk,
  input  logic        pclk_edge,
  input  logic        apb_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic        clearing,
  input  logic        noset,
  input  logic        hop_valid,
  input  logic        hop_replaced,
  input  logic [15:0] dwells_started,
  input  logic [15:0] strobes_merged,
  input  logic [7:0]  scan_start,
  input  logic        tw_ack,
  input  logic [31:0] tw_rdata,
  input  logic        qt_ack,
  input  logic [31:0] qt_rdata
);

  // pclk rises at the end of the core cycles marked by pclk_edge, at least three core cycles
  // apart as 40 MHz against 128 MHz gives.
  logic pclk;

  sg13g2_slgcp_1 u_pclk (
    .CLK  (clk),
    .GATE (pclk_edge),
    .SCE  (1'b0),
    .GCLK (pclk)
  );

  logic       cfg_enable;
  logic [1:0] cfg_lane_en;

  ier_regs #(.LANES(2)) u_regs (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .cfg_enable     (cfg_enable),
    .cfg_lane_en    (cfg_lane_en),
    .cfg_thresh     (),
    .cfg_shift      (),
    .cfg_hop_lead   (),
    .cfg_chan       (),
    .clearing       (clearing),
    .noset          (noset),
    .hop_valid      (hop_valid),
    .hop_replaced   (hop_replaced),
    .dwells_started (dwells_started),
    .strobes_merged (strobes_merged),
    .scan_start     (scan_start),
    .tw_req         (),
    .tw_we          (),
    .tw_addr        (),
    .tw_wdata       (),
    .tw_ack         (tw_ack),
    .tw_rdata       (tw_rdata),
    .qt_req         (),
    .qt_we          (),
    .qt_addr        (),
    .qt_allow       (),
    .qt_ack         (qt_ack),
    .qt_rdata       (qt_rdata)
  );

  // pclk edges at least three core cycles apart
  logic [1:0] since_pclk;

  always_ff @(posedge clk) begin
    if (pclk_edge) begin
      since_pclk <= 2'd0;
    end else if (since_pclk != 2'd3) begin
      since_pclk <= since_pclk + 2'd1;
    end
  end

  // The proof starts with both resets asserted, in functional mode
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume_reset: assume (!rst_n && !apb_rst_n);
    end
    assume_function: assume (!test_mode);
    if (started) begin
      assume_pclk: assume (!pclk_edge || since_pclk >= 2'd2);
    end
  end

  // A change of LANE_EN four cycles after ENABLE last was high, or the reset value in reset
  logic [1:0] previous_lane_en;
  logic [3:0] enable_history;

  always_ff @(posedge clk) begin
    previous_lane_en <= cfg_lane_en;
    enable_history   <= {enable_history[2:0], cfg_enable};
  end

  always_comb begin
    if (started) begin
      lane_en_held: assert (cfg_lane_en == previous_lane_en || enable_history == 4'd0
                            || (!rst_n && cfg_lane_en == 2'b11));
    end
  end

endmodule
