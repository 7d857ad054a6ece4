// Four-state reset check: no control output is unknown after each reset
`timescale 1ns/1ps

module hakea_ier_xcheck_tb;
  localparam int LANES = 4;

  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_adc_n = 1'b0;
  logic presetn = 1'b0;

  logic adc_valid = 1'b0;
  logic [12*LANES-1:0] adc_i = '0;
  logic [12*LANES-1:0] adc_q = '0;
  logic hop_ready = 1'b0;
  logic dwell_strobe = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;

  wire [LANES-1:0] dm_valid;
  wire [16*LANES-1:0] dm_i;
  wire [16*LANES-1:0] dm_q;
  wire [8*LANES-1:0] hop_ch;
  wire hop_valid;
  wire hop_sync;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [17:0] scan_out;

  int failures = 0;

  hakea_ier dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .clk_adc(clk_adc), .rst_adc_n(rst_adc_n),
    .adc_valid(adc_valid), .adc_i(adc_i), .adc_q(adc_q),
    .dm_valid(dm_valid), .dm_i(dm_i), .dm_q(dm_q),
    .hop_ch(hop_ch), .hop_valid(hop_valid), .hop_ready(hop_ready),
    .hop_sync(hop_sync), .dwell_strobe(dwell_strobe),
    .pclk(pclk), .presetn(presetn),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #3.90625 clk_core = ~clk_core;
  always #62.5 clk_adc = ~clk_adc;
  always #12.5 pclk = ~pclk;

  task automatic check_known(input string when);
    if ($isunknown({dm_valid, hop_valid, hop_sync, apb_pready, apb_pslverr, scan_out})) begin
      $error("unknown control output %s: dm_valid=%b hop_valid=%b hop_sync=%b pready=%b pslverr=%b",
             when, dm_valid, hop_valid, hop_sync, apb_pready, apb_pslverr);
      failures++;
    end
  endtask

  task automatic settle_and_check(input string when);
    repeat (8) begin
      @(negedge clk_core);
      check_known(when);
    end
    repeat (300) @(negedge clk_core);
    check_known({when, ", 300 cycles on"});
  endtask

  initial begin
    // all resets together
    repeat (20) @(negedge clk_core);
    check_known("during the first reset");
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    presetn = 1'b1;
    settle_and_check("after the first reset");

    // core reset alone
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_core);
    check_known("during rst_core_n");
    rst_core_n = 1'b1;
    settle_and_check("after rst_core_n");

    // ADC reset alone
    rst_adc_n = 1'b0;
    repeat (40) @(negedge clk_core);
    check_known("during rst_adc_n");
    rst_adc_n = 1'b1;
    settle_and_check("after rst_adc_n");

    // APB reset alone
    presetn = 1'b0;
    repeat (10) @(negedge clk_core);
    check_known("during presetn");
    presetn = 1'b1;
    settle_and_check("after presetn");

    if (failures == 0)
      $display("XCHECK PASS");
    else
      $fatal(1, "XCHECK FAIL: %0d unknown control outputs", failures);
    $finish;
  end
endmodule
