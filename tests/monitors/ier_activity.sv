// Clock and enable shares of the large register groups, bound into the core
`timescale 1ns / 1ps

// Shares are counted over every clk_core cycle after the core reset ends. "before" is release
// 1.1's clocking and "after" the job gates. Register counts are those of the signed-off netlist
// of release 1.1.
module ier_activity #(
  parameter int LANES = 4
) (
  input logic clk,
  input logic rst_n
);

  typedef enum int {
    ENGINE,
    MASK,
    LINE,
    TWIDDLE,
    FETCH,
    BROADCAST,
    CHANNELS,
    HIST,
    BIN_GATHER,
    INTAKE,
    SELECTOR,
    UPDATE,
    KINDS
  } kind_t;

  // Per group: registers, cycles clocked and cycles loading, before and after
  localparam int GROUPS = 2 * LANES + KINDS - 2;

  longint cycles = 0;
  longint clocked_before [GROUPS];
  longint clocked_after [GROUPS];
  longint loads_before [GROUPS];
  longint loads_after [GROUPS];
  int     registers [GROUPS];
  string  names [GROUPS];

  // Engines and mask banks get a row per lane
  function automatic int row(input kind_t kind, input int lane);
    case (kind)
      ENGINE:  row = lane;
      MASK:    row = LANES + lane;
      default: row = 2 * LANES + int'(kind) - 2;
    endcase
  endfunction

  initial begin
    for (int i = 0; i < GROUPS; i++) begin
      clocked_before[i] = 0;
      clocked_after[i]  = 0;
      loads_before[i]   = 0;
      loads_after[i]    = 0;
    end
    for (int k = 0; k < LANES; k++) begin
      names[row(ENGINE, k)]     = $sformatf("u_lane[%0d] engine (u_fft)", k);
      registers[row(ENGINE, k)] = 1088;
      names[row(MASK, k)]       = $sformatf("u_lane[%0d] mask banks", k);
      registers[row(MASK, k)]   = 1024;
    end
    names[row(LINE, 0)]           = "u_seq job delay line";
    registers[row(LINE, 0)]       = 254;
    names[row(TWIDDLE, 0)]        = "u_seq twiddle registers";
    registers[row(TWIDDLE, 0)]    = 408;
    names[row(FETCH, 0)]          = "u_seq twiddle fetch";
    registers[row(FETCH, 0)]      = 36;
    names[row(BROADCAST, 0)]      = "u_seq broadcast register";
    registers[row(BROADCAST, 0)]  = 127;
    names[row(CHANNELS, 0)]       = "u_seq channel sets";
    registers[row(CHANNELS, 0)]   = 128;
    names[row(HIST, 0)]           = "u_survey histograms";
    registers[row(HIST, 0)]       = 1600;
    names[row(BIN_GATHER, 0)]     = "u_survey bin pipeline";
    registers[row(BIN_GATHER, 0)] = 512;
    names[row(INTAKE, 0)]         = "u_intake sample registers";
    registers[row(INTAKE, 0)]     = 96;
    names[row(SELECTOR, 0)]       = "u_quality selector";
    registers[row(SELECTOR, 0)]   = 108;
    names[row(UPDATE, 0)]         = "u_quality update";
    registers[row(UPDATE, 0)]     = 31;
  end

  // Enables of release 1.1 and of the job gates
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_advance;
  logic [LANES-1:0] engine_gate;
  logic [LANES-1:0] bank_gate;
  logic [LANES-1:0] bank_write;
  logic             seq_advance;
  logic             seq_gate;

  assign lane_enable = hakea_ier.cfg_lane_en;
  assign seq_advance = hakea_ier.u_seq.advance;
  assign seq_gate    = hakea_ier.u_seq.u_cg_job.enable;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign lane_advance[k] = hakea_ier.u_lane[k].u_lane.advance;
    assign engine_gate[k]  = hakea_ier.u_lane[k].u_lane.u_cg_engine.enable;
    assign bank_gate[k]    = hakea_ier.u_lane[k].u_lane.u_mask.u_cg_bank.enable;
    assign bank_write[k]   = hakea_ier.u_lane[k].u_lane.u_mask.mask_wr;
  end

  task automatic add(input kind_t kind, input int lane, input logic clock_before,
                     input logic clock_after, input logic load_before, input logic load_after);
    int i;
    i = row(kind, lane);
    clocked_before[i] += longint'(clock_before === 1'b1);
    clocked_after[i]  += longint'(clock_after === 1'b1);
    loads_before[i]   += longint'(clock_before === 1'b1 && load_before === 1'b1);
    loads_after[i]    += longint'(clock_after === 1'b1 && load_after === 1'b1);
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      logic line_load;
      logic twiddle_load;
      logic fetch_load;
      logic channel_load;
      logic hist_gate;
      logic intake_load;
      logic selector_load;
      logic update_load;

      cycles++;

      for (int k = 0; k < LANES; k++) begin
        add(ENGINE, k, lane_enable[k], engine_gate[k], lane_advance[k], 1'b1);
        add(MASK, k, bank_gate[k], bank_gate[k], bank_write[k], bank_write[k]);
      end

      line_load    = seq_advance;
      twiddle_load = seq_advance && hakea_ier.u_seq.fetch_valid[3];
      fetch_load   = seq_advance;
      channel_load = hakea_ier.u_seq.rise || hakea_ier.u_seq.hop_taken || hakea_ier.u_seq.sync_now ||
                     hakea_ier.u_seq.start_now;
      add(LINE, 0, 1'b1, seq_gate, line_load, 1'b1);
      add(TWIDDLE, 0, 1'b1, seq_gate, twiddle_load, twiddle_load);
      add(FETCH, 0, 1'b1, seq_gate, fetch_load, 1'b1);
      add(BROADCAST, 0, 1'b1, 1'b1, 1'b1, 1'b1);
      add(CHANNELS, 0, 1'b1, 1'b1, channel_load, channel_load);

      hist_gate   = hakea_ier.u_survey.hist_enable;
      intake_load = hakea_ier.u_intake.pop;
      add(HIST, 0, hist_gate, hist_gate, 1'b1, 1'b1);
      add(BIN_GATHER, 0, 1'b1, 1'b1, 1'b1, 1'b1);
      add(INTAKE, 0, 1'b1, 1'b1, intake_load, intake_load);

      selector_load = hakea_ier.u_quality.scan_valid[2] && hakea_ier.u_quality.record_allowed;
      update_load   = hakea_ier.u_quality.update_write;
      add(SELECTOR, 0, 1'b1, 1'b1, selector_load, selector_load);
      add(UPDATE, 0, 1'b1, 1'b1, update_load, update_load);
    end
  end

  function automatic string share(input longint count);
    share = $sformatf("%6.2f%%", 100.0 * real'(count) / real'(cycles));
  endfunction

  final begin
    $display("ACTIVITY cycles %0d", cycles);
    $display("ACTIVITY %-28s %9s  %-17s  %-17s", "group", "registers", "clocked before/after",
             "loading before/after");
    for (int i = 0; i < GROUPS; i++) begin
      $display("ACTIVITY %-28s %9d  %s %s  %s %s", names[i], registers[i],
               share(clocked_before[i]), share(clocked_after[i]),
               share(loads_before[i]), share(loads_after[i]));
    end
  end

endmodule

bind hakea_ier ier_activity #(.LANES(LANES)) u_activity (
  .clk   (clk_core),
  .rst_n (core_rst_n)
);
