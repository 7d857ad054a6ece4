// Merged dwell strobes counted at the ports and held against DWELLS.MERGED
`timescale 1ns / 1ps

// A strobe merges when its rising edge is registered while the last request still waits for its
// hop_sync. The pulse leaves the block one cycle after the request closes inside, so a strobe
// registered in the cycle before hop_sync still merges, and one registered with hop_sync high
// opens a new request. ENABLE is taken from the core's own register, because an APB write
// reaches the core after a handshake of varying length.
module ier_merge_check (
  input logic clk,
  input logic rst_n,
  input logic dwell_strobe,
  input logic hop_sync
);

  logic strobe_q;
  logic strobe_prev;
  logic pending;
  logic [15:0] merged;
  int strobes = 0;
  int merges = 0;
  int reads = 0;

  // Register read as the core answers it
  logic dwells_read;

  assign dwells_read = hakea_ier.u_regs.state == hakea_ier.u_regs.DECODE && !hakea_ier.u_regs.core_clear &&
                       hakea_ier.u_regs.reg_space && !hakea_ier.u_regs.access_write &&
                       hakea_ier.u_regs.index == 8'd6;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q    <= 1'b0;
      strobe_prev <= 1'b0;
      pending     <= 1'b0;
      merged      <= '0;
    end else begin
      logic open;
      logic strobe;

      strobe_q    <= dwell_strobe;
      strobe_prev <= strobe_q;

      open   = pending && !hop_sync;
      strobe = strobe_q && !strobe_prev && hakea_ier.u_seq.running;

      if (dwells_read) begin
        reads++;
        if (hakea_ier.u_regs.reg_rdata[31:16] !== merged)
          $error("%m: DWELLS.MERGED read as %0d, expected %0d from the ports", hakea_ier.u_regs.reg_rdata[31:16],
                 merged);
      end

      if (hakea_ier.u_seq.rise) begin
        pending <= 1'b0;
        merged  <= '0;
      end else begin
        pending <= open || strobe;
        if (strobe) begin
          strobes++;
          if (open) begin
            merges++;
            merged <= merged + 16'd1;
          end
        end
      end
    end
  end

  final begin
    if (hakea_ier.u_seq.strobes_merged !== merged)
      $error("%m: DWELLS.MERGED holds %0d at the end, expected %0d from the ports", hakea_ier.u_seq.strobes_merged,
             merged);
    $display("MERGE CHECK strobes %0d, merged %0d, register reads checked %0d", strobes, merges, reads);
  end

endmodule

bind hakea_ier ier_merge_check u_merge_check (
  .clk          (clk_core),
  .rst_n        (core_rst_n),
  .dwell_strobe (dwell_strobe),
  .hop_sync     (hop_sync)
);
