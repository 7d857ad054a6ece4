// Quality table and hop selector. After reset the table is cleared for 256 cycles. After each
// mask pass we update the record of every enabled lane's channel, one lane every other cycle,
// then scan all 256 records from scan_start and keep the LANES best allowed channels by score,
// which are offered on hop_ch. APB accesses to the table wait until the clear or such a job ends.

module ier_quality #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 cfg_enable,
  input  logic [2:0]           cfg_shift,

  input  logic                 upd_start,
  input  logic [10*LANES-1:0]  upd_count,
  input  logic [8*LANES-1:0]   upd_chan,
  input  logic [LANES-1:0]     upd_lane_en,

  output logic [8*LANES-1:0]   hop_ch,
  output logic                 hop_valid,
  input  logic                 hop_ready,
  output logic                 hop_taken,
  output logic [8*LANES-1:0]   hop_taken_set,

  output logic                 clearing,
  output logic                 noset,
  output logic [7:0]           scan_start,

  input  logic                 qt_req,
  input  logic                 qt_we,
  input  logic [7:0]           qt_addr,
  input  logic                 qt_allow,
  output logic                 qt_ack,
  output logic [31:0]          qt_rdata
);

  localparam logic [31:0] CLEAR_RECORD = 32'h0008_0000;
  localparam int UPDATE_CYCLES = 2 * LANES + 2;

  typedef enum logic [2:0] {CLEAR, IDLE, ACCESS, UPDATE, SCAN, OFFER} state_t;

  state_t      state;
  logic [8:0]  count;
  logic        upd_pending;
  logic        qt_pending;
  logic [2:0]  shift;
  logic [7:0]  shift_select;
  logic [6:0]  low_mask;
  logic [6:0]  half;

  // Table port
  logic        table_req;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata;

  // Update
  localparam int LANE_BITS = (LANES > 2) ? 2 : 1;
  logic [LANE_BITS-1:0] read_lane;
  logic [LANE_BITS-1:0] write_lane;
  logic [LANE_BITS-1:0] next_lane;
  logic        update_read;
  logic        update_write;
  logic        forward;
  logic [30:0] last_fields;
  logic [12:0] old_fields;
  logic [31:0] new_record;
  logic [17:0] target_high;
  logic [17:0] new_score_read;
  logic [17:0] new_score_forward;
  logic [17:0] new_score;
  logic [11:0] surveys;

  // Scan
  logic [2:0]  scan_valid;
  logic [7:0]  scan_chan [3];
  logic        record_allowed;
  logic [17:0] record_score;
  logic [LANES-1:0] best_valid;
  logic [17:0] best_score [LANES];
  logic [7:0]  best_chan [LANES];
  logic [LANES-1:0] beats;
  logic [LANES-1:0] moves;
  logic [LANES-1:0] above_valid;
  logic [17:0] above_score [LANES];
  logic [7:0]  above_chan [LANES];
  logic [LANES-1:0] same_as_next;

  ier_sram_256x32 u_table (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (table_req),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  function automatic logic [17:0] score_update(input logic [17:0] score, input logic [7:0] select,
                                               input logic [6:0] fraction, input logic [6:0] rounding,
                                               input logic [17:0] addend);
    logic [17:0] score_high;
    logic        borrow;
    score_high = '0;
    for (int i = 0; i < 8; i++) begin
      score_high = score_high | ((score >> i) & {18{select[i]}});
    end
    borrow = (score[6:0] & fraction) > rounding;
    return select[0] ? addend : add_three(score, ~score_high, addend, !borrow);
  endfunction

  // Three-operand add: one carry-save stage, then a carry-select adder in blocks of six bits
  function automatic logic [17:0] add_three(input logic [17:0] a, input logic [17:0] b,
                                            input logic [17:0] c, input logic carry_in);
    logic [17:0] sum_bits;
    logic [17:0] carry_bits;
    logic [6:0]  low;
    logic [6:0]  middle_0;
    logic [6:0]  middle_1;
    logic [5:0]  high_0;
    logic [5:0]  high_1;
    logic        middle_carry;
    sum_bits     = a ^ b ^ c;
    carry_bits   = {(a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]), 1'b0};
    low          = {1'b0, sum_bits[5:0]} + {1'b0, carry_bits[5:0]} + {6'd0, carry_in};
    middle_0     = {1'b0, sum_bits[11:6]} + {1'b0, carry_bits[11:6]};
    middle_1     = {1'b0, sum_bits[11:6]} + {1'b0, carry_bits[11:6]} + 7'd1;
    high_0       = sum_bits[17:12] + carry_bits[17:12];
    high_1       = sum_bits[17:12] + carry_bits[17:12] + 6'd1;
    middle_carry = low[6] ? middle_1[6] : middle_0[6];
    return {middle_carry ? high_1 : high_0, low[6] ? middle_1[5:0] : middle_0[5:0], low[5:0]};
  endfunction

  // Requests wait for the running job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_pending <= 1'b0;
      qt_pending  <= 1'b0;
    end else begin
      if (upd_start) begin
        upd_pending <= 1'b1;
      end else if (state == IDLE && !qt_pending) begin
        upd_pending <= 1'b0;
      end
      if (qt_req) begin
        qt_pending <= 1'b1;
      end else if (state == IDLE) begin
        qt_pending <= 1'b0;
      end
    end
  end

  // SHIFT is taken when the update is requested, and decoded ahead of the score loop
  always_ff @(posedge clk) begin
    if (upd_start) begin
      shift        <= cfg_shift;
      shift_select <= 8'd1 << cfg_shift;
      low_mask     <= 7'((8'd1 << cfg_shift) - 8'd1);
      half         <= 7'((8'd1 << cfg_shift) >> 1);
    end
  end

  // Job sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      count <= 9'd0;
    end else begin
      count <= count + 9'd1;
      case (state)
        CLEAR: begin
          if (count == 9'd255) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          count <= 9'd0;
          if (qt_pending) begin
            state <= ACCESS;
          end else if (upd_pending) begin
            state <= UPDATE;
          end
        end
        ACCESS: begin
          if (count == 9'd3) begin
            state <= IDLE;
          end
        end
        UPDATE: begin
          if (count == 9'(UPDATE_CYCLES - 1)) begin
            state <= SCAN;
            count <= 9'd0;
          end
        end
        SCAN: begin
          if (count == 9'd258) begin
            state <= OFFER;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign clearing = (state == CLEAR);

  // Update slots: lane k reads at cycle 2k and writes at 2k+3
  assign read_lane    = count[LANE_BITS:1];
  assign write_lane   = LANE_BITS'((count - 9'd3) >> 1);
  assign next_lane    = LANE_BITS'((count - 9'd2) >> 1);
  assign update_read  = (state == UPDATE) && !count[0] && (count < 9'(2 * LANES));
  assign update_write = (state == UPDATE) && count[0] && (count >= 9'd3) && upd_lane_en[write_lane];

  always_comb begin
    table_req   = 1'b0;
    table_we    = 1'b0;
    table_addr  = 8'd0;
    table_wdata = new_record;
    case (state)
      CLEAR: begin
        table_req   = 1'b1;
        table_we    = 1'b1;
        table_addr  = count[7:0];
        table_wdata = CLEAR_RECORD;
      end
      ACCESS: begin
        table_req   = (count == 9'd0) || (count == 9'd3 && qt_we);
        table_we    = (count == 9'd3);
        table_addr  = qt_addr;
        table_wdata = {table_rdata[31:20], qt_allow, 1'b0, table_rdata[17:0]};
      end
      UPDATE: begin
        table_req  = update_read || update_write;
        table_we   = update_write;
        table_addr = update_read ? upd_chan[8*read_lane +: 8] : upd_chan[8*write_lane +: 8];
      end
      SCAN: begin
        table_req  = (count < 9'd256);
        table_addr = scan_start + count[7:0];
      end
      default: ;
    endcase
  end

  assign qt_ack   = (state == ACCESS) && (count == 9'd3);
  assign qt_rdata = table_rdata;

  // Score arithmetic, closed in the cycle the record arrives. With T = 256 m + 2^(s-1) and the
  // score S, S + ((T - S) >>> s) equals S - (S >> s) + (T >> s) - borrow, where borrow is set
  // when the low s bits of S exceed those of T. That leaves one carry-save stage and one adder
  // instead of a subtract, a shift and an add in series. Both the table's record and the
  // forwarded one are scored, and the forward mux picks a result, so its select is off the
  // adder path.
  assign new_score_read    = score_update(table_rdata[17:0], shift_select, low_mask, half, target_high);
  assign new_score_forward = score_update(last_fields[17:0], shift_select, low_mask, half, target_high);
  assign new_score         = forward ? new_score_forward : new_score_read;
  assign old_fields        = forward ? last_fields[30:18] : table_rdata[31:19];

  // 256 m >> s of the lane that writes next
  always_ff @(posedge clk) begin
    target_high <= 18'({upd_count[10*next_lane +: 10], 8'd0} >> shift);
  end

  assign surveys    = (old_fields[12:1] == 12'hfff) ? 12'hfff : old_fields[12:1] + 12'd1;
  assign new_record = {surveys, old_fields[0], 1'b0, new_score};

  always_comb begin
    same_as_next = '0;
    for (int k = 0; k < LANES - 1; k++) begin
      same_as_next[k] = (upd_chan[8*k +: 8] == upd_chan[8*(k+1) +: 8]);
    end
  end

  // Forwarding: a lane on the channel of the lane just before it reads the table before that
  // write lands, so it takes the written record instead.
  always_ff @(posedge clk) begin
    if (update_write) begin
      last_fields <= {new_record[31:19], new_record[17:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward <= 1'b0;
    end else if (state != UPDATE) begin
      forward <= 1'b0;
    end else if (count[0] && count >= 9'd3) begin
      forward <= update_write && same_as_next[write_lane];
    end
  end

  // Scan pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid <= 3'd0;
    end else begin
      scan_valid <= {scan_valid[1:0], (state == SCAN) && (count < 9'd256)};
    end
  end

  always_ff @(posedge clk) begin
    scan_chan[0] <= scan_start + count[7:0];
    scan_chan[1] <= scan_chan[0];
    scan_chan[2] <= scan_chan[1];
  end

  assign record_allowed = table_rdata[19];
  assign record_score   = table_rdata[17:0];

  // Insert into the sorted list of the best LANES. Ties keep the earlier channel.
  always_comb begin
    moves[0]       = 1'b0;
    above_valid[0] = 1'b1;
    above_score[0] = record_score;
    above_chan[0]  = scan_chan[2];
    for (int i = 0; i < LANES; i++) begin
      beats[i] = !best_valid[i] || (record_score < best_score[i]);
    end
    for (int i = 1; i < LANES; i++) begin
      moves[i]       = beats[i-1];
      above_valid[i] = best_valid[i-1];
      above_score[i] = best_score[i-1];
      above_chan[i]  = best_chan[i-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= '0;
    end else if (state == UPDATE) begin
      best_valid <= '0;
    end else if (scan_valid[2] && record_allowed) begin
      for (int i = 0; i < LANES; i++) begin
        if (beats[i]) begin
          best_valid[i] <= moves[i] ? above_valid[i] : 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_valid[2] && record_allowed) begin
      for (int i = 0; i < LANES; i++) begin
        if (beats[i]) begin
          best_score[i] <= moves[i] ? above_score[i] : record_score;
          best_chan[i]  <= moves[i] ? above_chan[i] : scan_chan[2];
        end
      end
    end
  end

  // Offer the set
  always_ff @(posedge clk) begin
    if (hop_valid && hop_ready) begin
      hop_taken_set <= hop_ch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_valid     <= 1'b0;
      hop_ch        <= '0;
      hop_taken     <= 1'b0;
      noset         <= 1'b0;
      scan_start    <= 8'd0;
    end else begin
      hop_taken <= hop_valid & hop_ready;
      if (hop_valid && hop_ready) begin
        hop_valid <= 1'b0;
      end

      if (state == OFFER) begin
        noset <= !best_valid[LANES-1];
        if (best_valid[LANES-1] && cfg_enable) begin
          hop_valid <= 1'b1;
          for (int i = 0; i < LANES; i++) begin
            hop_ch[8*i +: 8] <= best_chan[i];
          end
          scan_start <= best_chan[LANES-1] + 8'd1;
        end
      end

      if (!cfg_enable) begin
        hop_valid <= 1'b0;
      end
    end
  end

endmodule
