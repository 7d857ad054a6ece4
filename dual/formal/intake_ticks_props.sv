// Sample ticks of the ADC intake at least 15 core cycles apart

module ier_intake_check (
  input  logic        clk_core,
  input  logic        adc_edge,
  input  logic        core_rst_n,
  input  logic        adc_rst_n,
  input  logic        test_mode,
  input  logic        adc_valid,
  input  logic [23:0] adc_i,
  input  logic [23:0] adc_q
);

  // clk_adc rises at the end of the core cycles marked by adc_edge. The core samples what it
  // writes at the next core edge, as it would for an ADC edge anywhere between the two core
  // edges.
  logic clk_adc;

  sg13g2_slgcp_1 u_adc_clock (
    .CLK  (clk_core),
    .GATE (adc_edge),
    .SCE  (1'b0),
    .GCLK (clk_adc)
  );

  logic smp_tick;

  ier_intake #(.LANES(2)) u_intake (
    .clk_adc    (clk_adc),
    .adc_rst_n  (adc_rst_n),
    .adc_valid  (adc_valid),
    .adc_i      (adc_i),
    .adc_q      (adc_q),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .smp_tick   (smp_tick),
    .smp_i      (),
    .smp_q      ()
  );

  // The proof starts with both resets asserted, in functional mode
  logic started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume_reset: assume (!core_rst_n && !adc_rst_n);
    end
    assume_function: assume (!test_mode);
  end

  // clk_adc rises at least 16 core cycles apart
  logic [3:0] since_adc_edge;

  always_ff @(posedge clk_core) begin
    if (adc_edge) begin
      since_adc_edge <= 4'd0;
    end else if (since_adc_edge != 4'd15) begin
      since_adc_edge <= since_adc_edge + 4'd1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (since_adc_edge == 4'd15);
    end else begin
      assume_adc_clock: assume (!adc_edge || since_adc_edge == 4'd15);
    end
  end

  // Core cycles since the last tick
  logic [3:0] since_tick;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      since_tick <= 4'd15;
    end else if (smp_tick) begin
      since_tick <= 4'd0;
    end else if (since_tick != 4'd15) begin
      since_tick <= since_tick + 4'd1;
    end
  end

  always_comb begin
    if (started) begin
      ticks_apart: assert (!smp_tick || since_tick >= 4'd14);
    end
  end

endmodule
