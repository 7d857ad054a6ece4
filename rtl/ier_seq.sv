// Sequencer: sample count, dwells, job schedule, twiddle table and the lane control bus.
//
// A free-running 3-bit phase makes every eighth lane cycle a stream slot, in which only the
// stream touches the delay buffers and T[q] low. The jobs run in a logical time that stands still
// in the slots, so their reads, and the writes that follow them by 15 logical cycles, never meet
// the stream. We generate all job timing here, through one delay line of read events, and
// broadcast it to the lanes, which hold no schedule of their own.

module ier_seq #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 cfg_enable,
  input  logic [LANES-1:0]     cfg_lane_en,
  input  logic [7:0]           cfg_hop_lead,
  input  logic [8*LANES-1:0]   cfg_chan,

  input  logic                 smp_tick,

  input  logic                 dwell_strobe,
  output logic                 hop_sync,

  input  logic                 hop_taken,
  input  logic [8*LANES-1:0]   hop_taken_set,

  output logic                 srv_pwr_valid,
  output logic [8:0]           srv_pwr_pos,
  output logic                 srv_pwr_second,
  output logic                 srv_first_start,
  output logic                 srv_second_start,
  output logic                 srv_second_done,
  output logic                 srv_bank,
  output logic [8*LANES-1:0]   srv_chan,
  output logic [LANES-1:0]     srv_lane_en,

  output logic [15:0]          dwells_started,
  output logic [15:0]          strobes_merged,

  input  logic                 tw_req,
  input  logic                 tw_we,
  input  logic [7:0]           tw_addr,
  input  logic [31:0]          tw_wdata,
  output logic                 tw_ack,
  output logic [31:0]          tw_rdata,

  output logic                 en_rise,

  output ier_pkg::lane_ctl_t   lane_ctl
);

  import ier_pkg::*;

  // Delay line taps in logical cycles after a read event is issued
  localparam int TAP_READ      = 2;
  localparam int TAP_CAPTURE   = 5;
  localparam int TAP_HOLD_F4   = 6;
  localparam int TAP_HOLD_F2   = 9;
  localparam int TAP_LEG_F     = 10;
  localparam int TAP_TW_F      = 12;
  localparam int TAP_TW_I      = 6;
  localparam int TAP_HOLD_I4   = 9;
  localparam int TAP_HOLD_I2   = 12;
  localparam int TAP_LEG_I     = 13;
  localparam int TAP_WRITE     = 15;
  localparam int TAP_WINDOW    = 6;
  localparam int TAP_HOLD_W    = 9;
  localparam int TAP_LEG_W     = 16;
  localparam int TAP_TW_W      = 18;
  localparam int TAP_WRITE_W   = 21;
  localparam int TAP_SQUARE    = 12;
  localparam int TAP_POWER_LO  = 14;
  localparam int TAP_POWER_HI  = 16;
  localparam int TAP_LAST      = 21;

  // Idle logical cycles after the last read event of a pass, until its last tap has passed
  localparam logic [4:0] DRAIN   = 5'd15;
  localparam logic [4:0] DRAIN_W = 5'd21;

  // Passes of a period
  localparam logic [3:0] PASS_S1 = 4'd0;
  localparam logic [3:0] PASS_S5 = 4'd4;
  localparam logic [3:0] PASS_F1 = 4'd5;
  localparam logic [3:0] PASS_I5 = 4'd14;

  // Enable edge
  logic enable_q;
  logic rise;
  logic running;

  assign rise    = cfg_enable & ~enable_q;
  assign running = cfg_enable & enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      en_rise  <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
      en_rise  <= rise;
    end
  end

  assign srv_lane_en = cfg_lane_en;

  // Slot phase of the lane cycle two cycles ahead
  logic [2:0] phase;
  logic       advance;
  logic       late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  assign advance = (phase != 3'd0);
  assign late    = (phase != 3'd0) && (phase < 3'd4);

  // Sample count
  logic        tick;
  logic [24:0] count;
  logic [15:0] block;
  logic [8:0]  position;
  logic        live;

  assign tick     = smp_tick & running;
  assign block    = count[24:9];
  assign position = count[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      live  <= 1'b0;
    end else if (rise) begin
      count <= '0;
      live  <= 1'b0;
    end else if (tick) begin
      count <= count + 25'd1;
      if (count[11]) begin
        live <= 1'b1;
      end
    end
  end

  // Stream request, served in the next slot
  logic       stream_pending;
  logic       stream_odd;
  logic [8:0] stream_addr;
  logic       stream_store;
  logic       stream_serve;

  assign stream_serve = stream_pending && (phase == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_pending <= 1'b0;
      stream_odd     <= 1'b0;
      stream_addr    <= '0;
      stream_store   <= 1'b0;
    end else if (!running) begin
      stream_pending <= 1'b0;
    end else if (tick) begin
      stream_pending <= 1'b1;
      stream_odd     <= count[0];
      stream_addr    <= count[9:1];
      stream_store   <= count[9];
    end else if (stream_serve) begin
      stream_pending <= 1'b0;
    end
  end

  // Output strobe 12 cycles after the tick, which covers the longest wait for a slot and the read
  logic [11:0] out_line;
  logic [11:0] out_odd_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_line     <= '0;
      out_odd_line <= '0;
    end else begin
      out_line     <= {out_line[10:0], tick & (live | count[11])};
      out_odd_line <= {out_odd_line[10:0], count[0]};
    end
  end

  // Dwell strobe edge
  logic strobe_q;
  logic strobe_prev;
  logic strobe_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q    <= 1'b0;
      strobe_prev <= 1'b0;
    end else begin
      strobe_q    <= dwell_strobe;
      strobe_prev <= strobe_q;
    end
  end

  assign strobe_rise = strobe_q & ~strobe_prev & running;

  // Dwell state
  logic               request_pending;
  logic [15:0]        request_block;
  logic [24:0]        request_target;
  logic               announced;
  logic [15:0]        announced_block;
  logic [8*LANES-1:0] announced_chan;
  logic [15:0]        dwell_first;
  logic               dwell_parity;
  logic [8*LANES-1:0] dwell_chan;
  logic [8*LANES-1:0] taken_set;

  // Boundary of a new request
  logic [9:0]  lead_sum;
  logic [15:0] earliest_block;
  logic [15:0] spaced_block;
  logic [15:0] new_block;
  logic [24:0] new_target;
  logic        take_new;
  logic        spaced;

  assign lead_sum       = {1'b0, position} + {2'b00, cfg_hop_lead};
  assign earliest_block = block + ((lead_sum == 10'd0) ? 16'd0 : (lead_sum <= 10'd512) ? 16'd1 : 16'd2);
  assign spaced_block   = dwell_first + 16'd2;
  assign new_block      = (!spaced && $signed(earliest_block - spaced_block) < 0) ? spaced_block : earliest_block;
  assign new_target     = {new_block, 9'd0} - {17'd0, cfg_hop_lead};
  assign take_new       = strobe_rise & ~request_pending;

  // Hop sync decision and dwell start
  logic        sync_now;
  logic [15:0] sync_block;
  logic        start_now;
  logic        first_sample;
  logic        block_start;

  assign sync_now     = tick && ((request_pending && count == request_target) ||
                                 (take_new && count == new_target));
  assign sync_block   = request_pending ? request_block : new_block;
  assign block_start  = tick && (position == 9'd0);
  // The count wraps after 2^25 samples; only its first zero after enable starts dwell 0.
  assign first_sample = tick && (count == 25'd0) && !live;
  assign start_now    = block_start &&
                        ((announced && block == announced_block) || (sync_now && block == sync_block));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_block   <= '0;
      request_target  <= '0;
      announced       <= 1'b0;
      announced_block <= '0;
      dwell_first     <= '0;
      dwell_parity    <= 1'b0;
      hop_sync        <= 1'b0;
      dwells_started  <= '0;
      strobes_merged  <= '0;
    end else if (rise) begin
      request_pending <= 1'b0;
      announced       <= 1'b0;
      dwell_first     <= '0;
      dwell_parity    <= 1'b0;
      hop_sync        <= 1'b0;
      dwells_started  <= '0;
      strobes_merged  <= '0;
    end else begin
      hop_sync <= sync_now;

      if (strobe_rise && request_pending) begin
        strobes_merged <= strobes_merged + 16'd1;
      end

      if (sync_now) begin
        request_pending <= 1'b0;
        announced       <= 1'b1;
        announced_block <= sync_block;
        dwell_first     <= sync_block;
      end else if (take_new) begin
        request_pending <= 1'b1;
        request_block   <= new_block;
        request_target  <= new_target;
      end

      if (start_now) begin
        announced    <= 1'b0;
        dwell_parity <= ~dwell_parity;
      end

      if (start_now || first_sample) begin
        dwells_started <= dwells_started + 16'd1;
      end
    end
  end

  // Spacing met once the dwell has run two blocks. From then on the rule holds for good, and
  // block numbers that a long pause has taken half the count apart are never compared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spaced <= 1'b0;
    end else if (rise || sync_now) begin
      spaced <= 1'b0;
    end else if (block_start && block == spaced_block) begin
      spaced <= 1'b1;
    end
  end

  // Channel sets
  always_ff @(posedge clk) begin
    if (rise) begin
      taken_set  <= cfg_chan;
      dwell_chan <= cfg_chan;
    end else begin
      if (hop_taken) begin
        taken_set <= hop_taken_set;
      end
      if (sync_now) begin
        announced_chan <= hop_taken ? hop_taken_set : taken_set;
      end
      if (start_now) begin
        dwell_chan <= (sync_now && !announced) ? (hop_taken ? hop_taken_set : taken_set) : announced_chan;
      end
    end
  end

  // Block records: dwell parity and block index within its dwell
  logic [2:0] record_parity;
  logic [1:0] record_index [4];
  logic [1:0] new_index;
  logic       new_parity;
  logic [1:0] periods;

  assign new_index  = (start_now || first_sample) ? 2'd0 :
                      (record_index[0] == 2'd2) ? 2'd2 : record_index[0] + 2'd1;
  assign new_parity = start_now ? ~dwell_parity : dwell_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_parity <= '0;
      for (int i = 0; i < 4; i++) begin
        record_index[i] <= 2'd2;
      end
      periods <= '0;
    end else if (rise) begin
      for (int i = 0; i < 4; i++) begin
        record_index[i] <= 2'd2;
      end
      periods <= '0;
    end else if (block_start) begin
      record_parity <= {record_parity[1:0], new_parity};
      for (int i = 1; i < 4; i++) begin
        record_index[i] <= record_index[i-1];
      end
      record_index[0] <= new_index;
      if (!first_sample && periods != 2'd3) begin
        periods <= periods + 2'd1;
      end
    end
  end

  // Period start: jobs of the period
  logic period_start;
  logic survey_due;
  logic excision_due;

  assign period_start = block_start && !first_sample;
  assign survey_due   = period_start && (record_index[0] != 2'd2);
  assign excision_due = period_start && (periods >= 2'd2);

  logic job_pending;
  logic job_start;
  logic job_survey;
  logic job_second;
  logic job_excise;
  logic job_parity;
  logic job_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_pending      <= 1'b0;
      job_survey       <= 1'b0;
      job_second       <= 1'b0;
      job_excise       <= 1'b0;
      job_parity       <= 1'b0;
      job_bank         <= 1'b0;
      srv_first_start  <= 1'b0;
      srv_second_start <= 1'b0;
      srv_bank         <= 1'b0;
    end else begin
      srv_first_start  <= survey_due && (record_index[0] == 2'd0);
      srv_second_start <= survey_due && (record_index[0] == 2'd1);
      if (!running) begin
        job_pending <= 1'b0;
      end else if (survey_due || excision_due) begin
        job_pending <= 1'b1;
        job_survey  <= survey_due;
        job_second  <= record_index[0] == 2'd1;
        job_excise  <= excision_due;
        job_parity  <= count[9];
        job_bank    <= record_parity[2];
        if (survey_due && record_index[0] == 2'd0) begin
          srv_bank <= record_parity[0];
        end
      end else if (job_start) begin
        job_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (survey_due && record_index[0] == 2'd0) begin
      srv_chan <= dwell_chan;
    end
  end

  assign srv_pwr_second = job_second;

  // Job state, in logical time
  logic       busy;
  logic [3:0] pass;
  logic [3:0] pass_final;
  logic [7:0] counter;
  logic [2:0] step;
  logic       draining;
  logic [4:0] drain;
  logic       fetching;
  logic [2:0] fetch_index;
  logic [8:0] fetch_exponent_a;
  logic [8:0] fetch_exponent_b;
  logic       tw_set;
  logic       job_clk;

  assign job_start = job_pending && !busy && advance;

  // Pass attributes
  logic [1:0] level;
  logic       radix4;
  logic       power_pass;
  logic       inverse;
  logic       window_pass;
  logic       mask_pass;
  logic       writes;
  logic [1:0] src;
  logic       src_half;
  logic       dst;
  logic       dst_half;
  logic       q;

  assign q = job_parity;

  always_comb begin
    level       = 2'd0;
    radix4      = 1'b1;
    power_pass  = 1'b0;
    inverse     = 1'b0;
    window_pass = 1'b0;
    mask_pass   = 1'b0;
    writes      = 1'b1;
    src         = q ? SRC_T1 : SRC_T0;
    src_half    = 1'b1;
    dst         = ~q;
    dst_half    = 1'b1;
    case (pass)
      4'd0: begin
        window_pass = 1'b1;
        src         = SRC_DELAY;
        src_half    = ~q;
        dst         = q;
      end
      4'd1: level = 2'd1;
      4'd2: begin
        level = 2'd2;
        src   = (q ? SRC_T0 : SRC_T1);
        dst   = q;
      end
      4'd3: level = 2'd3;
      4'd4: begin
        radix4     = 1'b0;
        power_pass = 1'b1;
        writes     = 1'b0;
        src        = (q ? SRC_T0 : SRC_T1);
      end
      default: begin
        // Excision ping-pongs between T[1-q] low and T[q] high
        if (pass[0]) begin
          src      = (q ? SRC_T0 : SRC_T1);
          src_half = 1'b0;
          dst      = q;
          dst_half = 1'b1;
        end else begin
          src      = q ? SRC_T1 : SRC_T0;
          src_half = 1'b1;
          dst      = ~q;
          dst_half = 1'b0;
        end
        case (pass)
          4'd5:  level = 2'd0;
          4'd6:  level = 2'd1;
          4'd7:  level = 2'd2;
          4'd8:  level = 2'd3;
          4'd9:  radix4 = 1'b0;
          4'd10: begin
            radix4    = 1'b0;
            inverse   = 1'b1;
            mask_pass = 1'b1;
          end
          4'd11: begin
            level   = 2'd3;
            inverse = 1'b1;
          end
          4'd12: begin
            level   = 2'd2;
            inverse = 1'b1;
          end
          4'd13: begin
            level   = 2'd1;
            inverse = 1'b1;
          end
          default: begin
            level   = 2'd0;
            inverse = 1'b1;
          end
        endcase
      end
    endcase
  end

  // Radix-4 group: butterflies n and n+1 ordered by m, base fastest
  logic [5:0] group;
  logic [5:0] mpair;
  logic       mpair_first;
  logic [6:0] m_even;
  logic [8:0] exponent_a;
  logic [8:0] exponent_b;
  logic       bound;
  logic [2:0] group_last;

  assign group      = counter[5:0];
  assign bound      = (level == 2'd0);
  assign group_last = window_pass ? 3'd7 : bound ? 3'd5 : 3'd3;

  always_comb begin
    case (level)
      2'd0: begin
        mpair       = group;
        mpair_first = 1'b1;
      end
      2'd1: begin
        mpair       = {2'b00, group[5:2]};
        mpair_first = (group[1:0] == 2'd0);
      end
      2'd2: begin
        mpair       = {4'd0, group[5:4]};
        mpair_first = (group[3:0] == 4'd0);
      end
      default: begin
        mpair       = 6'd0;
        mpair_first = (group == 6'd0);
      end
    endcase
  end

  assign m_even = {mpair, 1'b0};
  assign exponent_a = {2'b00, m_even} << (2 * level);
  assign exponent_b = {2'b00, m_even[6:1], 1'b1} << (2 * level);

  function automatic logic [7:0] group_word(input logic [5:0] g, input logic [1:0] leg,
                                            input logic [1:0] lvl);
    case (lvl)
      2'd0:    group_word = {leg, g};
      2'd1:    group_word = {g[1:0], leg, g[5:2]};
      2'd2:    group_word = {g[3:0], leg, g[5:4]};
      default: group_word = {g, leg};
    endcase
  endfunction

  // Read event of this logical cycle
  logic       event_valid;
  logic [7:0] event_word;
  logic [1:0] event_leg;
  logic       event_set;
  logic       event_last;
  logic       fetch_start;
  logic       pass_end;

  always_comb begin
    event_valid = 1'b0;
    event_word  = counter;
    event_leg   = step[1:0];
    event_set   = tw_set;
    event_last  = 1'b0;
    fetch_start = 1'b0;
    pass_end    = 1'b0;
    if (busy && !draining) begin
      if (radix4) begin
        event_valid = (step < 3'd4);
        event_word  = group_word(group, step[1:0], level);
        fetch_start = (step == 3'd0) && mpair_first;
        event_set   = fetch_start ? ~tw_set : tw_set;
        pass_end    = (step == group_last) && (group == 6'd63);
      end else if (power_pass) begin
        event_valid = (step == 3'd0);
        event_last  = (counter == 8'd255);
        pass_end    = (step == 3'd3) && (counter == 8'd255);
      end else begin
        event_valid = 1'b1;
        pass_end    = (counter == 8'd255);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      pass        <= '0;
      pass_final  <= '0;
      counter     <= '0;
      step        <= '0;
      draining    <= 1'b0;
      drain       <= '0;
      tw_set      <= 1'b0;
    end else if (!running) begin
      busy     <= 1'b0;
      draining <= 1'b0;
    end else if (advance) begin
      if (job_start) begin
        busy       <= 1'b1;
        pass       <= job_survey ? PASS_S1 : PASS_F1;
        pass_final <= job_excise ? PASS_I5 : PASS_S5;
        counter    <= '0;
        step       <= '0;
        draining   <= 1'b0;
      end else if (busy && draining) begin
        drain <= drain - 5'd1;
        if (drain == 5'd1) begin
          draining <= 1'b0;
          if (pass == pass_final) begin
            busy <= 1'b0;
          end else begin
            pass <= pass + 4'd1;
          end
        end
      end else if (busy) begin
        if (fetch_start) begin
          tw_set <= ~tw_set;
        end
        if (radix4) begin
          step <= (step == group_last) ? 3'd0 : step + 3'd1;
          if (step == group_last) begin
            counter <= counter + 8'd1;
          end
        end else if (power_pass) begin
          step <= step + 3'd1;
          if (step == 3'd3) begin
            step    <= 3'd0;
            counter <= counter + 8'd1;
          end
        end else begin
          counter <= counter + 8'd1;
        end
        if (pass_end) begin
          draining <= 1'b1;
          drain    <= window_pass ? DRAIN_W : DRAIN;
          counter  <= '0;
          step     <= '0;
        end
      end
    end
  end

  // Twiddle fetch: six reads for the pair m, m+1, legs 1 to 3
  logic       table_read;
  logic [2:0] table_index;
  logic [8:0] table_base;
  logic [8:0] table_exponent;
  logic [1:0] table_multiple;

  assign table_read     = fetch_start || fetching;
  assign table_index    = fetch_start ? 3'd0 : fetch_index;
  assign table_base     = fetch_start ? exponent_a : (table_index[0] ? fetch_exponent_b : fetch_exponent_a);
  assign table_multiple = table_index[2:1];
  assign table_exponent = (table_multiple == 2'd0) ? table_base :
                          (table_multiple == 2'd1) ? {table_base[7:0], 1'b0} :
                          table_base + {table_base[7:0], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching    <= 1'b0;
      fetch_index <= '0;
    end else if (!running) begin
      fetching <= 1'b0;
    end else if (advance) begin
      if (fetch_start) begin
        fetching    <= 1'b1;
        fetch_index <= 3'd1;
      end else if (fetching) begin
        fetch_index <= fetch_index + 3'd1;
        if (fetch_index == 3'd5) begin
          fetching <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge job_clk) begin
    if (fetch_start) begin
      fetch_exponent_a <= exponent_a;
      fetch_exponent_b <= exponent_b;
    end
  end

  // Twiddle table and APB access
  logic        apb_pending;
  logic        apb_we;
  logic [7:0]  apb_addr;
  logic [31:0] apb_wdata;
  logic        apb_issue;
  logic [2:0]  apb_line;
  logic        table_req;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_rdata;
  logic [31:0] table_delayed;
  logic [31:0] table_capture;

  assign apb_issue = apb_pending && !busy && !fetching;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pending <= 1'b0;
      apb_line    <= '0;
    end else begin
      if (tw_req) begin
        apb_pending <= 1'b1;
      end else if (apb_issue) begin
        apb_pending <= 1'b0;
      end
      apb_line <= {apb_line[1:0], apb_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (tw_req) begin
      apb_we    <= tw_we;
      apb_addr  <= tw_addr;
      apb_wdata <= tw_wdata;
    end
  end

  assign tw_ack   = apb_line[2];
  assign tw_rdata = table_rdata;

  assign table_req  = (table_read && advance && running) || apb_issue;
  assign table_we   = !table_read && apb_we;
  assign table_addr = table_read ? table_exponent[7:0] : apb_addr;

  ier_sram_256x32 u_twiddle (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (table_req),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (apb_wdata),
    .rdata (table_rdata)
  );

  // Read data that returned across a slot is taken one cycle late
  always_ff @(posedge clk) begin
    table_delayed <= table_rdata;
  end

  assign table_capture = late ? table_delayed : table_rdata;

  // Fetch pipeline to the capture cycle
  logic [3:1] fetch_valid;
  logic [2:0] fetch_slot [1:3];
  logic [3:1] fetch_set;
  logic [3:1] fetch_negate;
  logic [3:1] fetch_identity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= '0;
    end else if (!running) begin
      fetch_valid <= '0;
    end else if (advance) begin
      fetch_valid <= {fetch_valid[2:1], table_read};
    end
  end

  always_ff @(posedge job_clk) begin
    fetch_slot[1]     <= table_index;
    fetch_set[1]      <= event_set;
    fetch_negate[1]   <= table_exponent[8];
    fetch_identity[1] <= (table_exponent == 9'd0);
    for (int i = 2; i <= 3; i++) begin
      fetch_slot[i]     <= fetch_slot[i-1];
      fetch_set[i]      <= fetch_set[i-1];
      fetch_negate[i]   <= fetch_negate[i-1];
      fetch_identity[i] <= fetch_identity[i-1];
    end
  end

  // Twiddle registers, two sets of six (A1 B1 A2 B2 A3 B3). A forward pass still multiplies by
  // one group's twiddles while the next group fetches, so the sets alternate by fetch.
  logic [33:0] twiddle [2][6];

  always_ff @(posedge job_clk) begin
    if (fetch_valid[3]) begin
      twiddle[fetch_set[3]][fetch_slot[3]] <= {fetch_identity[3], fetch_negate[3], table_capture};
    end
  end

  // Event delay line. The payload stands still outside jobs and matters only at taps whose
  // valid bit is set, so the valid bits stay on the free-running clock to drain.
  logic [TAP_LAST:1] line_valid;
  logic [7:0]        line_word [1:TAP_LAST];
  logic [1:0]        line_leg  [1:TAP_LAST];
  logic [TAP_LAST:1] line_set;
  logic [TAP_LAST:1] line_last;
  logic [TAP_LAST:1] line_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else if (!running) begin
      line_valid <= '0;
    end else if (advance) begin
      line_valid <= {line_valid[TAP_LAST-1:1], event_valid};
    end
  end

  always_ff @(posedge job_clk) begin
    line_word[1] <= event_word;
    line_leg[1]  <= event_leg;
    line_set[1]  <= event_set;
    line_last[1] <= event_last;
    line_power[1] <= power_pass;
    for (int i = 2; i <= TAP_LAST; i++) begin
      line_word[i] <= line_word[i-1];
      line_leg[i]  <= line_leg[i-1];
      line_set[i]  <= line_set[i-1];
      line_last[i] <= line_last[i-1];
      line_power[i] <= line_power[i-1];
    end
  end

  // Job clock. Its enable looks one cycle ahead, so the gate is already open in the cycle in
  // which a job's first event enters the line, and it stays open until the line has drained.
  logic line_any;
  logic job_clock_on;

  assign line_any = |line_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_clock_on <= 1'b0;
    end else begin
      job_clock_on <= (job_pending || busy || line_any) && (phase != 3'd7);
    end
  end

  ier_clock_gate u_cg_job (
    .clk       (clk),
    .enable    (job_clock_on),
    .test_mode (test_mode),
    .gclk      (job_clk)
  );

  // Coefficients from a table entry, negated for e >= 256. For e = 0 we send (32768, 0), which the
  // 17-bit coefficients hold exactly, so the lanes need no bypass path.
  function automatic logic [33:0] coefficient(input logic [33:0] entry, input logic conj);
    logic [16:0] c;
    logic [16:0] s;
    c = {entry[31], entry[31:16]};
    s = {entry[15], entry[15:0]};
    if (entry[32]) begin
      c = -c;
    end
    if (entry[32] ^ conj) begin
      s = -s;
    end
    if (entry[33]) begin
      c = 17'h08000;
      s = 17'h00000;
    end
    coefficient = {c, s};
  endfunction

  // Hann window value h = (32768 - c) >> 1. In survey pass 1 the window entry r = m is also the
  // leg-1 twiddle of butterfly m, so the window costs no table reads of its own.
  function automatic logic [15:0] window_value(input logic [31:0] entry, input logic [1:0] leg);
    logic [16:0] c;
    logic [16:0] s;
    logic [16:0] h;
    c = {entry[31], entry[31:16]};
    s = {entry[15], entry[15:0]};
    case (leg)
      2'd0:    h = 17'h08000 - c;
      2'd1:    h = 17'h08000 + s;
      2'd2:    h = 17'h08000 + c;
      default: h = 17'h08000 - s;
    endcase
    window_value = 16'(h >> 1);
  endfunction

  // Bus fields from the delay line
  lane_ctl_t   bus;
  logic        twiddle_valid;
  logic [1:0]  twiddle_leg;
  logic        twiddle_set;
  logic [33:0] coefficient_a;
  logic [33:0] coefficient_b;
  logic [8:0]  shadow_pos;
  logic        shadow_last;

  always_comb begin
    bus              = '0;
    bus.engine       = (busy || line_any) && advance;
    bus.slot         = (phase == 3'd0);
    bus.late         = late;
    bus.stream_rd    = stream_serve && !stream_odd;
    bus.stream_wr    = stream_serve && stream_odd;
    bus.stream_store = stream_store;
    bus.stream_addr  = stream_addr;
    bus.out_load     = out_line[11] && running;
    bus.out_odd      = out_odd_line[11];

    bus.src     = src;
    bus.dst     = dst;
    bus.inverse = inverse;
    bus.radix2  = !radix4;

    bus.rd      = advance && line_valid[TAP_READ];
    bus.rd_addr = {src_half, line_word[TAP_READ]};

    bus.mask_en   = mask_pass;
    bus.mask_bank = job_bank;
    bus.mask_word = line_word[TAP_CAPTURE];

    if (window_pass) begin
      bus.mult_capture = line_valid[TAP_WINDOW];
      bus.hold_load    = line_valid[TAP_HOLD_W] && (line_leg[TAP_HOLD_W] == 2'd3);
      bus.leg          = line_leg[TAP_LEG_W];
      bus.wr           = advance && line_valid[TAP_WRITE_W];
      bus.wr_addr      = {dst_half, line_word[TAP_WRITE_W]};
    end else if (inverse) begin
      bus.mult_capture = 1'b1;
      bus.hold_load    = radix4 ? line_valid[TAP_HOLD_I4] && (line_leg[TAP_HOLD_I4] == 2'd3) :
                                  line_valid[TAP_HOLD_I2];
      bus.leg          = line_leg[TAP_LEG_I];
      bus.wr           = advance && line_valid[TAP_WRITE];
      bus.wr_addr      = {dst_half, line_word[TAP_WRITE]};
    end else begin
      bus.mult_capture = 1'b0;
      bus.hold_load    = radix4 ? line_valid[TAP_HOLD_F4] && (line_leg[TAP_HOLD_F4] == 2'd3) :
                                  line_valid[TAP_HOLD_F2];
      bus.leg          = line_leg[TAP_LEG_F];
      bus.wr           = advance && line_valid[TAP_WRITE] && writes;
      bus.wr_addr      = {dst_half, line_word[TAP_WRITE]};
    end
    bus.gather_mult = inverse || window_pass;

    bus.tw_a_c = coefficient_a[33:17];
    bus.tw_a_s = coefficient_a[16:0];
    bus.tw_b_c = coefficient_b[33:17];
    bus.tw_b_s = coefficient_b[16:0];

    bus.power_square = line_valid[TAP_SQUARE] && line_power[TAP_SQUARE];
    bus.power_out    = (line_valid[TAP_POWER_LO] && line_power[TAP_POWER_LO]) ||
                       (line_valid[TAP_POWER_HI] && line_power[TAP_POWER_HI]);
    bus.power_high   = !(line_valid[TAP_POWER_LO] && line_power[TAP_POWER_LO]);
  end

  // Leg k takes A_k and B_k from slots 2k-2 and 2k-1
  logic [2:0] twiddle_slot;

  assign twiddle_slot = (twiddle_leg == 2'd3) ? 3'd4 : (twiddle_leg == 2'd2) ? 3'd2 : 3'd0;

  // Coefficients: window values (h, 0) in survey pass 1 before the butterfly, else twiddles
  always_comb begin
    twiddle_valid = 1'b0;
    twiddle_leg   = line_leg[TAP_TW_F];
    twiddle_set   = line_set[TAP_TW_F];
    if (window_pass) begin
      twiddle_valid = line_valid[TAP_TW_W];
      twiddle_leg   = line_leg[TAP_TW_W];
      twiddle_set   = line_set[TAP_TW_W];
    end else if (inverse) begin
      twiddle_valid = radix4 && line_valid[TAP_TW_I];
      twiddle_leg   = line_leg[TAP_TW_I];
      twiddle_set   = line_set[TAP_TW_I];
    end else begin
      twiddle_valid = radix4 && line_valid[TAP_TW_F];
    end
  end

  always_comb begin
    coefficient_a = {17'h08000, 17'h00000};
    coefficient_b = {17'h08000, 17'h00000};
    if (window_pass && line_valid[TAP_WINDOW]) begin
      coefficient_a = {1'b0, window_value(twiddle[line_set[TAP_WINDOW]][0][31:0], line_leg[TAP_WINDOW]), 17'h00000};
      coefficient_b = {1'b0, window_value(twiddle[line_set[TAP_WINDOW]][1][31:0], line_leg[TAP_WINDOW]), 17'h00000};
    end else if (twiddle_valid && twiddle_leg != 2'd0) begin
      coefficient_a = coefficient(twiddle[twiddle_set][twiddle_slot], inverse);
      coefficient_b = coefficient(twiddle[twiddle_set][twiddle_slot + 3'd1], inverse);
    end
  end

  assign shadow_pos  = bus.power_high ? {line_word[TAP_POWER_HI], 1'b1} : {line_word[TAP_POWER_LO], 1'b0};
  assign shadow_last = bus.power_high && line_last[TAP_POWER_HI];

  // Broadcast register, with reset on the request and strobe bits only
  lane_ctl_t  bus_q;
  logic [8:0] bus_flags;
  logic [8:0] shadow_pos_q;
  logic       shadow_last_q;

  always_ff @(posedge clk) begin
    bus_q <= bus;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_flags <= '0;
    end else begin
      bus_flags <= {bus.engine, bus.slot, bus.late, bus.stream_rd, bus.stream_wr, bus.out_load, bus.rd,
                    bus.wr, bus.power_out};
    end
  end

  always_comb begin
    lane_ctl            = bus_q;
    lane_ctl.engine     = bus_flags[8];
    lane_ctl.slot       = bus_flags[7];
    lane_ctl.late       = bus_flags[6];
    lane_ctl.stream_rd  = bus_flags[5];
    lane_ctl.stream_wr  = bus_flags[4];
    lane_ctl.out_load   = bus_flags[3];
    lane_ctl.rd         = bus_flags[2];
    lane_ctl.wr         = bus_flags[1];
    lane_ctl.power_out  = bus_flags[0];
  end

  // Survey power strobe. The lanes' power register stands still in a slot while srv_pwr_valid
  // must stay a one-cycle pulse, so we mirror the lane control register here.
  logic       mirror_slot;
  logic       mirror_out;
  logic [8:0] mirror_pos;
  logic       mirror_last;
  logic       power_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_pos_q    <= '0;
      shadow_last_q   <= 1'b0;
      mirror_slot     <= 1'b0;
      mirror_out      <= 1'b0;
      mirror_pos      <= '0;
      mirror_last     <= 1'b0;
      srv_pwr_valid   <= 1'b0;
      srv_pwr_pos     <= '0;
      power_done      <= 1'b0;
      srv_second_done <= 1'b0;
    end else begin
      shadow_pos_q    <= shadow_pos;
      shadow_last_q   <= shadow_last;
      mirror_slot     <= bus_flags[7];
      mirror_out      <= bus_flags[0] && running;
      mirror_pos      <= shadow_pos_q;
      mirror_last     <= shadow_last_q;
      srv_pwr_valid   <= mirror_out && !mirror_slot;
      srv_pwr_pos     <= mirror_pos;
      power_done      <= mirror_out && !mirror_slot && mirror_last;
      srv_second_done <= power_done && job_second;
    end
  end

endmodule
