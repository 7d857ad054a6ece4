// Power store read data as the survey takes it, against the wrapper of survivor 15

module ier_survey_formal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [7:0]  cfg_thresh,
  input  logic        srv_pwr_valid,
  input  logic [8:0]  srv_pwr_pos,
  input  logic        srv_pwr_second,
  input  logic [63:0] srv_pwr,
  input  logic        srv_second_start,
  input  logic        srv_second_done,
  input  logic        srv_bank,
  input  logic [15:0] srv_chan,
  input  logic [1:0]  srv_lane_en,
  input  logic [31:0] macro_data
);

  logic        mask_wr;
  logic        mask_wr_bank;
  logic [8:0]  mask_wr_pos;
  logic [1:0]  mask_wr_bit;
  logic        mask_fill_done;
  logic        mask_active;
  logic        upd_start;
  logic [19:0] upd_count;
  logic [15:0] upd_chan;
  logic [1:0]  upd_lane_en;

  ier_survey #(.LANES(2)) u_survey (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .cfg_thresh       (cfg_thresh),
    .srv_pwr_valid    (srv_pwr_valid),
    .srv_pwr_pos      (srv_pwr_pos),
    .srv_pwr_second   (srv_pwr_second),
    .srv_pwr          (srv_pwr),
    .srv_second_start (srv_second_start),
    .srv_second_done  (srv_second_done),
    .srv_bank         (srv_bank),
    .srv_chan         (srv_chan),
    .srv_lane_en      (srv_lane_en),
    .mask_wr          (mask_wr),
    .mask_wr_bank     (mask_wr_bank),
    .mask_wr_pos      (mask_wr_pos),
    .mask_wr_bit      (mask_wr_bit),
    .mask_fill_done   (mask_fill_done),
    .mask_active      (mask_active),
    .upd_start        (upd_start),
    .upd_count        (upd_count),
    .upd_chan         (upd_chan),
    .upd_lane_en      (upd_lane_en)
  );

endmodule

module ier_survey_read_check (
  input logic        clk,
  input logic        rst_n,
  input logic        power_req,
  input logic        power_we,
  input logic [8:0]  power_addr,
  input logic [31:0] power_wdata,
  input logic [31:0] power_rdata,
  input logic [2:0]  bin_valid,
  input logic [2:0]  bin_second,
  input logic [2:0]  sweep_valid
);

  // Mutated wrapper on the same requests and the same macro word
  logic [31:0] mutant_rdata;

  ier_sram_512x32_mutant u_mutant (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (power_req),
    .we    (power_we),
    .addr  (power_addr),
    .wdata (power_wdata),
    .rdata (mutant_rdata)
  );

  // The proof starts in reset, and the reset may come again at any time
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume_reset: assume (!rst_n);
    end
  end

  // These are the only cycles in which the survey takes the read data. The average takes it with
  // the second block's bin, and the median and mask sweeps take it through sweep_level. The mask
  // bit output loads in every cycle, but the mask reads it only with mask_wr, after a sweep cycle.
  always_comb begin
    if (started && rst_n) begin
      average_takes_same_word: assert (!(bin_valid[2] && bin_second[2]) || power_rdata == mutant_rdata);
      sweep_takes_same_word: assert (!sweep_valid[2] || power_rdata == mutant_rdata);
    end
  end

endmodule

bind ier_survey ier_survey_read_check u_read_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .power_req   (power_req),
  .power_we    (power_we),
  .power_addr  (power_addr),
  .power_wdata (power_wdata),
  .power_rdata (power_rdata),
  .bin_valid   (bin_valid),
  .bin_second  (bin_second),
  .sweep_valid (sweep_valid)
);
