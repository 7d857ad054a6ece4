// Scan shift through every chain of the layout netlist
`timescale 1ns/10ps

module scan_shift_tb;
  localparam real PERIOD = 40.0;
  localparam int CHECKED_SHIFTS = 32;

  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic pclk = 1'b0;
  logic [17:0] scan_in = '0;
  wire [17:0] scan_out;

  hakea_ier dut (
    .clk_core     (clk_core),
    .rst_core_n   (1'b1),
    .clk_adc      (clk_adc),
    .rst_adc_n    (1'b1),
    .adc_valid    (1'b0),
    .adc_i        ('0),
    .adc_q        ('0),
    .dm_valid     (),
    .dm_i         (),
    .dm_q         (),
    .hop_ch       (),
    .hop_valid    (),
    .hop_ready    (1'b0),
    .hop_sync     (),
    .dwell_strobe (1'b0),
    .pclk         (pclk),
    .presetn      (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('0),
    .apb_pwdata   ('0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  `include "scan_chains.svh"

  // Clocks
  // The three clocks rise a quarter period apart. A flop of another clock inside a
  // chain then takes its bit in the same cycle as its neighbour and shortens the chain.
  // Each clock starts low, so the clock gate latches are open before the first edge.
  task automatic run_clock(ref logic clock, input real offset);
    #(PERIOD / 2 + offset);
    forever begin
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
      #(PERIOD / 2);
    end
  endtask

  initial run_clock(clk_core, 0.0);
  initial run_clock(clk_adc, PERIOD / 4);
  initial run_clock(pclk, PERIOD / 2);

  // Chain models
  logic [LONGEST-1:0] model [CHAINS];
  logic [LONGEST-1:0] mask [CHAINS];
  int shifts [CHAINS];
  int checks [CHAINS];
  int errors = 0;

  task automatic report(input int chain, input string what);
    errors++;
    if (errors <= 20) begin
      $display("%0d ns: chain %0d after %0d shifts: %s", $time, chain, shifts[chain], what);
    end
  endtask

  // Every flop must hold the bit shifted in as many cycles ago as its position, and
  // scan_out must give back the bit of exactly the chain's length ago.
  task automatic check(input int chain);
    checks[chain]++;
    if ((state[chain] & mask[chain]) !== (model[chain] & mask[chain])) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (state[chain][position] !== model[chain][position]) begin
          report(chain, $sformatf("position %0d holds %b, expected %b",
                                  position, state[chain][position], model[chain][position]));
        end
      end
    end
    if (scan_out[chain] !== model[chain][LENGTH[chain]-1]) begin
      report(chain, $sformatf("scan_out is %b, expected %b", scan_out[chain], model[chain][LENGTH[chain]-1]));
    end
  endtask

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clock = (CLOCK[chain] == 0) ? clk_core : (CLOCK[chain] == 1) ? clk_adc : pclk;

    initial begin
      mask[chain] = '0;
      for (int position = 0; position < LENGTH[chain]; position++) begin
        mask[chain][position] = 1'b1;
      end
      shifts[chain] = 0;
      checks[chain] = 0;
    end

    always @(posedge clock) begin
      model[chain] <= {model[chain][LONGEST-2:0], scan_in[chain]};
      shifts[chain] <= shifts[chain] + 1;
    end

    // Compare in mid-cycle, then drive the next bit
    always @(negedge clock) begin
      if (shifts[chain] >= LENGTH[chain]) begin
        check(chain);
      end
      scan_in[chain] <= 1'($urandom);
    end
  end

  // Verdict
  initial begin
    #((LONGEST + CHECKED_SHIFTS + 2) * PERIOD);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checks[chain] < CHECKED_SHIFTS) begin
        report(chain, $sformatf("checked only %0d times", checks[chain]));
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d shifts of the longest (%0d flops)", CHAINS, shifts[0], LONGEST);
    end else begin
      $error("SCAN FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
