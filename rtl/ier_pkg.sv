// Lane control bus shared by the sequencer and the lanes

package ier_pkg;

  // Engine read sources
  localparam logic [1:0] SRC_T0    = 2'd0;
  localparam logic [1:0] SRC_T1    = 2'd1;
  localparam logic [1:0] SRC_DELAY = 2'd2;

  typedef struct packed {
    // Engine clock enable of this lane cycle
    logic        engine;

    // Stream slot
    logic        slot;
    logic        late;
    logic        stream_rd;
    logic        stream_wr;
    logic        stream_store;
    logic [8:0]  stream_addr;
    logic        out_load;
    logic        out_odd;

    // Pass mode
    logic [1:0]  src;
    logic        dst;
    logic        inverse;
    logic        radix2;

    // Engine store requests
    logic        rd;
    logic [8:0]  rd_addr;
    logic        wr;
    logic [8:0]  wr_addr;

    // Capture stage
    logic        mask_en;
    logic        mask_bank;
    logic [7:0]  mask_word;

    // Multiplier and butterfly stages
    logic        mult_capture;
    logic        gather_mult;
    logic        hold_load;
    logic [1:0]  leg;
    logic [16:0] tw_a_c;
    logic [16:0] tw_a_s;
    logic [16:0] tw_b_c;
    logic [16:0] tw_b_s;

    // Survey power
    logic        power_square;
    logic        power_out;
    logic        power_high;
  } lane_ctl_t;

endpackage
