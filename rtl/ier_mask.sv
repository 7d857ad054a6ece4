// Mask banks with pass-all flags, and the demodulator output of one lane

module ier_mask (
  input  logic               clk,
  input  logic               lane_clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               lane_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ier_pkg::lane_ctl_t ctl,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               en_rise,

  input  logic               mask_wr,
  input  logic               mask_wr_bank,
  input  logic [8:0]         mask_wr_pos,
  input  logic               mask_wr_bit,
  input  logic               mask_fill_done,
  input  logic               mask_active,

  output logic [1:0]         mask_bits,

  input  logic               stream_capture,
  input  logic               stream_capture_store,
  input  logic [63:0]        t0_rdata,
  input  logic [63:0]        t1_rdata,

  output logic               dm_valid,
  output logic [15:0]        dm_i,
  output logic [15:0]        dm_q
);

  // Banks, clocked only during a mask pass
  logic       bank_clk;
  logic [511:0] bank [2];

  ier_clock_gate u_cg_bank (
    .clk       (clk),
    .enable    (mask_active & lane_enable),
    .test_mode (test_mode),
    .gclk      (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (mask_wr) begin
      bank[mask_wr_bank][mask_wr_pos] <= mask_wr_bit;
    end
  end

  // Pass-all flags on the free-running clock
  logic [1:0] pass_all;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_all <= 2'b11;
    end else if (en_rise) begin
      pass_all <= 2'b11;
    end else if (mask_fill_done) begin
      pass_all[mask_wr_bank] <= 1'b0;
    end
  end

  // Lookup for the word at the capture stage
  logic [1:0] stored;

  assign stored    = bank[ctl.mask_bank][{ctl.mask_word, 1'b0} +: 2];
  assign mask_bits = (ctl.mask_en && !pass_all[ctl.mask_bank]) ? stored : 2'b00;

  // Output pair from T[q] low
  logic [63:0] out_pair;

  always_ff @(posedge lane_clk) begin
    if (stream_capture) begin
      out_pair <= stream_capture_store ? t1_rdata : t0_rdata;
    end
  end

  // Output: inverse result times 2, saturated
  function automatic logic [15:0] double(input logic [15:0] value);
    if (value[15] != value[14]) begin
      double = value[15] ? 16'h8000 : 16'h7FFF;
    end else begin
      double = {value[14:0], 1'b0};
    end
  endfunction

  always_ff @(posedge lane_clk) begin
    if (ctl.out_load) begin
      dm_i <= double(ctl.out_odd ? out_pair[47:32] : out_pair[15:0]);
      dm_q <= double(ctl.out_odd ? out_pair[63:48] : out_pair[31:16]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_valid <= 1'b0;
    end else begin
      dm_valid <= ctl.out_load & lane_enable;
    end
  end

endmodule
