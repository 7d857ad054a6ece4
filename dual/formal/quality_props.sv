// Properties of the quality unit's ENABLE handling and the REPLACED flag, at two lanes

module ier_quality_formal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_shift,
  input  logic        upd_start,
  input  logic [19:0] upd_count,
  input  logic [15:0] upd_chan,
  input  logic [1:0]  upd_lane_en,
  input  logic        hop_ready,
  input  logic        qt_req,
  input  logic        qt_we,
  input  logic [7:0]  qt_addr,
  input  logic        qt_allow
);

  logic        enable_q;
  logic        enable_rise;
  logic [15:0] hop_ch;
  logic        hop_valid;
  logic        hop_taken;
  logic [15:0] hop_taken_set;
  logic        hop_replaced;
  logic        clearing;
  logic        noset;
  logic [7:0]  scan_start;
  logic        qt_ack;
  logic [31:0] qt_rdata;

  // ENABLE edge as the sequencer makes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
    end
  end

  assign enable_rise = cfg_enable & ~enable_q;

  ier_quality #(.LANES(2)) u_quality (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_enable    (cfg_enable),
    .enable_rise   (enable_rise),
    .cfg_shift     (cfg_shift),
    .upd_start     (upd_start),
    .upd_count     (upd_count),
    .upd_chan      (upd_chan),
    .upd_lane_en   (upd_lane_en),
    .hop_ch        (hop_ch),
    .hop_valid     (hop_valid),
    .hop_ready     (hop_ready),
    .hop_taken     (hop_taken),
    .hop_taken_set (hop_taken_set),
    .hop_replaced  (hop_replaced),
    .clearing      (clearing),
    .noset         (noset),
    .scan_start    (scan_start),
    .qt_req        (qt_req),
    .qt_we         (qt_we),
    .qt_addr       (qt_addr),
    .qt_allow      (qt_allow),
    .qt_ack        (qt_ack),
    .qt_rdata      (qt_rdata)
  );

endmodule

module ier_quality_check (
  input logic       clk,
  input logic       rst_n,
  input logic       cfg_enable,
  input logic       enable_rise,
  input logic       offer_state,
  input logic       set_found,
  input logic       offer_load,
  input logic       hop_valid,
  input logic       hop_ready,
  input logic       hop_replaced
);

  // The proof starts in reset, and the reset may come again at any time
  logic started = 1'b0;
  logic past_rst_n;
  logic past_enable;
  logic past_load;
  logic past_valid;
  logic past_ready;
  logic past_replaced;

  always_ff @(posedge clk) begin
    started       <= 1'b1;
    past_rst_n    <= rst_n;
    past_enable   <= cfg_enable;
    past_load     <= offer_load;
    past_valid    <= hop_valid;
    past_ready    <= hop_ready;
    past_replaced <= hop_replaced;
  end

  always_comb begin
    if (!started) begin
      assume_reset: assume (!rst_n);
    end
  end

`ifdef R21
  // The term as the design review states it
  always_comb begin
    if (started && rst_n) begin
      load_needs_enable: assert (!(offer_state && set_found && hop_valid && !hop_ready && !enable_rise)
                                 || cfg_enable);
    end
  end
`else
  // A set is offered with ENABLE low only in the cycle in which ENABLE falls
  always_comb begin
    if (started && rst_n) begin
      offer_follows_enable: assert (!hop_valid || cfg_enable || past_enable);
    end
  end

  // REPLACED rises only after a set loaded over an offered one that was not taken, with ENABLE high
  always_comb begin
    if (started && past_rst_n && rst_n && hop_replaced && !past_replaced) begin
      replaced_on_load: assert (past_load && past_enable && past_valid && !past_ready);
    end
  end

  // A set taken in the cycle that a new one loads is no replacement
  always_comb begin
    if (started && past_rst_n && rst_n && past_load && past_valid && past_ready && !past_replaced) begin
      take_is_not_replacement: assert (!hop_replaced);
    end
  end
`endif

endmodule

bind ier_quality ier_quality_check u_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .cfg_enable   (cfg_enable),
  .enable_rise  (enable_rise),
  .offer_state  (state == OFFER),
  .set_found    (best_valid[LANES-1]),
  .offer_load   (offer_load),
  .hop_valid    (hop_valid),
  .hop_ready    (hop_ready),
  .hop_replaced (hop_replaced)
);
