// APB3 slave on pclk with a toggle-handshake bridge into the core register file. The pclk side
// holds the address and data, flips a request toggle and waits for the acknowledge toggle to come
// back through four pclk stages, then completes with the read data and error held by the core.
// The core side decodes one access at a time, serves the control and status registers itself and
// passes TWIDDLE and QTABLE accesses to their units. Either reset clears both sides.

module ier_regs #(
  parameter int LANES = 4
) (
  // APB (pclk)
  input  logic                 pclk,
  input  logic                 apb_rst_n,
  input  logic                 apb_psel,
  input  logic                 apb_pwrite,
  input  logic [11:2]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // Core
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  output logic                 cfg_enable,
  output logic [LANES-1:0]     cfg_lane_en,
  output logic [7:0]           cfg_thresh,
  output logic [2:0]           cfg_shift,
  output logic [7:0]           cfg_hop_lead,
  output logic [8*LANES-1:0]   cfg_chan,

  input  logic                 clearing,
  input  logic                 noset,
  input  logic                 hop_valid,
  input  logic [15:0]          dwells_started,
  input  logic [15:0]          strobes_merged,
  input  logic [7:0]           scan_start,

  output logic                 tw_req,
  output logic                 tw_we,
  output logic [7:0]           tw_addr,
  output logic [31:0]          tw_wdata,
  input  logic                 tw_ack,
  input  logic [31:0]          tw_rdata,

  output logic                 qt_req,
  output logic                 qt_we,
  output logic [7:0]           qt_addr,
  output logic                 qt_allow,
  input  logic                 qt_ack,
  input  logic [31:0]          qt_rdata
);

  localparam logic [31:0] ID_VALUE = {24'h494500, 8'(LANES)};

  // pclk side
  logic        core_down;
  logic        apb_clearing;
  logic        busy;
  logic        abort;
  logic        req_toggle;
  logic        ack_pclk;
  logic        ack_match;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic        held_write;

  // Core side
  typedef enum logic [1:0] {IDLE, DECODE, WAIT} state_t;

  logic        core_clear;
  logic        apb_clearing_core;
  logic        apb_was_cleared;
  logic        bridge_run;
  logic        start;
  logic        req_core;
  logic        req_seen;
  logic        ack_toggle;
  logic        drop;
  state_t      state;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_write;
  logic [31:0] rdata_held;
  logic        error_held;

  // Register file
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        reg_space;
  logic        twiddle_space;
  logic        qtable_space;
  logic [7:0]  index;
  logic [LANES-1:0] new_lane_en;

  // pclk side

  ier_reset_catch u_catch_core (
    .clk           (pclk),
    .rst_n         (apb_rst_n),
    .foreign_rst_n (rst_n),
    .test_mode     (test_mode),
    .clear         (core_down)
  );

  ier_sync #(.STAGES(4), .WIDTH(1)) u_sync_ack (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (ack_toggle),
    .q     (ack_pclk)
  );

  assign ack_match = (ack_pclk == req_toggle);

  // An access that meets a core reset is answered with an error by the pclk side alone, because
  // the core cannot acknowledge it.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      busy         <= 1'b0;
      abort        <= 1'b0;
      req_toggle   <= 1'b0;
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
      apb_clearing <= 1'b1;
    end else begin
      apb_clearing <= core_down;
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;

      if (apb_pready) begin
        busy  <= 1'b0;
        abort <= 1'b0;
      end else if (busy) begin
        if (abort || core_down) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (ack_match) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= error_held;
        end
      end else if (apb_psel) begin
        busy  <= 1'b1;
        abort <= core_down;
        if (!core_down) begin
          req_toggle <= ~req_toggle;
        end
      end

      if (core_down) begin
        req_toggle <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!busy && apb_psel) begin
      held_addr  <= apb_paddr;
      held_wdata <= apb_pwdata;
      held_write <= apb_pwrite;
    end
  end

  // Read data
  always_ff @(posedge pclk) begin
    if (busy && !apb_pready) begin
      if (abort || core_down) begin
        apb_prdata <= 32'd0;
      end else if (ack_match) begin
        apb_prdata <= rdata_held;
      end
    end
  end

  // Core side

  ier_reset_catch u_catch_apb (
    .clk           (clk),
    .rst_n         (rst_n),
    .foreign_rst_n (apb_rst_n),
    .test_mode     (test_mode),
    .clear         (core_clear)
  );

  ier_sync #(.STAGES(4), .WIDTH(1)) u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_core)
  );

  ier_sync #(.STAGES(2), .WIDTH(1)) u_sync_clearing (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_clearing),
    .q     (apb_clearing_core)
  );

  // A short core reset can end before pclk has caught it, and the request toggle seen then is
  // stale. We accept nothing until the pclk side's clear has come and gone, so no old access is
  // replayed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_was_cleared <= 1'b0;
    end else if (apb_clearing_core) begin
      apb_was_cleared <= 1'b1;
    end
  end

  assign bridge_run = apb_was_cleared & ~apb_clearing_core & ~core_clear;
  assign start      = (state == IDLE) & bridge_run & (req_core != req_seen);

  // Address decode
  assign reg_space     = (access_addr[9:8] == 2'd0);
  assign twiddle_space = (access_addr[9:8] == 2'd1);
  assign qtable_space  = (access_addr[9:8] == 2'd2);
  assign index         = access_addr[7:0];
  assign new_lane_en   = access_wdata[8 +: LANES];

  always_comb begin
    reg_rdata = 32'd0;
    reg_error = 1'b0;
    case (index)
      8'd0: begin
        reg_rdata[0]          = cfg_enable;
        reg_rdata[8 +: LANES] = cfg_lane_en;
        reg_error             = access_write & cfg_enable & (new_lane_en != cfg_lane_en);
      end
      8'd1: reg_rdata[7:0] = cfg_thresh;
      8'd2: reg_rdata[2:0] = cfg_shift;
      8'd3: reg_rdata[7:0] = cfg_hop_lead;
      8'd4: reg_rdata[8*LANES-1:0] = cfg_chan;
      8'd5: begin
        reg_rdata[3:0] = {hop_valid, noset, clearing, cfg_enable};
        reg_error      = access_write;
      end
      8'd6: begin
        reg_rdata = {strobes_merged, dwells_started};
        reg_error = access_write;
      end
      8'd7: begin
        reg_rdata[7:0] = scan_start;
        reg_error      = access_write;
      end
      8'd8: begin
        reg_rdata = ID_VALUE;
        reg_error = access_write;
      end
      default: reg_error = 1'b1;
    endcase
  end

  // Access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      req_seen   <= 1'b0;
      ack_toggle <= 1'b0;
      drop       <= 1'b0;
      tw_req     <= 1'b0;
      qt_req     <= 1'b0;
    end else begin
      tw_req <= 1'b0;
      qt_req <= 1'b0;

      case (state)
        IDLE: begin
          drop <= 1'b0;
          if (start) begin
            req_seen <= req_core;
            state    <= DECODE;
          end
        end

        DECODE: begin
          if (core_clear) begin
            state <= IDLE;
          end else if (twiddle_space && !cfg_enable) begin
            tw_req <= 1'b1;
            state  <= WAIT;
          end else if (qtable_space) begin
            qt_req <= 1'b1;
            state  <= WAIT;
          end else begin
            ack_toggle <= req_seen;
            state      <= IDLE;
          end
        end

        // A table access cleared by presetn still runs to its acknowledge, so the unit never sees
        // a second request while the first one is open.
        WAIT: begin
          if (tw_ack || qt_ack) begin
            if (!drop && !core_clear) begin
              ack_toggle <= req_seen;
            end
            state <= IDLE;
          end
          drop <= drop | core_clear;
        end

        default: state <= IDLE;
      endcase

      if (core_clear) begin
        req_seen   <= 1'b0;
        ack_toggle <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_addr  <= held_addr;
      access_wdata <= held_wdata;
      access_write <= held_write;
    end
  end

  // Answer held for the pclk side
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      rdata_held <= reg_space ? reg_rdata : 32'd0;
      error_held <= reg_space ? reg_error : ~(twiddle_space & ~cfg_enable) & ~qtable_space;
    end else if (state == WAIT && (tw_ack || qt_ack)) begin
      rdata_held <= tw_ack ? tw_rdata : qt_rdata;
      error_held <= 1'b0;
    end
  end

  assign tw_we    = access_write;
  assign tw_addr  = index;
  assign tw_wdata = access_wdata;
  assign qt_we    = access_write;
  assign qt_addr  = index;
  assign qt_allow = access_wdata[19];

  // Control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable   <= 1'b0;
      cfg_lane_en  <= '1;
      cfg_thresh   <= 8'h18;
      cfg_shift    <= 3'd2;
      cfg_hop_lead <= 8'h40;
      for (int k = 0; k < LANES; k++) begin
        cfg_chan[8*k +: 8] <= 8'(k);
      end
    end else if (state == DECODE && !core_clear && reg_space && access_write && !reg_error) begin
      case (index)
        8'd0: begin
          cfg_enable  <= access_wdata[0];
          cfg_lane_en <= new_lane_en;
        end
        8'd1: cfg_thresh   <= access_wdata[7:0];
        8'd2: cfg_shift    <= access_wdata[2:0];
        8'd3: cfg_hop_lead <= access_wdata[7:0];
        8'd4: cfg_chan     <= access_wdata[8*LANES-1:0];
        default: ;
      endcase
    end
  end

endmodule
