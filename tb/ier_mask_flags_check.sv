// Pass-all flags of one lane's mask banks, bound into every ier_mask of the RTL
`timescale 1ns / 1ps

module ier_mask_flags_check (
  input logic       clk,
  input logic       rst_n,
  input logic       en_rise,
  input logic       mask_wr,
  input logic       mask_wr_bank,
  input logic [8:0] mask_wr_pos,
  input logic       mask_fill_done,
  input logic       mask_en,
  input logic       mask_bank,
  input logic [1:0] mask_bits,
  input logic [1:0] pass_all
);

  // Expected flags, from the inputs of the cycle before
  typedef enum {CAUSE_RESET, CAUSE_RISE, CAUSE_PASS} cause_t;

  logic [1:0] expected = 2'b11;
  cause_t     cause = CAUSE_RESET;

  // Mask pass in progress, valid only if it began after the last reset or enable rise
  int   pass_count = 0;
  logic pass_bank = 1'b0;
  bit   pass_whole = 1'b0;

  int rises_with_mask = 0;
  int lookups_passed = 0;
  string test_name = "";

  initial void'($value$plusargs("test=%s", test_name));

  // Sampled mid-cycle, so every input is settled
  always @(negedge clk) begin
    if (rst_n !== 1'b1) cause = CAUSE_RESET;

    if (cause == CAUSE_RESET) begin
      flags_set_by_reset: assert (pass_all === 2'b11)
        else $error("%m: pass-all flags %b after reset, expected 11", pass_all);
    end else if (cause == CAUSE_RISE) begin
      flags_set_by_enable: assert (pass_all === 2'b11)
        else $error("%m: pass-all flags %b on the cycle after the enable rise, expected 11", pass_all);
    end else begin
      flags_cleared_by_fill: assert (pass_all === expected)
        else $error("%m: pass-all flags %b, expected %b; a flag falls only when a mask pass has filled its bank",
                    pass_all, expected);
    end

    // Every bin passes in a bank that no pass has filled since the last reset or enable rise
    if (rst_n === 1'b1 && mask_en === 1'b1 && expected[mask_bank] === 1'b1) begin
      bins_pass_before_fill: assert (mask_bits === 2'b00)
        else $error("%m: bank %0d gives mask bits %b before any mask pass filled it", mask_bank, mask_bits);
      lookups_passed++;
    end

    // Follow the design after a report, so each fault is reported once
    if (!$isunknown(pass_all)) expected = pass_all;

    // Next cycle's flags
    if (rst_n !== 1'b1) begin
      expected = 2'b11;
      cause = CAUSE_RESET;
      pass_whole = 1'b0;
    end else if (en_rise === 1'b1) begin
      if (expected !== 2'b11) rises_with_mask++;
      expected = 2'b11;
      cause = CAUSE_RISE;
      pass_whole = 1'b0;
    end else begin
      if (mask_fill_done === 1'b1 && pass_whole && pass_count == 512 && pass_bank === mask_wr_bank)
        expected[mask_wr_bank] = 1'b0;
      cause = CAUSE_PASS;
      if (mask_wr === 1'b1) begin
        if (mask_wr_pos === 9'd0) begin
          pass_whole = 1'b1;
          pass_count = 1;
          pass_bank = mask_wr_bank;
        end else if (pass_whole && mask_wr_pos === 9'(pass_count) && mask_wr_bank === pass_bank) begin
          pass_count++;
        end else begin
          pass_whole = 1'b0;
        end
      end
    end
  end

  // The reenable run must raise the enable again after a pass has filled a bank
  final begin
    $display("NOTE %m: %0d enable rises after a mask pass, %0d lookups of unfilled banks", rises_with_mask, lookups_passed);
    if (test_name == "reenable" && rises_with_mask == 0)
      $error("%m: no enable rise came after a mask pass, so the set on the rise went untested");
  end

endmodule

bind ier_mask ier_mask_flags_check u_flags_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .en_rise        (en_rise),
  .mask_wr        (mask_wr),
  .mask_wr_bank   (mask_wr_bank),
  .mask_wr_pos    (mask_wr_pos),
  .mask_fill_done (mask_fill_done),
  .mask_en        (ctl.mask_en),
  .mask_bank      (ctl.mask_bank),
  .mask_bits      (mask_bits),
  .pass_all       (pass_all)
);
