// Survey against a copy that carries survivor 15, 17 or 20, from reset with every input free

module ier_survey_miter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic [7:0]         cfg_thresh,
  input  logic               srv_pwr_valid,
  input  logic [8:0]         srv_pwr_pos,
  input  logic               srv_pwr_second,
  input  logic [63:0]        srv_pwr,
  input  logic               srv_second_start,
  input  logic               srv_second_done,
  input  logic               srv_bank,
  input  logic [15:0]        srv_chan,
  input  logic [1:0]         srv_lane_en,
  input  logic [31:0]        macro_data,
  input  ier_pkg::lane_ctl_t ctl,
  input  logic               en_rise,
  input  logic [1:0]         stream_capture,
  input  logic [1:0]         stream_capture_store,
  input  logic [63:0]        t0_rdata [2],
  input  logic [63:0]        t1_rdata [2]
);

  // Original and mutated survey on the same inputs
  logic        mask_wr [2];
  logic        mask_wr_bank [2];
  logic [8:0]  mask_wr_pos [2];
  logic [1:0]  mask_wr_bit [2];
  logic        mask_fill_done [2];
  logic        mask_active [2];
  logic        upd_start [2];
  logic [19:0] upd_count [2];
  logic [15:0] upd_chan [2];
  logic [1:0]  upd_lane_en [2];

  ier_survey #(.LANES(2)) u_original (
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
    .mask_wr          (mask_wr[0]),
    .mask_wr_bank     (mask_wr_bank[0]),
    .mask_wr_pos      (mask_wr_pos[0]),
    .mask_wr_bit      (mask_wr_bit[0]),
    .mask_fill_done   (mask_fill_done[0]),
    .mask_active      (mask_active[0]),
    .upd_start        (upd_start[0]),
    .upd_count        (upd_count[0]),
    .upd_chan         (upd_chan[0]),
    .upd_lane_en      (upd_lane_en[0])
  );

  ier_survey_mutant #(.LANES(2)) u_mutant (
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
    .mask_wr          (mask_wr[1]),
    .mask_wr_bank     (mask_wr_bank[1]),
    .mask_wr_pos      (mask_wr_pos[1]),
    .mask_wr_bit      (mask_wr_bit[1]),
    .mask_fill_done   (mask_fill_done[1]),
    .mask_active      (mask_active[1]),
    .upd_start        (upd_start[1]),
    .upd_count        (upd_count[1]),
    .upd_chan         (upd_chan[1]),
    .upd_lane_en      (upd_lane_en[1])
  );

