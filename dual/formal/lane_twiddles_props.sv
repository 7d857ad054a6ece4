// Lane 0 against the copy that survivor 27 drives, both behind one sequencer, from reset with
// every input free

`define S u_seq
`define O u_lane_original
`define M u_lane_mutant

module ier_lane_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cfg_enable,
  input  logic [1:0]  cfg_lane_en,
  input  logic [7:0]  cfg_hop_lead,
  input  logic [15:0] cfg_chan,
  input  logic        smp_tick,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        dwell_strobe,
  input  logic        hop_taken,
  input  logic [15:0] hop_taken_set,
  input  logic        tw_req,
  input  logic        tw_we,
  input  logic [7:0]  tw_addr,
  input  logic [31:0] tw_wdata,
  input  logic        mask_wr,
  input  logic        mask_wr_bank,
  input  logic [8:0]  mask_wr_pos,
  input  logic        mask_wr_bit,
  input  logic        mask_fill_done,
  input  logic        mask_active,
  input  logic [67:0] free_twiddles
);

  import ier_pkg::*;

  lane_ctl_t lane_ctl;
  lane_ctl_t mutant_ctl;
  logic      en_rise;

  ier_seq #(.LANES(2)) `S (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .cfg_enable       (cfg_enable),
    .cfg_lane_en      (cfg_lane_en),
    .cfg_hop_lead     (cfg_hop_lead),
    .cfg_chan         (cfg_chan),
    .smp_tick         (smp_tick),
    .dwell_strobe     (dwell_strobe),
    .hop_sync         (),
    .hop_taken        (hop_taken),
    .hop_taken_set    (hop_taken_set),
    .srv_pwr_valid    (),
    .srv_pwr_pos      (),
    .srv_pwr_second   (),
    .srv_first_start  (),
    .srv_second_start (),
    .srv_second_done  (),
    .srv_bank         (),
    .srv_chan         (),
    .srv_lane_en      (),
    .dwells_started   (),
    .strobes_merged   (),
    .tw_req           (tw_req),
    .tw_we            (tw_we),
    .tw_addr          (tw_addr),
    .tw_wdata         (tw_wdata),
    .tw_ack           (),
    .tw_rdata         (),
    .en_rise          (en_rise),
    .enable_rise      (),
    .lane_ctl         (lane_ctl)
  );

  // Inverse radix-4 pass with no event at tap 6, as seen on the lane control bus. Survivor 27's
  // sequencer gives other twiddle fields only there, which seq_pair proves, so the mutated lane
  // takes any twiddles then.
  logic idle_tap;

  always_ff @(posedge clk) begin
    idle_tap <= `S.inverse && `S.radix4 && !`S.line_valid[6] && `S.line_leg[6] != 2'd0;
  end

  always_comb begin
    mutant_ctl = lane_ctl;
    if (idle_tap) begin
      {mutant_ctl.tw_a_c, mutant_ctl.tw_a_s, mutant_ctl.tw_b_c, mutant_ctl.tw_b_s} = free_twiddles;
    end
  end

  logic [31:0] lane_pwr [2];
  logic        dm_valid [2];
  logic [15:0] dm_i [2];
  logic [15:0] dm_q [2];

  ier_lane `O (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .lane_enable    (cfg_lane_en[0]),
    .smp_tick       (smp_tick),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .lane_ctl       (lane_ctl),
    .en_rise        (en_rise),
    .mask_wr        (mask_wr),
    .mask_wr_bank   (mask_wr_bank),
    .mask_wr_pos    (mask_wr_pos),
    .mask_wr_bit    (mask_wr_bit),
    .mask_fill_done (mask_fill_done),
    .mask_active    (mask_active),
    .lane_pwr       (lane_pwr[0]),
    .dm_valid       (dm_valid[0]),
    .dm_i           (dm_i[0]),
    .dm_q           (dm_q[0])
  );

`ifndef MUTANT_LANE
`define MUTANT_LANE ier_lane
`endif
  `MUTANT_LANE `M (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .lane_enable    (cfg_lane_en[0]),
    .smp_tick       (smp_tick),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .lane_ctl       (mutant_ctl),
    .en_rise        (en_rise),
    .mask_wr        (mask_wr),
    .mask_wr_bank   (mask_wr_bank),
    .mask_wr_pos    (mask_wr_pos),
    .mask_wr_bit    (mask_wr_bit),
    .mask_fill_done (mask_fill_done),
    .mask_active    (mask_active),
    .lane_pwr       (lane_pwr[1]),
    .dm_valid       (dm_valid[1]),
    .dm_i           (dm_i[1]),
    .dm_q           (dm_q[1])
  );

  // The proof starts with two cycles of reset, as the core reset's synchronizer gives, with the
  // register file's reset values on both lanes' enables. It is checked from the end of the reset.
  logic [1:0] age = 2'd0;
  logic       first;
  logic       started;

  always_ff @(posedge clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  assign first   = (age == 2'd0);
  assign started = age[1];

  always_comb begin
    if (!started) begin
      assume_reset: assume (!rst_n && cfg_lane_en == 2'b11);
    end
    assume_function: assume (!test_mode);
  end

  // LANE_EN changes only after ENABLE has been low for four cycles
  logic [1:0] previous_lane_en;
  logic [3:0] enable_history;

  always_ff @(posedge clk) begin
    previous_lane_en <= cfg_lane_en;
    enable_history   <= {enable_history[2:0], cfg_enable};
  end

  always_comb begin
    if (started) begin
      assume_lane_en: assume (cfg_lane_en == previous_lane_en || enable_history == 4'd0
                              || (!rst_n && cfg_lane_en == 2'b11));
    end
  end

  // Four cycles after ENABLE falls, the sequencer and the engine have stopped.
  always_comb begin
    if (started) begin
      quiet_after_enable: assert (enable_history != 4'd0
        || (!`S.busy && `S.line_valid == '0 && !`S.bus_flags[8] && `S.bus_flags[5:0] == '0 && !`O.engine_on));
      stream_needs_enable: assert (`S.enable_q || !`S.stream_pending);
      flags_after_enable: assert (enable_history[1:0] != 2'd0 || `S.bus_flags[5:0] == '0);
      lane_quiet: assert (previous_lane_en[0] || (`O.ctl_flags[5:0] == '0 && !`O.engine_on));
    end
  end

  // Stores: both copies read the same free word from each macro, which the macro rule below
  // makes sound.
  always_comb begin
    assume (`O.u_delay.dout == `M.u_delay.dout);
    assume (`O.u_tstore0.dout == `M.u_tstore0.dout);
    assume (`O.u_tstore1.dout == `M.u_tstore1.dout);
  end

  // Multipliers: any products, the same in both copies for the same operands
`define SAME_PRODUCT(unit, x, y, bits) \
    assume (!(`O.u_fft.unit.x == `M.u_fft.unit.x && `O.u_fft.unit.y == `M.u_fft.unit.y) \
            || `O.u_fft.unit.product[bits] == `M.u_fft.unit.product[bits]);

  always_comb begin
    `SAME_PRODUCT(u_cmul_a, a, c, 31:0)
    `SAME_PRODUCT(u_cmul_a, b, s, 63:32)
    `SAME_PRODUCT(u_cmul_a, b, c, 95:64)
    `SAME_PRODUCT(u_cmul_a, a, s, 127:96)
    `SAME_PRODUCT(u_cmul_b, a, c, 31:0)
    `SAME_PRODUCT(u_cmul_b, b, s, 63:32)
    `SAME_PRODUCT(u_cmul_b, b, c, 95:64)
    `SAME_PRODUCT(u_cmul_b, a, s, 127:96)
  end

  // Registers without a reset start equal in both copies
`define SAME_START(name) assume (`O.name == `M.name);

  always_comb begin
    if (first) begin
      `SAME_START(ctl_q)
      `SAME_START(u_intake.sample_new)
      `SAME_START(u_intake.sample_old)
      `SAME_START(u_intake.stream_store_line)
      `SAME_START(u_intake.delayed_pair)
      `SAME_START(u_intake.read_delayed)
      `SAME_START(u_intake.captured)
      `SAME_START(u_fft.gather)
      `SAME_START(u_fft.partial)
      `SAME_START(u_fft.leg_sum)
      `SAME_START(u_fft.butterfly_out)
      `SAME_START(u_fft.lane_pwr)
      `SAME_START(u_fft.power_odd)
      `SAME_START(u_fft.u_cmul_a.ac)
      `SAME_START(u_fft.u_cmul_a.bs)
      `SAME_START(u_fft.u_cmul_a.bc)
      `SAME_START(u_fft.u_cmul_a.as)
      `SAME_START(u_fft.u_cmul_a.exact_q)
      `SAME_START(u_fft.u_cmul_a.re_full)
      `SAME_START(u_fft.u_cmul_a.im_full)
      `SAME_START(u_fft.u_cmul_a.re)
      `SAME_START(u_fft.u_cmul_a.im)
      `SAME_START(u_fft.u_cmul_b.ac)
      `SAME_START(u_fft.u_cmul_b.bs)
      `SAME_START(u_fft.u_cmul_b.bc)
      `SAME_START(u_fft.u_cmul_b.as)
      `SAME_START(u_fft.u_cmul_b.exact_q)
      `SAME_START(u_fft.u_cmul_b.re_full)
      `SAME_START(u_fft.u_cmul_b.im_full)
      `SAME_START(u_fft.u_cmul_b.re)
      `SAME_START(u_fft.u_cmul_b.im)
      `SAME_START(u_mask.bank)
      `SAME_START(u_mask.out_pair)
      `SAME_START(u_mask.dm_i)
      `SAME_START(u_mask.dm_q)
      `SAME_START(u_delay.we_q)
      `SAME_START(u_delay.addr_q)
      `SAME_START(u_delay.wdata_q)
      `SAME_START(u_delay.rdata)
      `SAME_START(u_tstore0.we_q)
      `SAME_START(u_tstore0.addr_q)
      `SAME_START(u_tstore0.wdata_q)
      `SAME_START(u_tstore0.rdata)
      `SAME_START(u_tstore1.we_q)
      `SAME_START(u_tstore1.addr_q)
      `SAME_START(u_tstore1.wdata_q)
      `SAME_START(u_tstore1.rdata)
    end
  end

  // Every output of the lane in every cycle
  always_comb begin
    if (started) begin
      same_lane_pwr: assert (lane_pwr[0] == lane_pwr[1]);
      same_dm: assert (dm_valid[0] == dm_valid[1] && dm_i[0] == dm_i[1] && dm_q[0] == dm_q[1]);
    end
  end

  // Macro rule: same enable, and with it the same write enable and address, and the same data
  // when writing
`define SAME_PORT(wrapper) \
      assert (`O.wrapper.req_q == `M.wrapper.req_q \
        && (!`O.wrapper.req_q || (`O.wrapper.we_q == `M.wrapper.we_q && `O.wrapper.addr_q == `M.wrapper.addr_q)) \
        && (!(`O.wrapper.req_q && `O.wrapper.we_q) || `O.wrapper.wdata_q == `M.wrapper.wdata_q));

  always_comb begin
    if (started) begin
      same_delay_port: `SAME_PORT(u_delay)
      same_store0_port: `SAME_PORT(u_tstore0)
      same_store1_port: `SAME_PORT(u_tstore1)
    end
  end

  // Registers equal in both copies. The induction needs them, and each is proved too.
`define HELD(label, name) label: assert (`O.name == `M.name);

  function automatic lane_ctl_t without_twiddles(input lane_ctl_t bus);
    without_twiddles        = bus;
    without_twiddles.tw_a_c = '0;
    without_twiddles.tw_a_s = '0;
    without_twiddles.tw_b_c = '0;
    without_twiddles.tw_b_s = '0;
  endfunction

  always_comb begin
    if (started) begin
      held_ctl: assert (without_twiddles(`O.ctl_q) == without_twiddles(`M.ctl_q));
      `HELD(held_ctl_flags, ctl_flags)
      `HELD(held_engine_on, engine_on)
      `HELD(held_samples, u_intake.sample_new)
      `HELD(held_samples_old, u_intake.sample_old)
      `HELD(held_stream_line, u_intake.stream_line)
      `HELD(held_stream_store_line, u_intake.stream_store_line)
      `HELD(held_delayed_pair, u_intake.delayed_pair)
      `HELD(held_partial, u_fft.partial)
      `HELD(held_leg_sum, u_fft.leg_sum)
      `HELD(held_butterfly, u_fft.butterfly_out)
      `HELD(held_lane_pwr, u_fft.lane_pwr)
      `HELD(held_power_odd, u_fft.power_odd)
      `HELD(held_exact_a, u_fft.u_cmul_a.exact_q)
      `HELD(held_exact_b, u_fft.u_cmul_b.exact_q)
      `HELD(held_bank, u_mask.bank)
      `HELD(held_pass_all, u_mask.pass_all)
      `HELD(held_out_pair, u_mask.out_pair)
      `HELD(held_dm_i, u_mask.dm_i)
      `HELD(held_dm_q, u_mask.dm_q)
      `HELD(held_dm_valid, u_mask.dm_valid)
      `HELD(held_store0_read, u_tstore0.read_q)
      `HELD(held_store0_rdata, u_tstore0.rdata)
      `HELD(held_store1_read, u_tstore1.read_q)
      `HELD(held_store1_rdata, u_tstore1.rdata)
      `HELD(held_delay_read, u_delay.read_q)
      `HELD(held_delay_rdata, u_delay.rdata)
      `HELD(held_read_delayed, u_intake.read_delayed)
      `HELD(held_captured, u_intake.captured)
    end
  end

  // Sequencer: the delay line's payload moves with its valid bits, events of a radix-4 group
  // enter in leg order, and power events belong to pass 4.
  logic [21:1] power_tap;

  assign power_tap = `S.line_valid & `S.line_power;

  logic [3:0] group_last;

  assign group_last = (`S.pass == 4'd0) ? 4'd7 : (`S.pass == 4'd5 || `S.pass == 4'd14) ? 4'd5 : 4'd3;

  always_comb begin
    if (started) begin
      job_shape: assert (!`S.busy || (`S.pass <= `S.pass_final
        && (`S.pass_final == 4'd4 || `S.pass_final == 4'd14)
        && (`S.pass_final == 4'd14 || `S.pass <= 4'd4)
        && (!`S.draining || (`S.drain >= 5'd1 && `S.drain <= ((`S.pass == 4'd0) ? 5'd21 : 5'd15)
            && `S.counter == 8'd0 && `S.step == 3'd0))
        && (`S.draining || `S.pass == 4'd4 || `S.pass == 4'd9 || `S.pass == 4'd10
            || (`S.counter <= 8'd63 && 4'(`S.step) <= group_last))
        && (`S.draining || `S.pass != 4'd4 || `S.step <= 3'd3)
        && ((`S.pass != 4'd9 && `S.pass != 4'd10) || `S.step == 3'd0)));
      pending_job: assert (!`S.job_pending || `S.job_survey || `S.job_excise);
      idle_step: assert (`S.busy || !(|`S.line_valid) || `S.step == 3'd0);
      line_clock: assert (!((`S.busy || |`S.line_valid) && `S.phase != 3'd0) || `S.job_clock_on);
      group_entry: assert (!(`S.busy && !`S.draining && `S.radix4 && `S.step >= 3'd1 && `S.step <= 3'd3)
        || (`S.line_valid[1] && `S.line_leg[1] == 2'(`S.step - 3'd1)));
    end
  end

  for (genvar i = 1; i <= 20; i++) begin : u_line
    always_comb begin
      if (started) begin
        group_order: assert (!(`S.line_valid[i] && `S.line_leg[i] != 2'd0)
          || (`S.line_valid[i+1] && `S.line_leg[i+1] == `S.line_leg[i] - 2'd1));
      end
    end
  end

  for (genvar i = 1; i <= 3; i++) begin : u_first_taps
    always_comb begin
      if (started) begin
        power_taps_follow_step: assert (!power_tap[i]
          || (`S.busy && `S.pass == 4'd4 && !`S.draining && `S.step == 3'(i)));
      end
    end
  end

  for (genvar i = 1; i <= 16; i++) begin : u_power_taps
    always_comb begin
      if (started) begin
        power_taps_in_pass: assert (!power_tap[i] || (`S.busy && `S.pass == 4'd4
          && (!`S.draining || 6'(`S.drain) + 6'(i) >= 6'd19)));
      end
    end
  end

  // Idle lane cycles leave payload legs other than 0 only in passes 0, 4, 5 and 14, and only
  // ahead of the drain's own.
  for (genvar i = 1; i <= 15; i++) begin : u_idle_legs
    always_comb begin
      if (started) begin
        idle_legs: assert (!((`S.busy || |`S.line_valid) && !`S.line_valid[i] && `S.line_leg[i] != 2'd0)
          || (`S.busy && (`S.pass == 4'd0 || `S.pass == 4'd4 || `S.pass == 4'd5 || `S.pass == 4'd14)
              && (!`S.draining || 6'(`S.drain) + 6'(i) >= ((`S.pass == 4'd0) ? 6'd22 : 6'd16))));
      end
    end
  end

  // Lane view of the sequencer: its delay line and job state in the cycle whose bus stands in
  // the lane's control register, and the delay line of the last lane cycle that the transform
  // engine took
  typedef struct packed {
    logic [21:1] line;
    logic [21:1] power;
    logic        active;
    logic        busy;
    logic [3:0]  pass;
    logic        draining;
    logic [4:0]  drain;
    logic        idle;
  } view_t;

  view_t       view_bus = '0;
  view_t       view_ctl = '0;
  logic [21:1] line_taken = '0;
  logic [5:0]  apart = '0;
  logic [2:0]  gathered = '0;
  logic        twiddles_apart;

  // The lane view settles within three cycles of a reset or a lane enable change, and the
  // engine stays off meanwhile.
  logic [1:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_lane_en[0] != previous_lane_en[0]) begin
      settle <= 2'd3;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  always_comb begin
    if (started) begin
      settling_quiet: assert (settle == 2'd0 || (!`O.engine_on && !`S.busy && `S.line_valid == '0 && !`S.job_pending
        && (!`S.running || (`S.count <= 25'(2'd3 - settle) && !`S.live)) && !view_bus.busy && view_bus.line == '0));
    end
  end

  always_ff @(posedge clk) begin
    view_bus.line     <= `S.line_valid;
    view_bus.power    <= power_tap;
    view_bus.active   <= `S.busy || |`S.line_valid;
    view_bus.busy     <= `S.busy;
    view_bus.pass     <= `S.pass;
    view_bus.draining <= `S.draining;
    view_bus.drain    <= `S.drain;
    if (cfg_lane_en[0]) begin
      view_ctl <= view_bus;
    end
  end

  assign view_bus.idle = idle_tap;

  assign twiddles_apart = ({`O.ctl_q.tw_a_c, `O.ctl_q.tw_a_s, `O.ctl_q.tw_b_c, `O.ctl_q.tw_b_s}
                           != {`M.ctl_q.tw_a_c, `M.ctl_q.tw_a_s, `M.ctl_q.tw_b_c, `M.ctl_q.tw_b_s})
                          && !`O.ctl_q.power_square;

  always_ff @(posedge clk) begin
    if (`O.engine_on) begin
      apart      <= {apart[4:0], twiddles_apart};
      gathered   <= {gathered[1:0], `O.ctl_q.gather_mult};
      line_taken <= view_ctl.line;
    end
  end

  // Twiddles differ only at an idle tap 6, which within a job is pass 14 with its drain still
  // at 10 or more.
  always_comb begin
    if (first) begin
      assume (`O.ctl_q == `M.ctl_q);
    end
    if (started) begin
      pass_known: assert (`S.pass <= 4'd14);
      disabled_quiet: assert (cfg_lane_en[0] || (view_ctl.line == '0 && !view_ctl.busy));
      view_active: assert (view_bus.active == (view_bus.busy || |view_bus.line)
        && view_ctl.active == (view_ctl.busy || |view_ctl.line));
      ctl_twiddles: assert (!twiddles_apart || view_ctl.idle);
      idle_in_pass_14: assert (!(`S.inverse && `S.radix4 && !`S.line_valid[6] && `S.line_leg[6] != 2'd0
                                 && (`S.busy || |`S.line_valid))
        || (`S.busy && `S.pass == 4'd14 && (!`S.draining || `S.drain >= 5'd10)));
      idle_bus: assert (!(view_bus.idle && view_bus.active)
        || (!view_bus.line[6] && view_bus.busy && view_bus.pass == 4'd14
            && (!view_bus.draining || view_bus.drain >= 5'd10)));
      idle_ctl: assert (!(view_ctl.idle && view_ctl.active)
        || (!view_ctl.line[6] && view_ctl.busy && view_ctl.pass == 4'd14
            && (!view_ctl.draining || view_ctl.drain >= 5'd10)));
      engine_lane: assert (!`O.engine_on || previous_lane_en[0]);
      engine_active: assert (!`O.engine_on || view_ctl.active);
      engine_bus: assert (!`S.bus_flags[8] || view_bus.active);
      inverse_ctl: assert (`O.ctl_q.inverse == (view_ctl.pass >= 4'd10));
      power_valid: assert ((view_bus.power & ~view_bus.line) == '0 && (view_ctl.power & ~view_ctl.line) == '0);
      power_in_pass_bus: assert (!(view_bus.power[14] || view_bus.power[16]) || view_bus.pass == 4'd4);
      power_in_pass_ctl: assert (!(view_ctl.power[14] || view_ctl.power[16]) || view_ctl.pass == 4'd4);
    end
  end

  // Loads of the butterfly, the power register and the stores, at each level of the bus
  always_comb begin
    if (started) begin
      hold_bus: assert (!(`S.bus.hold_load && `S.bus.gather_mult)
        || (`S.bus.radix2 ? `S.line_valid[12] : &`S.line_valid[12:9]));
      hold_bus_q: assert (!(`S.bus_q.hold_load && `S.bus_q.gather_mult)
        || (`S.bus_q.radix2 ? view_bus.line[12] : &view_bus.line[12:9]));
      hold_ctl: assert (!(`O.ctl_q.hold_load && `O.ctl_q.gather_mult)
        || (`O.ctl_q.radix2 ? view_ctl.line[12] : &view_ctl.line[12:9]));
      power_bus_q: assert (!`S.bus_flags[0] || view_bus.power[14] || view_bus.power[16]);
      power_ctl_q: assert (!`O.ctl_flags[0] || view_ctl.power[14] || view_ctl.power[16]);
      write_bus_q: assert (!`S.bus_flags[1] || view_bus.line[15] || view_bus.line[21]);
      write_ctl_q: assert (!`O.ctl_flags[1] || view_ctl.line[15] || view_ctl.line[21]);
    end
  end

  // Products of other twiddles move down the multiplier stages and the gather registers with
  // each lane cycle the engine takes, and never meet a tap that the butterfly loads.
  always_comb begin
    if (started) begin
      stage_1: assert (apart[0] || (`O.u_fft.u_cmul_a.ac == `M.u_fft.u_cmul_a.ac
        && `O.u_fft.u_cmul_a.bs == `M.u_fft.u_cmul_a.bs && `O.u_fft.u_cmul_a.bc == `M.u_fft.u_cmul_a.bc
        && `O.u_fft.u_cmul_a.as == `M.u_fft.u_cmul_a.as && `O.u_fft.u_cmul_b.ac == `M.u_fft.u_cmul_b.ac
        && `O.u_fft.u_cmul_b.bs == `M.u_fft.u_cmul_b.bs && `O.u_fft.u_cmul_b.bc == `M.u_fft.u_cmul_b.bc
        && `O.u_fft.u_cmul_b.as == `M.u_fft.u_cmul_b.as));
      stage_2: assert (apart[1] || (`O.u_fft.u_cmul_a.re_full == `M.u_fft.u_cmul_a.re_full
        && `O.u_fft.u_cmul_a.im_full == `M.u_fft.u_cmul_a.im_full
        && `O.u_fft.u_cmul_b.re_full == `M.u_fft.u_cmul_b.re_full
        && `O.u_fft.u_cmul_b.im_full == `M.u_fft.u_cmul_b.im_full));
      stage_3: assert (apart[2] || (`O.u_fft.u_cmul_a.re == `M.u_fft.u_cmul_a.re
        && `O.u_fft.u_cmul_a.im == `M.u_fft.u_cmul_a.im && `O.u_fft.u_cmul_b.re == `M.u_fft.u_cmul_b.re
        && `O.u_fft.u_cmul_b.im == `M.u_fft.u_cmul_b.im));
      gather_0: assert ((apart[3] && gathered[0]) || `O.u_fft.gather[0] == `M.u_fft.gather[0]);
      gather_1: assert ((apart[4] && gathered[1]) || `O.u_fft.gather[1] == `M.u_fft.gather[1]);
      gather_2: assert ((apart[5] && gathered[2]) || `O.u_fft.gather[2] == `M.u_fft.gather[2]);
      taken_line: assert (settle != 2'd0 || (view_ctl.line[21:2] & ~line_taken[20:1]) == '0);
      apart_idle: assert ((apart & line_taken[11:6]) == '0);
    end
  end

  for (genvar j = 0; j < 6; j++) begin : u_apart
    always_comb begin
      if (started) begin
        apart_in_pass_14: assert (!apart[j] || view_ctl.line[21:j+2] == '0 || settle != 2'd0
          || (view_ctl.busy && view_ctl.pass == 4'd14 && (!view_ctl.draining || 6'(view_ctl.drain) + 6'(j) >= 6'd9)));
      end
    end
  end

endmodule
