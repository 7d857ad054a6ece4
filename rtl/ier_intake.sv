// Shared ADC capture and sample FIFO into clk_core. The ADC bus is written straight into a
// four-entry flop FIFO on the clk_adc edge that captures it, and the Gray write pointer crosses
// through a four-stage synchronizer. The core side pops an entry as soon as it sees one and
// pulses smp_tick with the sample of every lane. Either reset clears both sides, the foreign one
// through a caught and synchronized clear.

module ier_intake #(
  parameter int LANES = 4
) (
  input  logic                  clk_adc,
  input  logic                  adc_rst_n,
  input  logic                  adc_valid,
  input  logic [12*LANES-1:0]   adc_i,
  input  logic [12*LANES-1:0]   adc_q,
  input  logic                  clk_core,
  input  logic                  core_rst_n,
  input  logic                  test_mode,
  output logic                  smp_tick,
  output logic [12*LANES-1:0]   smp_i,
  output logic [12*LANES-1:0]   smp_q
);

  localparam int DEPTH = 4;

  logic [24*LANES-1:0] entry [DEPTH];

  logic       write_clear;
  logic       write_clearing;
  logic [2:0] write_bin;
  logic [2:0] write_gray;
  logic       write_enable;
  logic [2:0] write_bin_next;

  logic       read_clear;
  logic       write_clearing_core;
  logic       write_was_cleared;
  logic       read_run;
  logic [2:0] read_bin;
  logic [2:0] read_gray;
  logic [2:0] write_gray_core;
  logic       pop;
  logic [2:0] read_bin_next;

  // Write side (clk_adc)

  ier_reset_catch u_catch_core (
    .clk           (clk_adc),
    .rst_n         (adc_rst_n),
    .foreign_rst_n (core_rst_n),
    .test_mode     (test_mode),
    .clear         (write_clear)
  );

  // There is no full flag. The core empties an entry about six cycles after it is written and a
  // new one comes every sixteen, while a read pointer returned through four clk_adc stages would
  // have stopped every fifth write.
  assign write_enable   = adc_valid & ~write_clear;
  assign write_bin_next = write_bin + 3'd1;

  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      write_bin      <= 3'd0;
      write_gray     <= 3'd0;
      write_clearing <= 1'b1;
    end else begin
      write_clearing <= write_clear;
      if (write_clear) begin
        write_bin  <= 3'd0;
        write_gray <= 3'd0;
      end else if (write_enable) begin
        write_bin  <= write_bin_next;
        write_gray <= write_bin_next ^ (write_bin_next >> 1);
      end
    end
  end

  // Capture into the FIFO
  always_ff @(posedge clk_adc) begin
    if (write_enable) begin
      entry[write_bin[1:0]] <= {adc_q, adc_i};
    end
  end

  // Read side (clk_core)

  ier_reset_catch u_catch_adc (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .foreign_rst_n (adc_rst_n),
    .test_mode     (test_mode),
    .clear         (read_clear)
  );

  ier_sync #(.STAGES(4), .WIDTH(3)) u_sync_write (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  ier_sync #(.STAGES(2), .WIDTH(1)) u_sync_clearing (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (write_clearing),
    .q     (write_clearing_core)
  );

  // A short core reset can end before the slow write side has even caught it, and the write
  // pointer seen then is stale. We hold the read side until the write side's clear has come
  // and gone.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_was_cleared <= 1'b0;
    end else if (write_clearing_core) begin
      write_was_cleared <= 1'b1;
    end
  end

  assign read_run      = write_was_cleared & ~write_clearing_core & ~read_clear;
  assign pop           = read_run & (read_gray != write_gray_core);
  assign read_bin_next = read_bin + 3'd1;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_bin  <= 3'd0;
      read_gray <= 3'd0;
      smp_tick  <= 1'b0;
    end else begin
      smp_tick <= pop;
      if (!read_run) begin
        read_bin  <= 3'd0;
        read_gray <= 3'd0;
      end else if (pop) begin
        read_bin  <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
    end
  end

  // Sample registers
  always_ff @(posedge clk_core) begin
    if (pop) begin
      {smp_q, smp_i} <= entry[read_bin[1:0]];
    end
  end

endmodule