`ifdef SURVIVOR_15
  // Survivor 15 changes mask_wr_bit outside the mask writes, so the unit takes in the mask
  // units of both lanes, which the survey writes.
  logic [1:0]  lane_clk;
  logic [1:0]  mask_bits [2][2];
  logic        dm_valid [2][2];
  logic [15:0] dm_i [2][2];
  logic [15:0] dm_q [2][2];

  for (genvar k = 0; k < 2; k++) begin : u_lane_clock
    ier_clock_gate u_cg_lane (
      .clk       (clk),
      .enable    (srv_lane_en[k]),
      .test_mode (test_mode),
      .gclk      (lane_clk[k])
    );
  end

  for (genvar c = 0; c < 2; c++) begin : u_copy
    for (genvar k = 0; k < 2; k++) begin : u_lane
      ier_mask u_mask (
        .clk                  (clk),
        .lane_clk             (lane_clk[k]),
        .rst_n                (rst_n),
        .test_mode            (test_mode),
        .lane_enable          (srv_lane_en[k]),
        .ctl                  (ctl),
        .en_rise              (en_rise),
        .mask_wr              (mask_wr[c]),
        .mask_wr_bank         (mask_wr_bank[c]),
        .mask_wr_pos          (mask_wr_pos[c]),
        .mask_wr_bit          (mask_wr_bit[c][k]),
        .mask_fill_done       (mask_fill_done[c]),
        .mask_active          (mask_active[c]),
        .mask_bits            (mask_bits[c][k]),
        .stream_capture       (stream_capture[k]),
        .stream_capture_store (stream_capture_store[k]),
        .t0_rdata             (t0_rdata[k]),
        .t1_rdata             (t1_rdata[k]),
        .dm_valid             (dm_valid[c][k]),
        .dm_i                 (dm_i[c][k]),
        .dm_q                 (dm_q[c][k])
      );
    end
  end
`endif

  // The proof starts in reset. Registers without a reset start equal in both copies, as two
  // chips would from the same power-up state.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume_reset: assume (!rst_n);
      assume (u_original.bin_second == u_mutant.bin_second);
      assume (u_original.bin_pos == u_mutant.bin_pos);
      assume (u_original.bin_power == u_mutant.bin_power);
      assume (u_original.sum_second == u_mutant.sum_second);
      assume (u_original.sum_pos == u_mutant.sum_pos);
      assume (u_original.sum == u_mutant.sum);
      assume (u_original.code_second == u_mutant.code_second);
      assume (u_original.code_pos == u_mutant.code_pos);
      assume (u_original.code == u_mutant.code);
      assume (u_original.count_level == u_mutant.count_level);
      assume (u_original.coarse == u_mutant.coarse);
      assume (u_original.fine == u_mutant.fine);
      assume (u_original.found == u_mutant.found);
      assume (u_original.running == u_mutant.running);
      assume (u_original.bucket == u_mutant.bucket);
      assume (u_original.median == u_mutant.median);
      assume (u_original.thresh == u_mutant.thresh);
      assume (u_original.sweep_pos == u_mutant.sweep_pos);
      assume (u_original.upd_chan == u_mutant.upd_chan);
      assume (u_original.upd_lane_en == u_mutant.upd_lane_en);
      assume (u_original.mask_wr_bank == u_mutant.mask_wr_bank);
      assume (u_original.mask_wr_pos == u_mutant.mask_wr_pos);
      assume (u_original.mask_wr_bit == u_mutant.mask_wr_bit);
      assume (u_original.upd_count == u_mutant.upd_count);
      assume (u_original.u_power.u_power.we_q == u_mutant.u_power.u_power.we_q);
      assume (u_original.u_power.u_power.addr_q == u_mutant.u_power.u_power.addr_q);
      assume (u_original.u_power.u_power.wdata_q == u_mutant.u_power.u_power.wdata_q);
      assume (u_original.u_power.u_power.rdata == u_mutant.u_power.u_power.rdata);
    end
  end

  // Functional mode holds test_mode at 0
  always_comb begin
    assume_function: assume (!test_mode);
  end

  // Every output of the unit in every cycle
  always_comb begin
    if (started) begin
      same_upd_start: assert (upd_start[0] == upd_start[1]);
      same_upd_count: assert (upd_count[0] == upd_count[1]);
      same_upd_chan: assert (upd_chan[0] == upd_chan[1]);
      same_upd_lane_en: assert (upd_lane_en[0] == upd_lane_en[1]);
`ifdef SURVIVOR_15
      same_mask_bits: assert (mask_bits[0] == mask_bits[1]);
      same_dm_valid: assert (dm_valid[0] == dm_valid[1]);
      same_dm_i: assert (dm_i[0] == dm_i[1]);
      same_dm_q: assert (dm_q[0] == dm_q[1]);
`else
      same_mask_wr: assert (mask_wr[0] == mask_wr[1]);
      same_mask_wr_bank: assert (mask_wr_bank[0] == mask_wr_bank[1]);
      same_mask_wr_pos: assert (mask_wr_pos[0] == mask_wr_pos[1]);
      same_mask_wr_bit: assert (mask_wr_bit[0] == mask_wr_bit[1]);
      same_mask_fill_done: assert (mask_fill_done[0] == mask_fill_done[1]);
      same_mask_active: assert (mask_active[0] == mask_active[1]);
