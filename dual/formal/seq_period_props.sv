// Jobs started at each period of the sequencer against those of survivor 18

module ier_seq_formal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cfg_enable,
  input  logic [1:0]  cfg_lane_en,
  input  logic [7:0]  cfg_hop_lead,
  input  logic [15:0] cfg_chan,
  input  logic        smp_tick,
  input  logic        dwell_strobe,
  input  logic        hop_taken,
  input  logic [15:0] hop_taken_set,
  input  logic        tw_req,
  input  logic        tw_we,
  input  logic [7:0]  tw_addr,
  input  logic [31:0] tw_wdata
);

  // Original and mutated sequencer on the same inputs
  // Registers without a reset start apart in the two copies, and no compared term reads one.
  ier_seq #(.LANES(2)) u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .cfg_enable    (cfg_enable),
    .cfg_lane_en   (cfg_lane_en),
    .cfg_hop_lead  (cfg_hop_lead),
    .cfg_chan      (cfg_chan),
    .smp_tick      (smp_tick),
    .dwell_strobe  (dwell_strobe),
    .hop_taken     (hop_taken),
    .hop_taken_set (hop_taken_set),
    .tw_req        (tw_req),
    .tw_we         (tw_we),
    .tw_addr       (tw_addr),
    .tw_wdata      (tw_wdata)
  );

  ier_seq_mutant #(.LANES(2)) u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .cfg_enable    (cfg_enable),
    .cfg_lane_en   (cfg_lane_en),
    .cfg_hop_lead  (cfg_hop_lead),
    .cfg_chan      (cfg_chan),
    .smp_tick      (smp_tick),
    .dwell_strobe  (dwell_strobe),
    .hop_taken     (hop_taken),
    .hop_taken_set (hop_taken_set),
    .tw_req        (tw_req),
    .tw_we         (tw_we),
    .tw_addr       (tw_addr),
    .tw_wdata      (tw_wdata)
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

  // period_start is read only by these two terms, so the two copies start the same jobs while
  // they agree.
  always_comb begin
    if (started && rst_n) begin
      same_survey: assert (u_original.survey_due == u_mutant.survey_due);
      same_excision: assert (u_original.excision_due == u_mutant.excision_due);
    end
  end

  // Registers that the two terms read, equal in both copies. The engine does not find these
  // steps of the proof alone within the time-out, so they are stated here and proved as well.
  always_comb begin
    if (started && rst_n) begin
      same_enable: assert (u_original.enable_q == u_mutant.enable_q);
      same_count: assert (u_original.count == u_mutant.count);
      same_live: assert (u_original.live == u_mutant.live);
      same_record_index: assert (u_original.record_index[0] == u_mutant.record_index[0]);
      same_periods: assert (u_original.periods == u_mutant.periods);
      same_strobe: assert (u_original.strobe_q == u_mutant.strobe_q);
      same_strobe_prev: assert (u_original.strobe_prev == u_mutant.strobe_prev);
      same_request_pending: assert (u_original.request_pending == u_mutant.request_pending);
      same_request_block: assert (u_original.request_block == u_mutant.request_block);
      same_request_target: assert (u_original.request_target == u_mutant.request_target);
      same_announced: assert (u_original.announced == u_mutant.announced);
      same_announced_block: assert (u_original.announced_block == u_mutant.announced_block);
      same_dwell_first: assert (u_original.dwell_first == u_mutant.dwell_first);
      same_spaced: assert (u_original.spaced == u_mutant.spaced);
    end
  end

endmodule
