// Sample count moved ahead inside the sequencer, to reach what only hours of samples would
`timescale 1ns / 1ps

// The count jumps once, by a whole number of 4,096-sample strides, so that the low twelve bits
// (block position, store and delay-buffer addressing, output start) stay as they were. With
// +shift_dwell=1 the dwell's block numbers move with it, and the run is the same run started
// later: it must pass unchanged. With +shift_dwell=0 the last dwell start stays behind, as
// after a long wait for the next strobe.
module ier_seq_time_shift (
  input logic clk
);

  localparam int STRIDE_BLOCKS = 8;

  int   shift_blocks = 0;
  int   shift_at = -1;
  bit   shift_dwell = 1'b1;
  bit   shifted = 1'b0;
  logic [24:0] shift_samples;

  initial begin
    void'($value$plusargs("shift_blocks=%d", shift_blocks));
    void'($value$plusargs("shift_at=%d", shift_at));
    void'($value$plusargs("shift_dwell=%b", shift_dwell));
    if (shift_blocks % STRIDE_BLOCKS != 0)
      $error("%m: +shift_blocks=%0d is not a multiple of %0d blocks", shift_blocks, STRIDE_BLOCKS);
    shift_samples = 25'(shift_blocks) << 9;
  end

  // Mid-cycle, between ticks, at the first cycle that shows the chosen count
  always @(negedge clk) begin
    if (!shifted && shift_at >= 0 && ier_seq.count == 25'(shift_at) && !ier_seq.tick) begin
      if (ier_seq.request_pending || ier_seq.announced)
        $error("%m: a dwell request or announcement is open at count %0d; choose a quiet count", shift_at);
      force ier_seq.count = ier_seq.count + shift_samples;
      release ier_seq.count;
      if (shift_dwell) begin
        force ier_seq.dwell_first = ier_seq.dwell_first + 16'(shift_blocks);
        release ier_seq.dwell_first;
      end
      shifted = 1'b1;
      $display("NOTE %m: count moved from %0d to %0d at %0t, dwell %s", shift_at, ier_seq.count,
               $time, shift_dwell ? "moved with it" : "left behind");
    end
  end

  final begin
    if (shift_at >= 0 && !shifted)
      $error("%m: the count never showed %0d, so nothing was moved", shift_at);
  end

endmodule

bind ier_seq ier_seq_time_shift u_time_shift (
  .clk (clk)
);