`endif
    end
  end

  // Both copies drive the power store alike, so one free word stands for both macros.
  always_comb begin
    if (started) begin
      same_power_port: assert (u_original.u_power.u_power.req_q == u_mutant.u_power.u_power.req_q
        && u_original.u_power.u_power.we_q == u_mutant.u_power.u_power.we_q
        && u_original.u_power.u_power.addr_q == u_mutant.u_power.u_power.addr_q
        && u_original.u_power.u_power.wdata_q == u_mutant.u_power.u_power.wdata_q);
    end
  end

  // Registers equal in both copies, except the ones each mutant changes. The induction needs
  // them, and each is proved too.
  always_comb begin
    if (started) begin
      held_bin: assert (u_original.bin_valid == u_mutant.bin_valid && u_original.bin_second == u_mutant.bin_second
        && u_original.bin_pos == u_mutant.bin_pos && u_original.bin_power == u_mutant.bin_power);
      held_sum_line: assert (u_original.sum_valid == u_mutant.sum_valid && u_original.sum_second == u_mutant.sum_second
        && u_original.sum_pos == u_mutant.sum_pos);
      held_code: assert (u_original.code_fresh == u_mutant.code_fresh && u_original.code_pos == u_mutant.code_pos
        && u_original.code == u_mutant.code && u_original.count_level == u_mutant.count_level
        && u_original.write_due == u_mutant.write_due && u_original.count_due == u_mutant.count_due);
      held_coarse: assert (u_original.coarse == u_mutant.coarse);
      held_search: assert (u_original.state == u_mutant.state && u_original.step == u_mutant.step
        && u_original.hist_on == u_mutant.hist_on && u_original.found == u_mutant.found
        && u_original.running == u_mutant.running && u_original.bucket == u_mutant.bucket
        && u_original.median == u_mutant.median && u_original.thresh == u_mutant.thresh);
      held_sweep: assert (u_original.sweep_valid == u_mutant.sweep_valid && u_original.sweep_pos == u_mutant.sweep_pos);
      held_mask_write: assert (u_original.mask_wr == u_mutant.mask_wr && u_original.mask_wr_pos == u_mutant.mask_wr_pos
        && u_original.mask_wr_bank == u_mutant.mask_wr_bank && u_original.mask_fill_done == u_mutant.mask_fill_done
        && u_original.mask_active == u_mutant.mask_active);
      held_power_read: assert (u_original.u_power.u_power.read_q == u_mutant.u_power.u_power.read_q);
`ifndef SURVIVOR_20
      held_code_second: assert (u_original.code_second == u_mutant.code_second);
`endif
`ifndef SURVIVOR_17
      held_fine: assert (u_original.fine == u_mutant.fine);
`endif
`ifndef SURVIVOR_15
      held_power_data: assert (u_original.u_power.u_power.rdata == u_mutant.u_power.u_power.rdata
        && u_original.sum == u_mutant.sum && u_original.mask_wr_bit == u_mutant.mask_wr_bit);
