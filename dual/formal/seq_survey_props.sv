// What the survey proofs take from the sequencer, proved on the sequencer

module ier_seq_survey_check (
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

  logic srv_pwr_valid;
  logic srv_pwr_second;
  logic srv_second_start;
  logic srv_second_done;

  ier_seq #(.LANES(2)) u_seq (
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
    .srv_pwr_valid    (srv_pwr_valid),
    .srv_pwr_pos      (),
    .srv_pwr_second   (srv_pwr_second),
    .srv_first_start  (),
    .srv_second_start (srv_second_start),
    .srv_second_done  (srv_second_done),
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
    .en_rise          (),
    .enable_rise      (),
    .lane_ctl         ()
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

  // Survivor 17: after reset a second block is started before one ends
  logic second_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_seen <= 1'b0;
    end else if (srv_second_start) begin
      second_seen <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      second_start_first: assert (!srv_second_done || second_seen);
      second_job_started: assert (!u_seq.job_second || second_seen || srv_second_start);
    end
  end

  // Survivor 20: bins at least two cycles apart. Power events come every fourth lane cycle, so
  // no two power taps of the delay line are closer than four.
  logic        previous_valid;
  logic [21:1] power_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= srv_pwr_valid;
    end
  end

  assign power_tap = u_seq.line_valid & u_seq.line_power;

  always_comb begin
    if (started) begin
      bins_apart: assert (!(srv_pwr_valid && previous_valid));
    end
  end

  for (genvar i = 1; i <= 3; i++) begin : u_first_taps
    always_comb begin
      if (started) begin
        power_taps_follow_step: assert (!power_tap[i]
          || (u_seq.busy && u_seq.pass == 4'd4 && !u_seq.draining && u_seq.step == 3'(i)));
      end
    end
  end

  // A power event stays in the delay line for its pass, whose drain outlasts tap 16 by two.
  for (genvar i = 1; i <= 16; i++) begin : u_power_taps
    always_comb begin
      if (started) begin
        power_taps_in_pass: assert (!power_tap[i] || (u_seq.busy && u_seq.pass == 4'd4
          && (!u_seq.draining || 6'(u_seq.drain) + 6'(i) >= 6'd19)));
      end
    end
  end

  for (genvar i = 1; i <= 18; i++) begin : u_taps
    always_comb begin
      if (started) begin
        power_taps_apart: assert (!(power_tap[i] && (power_tap[i+1] || power_tap[i+2] || power_tap[i+3])));
      end
    end
  end

  // Survivor 20: the second-block flag holds around each bin. Samples come at least 15 cycles
  // apart, so a period of 512 samples lasts at least 7,665 cycles, while a job needs at most
  // 5,351 lane cycles, about 6,120 cycles. We count the least number of cycles until the next
  // period can start and the lane cycles that the running job still needs, and show that the
  // job always ends first.
  logic [3:0] since_tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_tick <= 4'd15;
    end else if (smp_tick) begin
      since_tick <= 4'd0;
    end else if (since_tick != 4'd15) begin
      since_tick <= since_tick + 4'd1;
    end
  end

  always_comb begin
    if (started) begin
      assume_sample_spacing: assume (!smp_tick || since_tick >= 4'd14);
    end
  end

  // Samples still to come up to the one that starts the next period, and their cycles
  logic [9:0]  samples_to_period;
  logic [15:0] cycles_to_period;

  always_comb begin
    if (u_seq.count == 25'd0 && !u_seq.live) begin
      samples_to_period = 10'd513;
    end else if (u_seq.position == 9'd0) begin
      samples_to_period = 10'd1;
    end else begin
      samples_to_period = 10'd513 - 10'(u_seq.position);
    end
    cycles_to_period = 16'(since_tick >= 4'd14 ? 4'd0 : 4'd14 - since_tick)
                       + 16'd15 * 16'(samples_to_period - 10'd1);
  end

  // Lane cycles of each pass with its drain, and those the job still needs
  function automatic logic [15:0] pass_cycles(input logic [3:0] pass);
    case (pass)
      4'd0:        pass_cycles = 16'd533;
      4'd4:        pass_cycles = 16'd1039;
      4'd5, 4'd14: pass_cycles = 16'd399;
      default:     pass_cycles = 16'd271;
    endcase
  endfunction

  logic [3:0]  group_last;
  logic [15:0] pass_left;
  logic [15:0] later_passes;
  logic [15:0] job_left;

  assign group_last = (u_seq.pass == 4'd0) ? 4'd7 : (u_seq.pass == 4'd5 || u_seq.pass == 4'd14) ? 4'd5 : 4'd3;

  always_comb begin
    if (u_seq.draining) begin
      pass_left = 16'(u_seq.drain);
    end else if (u_seq.pass == 4'd4) begin
      pass_left = 16'd4 * 16'(8'd255 - u_seq.counter) + 16'(3'd3 - u_seq.step) + 16'd16;
    end else if (u_seq.pass == 4'd9 || u_seq.pass == 4'd10) begin
      pass_left = 16'(8'd255 - u_seq.counter) + 16'd16;
    end else begin
      pass_left = 16'(group_last + 4'd1) * 16'(6'd63 - u_seq.counter[5:0]) + 16'(group_last - 4'(u_seq.step))
                  + ((u_seq.pass == 4'd0) ? 16'd22 : 16'd16);
    end
    later_passes = 16'd0;
    for (int p = 1; p <= 14; p++) begin
      if (4'(p) > u_seq.pass && 4'(p) <= u_seq.pass_final) begin
        later_passes = later_passes + pass_cycles(4'(p));
      end
    end
    job_left = pass_left + later_passes;
  end

  // A slot takes a cycle and moves the job by no lane cycle, so seven cycles in eight move it.
  // The weight of each phase keeps the bound below inductive across the slot.
  logic [15:0] phase_weight;

  assign phase_weight = (u_seq.phase == 3'd0) ? 16'd7 : 16'(u_seq.phase - 3'd1);

  logic previous_second;

  always_ff @(posedge clk) begin
    previous_second <= srv_pwr_second;
  end

  always_comb begin
    if (started) begin
      job_shape: assert (!u_seq.busy || (u_seq.pass <= u_seq.pass_final
        && (u_seq.pass_final == 4'd4 || u_seq.pass_final == 4'd14)
        && (u_seq.pass_final == 4'd14 || u_seq.pass <= 4'd4)
        && (!u_seq.draining || (u_seq.drain >= 5'd1 && u_seq.drain <= ((u_seq.pass == 4'd0) ? 5'd21 : 5'd15)
            && u_seq.counter == 8'd0 && u_seq.step == 3'd0))
        && (u_seq.draining || u_seq.pass == 4'd4 || u_seq.pass == 4'd9 || u_seq.pass == 4'd10
            || (u_seq.counter <= 8'd63 && 4'(u_seq.step) <= group_last))
        && (u_seq.draining || u_seq.pass != 4'd4 || u_seq.step <= 3'd3)));
      job_ends_before_period: assert (!u_seq.busy
        || 17'd7 * 17'(cycles_to_period) >= 17'd8 * 17'(job_left) + 17'(phase_weight) + 17'd64);
      job_waits_briefly: assert (!u_seq.job_pending || (!u_seq.busy
        && 17'd7 * 17'(cycles_to_period) >= 17'd8 * 17'(u_seq.job_survey ? (u_seq.job_excise ? 16'd5351 : 16'd2385)
                                                                         : 16'd2966) + 17'd96));
      bins_before_period: assert ((!u_seq.bus_flags[0] || cycles_to_period >= 16'd8)
        && (!u_seq.mirror_out || cycles_to_period >= 16'd7)
        && (!srv_pwr_valid || cycles_to_period >= 16'd6));
      second_held: assert (!srv_pwr_valid || srv_pwr_second == previous_second);
    end
  end

endmodule
