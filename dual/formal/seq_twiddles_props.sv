// Sequencer against the copy that carries survivor 27, from reset with every input free

module ier_seq_twiddles (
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

  import ier_pkg::*;

  logic        hop_sync [2];
  logic        srv_pwr_valid [2];
  logic [8:0]  srv_pwr_pos [2];
  logic        srv_pwr_second [2];
  logic        srv_first_start [2];
  logic        srv_second_start [2];
  logic        srv_second_done [2];
  logic        srv_bank [2];
  logic [15:0] srv_chan [2];
  logic [1:0]  srv_lane_en [2];
  logic [15:0] dwells_started [2];
  logic [15:0] strobes_merged [2];
  logic        tw_ack [2];
  logic [31:0] tw_rdata [2];
  logic        en_rise [2];
  logic        enable_rise [2];
  lane_ctl_t   lane_ctl [2];

  ier_seq #(.LANES(2)) u_original (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .cfg_enable (cfg_enable), .cfg_lane_en (cfg_lane_en),
    .cfg_hop_lead (cfg_hop_lead), .cfg_chan (cfg_chan), .smp_tick (smp_tick), .dwell_strobe (dwell_strobe),
    .hop_sync (hop_sync[0]), .hop_taken (hop_taken), .hop_taken_set (hop_taken_set),
    .srv_pwr_valid (srv_pwr_valid[0]), .srv_pwr_pos (srv_pwr_pos[0]), .srv_pwr_second (srv_pwr_second[0]),
    .srv_first_start (srv_first_start[0]), .srv_second_start (srv_second_start[0]),
    .srv_second_done (srv_second_done[0]), .srv_bank (srv_bank[0]), .srv_chan (srv_chan[0]),
    .srv_lane_en (srv_lane_en[0]), .dwells_started (dwells_started[0]), .strobes_merged (strobes_merged[0]),
    .tw_req (tw_req), .tw_we (tw_we), .tw_addr (tw_addr), .tw_wdata (tw_wdata), .tw_ack (tw_ack[0]),
    .tw_rdata (tw_rdata[0]), .en_rise (en_rise[0]), .enable_rise (enable_rise[0]), .lane_ctl (lane_ctl[0])
  );

  ier_seq_mutant #(.LANES(2)) u_mutant (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .cfg_enable (cfg_enable), .cfg_lane_en (cfg_lane_en),
    .cfg_hop_lead (cfg_hop_lead), .cfg_chan (cfg_chan), .smp_tick (smp_tick), .dwell_strobe (dwell_strobe),
    .hop_sync (hop_sync[1]), .hop_taken (hop_taken), .hop_taken_set (hop_taken_set),
    .srv_pwr_valid (srv_pwr_valid[1]), .srv_pwr_pos (srv_pwr_pos[1]), .srv_pwr_second (srv_pwr_second[1]),
    .srv_first_start (srv_first_start[1]), .srv_second_start (srv_second_start[1]),
    .srv_second_done (srv_second_done[1]), .srv_bank (srv_bank[1]), .srv_chan (srv_chan[1]),
    .srv_lane_en (srv_lane_en[1]), .dwells_started (dwells_started[1]), .strobes_merged (strobes_merged[1]),
    .tw_req (tw_req), .tw_we (tw_we), .tw_addr (tw_addr), .tw_wdata (tw_wdata), .tw_ack (tw_ack[1]),
    .tw_rdata (tw_rdata[1]), .en_rise (en_rise[1]), .enable_rise (enable_rise[1]), .lane_ctl (lane_ctl[1])
  );

  // The proof starts in reset, in functional mode
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume_reset: assume (!rst_n);
    end
    assume_function: assume (!test_mode);
  end

  // Both copies drive the twiddle table alike, which same_table_port below shows, so they read
  // the same free word.
  always_comb begin
    assume (u_original.u_twiddle.dout == u_mutant.u_twiddle.dout);
  end

  always_comb begin
    if (started) begin
      same_table_port: assert (u_original.u_twiddle.req_q == u_mutant.u_twiddle.req_q
        && (!u_original.u_twiddle.req_q || (u_original.u_twiddle.we_q == u_mutant.u_twiddle.we_q
            && u_original.u_twiddle.addr_q == u_mutant.u_twiddle.addr_q))
        && (!(u_original.u_twiddle.req_q && u_original.u_twiddle.we_q)
            || u_original.u_twiddle.wdata_q == u_mutant.u_twiddle.wdata_q));
    end
  end

  // Registers without a reset start equal in both copies
