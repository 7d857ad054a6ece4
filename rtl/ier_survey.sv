// Survey averaging and median normalizer. The first survey block writes each bin's encoded power
// into the power store, and the second reads it back and writes the two-block average. We find
// each lane's median log-power in two steps: a 32-bucket histogram of the upper five bits built
// during the second block picks the bucket, and a sweep of the averages counts the eight levels
// inside it. A last sweep writes the mask bits and counts them, then the quality update starts.

module ier_survey #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic [7:0]           cfg_thresh,

  input  logic                 srv_pwr_valid,
  input  logic [8:0]           srv_pwr_pos,
  input  logic                 srv_pwr_second,
  input  logic [32*LANES-1:0]  srv_pwr,
  input  logic                 srv_second_start,
  input  logic                 srv_second_done,
  input  logic                 srv_bank,
  input  logic [8*LANES-1:0]   srv_chan,
  input  logic [LANES-1:0]     srv_lane_en,

  output logic                 mask_wr,
  output logic                 mask_wr_bank,
  output logic [8:0]           mask_wr_pos,
  output logic [LANES-1:0]     mask_wr_bit,
  output logic                 mask_fill_done,
  output logic                 mask_active,

  output logic                 upd_start,
  output logic [10*LANES-1:0]  upd_count,
  output logic [8*LANES-1:0]   upd_chan,
  output logic [LANES-1:0]     upd_lane_en
);

  typedef enum logic [2:0] {IDLE, DRAIN, COARSE, FINE, PICK, MASK, UPDATE} state_t;

  // Power value encode and decode
  function automatic logic [15:0] encode(input logic [31:0] value);
    logic [4:0] exponent;
    exponent = 5'd0;
    for (int b = 11; b < 32; b++) begin
      if (value[b]) begin
        exponent = 5'(b - 10);
      end
    end
    return {exponent, 11'(value >> exponent)};
  endfunction

  function automatic logic [31:0] decode(input logic [15:0] code);
    return 32'(code[10:0]) << code[15:11];
  endfunction

  // Log-power of a decoded code: eight steps an octave
  function automatic logic [7:0] level_of(input logic [15:0] code);
    logic [4:0]  exponent;
    logic [10:0] mantissa;
    logic [13:0] scaled;
    logic [7:0]  level;
    exponent = code[15:11];
    mantissa = code[10:0];
    scaled   = {mantissa, 3'b000};
    level    = 8'd0;
    if (exponent != 5'd0) begin
      level = {exponent + 5'd10, mantissa[9:7]};
    end else begin
      for (int b = 0; b < 11; b++) begin
        if (mantissa[b]) begin
          level = 8'(8 * b) + 8'(scaled[b +: 3]);
        end
      end
    end
    return level;
  endfunction

  // Power store port
  logic        power_req;
  logic        power_we;
  logic [8:0]  power_addr;
  logic [63:0] power_wdata;
  logic [63:0] power_rdata;

  // Bin pipeline
  logic [2:0]          bin_valid;
  logic [2:0]          bin_second;
  logic [8:0]          bin_pos [3];
  logic [32*LANES-1:0] bin_power [3];
  logic                sum_valid;
  logic                sum_second;
  logic [8:0]          sum_pos;
  logic [31:0]         sum [LANES];
  logic                code_second;
  logic                code_fresh;
  logic                write_due;
  logic [8:0]          code_pos;
  logic [15:0]         code [LANES];
  logic                count_due;
  logic [7:0]          count_level [LANES];

  // Histograms
  logic                hist_on;
  logic                hist_enable;
  logic                hist_clk;
  logic [9:0]          coarse [LANES][32];
  logic [9:0]          fine [LANES][8];
  logic [4:0]          coarse_index [LANES];
  logic [9:0]          coarse_read [LANES];
  logic [9:0]          fine_read [LANES];

  // Median search and sweeps
  state_t              state;
  logic [9:0]          step;
  logic [9:0]          running [LANES];
  logic [9:0]          running_next [LANES];
  logic [LANES-1:0]    found;
  logic [4:0]          bucket [LANES];
  logic [7:0]          median [LANES];
  logic [7:0]          thresh;
  logic                sweep_read;
  logic [2:0]          sweep_valid;
  logic [8:0]          sweep_pos [3];
  logic [7:0]          sweep_level [LANES];
  logic [LANES-1:0]    masked;

  ier_sram_512x64 u_power (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (power_req),
    .we    (power_we),
    .addr  (power_addr),
    .wdata (power_wdata),
    .rdata (power_rdata)
  );

  // Port arbitration. Bins come at most every other cycle, so a write that meets a bin's read
  // waits one cycle in its code register and goes out in the next, which is free.
  assign sweep_read = (state == FINE || state == MASK) && (step < 10'd512);

  always_comb begin
    power_req   = 1'b0;
    power_we    = 1'b0;
    power_addr  = code_pos;
    power_wdata = 64'd0;
    for (int k = 0; k < LANES; k++) begin
      power_wdata[16*k +: 16] = code[k];
    end
    if (srv_pwr_valid && srv_pwr_second) begin
      power_req  = 1'b1;
      power_addr = srv_pwr_pos;
    end else if (sweep_read) begin
      power_req  = 1'b1;
      power_addr = step[8:0];
    end else if (write_due) begin
      power_req  = 1'b1;
      power_we   = 1'b1;
    end
  end

  // Bin pipeline up to the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 3'd0;
    end else begin
      bin_valid <= {bin_valid[1:0], srv_pwr_valid};
    end
  end

  always_ff @(posedge clk) begin
    bin_second   <= {bin_second[1:0], srv_pwr_second};
    bin_pos[0]   <= srv_pwr_pos;
    bin_pos[1]   <= bin_pos[0];
    bin_pos[2]   <= bin_pos[1];
    bin_power[0] <= srv_pwr;
    bin_power[1] <= bin_power[0];
    bin_power[2] <= bin_power[1];
  end

  // Two-block average
  always_ff @(posedge clk) begin
    sum_second <= bin_second[2];
    sum_pos    <= bin_pos[2];
    for (int k = 0; k < LANES; k++) begin
      if (bin_second[2]) begin
        sum[k] <= 32'(({1'b0, decode(power_rdata[16*k +: 16])} + {1'b0, bin_power[2][32*k +: 32]}) >> 1);
      end else begin
        sum[k] <= bin_power[2][32*k +: 32];
      end
    end
  end

  // Encode, then write back and take the log-power
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      code_second <= sum_second;
      code_pos    <= sum_pos;
      for (int k = 0; k < LANES; k++) begin
        code[k] <= encode(sum[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      count_level[k] <= level_of(code[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid  <= 1'b0;
      code_fresh <= 1'b0;
      write_due  <= 1'b0;
      count_due  <= 1'b0;
    end else begin
      sum_valid  <= bin_valid[2];
      code_fresh <= sum_valid;
      count_due  <= code_fresh & code_second;
      if (sum_valid) begin
        write_due <= 1'b1;
      end else if (power_we) begin
        write_due <= 1'b0;
      end
    end
  end

  // Histograms, clocked only from the start of the second block to the end of the median search
  assign hist_enable = hist_on | srv_second_start;

  ier_clock_gate u_cg_hist (
    .clk       (clk),
    .enable    (hist_enable),
    .test_mode (test_mode),
    .gclk      (hist_clk)
  );

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      coarse_index[k] = (state == COARSE) ? step[4:0] : count_level[k][7:3];
      coarse_read[k]  = coarse[k][coarse_index[k]];
      fine_read[k]    = (state == PICK) ? fine[k][step[2:0]] : fine[k][sweep_level[k][2:0]];
    end
  end

  // A bucket holds at most the 512 bins, so the counts need no saturation.
  always_ff @(posedge hist_clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < 32; i++) begin
        if (srv_second_start) begin
          coarse[k][i] <= 10'd0;
        end else if (count_due && coarse_index[k] == 5'(i)) begin
          coarse[k][i] <= coarse_read[k] + 10'd1;
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (state == COARSE) begin
          fine[k][i] <= 10'd0;
        end else if (state == FINE && sweep_valid[2] && sweep_level[k][7:3] == bucket[k]
                     && sweep_level[k][2:0] == 3'(i)) begin
          fine[k][i] <= fine_read[k] + 10'd1;
        end
      end
    end
  end

  // Job sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      step    <= 10'd0;
      hist_on <= 1'b0;
    end else begin
      step <= step + 10'd1;
      if (srv_second_start) begin
        hist_on <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (srv_second_done) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          step <= 10'd0;
          if (bin_valid == 3'd0 && !sum_valid && !code_fresh && !write_due && !count_due) begin
            state <= COARSE;
          end
        end
        COARSE: begin
          if (step == 10'd31) begin
            state <= FINE;
            step  <= 10'd0;
          end
        end
        FINE: begin
          if (step == 10'd514) begin
            state <= PICK;
            step  <= 10'd0;
          end
        end
        PICK: begin
          if (step == 10'd7) begin
            state   <= MASK;
            step    <= 10'd0;
            hist_on <= 1'b0;
          end
        end
        MASK: begin
          if (step == 10'd515) begin
            state <= UPDATE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Channels, bank and lanes of the dwell, held until its update
  always_ff @(posedge clk) begin
    if (srv_second_done) begin
      upd_chan     <= srv_chan;
      upd_lane_en  <= srv_lane_en;
      mask_wr_bank <= srv_bank;
    end
  end

  // Median search: the smallest log-power where the running count reaches 256. The coarse step
  // leaves the count below the chosen bucket in running, and the fine step goes on from there.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      running_next[k] = running[k] + ((state == PICK) ? fine_read[k] : coarse_read[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN || (state == FINE && step == 10'd0)) begin
      found <= '0;
    end
    if (state == DRAIN) begin
      for (int k = 0; k < LANES; k++) begin
        running[k] <= 10'd0;
      end
    end else if (state == COARSE || state == PICK) begin
      for (int k = 0; k < LANES; k++) begin
        if (!found[k]) begin
          if (running_next[k] >= 10'd256) begin
            found[k] <= 1'b1;
            if (state == COARSE) begin
              bucket[k] <= step[4:0];
            end else begin
              median[k] <= {bucket[k], step[2:0]};
            end
          end else begin
            running[k] <= running_next[k];
          end
        end
      end
    end
  end

  // Mask pass
  always_ff @(posedge clk) begin
    if (state == DRAIN) begin
      thresh <= cfg_thresh;
    end
  end

  // Sweeps over the averages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_valid <= 3'd0;
    end else begin
      sweep_valid <= {sweep_valid[1:0], sweep_read};
    end
  end

  always_ff @(posedge clk) begin
    sweep_pos[0] <= step[8:0];
    sweep_pos[1] <= sweep_pos[0];
    sweep_pos[2] <= sweep_pos[1];
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      sweep_level[k] = level_of(power_rdata[16*k +: 16]);
      masked[k]      = {1'b0, sweep_level[k]} > ({1'b0, median[k]} + {1'b0, thresh});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_wr        <= 1'b0;
      mask_fill_done <= 1'b0;
      mask_active    <= 1'b0;
      upd_start      <= 1'b0;
    end else begin
      mask_wr        <= (state == MASK) && sweep_valid[2];
      mask_fill_done <= mask_wr && (mask_wr_pos == 9'd511);
      upd_start      <= (state == UPDATE);
      if (state == MASK && step == 10'd0) begin
        mask_active <= 1'b1;
      end else if (mask_wr && mask_wr_pos == 9'd511) begin
        mask_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    mask_wr_pos <= sweep_pos[2];
    mask_wr_bit <= masked;
    if (state == MASK && step == 10'd0) begin
      upd_count <= '0;
    end else if (state == MASK && sweep_valid[2]) begin
      for (int k = 0; k < LANES; k++) begin
        upd_count[10*k +: 10] <= upd_count[10*k +: 10] + 10'(masked[k]);
      end
    end
  end

endmodule
