// One receive lane: stores, intake, transform engine and mask unit

module ier_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               lane_enable,

  input  logic               smp_tick,
  input  logic [11:0]        smp_i,
  input  logic [11:0]        smp_q,

  input  ier_pkg::lane_ctl_t lane_ctl,
  input  logic               en_rise,

  input  logic               mask_wr,
  input  logic               mask_wr_bank,
  input  logic [8:0]         mask_wr_pos,
  input  logic               mask_wr_bit,
  input  logic               mask_fill_done,
  input  logic               mask_active,

  output logic [31:0]        lane_pwr,
  output logic               dm_valid,
  output logic [15:0]        dm_i,
  output logic [15:0]        dm_q
);

  import ier_pkg::*;

  // Lane clock
  logic lane_clk;

  ier_clock_gate u_cg_lane (
    .clk       (clk),
    .enable    (lane_enable),
    .test_mode (test_mode),
    .gclk      (lane_clk)
  );

  // Control bus entry register, with reset on the request and strobe bits only
  lane_ctl_t  ctl_q;
  logic [7:0] ctl_flags;
  lane_ctl_t  ctl;
  logic       advance;

  always_ff @(posedge lane_clk) begin
    ctl_q <= lane_ctl;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_flags <= '0;
    end else begin
      ctl_flags <= {lane_ctl.slot, lane_ctl.late, lane_ctl.stream_rd, lane_ctl.stream_wr,
                    lane_ctl.out_load, lane_ctl.rd, lane_ctl.wr, lane_ctl.power_out};
    end
  end

  always_comb begin
    ctl            = ctl_q;
    ctl.slot       = ctl_flags[7];
    ctl.late       = ctl_flags[6];
    ctl.stream_rd  = ctl_flags[5];
    ctl.stream_wr  = ctl_flags[4];
    ctl.out_load   = ctl_flags[3];
    ctl.rd         = ctl_flags[2];
    ctl.wr         = ctl_flags[1];
    ctl.power_out  = ctl_flags[0];
  end

  assign advance = !ctl.slot;

  // Engine clock, open while a job event is in flight outside the slot. The flag sits on the
  // free-running clock, because it must fall while the lane clock is stopped.
  logic engine_on;
  logic engine_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_on <= 1'b0;
    end else begin
      engine_on <= lane_ctl.engine & lane_enable;
    end
  end

  ier_clock_gate u_cg_engine (
    .clk       (clk),
    .enable    (engine_on),
    .test_mode (test_mode),
    .gclk      (engine_clk)
  );

  // Stores
  logic        db_req;
  logic        db_we;
  logic [8:0]  db_addr;
  logic [63:0] db_wdata;
  logic [63:0] db_rdata;
  logic [63:0] t_rdata [2];
  logic        t_req [2];
  logic        t_we [2];
  logic [8:0]  t_addr [2];
  logic [63:0] t_wdata [2];
  logic [63:0] delayed_pair;
  logic [63:0] write_data;

  ier_sram_512x64 u_delay (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (db_req & lane_enable),
    .we    (db_we),
    .addr  (db_addr),
    .wdata (db_wdata),
    .rdata (db_rdata)
  );

  // T store requests: stream in the slot, else the engine read or write
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      t_req[i]   = 1'b0;
      t_we[i]    = 1'b0;
      t_addr[i]  = ctl.rd_addr;
      t_wdata[i] = write_data;
      if (ctl.slot) begin
        if ((ctl.stream_rd || ctl.stream_wr) && (ctl.stream_store == i[0])) begin
          t_req[i]   = 1'b1;
          t_we[i]    = ctl.stream_wr;
          t_addr[i]  = {1'b0, ctl.stream_addr[7:0]};
          t_wdata[i] = delayed_pair;
        end
      end else if (ctl.rd && (ctl.src == {1'b0, i[0]})) begin
        t_req[i] = 1'b1;
      end else if (ctl.wr && (ctl.dst == i[0])) begin
        t_req[i]  = 1'b1;
        t_we[i]   = 1'b1;
        t_addr[i] = ctl.wr_addr;
      end
    end
  end

  ier_sram_512x64 u_tstore0 (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (t_req[0] & lane_enable),
    .we    (t_we[0]),
    .addr  (t_addr[0]),
    .wdata (t_wdata[0]),
    .rdata (t_rdata[0])
  );

  ier_sram_512x64 u_tstore1 (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (t_req[1] & lane_enable),
    .we    (t_we[1]),
    .addr  (t_addr[1]),
    .wdata (t_wdata[1]),
    .rdata (t_rdata[1])
  );

  // Units
  logic [1:0]  mask_bits;
  logic        stream_capture;
  logic        stream_capture_store;
  logic [63:0] captured;

  ier_lane_intake u_intake (
    .clk                  (lane_clk),
    .rst_n                (rst_n),
    .advance              (advance),
    .ctl                  (ctl),
    .smp_tick             (smp_tick),
    .smp_i                (smp_i),
    .smp_q                (smp_q),
    .db_req               (db_req),
    .db_we                (db_we),
    .db_addr              (db_addr),
    .db_wdata             (db_wdata),
    .db_rdata             (db_rdata),
    .t0_rdata             (t_rdata[0]),
    .t1_rdata             (t_rdata[1]),
    .mask_bits            (mask_bits),
    .stream_capture       (stream_capture),
    .stream_capture_store (stream_capture_store),
    .delayed_pair         (delayed_pair),
    .captured             (captured)
  );

  ier_fft u_fft (
    .clk        (engine_clk),
    .ctl        (ctl),
    .captured   (captured),
    .write_data (write_data),
    .lane_pwr   (lane_pwr)
  );

  ier_mask u_mask (
    .clk                  (clk),
    .lane_clk             (lane_clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .lane_enable          (lane_enable),
    .ctl                  (ctl),
    .en_rise              (en_rise),
    .mask_wr              (mask_wr),
    .mask_wr_bank         (mask_wr_bank),
    .mask_wr_pos          (mask_wr_pos),
    .mask_wr_bit          (mask_wr_bit),
    .mask_fill_done       (mask_fill_done),
    .mask_active          (mask_active),
    .mask_bits            (mask_bits),
    .stream_capture       (stream_capture),
    .stream_capture_store (stream_capture_store),
    .t0_rdata             (t_rdata[0]),
    .t1_rdata             (t_rdata[1]),
    .dm_valid             (dm_valid),
    .dm_i                 (dm_i),
    .dm_q                 (dm_q)
  );

endmodule