`endif
    end
  end

  // Job sequence of the survey as it can be reached
  always_comb begin
    if (started) begin
      job_state_known: assert (u_original.state <= 3'd6);
      job_step_range: assert ((u_original.state != 3'd2 || u_original.step <= 10'd31)
        && (u_original.state != 3'd3 || u_original.step <= 10'd514)
        && (u_original.state != 3'd4 || u_original.step <= 10'd7)
        && (u_original.state != 3'd5 || u_original.step <= 10'd515));
      sweep_line: assert (u_original.sweep_valid == {
        u_original.state inside {3'd3, 3'd5} && u_original.step >= 10'd3 && u_original.step <= 10'd514,
        u_original.state inside {3'd3, 3'd5} && u_original.step >= 10'd2 && u_original.step <= 10'd513,
        u_original.state inside {3'd3, 3'd5} && u_original.step >= 10'd1 && u_original.step <= 10'd512});
    end
  end

`ifdef SURVIVOR_15
  // One word of each bank is followed, a free constant, and the mask lookup reads that word.
  // Nothing else reads the banks, so the proof covers every word.
  logic       followed_bank;
  logic [7:0] followed_word;

  free_constant_9 u_followed (
    .value ({followed_bank, followed_word})
  );

  always_comb begin
    assume_lookup: assume (ctl.mask_bank == followed_bank && ctl.mask_word == followed_word);
  end

  for (genvar k = 0; k < 2; k++) begin : u_lane_check
    always_comb begin
      if (!started) begin
        assume (u_copy[0].u_lane[k].u_mask.bank == u_copy[1].u_lane[k].u_mask.bank);
        assume (u_copy[0].u_lane[k].u_mask.out_pair == u_copy[1].u_lane[k].u_mask.out_pair);
        assume (u_copy[0].u_lane[k].u_mask.dm_i == u_copy[1].u_lane[k].u_mask.dm_i);
        assume (u_copy[0].u_lane[k].u_mask.dm_q == u_copy[1].u_lane[k].u_mask.dm_q);
      end else begin
        held_bank: assert (u_copy[0].u_lane[k].u_mask.bank[followed_bank][{followed_word, 1'b0} +: 2]
          == u_copy[1].u_lane[k].u_mask.bank[followed_bank][{followed_word, 1'b0} +: 2]
          && u_copy[0].u_lane[k].u_mask.pass_all == u_copy[1].u_lane[k].u_mask.pass_all
          && u_copy[0].u_lane[k].u_mask.out_pair == u_copy[1].u_lane[k].u_mask.out_pair);
      end
    end
  end

  // The mutated wrapper loads its read data in every cycle. Where the survey takes the word, a
  // read was issued three cycles before, so both wrappers hold the same word then.
  always_comb begin
    if (started) begin
      read_line: assert ((!(u_original.bin_valid[0] && u_original.bin_second[0]) && !u_original.sweep_valid[0]
          || u_original.u_power.u_power.req_q && !u_original.u_power.u_power.we_q)
        && (!(u_original.bin_valid[1] && u_original.bin_second[1]) && !u_original.sweep_valid[1]
          || u_original.u_power.u_power.read_q));
      read_taken_same: assert (!(u_original.bin_valid[2] && u_original.bin_second[2]) && !u_original.sweep_valid[2]
        || u_original.u_power.u_power.rdata == u_mutant.u_power.u_power.rdata);
      sum_taken_same: assert (!u_original.sum_valid || u_original.sum == u_mutant.sum);
      mask_bit_taken_same: assert (!u_original.mask_wr || u_original.mask_wr_bit == u_mutant.mask_wr_bit);
    end
  end
`endif

`ifdef SURVIVOR_17
  // After reset the sequencer starts a second block before it ends one.
  logic second_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_seen <= 1'b0;
    end else if (srv_second_start) begin
      second_seen <= 1'b1;
    end
  end

  always_comb begin
    assume_second_start: assume (!srv_second_done || second_seen);
  end

  // Extra counts fall in MASK with the histogram clock on, and it stays on through the next
  // COARSE, which clears them.
  always_comb begin
    if (started) begin
      fine_apart_until_coarse: assert (u_original.fine == u_mutant.fine
        || (u_original.hist_on && u_original.state inside {3'd5, 3'd6, 3'd0, 3'd1, 3'd2})
        || (u_original.state == 3'd0 && !second_seen));
    end
  end
`endif

`ifdef SURVIVOR_20
  // The sequencer gives bins at least two cycles apart and holds the second-block flag in the
  // cycle before each bin.
  logic previous_valid;
  logic previous_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= srv_pwr_valid;
    end
  end

  always_ff @(posedge clk) begin
    previous_second <= srv_pwr_second;
  end

  always_comb begin
    if (!started) begin
      assume (previous_second == u_original.bin_second[0]);
    end else begin
      assume_bin_spacing: assume (!(srv_pwr_valid && previous_valid));
      assume_second_held: assume (!srv_pwr_valid || srv_pwr_second == previous_second);
    end
  end

  // The mutated code_second loads in the cycles without a sum, so it holds the flag of the cycle
  // before the sum, which is the same flag. Both copies count the same bins.
  always_comb begin
    if (started) begin
      previous_in_line: assert (previous_valid == u_original.bin_valid[0]
        && previous_second == u_original.bin_second[0]);
      bins_apart: assert (!(u_original.bin_valid[0] && u_original.bin_valid[1])
        && !(u_original.bin_valid[1] && u_original.bin_valid[2])
        && !(u_original.bin_valid[2] && u_original.sum_valid)
        && !(u_original.sum_valid && u_original.code_fresh));
      second_held_in_line: assert ((!u_original.bin_valid[0] || u_original.bin_second[0] == u_original.bin_second[1])
        && (!u_original.bin_valid[1] || u_original.bin_second[1] == u_original.bin_second[2])
        && (!u_original.bin_valid[2] || u_original.bin_second[2] == u_original.sum_second)
        && (!u_original.sum_valid || u_original.sum_second == u_mutant.code_second));
      second_taken_same: assert (!u_original.code_fresh || u_original.code_second == u_mutant.code_second);
    end
  end
`endif

endmodule