`define SAME_START(name) assume (u_original.name == u_mutant.name);

  always_comb begin
    if (!started) begin
      `SAME_START(taken_set)
      `SAME_START(dwell_chan)
      `SAME_START(announced_chan)
      `SAME_START(srv_chan)
      `SAME_START(fetch_exponent_a)
      `SAME_START(fetch_exponent_b)
      `SAME_START(apb_we)
      `SAME_START(apb_addr)
      `SAME_START(apb_wdata)
      `SAME_START(table_delayed)
      `SAME_START(fetch_slot)
      `SAME_START(fetch_set)
      `SAME_START(fetch_negate)
      `SAME_START(fetch_identity)
      `SAME_START(twiddle)
      `SAME_START(line_word)
      `SAME_START(line_leg)
      `SAME_START(line_set)
      `SAME_START(line_last)
      `SAME_START(line_power)
      `SAME_START(bus_q)
      `SAME_START(u_twiddle.we_q)
      `SAME_START(u_twiddle.addr_q)
      `SAME_START(u_twiddle.wdata_q)
      `SAME_START(u_twiddle.rdata)
    end
  end

  function automatic lane_ctl_t without_twiddles(input lane_ctl_t bus);
    without_twiddles        = bus;
    without_twiddles.tw_a_c = '0;
    without_twiddles.tw_a_s = '0;
    without_twiddles.tw_b_c = '0;
    without_twiddles.tw_b_s = '0;
  endfunction

  // The twiddle fields differ only on the bus of an inverse radix-4 pass whose tap 6 holds no
  // event and a leg other than 0. lane_twiddles takes any twiddles there.
  logic idle_tap;

  always_ff @(posedge clk) begin
    idle_tap <= u_original.inverse && u_original.radix4 && !u_original.line_valid[6]
                && u_original.line_leg[6] != 2'd0;
  end

  always_comb begin
    if (started) begin
      same_outputs: assert (hop_sync[0] == hop_sync[1] && srv_pwr_valid[0] == srv_pwr_valid[1]
        && srv_pwr_pos[0] == srv_pwr_pos[1] && srv_pwr_second[0] == srv_pwr_second[1]
        && srv_first_start[0] == srv_first_start[1] && srv_second_start[0] == srv_second_start[1]
        && srv_second_done[0] == srv_second_done[1] && srv_bank[0] == srv_bank[1] && srv_chan[0] == srv_chan[1]
        && srv_lane_en[0] == srv_lane_en[1] && dwells_started[0] == dwells_started[1]
        && strobes_merged[0] == strobes_merged[1] && tw_ack[0] == tw_ack[1] && tw_rdata[0] == tw_rdata[1]
        && en_rise[0] == en_rise[1] && enable_rise[0] == enable_rise[1]);
      same_lane_ctl: assert (without_twiddles(lane_ctl[0]) == without_twiddles(lane_ctl[1]));
      twiddles_at_idle_tap: assert (lane_ctl[0] == lane_ctl[1] || idle_tap);
    end
  end

  // Registers equal in both copies, the twiddle fields of the bus register aside. The induction
  // needs them, and each is proved too.
