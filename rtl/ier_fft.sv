// Transform engine datapath of one lane.
//
// Every pass streams one store word per logical cycle through the same chain: gather three
// words, form the radix-4 partial sums t0..t3 of two butterflies (points n and n+1), emit one
// leg of both butterflies per cycle, scale and saturate, and multiply. Forward passes multiply
// after the butterfly and inverse passes before it, and survey pass 1 uses the multipliers on
// both sides, first for the window and then for the twiddles. Radix-2 passes shift each word
// through the gather, which keeps the read-to-write latency the same as in radix-4 passes.
// The lane's engine gate clocks every register here only in lane cycles that carry a job event
// outside the stream slot, so they need no enable of their own for the slot.

module ier_fft (
  input  logic               clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ier_pkg::lane_ctl_t ctl,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]        captured,
  output logic [63:0]        write_data,
  output logic [31:0]        lane_pwr
);

  // Multipliers; for bin power each point multiplies itself exactly
  logic [63:0] butterfly_out;
  logic [63:0] mult_in;
  logic [63:0] mult_out;
  logic [16:0] coef_c [2];
  logic [16:0] coef_s [2];
  logic [31:0] power [2];

  assign mult_in = ctl.mult_capture ? captured : butterfly_out;

  always_comb begin
    if (ctl.power_square) begin
      coef_c[0] = {mult_in[15], mult_in[15:0]};
      coef_s[0] = {mult_in[31], mult_in[31:16]};
      coef_c[1] = {mult_in[47], mult_in[47:32]};
      coef_s[1] = {mult_in[63], mult_in[63:48]};
    end else begin
      coef_c[0] = ctl.tw_a_c;
      coef_s[0] = ctl.tw_a_s;
      coef_c[1] = ctl.tw_b_c;
      coef_s[1] = ctl.tw_b_s;
    end
  end

  ier_cmul u_cmul_a (
    .clk     (clk),
    .exact   (ctl.power_square),
    .a       (mult_in[15:0]),
    .b       (mult_in[31:16]),
    .c       (coef_c[0]),
    .s       (coef_s[0]),
    .re      (mult_out[15:0]),
    .im      (mult_out[31:16]),
    .re_sum  (power[0])
  );

  ier_cmul u_cmul_b (
    .clk     (clk),
    .exact   (ctl.power_square),
    .a       (mult_in[47:32]),
    .b       (mult_in[63:48]),
    .c       (coef_c[1]),
    .s       (coef_s[1]),
    .re      (mult_out[47:32]),
    .im      (mult_out[63:48]),
    .re_sum  (power[1])
  );

  // Gather
  logic [63:0] gather_in;
  logic [63:0] gather [3];

  assign gather_in = ctl.gather_mult ? mult_out : captured;

  always_ff @(posedge clk) begin
    gather[0] <= gather_in;
    gather[1] <= gather[0];
    gather[2] <= gather[1];
  end

  // Partial sums: t0 = x0 + x2, t1 = x0 - x2, t2 = x1 + x3, t3 = x1 - x3 per component
  logic signed [16:0] partial [2][4][2];

  function automatic logic signed [16:0] widen(input logic [15:0] value);
    widen = {value[15], value};
  endfunction

  always_ff @(posedge clk) begin
    if (ctl.hold_load) begin
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < 2; c++) begin
          if (ctl.radix2) begin
            partial[b][0][c] <= widen(gather[2][16*c +: 16]);
            partial[b][2][c] <= widen(gather[2][32 + 16*c +: 16]);
          end else begin
            partial[b][0][c] <= widen(gather[2][32*b + 16*c +: 16]) + widen(gather[0][32*b + 16*c +: 16]);
            partial[b][1][c] <= widen(gather[2][32*b + 16*c +: 16]) - widen(gather[0][32*b + 16*c +: 16]);
            partial[b][2][c] <= widen(gather[1][32*b + 16*c +: 16]) + widen(gather_in[32*b + 16*c +: 16]);
            partial[b][3][c] <= widen(gather[1][32*b + 16*c +: 16]) - widen(gather_in[32*b + 16*c +: 16]);
          end
        end
      end
    end
  end

  // Butterfly leg: even legs t0 +/- t2, odd legs t1 +/- j t3 with the sign by direction
  logic signed [17:0] leg_sum [2][2];
  logic [1:0]         leg [2];

  assign leg[0] = ctl.radix2 ? 2'd0 : ctl.leg;
  assign leg[1] = ctl.radix2 ? 2'd2 : ctl.leg;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      logic               flip;
      logic signed [16:0] p_re;
      logic signed [16:0] p_im;
      logic signed [16:0] q_re;
      logic signed [16:0] q_im;
      logic               neg_re;
      logic               neg_im;
      flip   = leg[b][1] ^ (leg[b][0] & ctl.inverse);
      p_re   = leg[b][0] ? partial[b][1][0] : partial[b][0][0];
      p_im   = leg[b][0] ? partial[b][1][1] : partial[b][0][1];
      q_re   = leg[b][0] ? partial[b][3][1] : partial[b][2][0];
      q_im   = leg[b][0] ? partial[b][3][0] : partial[b][2][1];
      neg_re = flip;
      neg_im = flip ^ leg[b][0];
      leg_sum[b][0] <= neg_re ? 18'(p_re) - 18'(q_re) : 18'(p_re) + 18'(q_re);
      leg_sum[b][1] <= neg_im ? 18'(p_im) - 18'(q_im) : 18'(p_im) + 18'(q_im);
    end
  end

  // Scale and saturate: forward radix-4 by 1/4 and radix-2 by 1/2, inverse unscaled.
  // Forward halves round to even, because rounding ties up biases every bin alike and the
  // inverse sums that bias into the first sample of each block.
  function automatic logic [15:0] scale(input logic signed [17:0] value, input logic inverse,
                                        input logic radix2);
    logic signed [17:0] shifted;
    if (inverse) begin
      shifted = value;
    end else if (radix2) begin
      shifted = (value + $signed({17'd0, value[1]})) >>> 1;
    end else begin
      shifted = (value + $signed({16'd0, value[2], ~value[2]})) >>> 2;
    end
    if (shifted > 18'sd32767) begin
      scale = 16'h7FFF;
    end else if (shifted < -18'sd32768) begin
      scale = 16'h8000;
    end else begin
      scale = shifted[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 2; c++) begin
        butterfly_out[32*b + 16*c +: 16] <= scale(leg_sum[b][c], ctl.inverse, ctl.radix2);
      end
    end
  end

  assign write_data = ctl.inverse ? butterfly_out : mult_out;

  // Bin power of the even point, then of the odd point two cycles later
  logic [31:0] power_odd;

  always_ff @(posedge clk) begin
    if (ctl.power_out) begin
      if (ctl.power_high) begin
        lane_pwr <= power_odd;
      end else begin
        lane_pwr  <= power[0];
        power_odd <= power[1];
      end
    end
  end

endmodule
