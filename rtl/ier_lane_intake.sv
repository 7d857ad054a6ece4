// Lane intake: sample entry, delay buffer requests and the engine read capture

module ier_lane_intake (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ier_pkg::lane_ctl_t ctl,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic               smp_tick,
  input  logic [11:0]        smp_i,
  input  logic [11:0]        smp_q,

  output logic               db_req,
  output logic               db_we,
  output logic [8:0]         db_addr,
  output logic [63:0]        db_wdata,
  input  logic [63:0]        db_rdata,
  input  logic [63:0]        t0_rdata,
  input  logic [63:0]        t1_rdata,

  input  logic [1:0]         mask_bits,
  output logic               stream_capture,
  output logic               stream_capture_store,
  output logic [63:0]        delayed_pair,
  output logic [63:0]        captured
);

  import ier_pkg::*;

  // Sample entry, two samples deep
  logic [23:0] sample_new;
  logic [23:0] sample_old;

  always_ff @(posedge clk) begin
    if (smp_tick) begin
      sample_new <= {smp_q, smp_i};
      sample_old <= sample_new;
    end
  end

  function automatic logic [31:0] times8(input logic [23:0] sample);
    times8 = {sample[23], sample[23:12], 3'b000, sample[11], sample[11:0], 3'b000};
  endfunction

  // Delay buffer: stream in the slot, survey reads outside it
  always_comb begin
    db_req   = 1'b0;
    db_we    = 1'b0;
    db_addr  = ctl.rd_addr;
    db_wdata = {times8(sample_new), times8(sample_old)};
    if (ctl.slot) begin
      db_req  = ctl.stream_rd || ctl.stream_wr;
      db_we   = ctl.stream_wr;
      db_addr = ctl.stream_addr;
    end else begin
      db_req = ctl.rd && (ctl.src == SRC_DELAY);
    end
  end

  // Stream read data, three cycles after the slot
  logic [3:1] stream_line;
  logic [3:1] stream_store_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_line <= '0;
    end else begin
      stream_line <= {stream_line[2:1], ctl.slot && ctl.stream_rd};
    end
  end

  always_ff @(posedge clk) begin
    stream_store_line <= {stream_store_line[2:1], ctl.stream_store};
  end

  assign stream_capture       = stream_line[3];
  assign stream_capture_store = stream_store_line[3];

  always_ff @(posedge clk) begin
    if (stream_capture) begin
      delayed_pair <= db_rdata;
    end
  end

  // Engine read capture. Data that returned across a slot comes from the delayed copy, and
  // masked points are zeroed here.
  logic [63:0] read_data;
  logic [63:0] read_delayed;
  logic [63:0] read_now;

  always_comb begin
    case (ctl.src)
      SRC_T0:  read_data = t0_rdata;
      SRC_T1:  read_data = t1_rdata;
      default: read_data = db_rdata;
    endcase
  end

  always_ff @(posedge clk) begin
    read_delayed <= read_data;
  end

  assign read_now = ctl.late ? read_delayed : read_data;

  always_ff @(posedge clk) begin
    if (advance) begin
      captured <= {mask_bits[1] ? 32'd0 : read_now[63:32], mask_bits[0] ? 32'd0 : read_now[31:0]};
    end
  end

endmodule