`define HELD(label, name) label: assert (u_original.name == u_mutant.name);

  always_comb begin
    if (started) begin
      `HELD(held_enable_q, enable_q)
      `HELD(held_en_rise, en_rise)
      `HELD(held_phase, phase)
      `HELD(held_count, count)
      `HELD(held_live, live)
      `HELD(held_stream_pending, stream_pending)
      `HELD(held_stream_odd, stream_odd)
      `HELD(held_stream_addr, stream_addr)
      `HELD(held_stream_store, stream_store)
      `HELD(held_out_line, out_line)
      `HELD(held_out_odd_line, out_odd_line)
      `HELD(held_strobe_q, strobe_q)
      `HELD(held_strobe_prev, strobe_prev)
      `HELD(held_request_pending, request_pending)
      `HELD(held_request_block, request_block)
      `HELD(held_request_target, request_target)
      `HELD(held_announced, announced)
      `HELD(held_announced_block, announced_block)
      `HELD(held_dwell_first, dwell_first)
      `HELD(held_dwell_parity, dwell_parity)
      `HELD(held_hop_sync, hop_sync)
      `HELD(held_dwells_started, dwells_started)
      `HELD(held_strobes_merged, strobes_merged)
      `HELD(held_spaced, spaced)
      `HELD(held_record_parity, record_parity)
      `HELD(held_record_index, record_index)
      `HELD(held_periods, periods)
      `HELD(held_job_pending, job_pending)
      `HELD(held_job_survey, job_survey)
      `HELD(held_job_second, job_second)
      `HELD(held_job_excise, job_excise)
      `HELD(held_job_parity, job_parity)
      `HELD(held_job_bank, job_bank)
      `HELD(held_srv_first_start, srv_first_start)
      `HELD(held_srv_second_start, srv_second_start)
      `HELD(held_srv_bank, srv_bank)
      `HELD(held_busy, busy)
      `HELD(held_pass, pass)
      `HELD(held_pass_final, pass_final)
      `HELD(held_counter, counter)
      `HELD(held_step, step)
      `HELD(held_draining, draining)
      `HELD(held_drain, drain)
      `HELD(held_tw_set, tw_set)
      `HELD(held_fetching, fetching)
      `HELD(held_fetch_index, fetch_index)
      `HELD(held_apb_pending, apb_pending)
      `HELD(held_apb_line, apb_line)
      `HELD(held_fetch_valid, fetch_valid)
      `HELD(held_line_valid, line_valid)
      `HELD(held_job_clock_on, job_clock_on)
      `HELD(held_bus_flags, bus_flags)
      `HELD(held_shadow_pos_q, shadow_pos_q)
      `HELD(held_shadow_last_q, shadow_last_q)
      `HELD(held_mirror_slot, mirror_slot)
      `HELD(held_mirror_out, mirror_out)
      `HELD(held_mirror_pos, mirror_pos)
      `HELD(held_mirror_last, mirror_last)
      `HELD(held_srv_pwr_valid, srv_pwr_valid)
      `HELD(held_srv_pwr_pos, srv_pwr_pos)
      `HELD(held_power_done, power_done)
      `HELD(held_srv_second_done, srv_second_done)
      `HELD(held_taken_set, taken_set)
      `HELD(held_dwell_chan, dwell_chan)
      `HELD(held_announced_chan, announced_chan)
      `HELD(held_sync_q, sync_q)
      `HELD(held_late_take, late_take)
      `HELD(held_srv_chan, srv_chan)
      `HELD(held_fetch_exponent_a, fetch_exponent_a)
      `HELD(held_fetch_exponent_b, fetch_exponent_b)
      `HELD(held_apb_we, apb_we)
      `HELD(held_apb_addr, apb_addr)
      `HELD(held_apb_wdata, apb_wdata)
      `HELD(held_table_delayed, table_delayed)
      `HELD(held_fetch_slot, fetch_slot)
      `HELD(held_fetch_set, fetch_set)
      `HELD(held_fetch_negate, fetch_negate)
      `HELD(held_fetch_identity, fetch_identity)
      `HELD(held_twiddle, twiddle)
      `HELD(held_line_word, line_word)
      `HELD(held_line_leg, line_leg)
      `HELD(held_line_set, line_set)
      `HELD(held_line_last, line_last)
      `HELD(held_line_power, line_power)
      `HELD(held_u_twiddle_req_q, u_twiddle.req_q)
      `HELD(held_u_twiddle_read_q, u_twiddle.read_q)
      `HELD(held_u_twiddle_we_q, u_twiddle.we_q)
      `HELD(held_u_twiddle_addr_q, u_twiddle.addr_q)
      `HELD(held_u_twiddle_wdata_q, u_twiddle.wdata_q)
      `HELD(held_u_twiddle_rdata, u_twiddle.rdata)
      held_bus: assert (without_twiddles(u_original.bus_q) == without_twiddles(u_mutant.bus_q));
      held_bus_twiddles: assert (u_original.bus_q == u_mutant.bus_q || idle_tap);
    end
  end

endmodule
