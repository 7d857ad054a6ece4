// Hakea-IER interference excision receiver

module hakea_ier #(
  parameter int LANES = 4
) (
  // Core clock and reset
  input  logic                 clk_core,
  input  logic                 rst_core_n,

  // ADC
  input  logic                 clk_adc,
  input  logic                 rst_adc_n,
  input  logic                 adc_valid,
  input  logic [12*LANES-1:0]  adc_i,
  input  logic [12*LANES-1:0]  adc_q,

  // Demodulators
  output logic [LANES-1:0]     dm_valid,
  output logic [16*LANES-1:0]  dm_i,
  output logic [16*LANES-1:0]  dm_q,

  // Radio sequencer
  output logic [8*LANES-1:0]   hop_ch,
  output logic                 hop_valid,
  input  logic                 hop_ready,
  output logic                 hop_sync,
  input  logic                 dwell_strobe,

  // APB
  input  logic                 pclk,
  input  logic                 presetn,
  input  logic                 apb_psel,
  // The slave starts on PSEL and ignores the byte offset.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // Test. Scan enable and the chain inputs are connected when the chains are stitched.
  input  logic                 test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_en,
  input  logic [17:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]          scan_out
);

  // Resets
  logic core_rst_n;
  logic adc_rst_n;
  logic apb_rst_n;

  // Configuration and status
  logic                cfg_enable;
  logic [LANES-1:0]    cfg_lane_en;
  logic [7:0]          cfg_thresh;
  logic [2:0]          cfg_shift;
  logic [7:0]          cfg_hop_lead;
  logic [8*LANES-1:0]  cfg_chan;
  logic                clearing;
  logic                noset;
  logic [7:0]          scan_start;
  logic [15:0]         dwells_started;
  logic [15:0]         strobes_merged;
  logic                en_rise;

  // Table windows
  logic                tw_req;
  logic                tw_we;
  logic [7:0]          tw_addr;
  logic [31:0]         tw_wdata;
  logic                tw_ack;
  logic [31:0]         tw_rdata;
  logic                qt_req;
  logic                qt_we;
  logic [7:0]          qt_addr;
  logic                qt_allow;
  logic                qt_ack;
  logic [31:0]         qt_rdata;

  // Samples
  logic                smp_tick;
  logic [12*LANES-1:0] smp_i;
  logic [12*LANES-1:0] smp_q;

  // Survey
  logic                srv_pwr_valid;
  logic [8:0]          srv_pwr_pos;
  logic                srv_pwr_second;
  // The survey needs no start pulse for a first block.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                srv_first_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                srv_second_start;
  logic                srv_second_done;
  logic                srv_bank;
  logic [8*LANES-1:0]  srv_chan;
  logic [LANES-1:0]    srv_lane_en;
  logic [32*LANES-1:0] srv_pwr;

  // Masks and quality update
  logic                mask_wr;
  logic                mask_wr_bank;
  logic [8:0]          mask_wr_pos;
  logic [LANES-1:0]    mask_wr_bit;
  logic                mask_fill_done;
  logic                mask_active;
  logic                upd_start;
  logic [10*LANES-1:0] upd_count;
  logic [8*LANES-1:0]  upd_chan;
  logic [LANES-1:0]    upd_lane_en;
  logic                hop_taken;
  logic [8*LANES-1:0]  hop_taken_set;

  ier_pkg::lane_ctl_t  lane_ctl;

  assign scan_out = 18'd0;

  ier_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  ier_reset_sync u_rst_adc (
    .clk       (clk_adc),
    .rst_in_n  (rst_adc_n),
    .test_mode (test_mode),
    .rst_out_n (adc_rst_n)
  );

  ier_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  ier_intake #(.LANES(LANES)) u_intake (
    .clk_adc    (clk_adc),
    .adc_rst_n  (adc_rst_n),
    .adc_valid  (adc_valid),
    .adc_i      (adc_i),
    .adc_q      (adc_q),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .smp_tick   (smp_tick),
    .smp_i      (smp_i),
    .smp_q      (smp_q)
  );

  ier_regs #(.LANES(LANES)) u_regs (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr[11:2]),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .cfg_enable     (cfg_enable),
    .cfg_lane_en    (cfg_lane_en),
    .cfg_thresh     (cfg_thresh),
    .cfg_shift      (cfg_shift),
    .cfg_hop_lead   (cfg_hop_lead),
    .cfg_chan       (cfg_chan),
    .clearing       (clearing),
    .noset          (noset),
    .hop_valid      (hop_valid),
    .dwells_started (dwells_started),
    .strobes_merged (strobes_merged),
    .scan_start     (scan_start),
    .tw_req         (tw_req),
    .tw_we          (tw_we),
    .tw_addr        (tw_addr),
    .tw_wdata       (tw_wdata),
    .tw_ack         (tw_ack),
    .tw_rdata       (tw_rdata),
    .qt_req         (qt_req),
    .qt_we          (qt_we),
    .qt_addr        (qt_addr),
    .qt_allow       (qt_allow),
    .qt_ack         (qt_ack),
    .qt_rdata       (qt_rdata)
  );

  ier_seq #(.LANES(LANES)) u_seq (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .cfg_enable       (cfg_enable),
    .cfg_lane_en      (cfg_lane_en),
    .cfg_hop_lead     (cfg_hop_lead),
    .cfg_chan         (cfg_chan),
    .smp_tick         (smp_tick),
    .dwell_strobe     (dwell_strobe),
    .hop_sync         (hop_sync),
    .hop_taken        (hop_taken),
    .hop_taken_set    (hop_taken_set),
    .srv_pwr_valid    (srv_pwr_valid),
    .srv_pwr_pos      (srv_pwr_pos),
    .srv_pwr_second   (srv_pwr_second),
    .srv_first_start  (srv_first_start),
    .srv_second_start (srv_second_start),
    .srv_second_done  (srv_second_done),
    .srv_bank         (srv_bank),
    .srv_chan         (srv_chan),
    .srv_lane_en      (srv_lane_en),
    .dwells_started   (dwells_started),
    .strobes_merged   (strobes_merged),
    .tw_req           (tw_req),
    .tw_we            (tw_we),
    .tw_addr          (tw_addr),
    .tw_wdata         (tw_wdata),
    .tw_ack           (tw_ack),
    .tw_rdata         (tw_rdata),
    .en_rise          (en_rise),
    .lane_ctl         (lane_ctl)
  );

  for (genvar k = 0; k < LANES; k++) begin : u_lane
    ier_lane u_lane (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .test_mode      (test_mode),
      .lane_enable    (cfg_lane_en[k]),
      .smp_tick       (smp_tick),
      .smp_i          (smp_i[12*k +: 12]),
      .smp_q          (smp_q[12*k +: 12]),
      .lane_ctl       (lane_ctl),
      .en_rise        (en_rise),
      .mask_wr        (mask_wr),
      .mask_wr_bank   (mask_wr_bank),
      .mask_wr_pos    (mask_wr_pos),
      .mask_wr_bit    (mask_wr_bit[k]),
      .mask_fill_done (mask_fill_done),
      .mask_active    (mask_active),
      .lane_pwr       (srv_pwr[32*k +: 32]),
      .dm_valid       (dm_valid[k]),
      .dm_i           (dm_i[16*k +: 16]),
      .dm_q           (dm_q[16*k +: 16])
    );
  end

  ier_survey #(.LANES(LANES)) u_survey (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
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
    .mask_wr          (mask_wr),
    .mask_wr_bank     (mask_wr_bank),
    .mask_wr_pos      (mask_wr_pos),
    .mask_wr_bit      (mask_wr_bit),
    .mask_fill_done   (mask_fill_done),
    .mask_active      (mask_active),
    .upd_start        (upd_start),
    .upd_count        (upd_count),
    .upd_chan         (upd_chan),
    .upd_lane_en      (upd_lane_en)
  );

  ier_quality #(.LANES(LANES)) u_quality (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .cfg_enable    (cfg_enable),
    .cfg_shift     (cfg_shift),
    .upd_start     (upd_start),
    .upd_count     (upd_count),
    .upd_chan      (upd_chan),
    .upd_lane_en   (upd_lane_en),
    .hop_ch        (hop_ch),
    .hop_valid     (hop_valid),
    .hop_ready     (hop_ready),
    .hop_taken     (hop_taken),
    .hop_taken_set (hop_taken_set),
    .clearing      (clearing),
    .noset         (noset),
    .scan_start    (scan_start),
    .qt_req        (qt_req),
    .qt_we         (qt_we),
    .qt_addr       (qt_addr),
    .qt_allow      (qt_allow),
    .qt_ack        (qt_ack),
    .qt_rdata      (qt_rdata)
  );

endmodule
