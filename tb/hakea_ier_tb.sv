// Self-checking top-level testbench of hakea_ier
`timescale 1ns / 1ps

module hakea_ier_tb;
  import hakea_tb_pkg::*;

  localparam int LANES = 4;
  localparam int BLOCK = 512;
  localparam int DELAY = 2048;
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_EVENTS = 1024;
  localparam real PCLK_PERIOD = 25.0;

  // Output against input x16 with every bin passing, per component
  localparam int PASSTHROUGH_BOUND = 384;

  // Hop set after the clk_adc edge of a dwell's last survey sample, from the period schedule
  localparam longint HOP_LATENCY_BUDGET = 4200;

  // Core edges after the clk_adc edge that presents a sample
  localparam longint COUNT_FIRST = 17;
  localparam longint COUNT_LAST = 27;
  localparam longint STROBE_DELAY = 14;

  // Core cycles from the clk_adc edge of dwell 0's last survey sample to ENABLE falling. The survey
  // ends after about 2,770, and the re-enable must come before the mask pass starts at about 3,320.
  localparam longint SEARCH_DISABLE = 2950;

  // Clocks
  real period_ns = 7.8125;
  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic pclk = 1'b0;
  longint cycle = 0;

  // The cycle count moves before the rising edge, so every process woken by that edge
  // sees the number of the edge. clk_adc rises a quarter period after every 16th edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    /* verilator lint_off ZERODLY */
    forever begin
      cycle = cycle + 1;
      clk_core = 1'b1;
      #(period_ns / 4.0);
      if (cycle % 16 == 0) clk_adc = 1'b1;
      if (cycle % 16 == 8) clk_adc = 1'b0;
      #(period_ns / 4.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
    /* verilator lint_on ZERODLY */
  end

  initial begin
    #5.3;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // Design under test
  logic                  rst_core_n;
  logic                  rst_adc_n;
  logic                  presetn;
  logic                  adc_valid;
  logic [12*LANES-1:0]   adc_i;
  logic [12*LANES-1:0]   adc_q;
  logic [LANES-1:0]      dm_valid;
  logic [16*LANES-1:0]   dm_i;
  logic [16*LANES-1:0]   dm_q;
  logic [8*LANES-1:0]    hop_ch;
  logic                  hop_valid;
  logic                  hop_ready;
  logic                  hop_sync;
  logic                  dwell_strobe;
  logic                  apb_psel;
  logic                  apb_penable;
  logic                  apb_pwrite;
  logic [11:0]           apb_paddr;
  logic [31:0]           apb_pwdata;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  test_mode;
  logic                  scan_en;
  logic [17:0]           scan_in;
  logic [17:0]           scan_out;

  hakea_ier dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_adc      (clk_adc),
    .rst_adc_n    (rst_adc_n),
    .adc_valid    (adc_valid),
    .adc_i        (adc_i),
    .adc_q        (adc_q),
    .dm_valid     (dm_valid),
    .dm_i         (dm_i),
    .dm_q         (dm_q),
    .hop_ch       (hop_ch),
    .hop_valid    (hop_valid),
    .hop_ready    (hop_ready),
    .hop_sync     (hop_sync),
    .dwell_strobe (dwell_strobe),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // Error reporting
  string test_name = "workload";
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors == 40) $display("ERROR further errors are counted only");
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // Stream state
  bit stream_on = 1'b0;
  int stream_next = 0;
  int stream_stop = 0;
  bit strobes_on = 1'b0;
  int strobe_index = 0;
  int copy_lane = -1;
  longint edge_cycle [MAX_SAMPLES];
  longint strobe_due [$];
  longint ready_due = -1;
  int ready_mode = 0;
  logic ready_manual = 1'b0;

  // Test case
  string case_name = "";
  logic [31:0]  case_config [16];
  logic [31:0]  case_twiddle [256];
  logic [95:0]  case_adc [MAX_SAMPLES];
  logic [31:0]  case_strobes [MAX_EVENTS];
  logic [31:0]  case_hopsyncs [MAX_EVENTS];
  logic [31:0]  case_hopsets [MAX_EVENTS];
  logic [127:0] case_dm [MAX_SAMPLES];
  logic [31:0]  case_qtable [256];

  logic [3:0]  lane_en = '0;
  logic [31:0] thresh = '0;
  logic [31:0] shift = '0;
  logic [31:0] hop_lead = '0;
  logic [31:0] chan = '0;
  int n_in = 0;
  int n_strobes = 0;
  int n_hopsets = 0;
  int n_hopsyncs = 0;
  int n_out = 0;
  int ready_policy = 0;
  int n_qcheck = 0;
  int n_pre = 0;
  int ready_at = 0;
  int n_allowed = 0;
  bit noset_expected = 1'b0;
  bit carried_expected = 1'b0;

  // First block of dwell i; dwell 0 starts at block 0
  int dwell_block [MAX_EVENTS + 1];
  int n_dwells = 0;

  function automatic string case_path(string file);
    return {"tests/cases/", case_name, "/", file};
  endfunction

  function automatic bit need_file(string file);
    int fd;
    fd = $fopen(case_path(file), "r");
    if (fd == 0) begin
      fail($sformatf("missing case file %s", case_path(file)));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    case_name = name;
    foreach (case_config[i]) case_config[i] = '0;
    foreach (case_qtable[i]) case_qtable[i] = '0;

    if (!need_file("config.hex")) return;
    $readmemh(case_path("config.hex"), case_config);
    lane_en = case_config[0][3:0];
    thresh = case_config[1];
    shift = case_config[2];
    hop_lead = case_config[3];
    chan = case_config[4];
    n_in = case_config[5];
    n_strobes = case_config[6];
    n_hopsets = case_config[7];
    n_hopsyncs = case_config[8];
    n_out = case_config[9];
    ready_policy = case_config[10];
    n_qcheck = case_config[11];
    n_pre = case_config[12];
    ready_at = case_config[13];
    n_allowed = case_config[14];
    noset_expected = case_config[15][0];
    carried_expected = case_config[15][1];
    ready_mode = ready_policy;
    ready_due = -1;

    if (n_in < DELAY + BLOCK || n_in > MAX_SAMPLES || n_out != n_in - DELAY)
      fail($sformatf("case %s: N_IN %0d and N_OUT %0d do not fit", name, n_in, n_out));
    if (n_strobes > MAX_EVENTS || n_hopsets > MAX_EVENTS || n_hopsyncs > MAX_EVENTS)
      fail($sformatf("case %s: more than %0d events", name, MAX_EVENTS));
    if (n_qcheck != 0 && n_qcheck != 256)
      fail($sformatf("case %s: N_QCHECK is %0d", name, n_qcheck));
    if (ready_policy != 0 && ready_policy != 1)
      fail($sformatf("case %s: HOP_READY policy %0d", name, ready_policy));
    if (n_allowed > 256)
      fail($sformatf("case %s: %0d allowed channels", name, n_allowed));
    if (errors != 0) return;

    if (need_file("twiddle.hex")) $readmemh(case_path("twiddle.hex"), case_twiddle);
    if (need_file("adc.hex")) $readmemh(case_path("adc.hex"), case_adc, 0, n_in - 1);
    if (need_file("strobes.hex")) $readmemh(case_path("strobes.hex"), case_strobes, 0, (n_strobes > 0 ? n_strobes : 1) - 1);
    if (need_file("hopsync.hex")) $readmemh(case_path("hopsync.hex"), case_hopsyncs, 0, (n_hopsyncs > 0 ? n_hopsyncs : 1) - 1);
    if (need_file("hopsets.hex")) $readmemh(case_path("hopsets.hex"), case_hopsets, 0, (n_hopsets > 0 ? n_hopsets : 1) - 1);
    if (need_file("dm.hex")) $readmemh(case_path("dm.hex"), case_dm, 0, n_out - 1);
    if (n_qcheck == 256 && need_file("qtable.hex")) $readmemh(case_path("qtable.hex"), case_qtable);

    for (int i = 1; i < n_strobes; i++)
      if (case_strobes[i] < case_strobes[i - 1]) fail($sformatf("case %s: strobes out of order at line %0d", name, i));

    dwell_block[0] = 0;
    for (int i = 0; i < n_hopsyncs; i++) begin
      if ((case_hopsyncs[i] + hop_lead) % BLOCK != 0)
        fail($sformatf("case %s: hop_sync position %0d is not HOP_LEAD ahead of a block", name, case_hopsyncs[i]));
      dwell_block[i + 1] = (case_hopsyncs[i] + hop_lead) / BLOCK;
    end
    n_dwells = n_hopsyncs + 1;

    note($sformatf("case %s: N_IN %0d, LANE_EN %b, THRESH %0d, SHIFT %0d, HOP_LEAD %0d, %0d strobes, %0d hop_syncs, %0d hop sets",
                   name, n_in, lane_en, thresh, shift, hop_lead, n_strobes, n_hopsyncs, n_hopsets));
  endtask

  function automatic logic [11:0] sample_i(int j, int lane);
    return case_adc[j][12*lane +: 12];
  endfunction

  function automatic logic [11:0] sample_q(int j, int lane);
    return case_adc[j][48 + 12*lane +: 12];
  endfunction

  // ADC stream
  always @(posedge clk_adc) begin
    if (stream_on && stream_next < stream_stop) begin
      adc_valid <= 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        adc_i[12*lane +: 12] <= sample_i(stream_next, copy_lane >= 0 ? copy_lane : lane);
        adc_q[12*lane +: 12] <= sample_q(stream_next, copy_lane >= 0 ? copy_lane : lane);
      end
      edge_cycle[stream_next] = cycle;
      while (strobes_on && strobe_index < n_strobes && case_strobes[strobe_index] <= stream_next) begin
        if (case_strobes[strobe_index] == stream_next) strobe_due.push_back(cycle + STROBE_DELAY);
        strobe_index++;
      end
      if (ready_policy == 1 && stream_next == ready_at) ready_due = cycle + STROBE_DELAY;
      stream_next++;
    end else begin
      // Idle cycles carry a fixed pattern, so a sample taken without adc_valid would show
      adc_valid <= 1'b0;
      adc_i <= {LANES{12'hA5A}};
      adc_q <= {LANES{12'h5A5}};
    end
  end

  task automatic stream_samples(int first, int count, bit with_strobes);
    stream_next = first;
    stream_stop = first + count;
    strobes_on = with_strobes;
    strobe_index = 0;
    stream_on = 1'b1;
    wait (stream_next >= stream_stop);
    @(posedge clk_adc);
    stream_on = 1'b0;
  endtask

  // Strobes and hop_ready, driven half a cycle ahead of the edge that registers them
  always @(negedge clk_core) begin
    if (strobe_due.size() != 0 && strobe_due[0] <= cycle) begin
      dwell_strobe = 1'b1;
      void'(strobe_due.pop_front());
    end else begin
      dwell_strobe = 1'b0;
    end

    case (ready_mode)
      0: hop_ready = 1'b1;
      1: hop_ready = (ready_due >= 0 && cycle >= ready_due);
      default: hop_ready = ready_manual;
    endcase
  end

  // Monitor state
  bit monitor_on = 1'b0;
  logic [LANES-1:0] lane_mask = '0;
  bit dm_allowed = 1'b0;
  bit dm_exact = 1'b0;
  bit dm_timing = 1'b0;
  bit dm_times16 = 1'b0;
  bit dm_equal_lanes = 1'b0;
  int dm_expected = 0;
  int dm_exact_limit = 0;
  int dm_count [LANES];
  longint dm_last [LANES];
  longint out_interval_max = 0;
  longint out_delay_min = 0;
  longint out_delay_max = 0;
  int passthrough_error_max = 0;

  bit hopsync_check = 1'b0;
  bit hop_quiet = 1'b0;
  int hopsync_count = 0;
  int hopsync_expected = 0;
  logic hop_sync_before = 1'b0;

  bit hopset_values = 1'b0;
  bit hopset_timing = 1'b0;
  bit withdraw_allowed = 1'b0;
  int hopset_count = 0;
  int carried_sets = 0;
  longint carried_due = 0;
  int replaced_count = 0;
  int taken_count = 0;
  longint hop_latency_max = -1;
  logic hop_valid_before = 1'b0;
  logic hop_ready_before = 1'b0;
  logic [8*LANES-1:0] hop_ch_before = '0;
  logic [8*LANES-1:0] last_set = '0;

  task automatic arm_checks(int expected_outputs);
    for (int lane = 0; lane < LANES; lane++) begin
      dm_count[lane] = 0;
      dm_last[lane] = -1;
    end
    dm_expected = expected_outputs;
    dm_exact_limit = expected_outputs;
    dm_allowed = 1'b1;
    dm_exact = 1'b1;
    dm_timing = 1'b1;
    out_interval_max = 0;
    out_delay_min = 64'h7fff_ffff;
    out_delay_max = -1;
    hopsync_check = 1'b1;
    hop_quiet = 1'b0;
    hopsync_count = 0;
    hopsync_expected = n_hopsyncs;
    hopset_values = 1'b1;
    hopset_timing = 1'b1;
    hopset_count = 0;
    carried_sets = 0;
    replaced_count = 0;
    taken_count = 0;
    hop_latency_max = -1;
  endtask

  function automatic void check_output(int lane);
    int k;
    int source;
    logic [15:0] got_i;
    logic [15:0] got_q;
    logic [15:0] want_i;
    logic [15:0] want_q;
    int error_i;
    int error_q;
    longint delay;

    k = dm_count[lane];
    source = copy_lane >= 0 ? copy_lane : lane;
    got_i = dm_i[16*lane +: 16];
    got_q = dm_q[16*lane +: 16];

    if (dm_exact && k >= dm_expected) begin
      fail($sformatf("lane %0d: output %0d is beyond the %0d expected", lane, k, dm_expected));
    end else if (dm_exact && k < dm_exact_limit) begin
      want_i = case_dm[k][16*source +: 16];
      want_q = case_dm[k][64 + 16*source +: 16];
      if (got_i !== want_i || got_q !== want_q)
        fail($sformatf("lane %0d output %0d: dm (%0d, %0d), expected (%0d, %0d)", lane, k,
                       $signed(got_i), $signed(got_q), $signed(want_i), $signed(want_q)));
    end

    if (dm_times16 && k < n_in) begin
      error_i = int'($signed(got_i)) - 16 * int'($signed(sample_i(k, source)));
      error_q = int'($signed(got_q)) - 16 * int'($signed(sample_q(k, source)));
      if (error_i < 0) error_i = -error_i;
      if (error_q < 0) error_q = -error_q;
      if (error_i > passthrough_error_max) passthrough_error_max = error_i;
      if (error_q > passthrough_error_max) passthrough_error_max = error_q;
      if (error_i > PASSTHROUGH_BOUND || error_q > PASSTHROUGH_BOUND)
        fail($sformatf("lane %0d output %0d: dm (%0d, %0d) is not 16 x input (%0d, %0d) within %0d", lane, k,
                       $signed(got_i), $signed(got_q), $signed(sample_i(k, source)), $signed(sample_q(k, source)),
                       PASSTHROUGH_BOUND));
    end

    if (dm_timing) begin
      if (k + DELAY >= stream_next) begin
        fail($sformatf("lane %0d: output %0d before input %0d was presented", lane, k, k + DELAY));
      end else begin
        delay = cycle - 1 - edge_cycle[k + DELAY];
        if (delay < out_delay_min) out_delay_min = delay;
        if (delay > out_delay_max) out_delay_max = delay;
      end
    end

    if (dm_last[lane] >= 0 && cycle - dm_last[lane] > out_interval_max) out_interval_max = cycle - dm_last[lane];
    dm_last[lane] = cycle;
    dm_count[lane] = k + 1;
  endfunction

  // Demodulator outputs
  logic [LANES-1:0] dm_active;
  int first_lane;

  always @(posedge clk_core) begin
    if (monitor_on && rst_core_n === 1'b1) begin
      dm_active = '0;
      first_lane = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (dm_valid[lane] !== 1'b0 && dm_valid[lane] !== 1'b1) begin
          fail($sformatf("dm_valid[%0d] is unknown", lane));
        end else if (dm_valid[lane] === 1'b1) begin
          dm_active[lane] = 1'b1;
          if (!lane_mask[lane]) fail($sformatf("disabled lane %0d asserts dm_valid", lane));
          else if (!dm_allowed) fail($sformatf("lane %0d asserts dm_valid where no output may come", lane));
          else check_output(lane);
        end
      end

      if (dm_active != '0 && dm_active != lane_mask)
        fail($sformatf("dm_valid %b is not in step over the enabled lanes %b", dm_active, lane_mask));

      if (dm_equal_lanes && dm_active == lane_mask && dm_active != '0) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_mask[lane] && first_lane < 0) first_lane = lane;
          if (lane_mask[lane] && (dm_i[16*lane +: 16] !== dm_i[16*first_lane +: 16] ||
                                  dm_q[16*lane +: 16] !== dm_q[16*first_lane +: 16]))
            fail($sformatf("lane %0d output differs from lane %0d on equal samples", lane, first_lane));
        end
      end
    end
  end

  // hop_sync
  int hopsync_sample;
  longint hopsync_delay;

  always @(posedge clk_core) begin
    if (monitor_on && rst_core_n === 1'b1) begin
      if (hop_sync !== 1'b0 && hop_sync !== 1'b1) fail("hop_sync is unknown");
      if (hop_sync === 1'b1) begin
        if (hop_sync_before === 1'b1) fail("hop_sync is high for more than one cycle");
        if (hop_quiet) fail("hop_sync while the core is disabled");
        if (hopsync_check) begin
          if (hopsync_count >= hopsync_expected) begin
            fail($sformatf("hop_sync %0d is beyond the %0d expected", hopsync_count, hopsync_expected));
          end else begin
            hopsync_sample = case_hopsyncs[hopsync_count];
            if (hopsync_sample >= stream_next) begin
              fail($sformatf("hop_sync %0d before sample %0d was presented", hopsync_count, hopsync_sample));
            end else begin
              hopsync_delay = cycle - 1 - edge_cycle[hopsync_sample];
              if (hopsync_delay < COUNT_FIRST + 1 || hopsync_delay > COUNT_LAST + 1)
                fail($sformatf("hop_sync %0d for sample %0d comes %0d cycles after its clk_adc edge, expected %0d to %0d",
                               hopsync_count, hopsync_sample, hopsync_delay, COUNT_FIRST + 1, COUNT_LAST + 1));
            end
          end
        end
        hopsync_count++;
      end
    end
    hop_sync_before = hop_sync;
  end

  // Hop set handshake
  bit new_offer;

  function automatic void check_offer(longint offered);
    int dwell;
    int first;
    int last;

    if (hopset_values) begin
      if (hopset_count >= n_hopsets)
        fail($sformatf("hop set %0d (%h) is beyond the %0d expected", hopset_count, hop_ch, n_hopsets));
      else if (hop_ch !== case_hopsets[hopset_count][8*LANES-1:0])
        fail($sformatf("hop set %0d is %h, expected %h", hopset_count, hop_ch, case_hopsets[hopset_count][8*LANES-1:0]));
    end

    // A set carried over from the previous session comes first, within the budget of its survey
    dwell = hopset_count - carried_sets;
    if (hopset_timing && dwell < 0) begin
      if (offered > carried_due)
        fail($sformatf("carried hop set %0d offered at cycle %0d, after the budget ended at %0d",
                       hopset_count, offered, carried_due));
    end else if (hopset_timing && dwell < n_dwells) begin
      first = BLOCK * (dwell_block[dwell] + 2);
      last = first + 384;
      if (first >= stream_next) begin
        fail($sformatf("hop set %0d offered before sample %0d was presented", hopset_count, first));
      end else begin
        if (offered - edge_cycle[first - 1] > hop_latency_max) hop_latency_max = offered - edge_cycle[first - 1];
        if (offered - edge_cycle[first - 1] > HOP_LATENCY_BUDGET)
          fail($sformatf("hop set %0d offered %0d cycles after the edge of the last survey sample, over the budget of %0d",
                         hopset_count, offered - edge_cycle[first - 1], HOP_LATENCY_BUDGET));
        if (offered - edge_cycle[first] < COUNT_FIRST + 1)
          fail($sformatf("hop set %0d offered %0d cycles after the edge of sample %0d, before it can be counted",
                         hopset_count, offered - edge_cycle[first], first));
        if (last < stream_next && offered - edge_cycle[last] > COUNT_LAST)
          fail($sformatf("hop set %0d offered %0d cycles after the edge of sample %0d, after it was counted",
                         hopset_count, offered - edge_cycle[last], last));
      end
    end

    last_set = hop_ch;
    hopset_count++;
  endfunction

  always @(posedge clk_core) begin
    if (monitor_on && rst_core_n === 1'b1) begin
      if (hop_valid !== 1'b0 && hop_valid !== 1'b1) fail("hop_valid is unknown");
      if (hop_valid === 1'b1 && hop_quiet) fail("hop_valid while the core is disabled");

      if (hop_valid_before === 1'b1 && hop_ready_before === 1'b1) taken_count++;
      if (hop_valid_before === 1'b1 && hop_ready_before !== 1'b1 && hop_valid !== 1'b1 && !withdraw_allowed)
        fail("hop_valid fell before the set was taken");

      if (hop_valid === 1'b1) begin
        new_offer = hop_valid_before !== 1'b1 || hop_ready_before === 1'b1 || hop_ch !== hop_ch_before;
        if (hop_valid_before === 1'b1 && hop_ready_before !== 1'b1 && hop_ch !== hop_ch_before) replaced_count++;
        if (new_offer) check_offer(cycle - 1);
      end
    end
    hop_valid_before = hop_valid;
    hop_ready_before = hop_ready;
    hop_ch_before = hop_ch;
  end

  // dm_i and dm_q change only with a dm_valid pulse
  logic [16*LANES-1:0] dm_i_before;
  logic [16*LANES-1:0] dm_q_before;

  always @(posedge clk_core) begin
    if (monitor_on && rst_core_n === 1'b1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (dm_valid[lane] !== 1'b1 && (dm_i[16*lane +: 16] !== dm_i_before[16*lane +: 16] ||
                                        dm_q[16*lane +: 16] !== dm_q_before[16*lane +: 16]))
          fail($sformatf("lane %0d: dm_i or dm_q changed without dm_valid", lane));
      end
    end
    dm_i_before = dm_i;
    dm_q_before = dm_q;
  end

  // Ports held low in reset
  always @(posedge clk_core) begin
    if (monitor_on && rst_core_n === 1'b0 && (dm_valid !== '0 || hop_valid !== 1'b0 || hop_sync !== 1'b0))
      fail($sformatf("core in reset, but dm_valid %b, hop_valid %b, hop_sync %b", dm_valid, hop_valid, hop_sync));
  end

  always @(posedge pclk) begin
    if (monitor_on && presetn === 1'b0 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail($sformatf("APB in reset, but pready %b, pslverr %b", apb_pready, apb_pslverr));
  end

  // Watchdog
  longint watchdog_cycles = 400_000;

  always @(posedge clk_core) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Register access
  function automatic string status_text(apb_status_t status);
    case (status)
      APB_OK: return "OK";
      APB_SLVERR: return "PSLVERR";
      APB_ABANDONED: return "abandoned";
      default: return "time-out";
    endcase
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input apb_status_t expected = APB_OK);
    logic [31:0] unused;
    apb_status_t status;
    u_apb.transfer(1'b1, address, data, unused, status);
    if (status != expected)
      fail($sformatf("write 0x%03h <- 0x%08h ended %s, expected %s", address, data,
                     status_text(status), status_text(expected)));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output apb_status_t status);
    u_apb.transfer(1'b0, address, '0, data, status);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_status_t status;
    apb_read(address, data, status);
    if (status != APB_OK)
      fail($sformatf("read 0x%03h ended %s", address, status_text(status)));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected, mask));
  endtask

  task automatic expect_slverr_read(input logic [11:0] address);
    logic [31:0] data;
    apb_status_t status;
    apb_read(address, data, status);
    if (status != APB_SLVERR)
      fail($sformatf("read 0x%03h ended %s, expected PSLVERR", address, status_text(status)));
  endtask

  task automatic wait_core(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  // Returns mid-cycle in a wait state of the access in progress, after the slave has
  // seen its access phase, so a reset asserted now falls inside the access.
  task automatic wait_access_phase();
    wait (apb_penable === 1'b1);
    @(posedge pclk);
    @(negedge pclk);
    if (apb_pready === 1'b1) fail("the access ends without a wait state, so no reset can fall inside it");
    #2.0;
  endtask

  // Reset and set-up
  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    presetn = 1'b0;
    wait_core(72);
    monitor_on = 1'b1;
    wait_core(8);
    #1.3 presetn = 1'b1;
    #2.9 rst_core_n = 1'b1;
    #4.1 rst_adc_n = 1'b1;
    wait_pclk(9);
  endtask

  task automatic program_case();
    for (int t = 0; t < 256; t++) apb_write(ADDR_TWIDDLE + 12'(4 * t), case_twiddle[t]);
    if (n_allowed != 0)
      for (int c = n_allowed; c < 256; c++) apb_write(ADDR_QTABLE + 12'(4 * c), 32'h0000_0000);
    apb_write(ADDR_THRESH, thresh);
    apb_write(ADDR_QUALITY, shift);
    apb_write(ADDR_HOP, hop_lead);
    apb_write(ADDR_CHAN, chan);
    apb_write(ADDR_CTRL, {20'd0, lane_en, 8'd0});
    lane_mask = lane_en;
  endtask

  task automatic enable_core();
    apb_write(ADDR_CTRL, {20'd0, lane_en, 8'd1});
    hop_quiet = 1'b0;
    wait_core(48);
  endtask

  task automatic disable_core();
    apb_write(ADDR_CTRL, {20'd0, lane_en, 8'd0});
  endtask

  task automatic set_watchdog(int samples);
    watchdog_cycles = cycle + 16 * longint'(samples) + 150_000;
  endtask

  function automatic bit outputs_done();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_mask[lane] && dm_count[lane] < dm_expected) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_outputs();
    longint limit;
    limit = cycle + 4096;
    while (!outputs_done() && cycle < limit) @(posedge clk_core);
    wait_core(256);
  endtask

  // End of a case
  task automatic check_counts();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_mask[lane] && dm_count[lane] != dm_expected)
        fail($sformatf("lane %0d gave %0d outputs, expected %0d", lane, dm_count[lane], dm_expected));
    if (hopsync_check && hopsync_count != hopsync_expected)
      fail($sformatf("%0d hop_sync pulses, expected %0d", hopsync_count, hopsync_expected));
    if (hopset_values && hopset_count != n_hopsets)
      fail($sformatf("%0d hop sets offered, expected %0d", hopset_count, n_hopsets));
    if (dm_timing && out_delay_max >= 0 && out_delay_max - out_delay_min > COUNT_LAST - COUNT_FIRST)
      fail($sformatf("output delay after the input edge ranges from %0d to %0d cycles", out_delay_min, out_delay_max));
    if (dm_timing && out_delay_max >= 0 && out_delay_min < COUNT_FIRST)
      fail($sformatf("output %0d cycles after the edge of its input sample, before it can be counted", out_delay_min));
    note($sformatf("outputs %0d %0d %0d %0d, delay after the input edge %0d to %0d, hop_syncs %0d, hop sets %0d",
                   dm_count[0], dm_count[1], dm_count[2], dm_count[3], out_delay_min, out_delay_max,
                   hopsync_count, hopset_count));
  endtask

  task automatic check_dwells();
    logic [31:0] data;
    apb_status_t status;
    int started;
    int merged_max;
    logic [31:0] status_word;

    started = 1;
    for (int i = 1; i < n_dwells; i++)
      if (BLOCK * dwell_block[i] < n_in) started++;
    merged_max = n_strobes - n_hopsyncs;

    apb_read(ADDR_DWELLS, data, status);
    if (status != APB_OK) begin
      fail($sformatf("DWELLS read ended %s", status_text(status)));
    end else begin
      if (int'(data[15:0]) != started)
        fail($sformatf("DWELLS.STARTED is %0d, expected %0d", data[15:0], started));
      if (int'(data[31:16]) > merged_max || int'(data[31:16]) < merged_max - 1)
        fail($sformatf("DWELLS.MERGED is %0d, expected %0d or %0d", data[31:16], merged_max - 1, merged_max));
    end

    apb_read(ADDR_STATUS, status_word, status);
    if (status != APB_OK) begin
      fail($sformatf("STATUS read ended %s", status_text(status)));
    end else if (status_word[STATUS_NOSET] !== noset_expected) begin
      fail($sformatf("STATUS.NOSET is %b, expected %b", status_word[STATUS_NOSET], noset_expected));
    end else if (status_word[STATUS_NOSET]) begin
      note("STATUS.NOSET is set, so SCAN is not checked");
    end else if (hopset_count > 0) begin
      expect_read(ADDR_SCAN, {24'd0, 8'(last_set[8*LANES-1 -: 8] + 8'd1)}, 32'h0000_00FF);
    end
  endtask

  task automatic check_qtable();
    logic [31:0] data;
    apb_status_t status;
    int surveyed;

    surveyed = -1;
    for (int c = 0; c < 256; c++) begin
      apb_read(ADDR_QTABLE + 12'(4 * c), data, status);
      if (status != APB_OK)
        fail($sformatf("QTABLE[%0d] read ended %s", c, status_text(status)));
      else if (data !== case_qtable[c])
        fail($sformatf("QTABLE[%0d] is 0x%08h, expected 0x%08h", c, data, case_qtable[c]));
      if (surveyed < 0 && case_qtable[c][31:20] != 0 && case_qtable[c][17:0] != 0) surveyed = c;
    end

    // A write moves ALLOW only, here on a record with a score and a count
    if (surveyed >= 0) begin
      apb_write(ADDR_QTABLE + 12'(4 * surveyed), 32'h0000_0000);
      expect_read(ADDR_QTABLE + 12'(4 * surveyed), case_qtable[surveyed] & ~RECORD_ALLOW);
      apb_write(ADDR_QTABLE + 12'(4 * surveyed), 32'hFFFF_FFFF);
      expect_read(ADDR_QTABLE + 12'(4 * surveyed), case_qtable[surveyed] | RECORD_ALLOW);
    end
  endtask

  task automatic finish_case();
    wait_outputs();
    check_counts();
    check_dwells();
    if (n_qcheck == 256) check_qtable();
  endtask

  task automatic start_case(string name);
    load_case(name);
    if (errors != 0) return;
    set_watchdog(n_in + n_pre);
    program_case();
    arm_checks(n_out);
    enable_core();
  endtask

  // Runs
  task automatic run_case(string name);
    start_case(name);
    if (errors != 0) return;
    stream_samples(0, n_in, 1'b1);
    finish_case();
  endtask

  task automatic run_workload();
    run_case("workload");
    if (out_interval_max == 0) fail("no output interval was measured");
    else $display("FIGURE out_interval_max %0d", out_interval_max);
    if (hop_latency_max < 0) fail("no hop set latency was measured");
    else $display("FIGURE hop_latency_max %0d", hop_latency_max);
  endtask

  task automatic run_passthrough();
    dm_times16 = 1'b1;
    run_case("passthrough");
    note($sformatf("largest distance from input x16 is %0d LSB (bound %0d)", passthrough_error_max, PASSTHROUGH_BOUND));
  endtask

  // Dwell 0 alone, ENABLE off and on again during its median search, then the case from sample 0.
  // The search, mask pass, quality update and scan complete across the re-enable, so the table
  // keeps the update and the set is offered first in the new session. ENABLE then falls and
  // rises once more after the new session's mask passes have filled the banks.
  task automatic run_reenable();
    longint survey_edge;

    load_case("reenable");
    if (errors != 0) return;
    if (n_pre <= BLOCK * 2 || n_pre > BLOCK * 2 + 128 || !carried_expected) begin
      fail($sformatf("case reenable does not end its first phase in dwell 0's median search (N_PRE %0d)", n_pre));
      return;
    end
    set_watchdog(n_in + n_pre);
    program_case();

    arm_checks(0);
    hopsync_expected = 0;
    hopset_values = 1'b0;
    enable_core();
    stream_samples(0, n_pre, 1'b0);
    survey_edge = edge_cycle[BLOCK * 2 - 1];
    while (cycle < survey_edge + SEARCH_DISABLE) @(posedge clk_core);
    hop_quiet = 1'b1;
    disable_core();
    wait_core(64);
    check_counts();
    if (hopset_count != 0) fail($sformatf("%0d hop sets offered before ENABLE fell", hopset_count));

    arm_checks(n_out);
    carried_sets = 1;
    carried_due = survey_edge + HOP_LATENCY_BUDGET;
    enable_core();
    stream_samples(0, n_in, 1'b1);
    finish_case();

    // Off and on again with the banks filled. No samples follow, so nothing may be offered.
    hop_quiet = 1'b1;
    disable_core();
    wait_core(64);
    enable_core();
    hop_quiet = 1'b1;
    wait_core(256);
  endtask

  // rst_core_n alone, with a read in flight
  task automatic run_reset_core();
    logic [31:0] data;
    apb_status_t status;
    realtime released;

    start_case("passthrough");
    if (errors != 0) return;
    if (n_in < DELAY + 1400) begin
      fail($sformatf("case passthrough has %0d samples, the reset run needs %0d", n_in, DELAY + 1400));
      return;
    end
    fork
      stream_samples(0, n_in, 1'b1);
    join_none
    wait (stream_next >= DELAY + 700);

    fork
      apb_read(ADDR_THRESH, data, status);
      begin
        wait_access_phase();
        rst_core_n = 1'b0;
        dm_allowed = 1'b0;
        hopsync_check = 1'b0;
        hopset_values = 1'b0;
        hopset_timing = 1'b0;
        #1.0;
        if (dm_valid !== '0 || hop_valid !== 1'b0 || hop_sync !== 1'b0)
          fail("outputs not low at once after rst_core_n fell");
      end
    join
    if (status != APB_SLVERR) fail($sformatf("read in flight at rst_core_n ended %s, expected PSLVERR", status_text(status)));

    // Accesses in reset
    apb_write(ADDR_THRESH, 32'h0000_0033, APB_SLVERR);
    expect_slverr_read(ADDR_CTRL);
    wait_core(40);

    // First pclk cycle after the release
    #3.3;
    rst_core_n = 1'b1;
    hop_quiet = 1'b1;
    released = $realtime;
    apb_read(ADDR_THRESH, data, status);
    if (status == APB_OK && data !== RESET_THRESH)
      fail($sformatf("first read after rst_core_n gave THRESH 0x%08h, expected PSLVERR or 0x%08h", data, RESET_THRESH));
    else if (status != APB_OK && status != APB_SLVERR)
      fail($sformatf("first read after rst_core_n ended %s", status_text(status)));
    while ($realtime < released + 8 * PCLK_PERIOD) @(posedge pclk);

    // The ALLOW write waits for the clear and must survive it
    expect_read(ADDR_STATUS, RESET_STATUS);
    apb_write(ADDR_QTABLE + 12'(4 * 17), 32'h0000_0000);
    expect_read(ADDR_QTABLE + 12'(4 * 17), 32'h0000_0000);
    expect_read(ADDR_QTABLE + 12'(4 * 16), CLEARED_RECORD);
    expect_read(ADDR_STATUS, 32'h0000_0000);

    expect_read(ADDR_CTRL, RESET_CTRL);
    expect_read(ADDR_THRESH, RESET_THRESH);
    expect_read(ADDR_QUALITY, RESET_QUALITY);
    expect_read(ADDR_HOP, RESET_HOP);
    expect_read(ADDR_CHAN, RESET_CHAN);
    expect_read(ADDR_DWELLS, 32'h0000_0000);
    expect_read(ADDR_SCAN, 32'h0000_0000);
    expect_read(ADDR_ID, ID_VALUE);

    // Samples keep coming, and a core in reset state counts none
    wait (stream_next >= stream_stop || stream_next >= DELAY + 1400);
    wait_core(512);
  endtask

  // rst_adc_n alone, with the same samples on every lane
  task automatic run_reset_adc();
    logic [31:0] data;
    apb_status_t status;
    int assert_at;
    int presented;
    int released_at;
    int released_count;
    int after;
    int resumed;

    load_case("workload");
    if (errors != 0) return;
    copy_lane = -1;
    for (int lane = LANES - 1; lane >= 0; lane--) if (lane_en[lane]) copy_lane = lane;
    lane_en = 4'hF;
    assert_at = DELAY + 640;
    after = 600;
    set_watchdog(assert_at + after + 200);
    program_case();
    arm_checks(n_out);
    dm_equal_lanes = 1'b1;
    hopset_values = 1'b0;
    enable_core();
    fork
      stream_samples(0, assert_at + 100 + after, 1'b1);
    join_none
    wait (stream_next >= assert_at);

    // Outputs stay exact where the input and the dwell's survey both came before the reset
    #37.0;
    presented = stream_next;
    rst_adc_n = 1'b0;
    dm_timing = 1'b0;
    hopsync_check = 1'b0;
    hopset_timing = 1'b0;
    dm_exact_limit = BLOCK * ((presented - 8) / BLOCK - 1);
    if (dm_exact_limit > n_out) dm_exact_limit = n_out;
    wait_core(int'(out_delay_max) + 2);
    dm_allowed = 1'b0;
    wait (stream_next >= presented + 6);
    #21.0;
    rst_adc_n = 1'b1;
    dm_allowed = 1'b1;
    released_at = stream_next;
    released_count = dm_count[copy_lane];

    // First pclk cycle after the release
    apb_read(ADDR_CTRL, data, status);
    if (status == APB_OK && data[11:0] !== {lane_en, 8'd1})
      fail($sformatf("first read after rst_adc_n gave CTRL 0x%08h", data));
    else if (status != APB_OK && status != APB_SLVERR)
      fail($sformatf("first read after rst_adc_n ended %s", status_text(status)));
    wait_pclk(8);
    expect_read(ADDR_CTRL, {20'd0, lane_en, 8'd1}, MASK_CTRL);
    expect_read(ADDR_THRESH, thresh, MASK_THRESH);

    wait (stream_next >= stream_stop);
    wait_core(256);
    if (dm_count[copy_lane] - released_count < stream_stop - released_at - 4)
      fail($sformatf("%0d outputs after rst_adc_n for %0d samples presented", dm_count[copy_lane] - released_count,
                     stream_stop - released_at));
    if (dm_count[copy_lane] > stream_stop - DELAY)
      fail($sformatf("%0d outputs for %0d samples presented", dm_count[copy_lane], stream_stop));
    note($sformatf("reset at sample %0d, released at %0d, %0d outputs after, exact up to output %0d",
                   presented, released_at, dm_count[copy_lane] - released_count, dm_exact_limit));

    // Release with the stream paused. The release passes two synchronizer stages, and the
    // catch of the core reset, cleared with them, holds the FIFO write side for two more
    // edges, so the samples captured on the first four clk_adc edges after the release are
    // ignored. Each sample counted from then on gives one output.
    released_count = dm_count[copy_lane];
    resumed = 32;
    rst_adc_n = 1'b0;
    repeat (4) @(posedge clk_adc);
    @(negedge clk_adc);
    stream_next = stream_stop;
    stream_stop = stream_stop + resumed;
    strobes_on = 1'b0;
    stream_on = 1'b1;
    @(posedge clk_adc);
    #20.0;
    rst_adc_n = 1'b1;
    wait (stream_next >= stream_stop);
    @(posedge clk_adc);
    stream_on = 1'b0;
    wait_core(256);
    if (dm_count[copy_lane] - released_count != resumed - 4)
      fail($sformatf("%0d samples counted of %0d presented from the clk_adc edge before the release, expected %0d",
                     dm_count[copy_lane] - released_count, resumed, resumed - 4));
  endtask

  // presetn alone, with a write in flight
  task automatic run_reset_apb();
    logic [31:0] data;
    logic [31:0] new_chan;
    apb_status_t status;

    start_case("lane_disable");
    if (errors != 0) return;
    fork
      stream_samples(0, n_in, 1'b1);
    join_none
    wait (stream_next >= DELAY + 300);

    // CHAN is read only when ENABLE rises, so the write cannot change the stream
    new_chan = ~chan;
    fork
      apb_write(ADDR_CHAN, new_chan, APB_ABANDONED);
      begin
        wait_access_phase();
        presetn = 1'b0;
      end
    join
    wait_pclk(6);

    // First pclk cycle after the release
    #7.7;
    presetn = 1'b1;
    apb_read(ADDR_THRESH, data, status);
    if (status == APB_OK && (data & MASK_THRESH) !== (thresh & MASK_THRESH))
      fail($sformatf("first read after presetn gave THRESH 0x%08h, expected 0x%08h", data, thresh));
    else if (status != APB_OK && status != APB_SLVERR)
      fail($sformatf("first read after presetn ended %s", status_text(status)));
    wait_pclk(8);

    expect_read(ADDR_CTRL, {20'd0, lane_en, 8'd1}, MASK_CTRL);
    expect_read(ADDR_THRESH, thresh, MASK_THRESH);
    expect_read(ADDR_QUALITY, shift, MASK_QUALITY);
    expect_read(ADDR_HOP, hop_lead, MASK_HOP);
    apb_read(ADDR_CHAN, data, status);
    if (status != APB_OK || (data !== chan && data !== new_chan))
      fail($sformatf("CHAN read after presetn ended %s with 0x%08h", status_text(status), data));

    wait (stream_next >= stream_stop);
    finish_case();
  endtask

  // Register map and access rules
  task automatic run_apb();
    logic [31:0] data;
    apb_status_t status;
    logic [31:0] twiddle_word [3];
    int twiddle_entry [3];

    set_watchdog(0);
    lane_en = 4'hF;

    // Reset values, STATUS while the table clears
    expect_read(ADDR_STATUS, RESET_STATUS);
    expect_read(ADDR_CTRL, RESET_CTRL);
    expect_read(ADDR_THRESH, RESET_THRESH);
    expect_read(ADDR_QUALITY, RESET_QUALITY);
    expect_read(ADDR_HOP, RESET_HOP);
    expect_read(ADDR_CHAN, RESET_CHAN);
    expect_read(ADDR_DWELLS, 32'h0000_0000);
    expect_read(ADDR_SCAN, 32'h0000_0000);
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_QTABLE, CLEARED_RECORD);
    expect_read(ADDR_QTABLE + 12'h3FC, CLEARED_RECORD);
    expect_read(ADDR_STATUS, 32'h0000_0000);

    // RW registers
    apb_write(ADDR_THRESH, 32'h0000_00A5);
    expect_read(ADDR_THRESH, 32'h0000_00A5, MASK_THRESH);
    apb_write(ADDR_THRESH, 32'hFFFF_FF5A);
    expect_read(ADDR_THRESH, 32'h0000_005A, MASK_THRESH);
    apb_write(ADDR_QUALITY, 32'h0000_0005);
    expect_read(ADDR_QUALITY, 32'h0000_0005, MASK_QUALITY);
    apb_write(ADDR_QUALITY, 32'hFFFF_FFFA);
    expect_read(ADDR_QUALITY, 32'h0000_0002, MASK_QUALITY);
    apb_write(ADDR_HOP, 32'h0000_00C3);
    expect_read(ADDR_HOP, 32'h0000_00C3, MASK_HOP);
    apb_write(ADDR_HOP, 32'h0000_003C);
    expect_read(ADDR_HOP, 32'h0000_003C, MASK_HOP);
    apb_write(ADDR_CHAN, 32'hA55A_C33C);
    expect_read(ADDR_CHAN, 32'hA55A_C33C);
    apb_write(ADDR_CHAN, 32'h5AA5_3CC3);
    expect_read(ADDR_CHAN, 32'h5AA5_3CC3);
    apb_write(ADDR_CTRL, 32'h0000_0A00);
    expect_read(ADDR_CTRL, 32'h0000_0A00, MASK_CTRL);
    apb_write(ADDR_CTRL, 32'h0000_0500);
    expect_read(ADDR_CTRL, 32'h0000_0500, MASK_CTRL);
    apb_write(ADDR_CTRL, 32'h0000_0F00);
    expect_read(ADDR_CTRL, 32'h0000_0F00, MASK_CTRL);

    // Address bits 1:0 are ignored
    expect_read(ADDR_THRESH | 12'h003, 32'h0000_005A, MASK_THRESH);
    apb_write(ADDR_HOP | 12'h002, 32'h0000_0081);
    expect_read(ADDR_HOP, 32'h0000_0081, MASK_HOP);

    // Twiddle table while disabled
    twiddle_entry = '{0, 1, 255};
    twiddle_word = '{32'h7FFF_0000, 32'h1234_8765, 32'h8001_7FFF};
    foreach (twiddle_entry[i]) apb_write(ADDR_TWIDDLE + 12'(4 * twiddle_entry[i]), twiddle_word[i]);
    foreach (twiddle_entry[i]) expect_read(ADDR_TWIDDLE + 12'(4 * twiddle_entry[i]), twiddle_word[i]);

    // Read-only registers
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, APB_SLVERR);
    apb_write(ADDR_DWELLS, 32'hFFFF_FFFF, APB_SLVERR);
    apb_write(ADDR_SCAN, 32'h0000_00FF, APB_SLVERR);
    apb_write(ADDR_ID, 32'h0000_0000, APB_SLVERR);
    expect_read(ADDR_STATUS, 32'h0000_0000);
    expect_read(ADDR_DWELLS, 32'h0000_0000);
    expect_read(ADDR_SCAN, 32'h0000_0000);
    expect_read(ADDR_ID, ID_VALUE);

    // Unmapped addresses
    apb_write(12'h024, 32'h0000_0001, APB_SLVERR);
    expect_slverr_read(12'h024);
    apb_write(12'h3FC, 32'h0000_0001, APB_SLVERR);
    expect_slverr_read(12'h100);
    apb_write(12'hC00, 32'h0000_0001, APB_SLVERR);
    expect_slverr_read(12'hC00);
    expect_slverr_read(12'hFFC);
    expect_read(ADDR_CTRL, 32'h0000_0F00, MASK_CTRL);

    // QTABLE writes move ALLOW only
    apb_write(ADDR_QTABLE + 12'(4 * 3), 32'hFFF7_FFFF);
    expect_read(ADDR_QTABLE + 12'(4 * 3), 32'h0000_0000);
    expect_read(ADDR_QTABLE + 12'(4 * 2), CLEARED_RECORD);
    expect_read(ADDR_QTABLE + 12'(4 * 4), CLEARED_RECORD);
    apb_write(ADDR_QTABLE + 12'(4 * 3), RECORD_ALLOW);
    expect_read(ADDR_QTABLE + 12'(4 * 3), CLEARED_RECORD);
    apb_write(ADDR_QTABLE + 12'(4 * 200), 32'h0000_0000);
    expect_read(ADDR_QTABLE + 12'(4 * 200), 32'h0000_0000);
    expect_read(ADDR_QTABLE + 12'(4 * 201), CLEARED_RECORD);

    // Enabled: LANE_EN frozen, twiddle table closed
    apb_write(ADDR_CTRL, 32'h0000_0F01);
    expect_read(ADDR_CTRL, 32'h0000_0F01, MASK_CTRL);
    apb_write(ADDR_CTRL, 32'h0000_0301, APB_SLVERR);
    expect_read(ADDR_CTRL, 32'h0000_0F01, MASK_CTRL);
    apb_write(ADDR_CTRL, 32'h0000_0700, APB_SLVERR);
    expect_read(ADDR_CTRL, 32'h0000_0F01, MASK_CTRL);
    apb_write(ADDR_CTRL, 32'h0000_0F01);
    expect_slverr_read(ADDR_TWIDDLE + 12'(4 * 1));
    apb_write(ADDR_TWIDDLE + 12'(4 * 1), 32'h0BAD_0BAD, APB_SLVERR);
    apb_write(ADDR_THRESH, 32'h0000_0011);
    expect_read(ADDR_THRESH, 32'h0000_0011, MASK_THRESH);
    expect_read(ADDR_QTABLE + 12'(4 * 3), CLEARED_RECORD);
    apb_write(ADDR_CTRL, 32'h0000_0F00);
    expect_read(ADDR_CTRL, 32'h0000_0F00, MASK_CTRL);
    expect_read(ADDR_TWIDDLE + 12'(4 * 1), 32'h1234_8765);
    apb_write(ADDR_CTRL, 32'h0000_0300);
    expect_read(ADDR_CTRL, 32'h0000_0300, MASK_CTRL);
  endtask

  // hop_ready held low: a replaced set, the take, and a withdrawal when ENABLE falls
  task automatic run_handshake();
    longint limit;
    logic [8*LANES-1:0] held;
    logic [31:0] status_word;
    apb_status_t status;

    start_case("handshake");
    if (errors != 0) return;
    if (ready_policy != 1) begin
      fail($sformatf("case handshake has HOP_READY policy %0d, expected 1", ready_policy));
      return;
    end
    set_watchdog(n_in + 1408 + 200);
    stream_samples(0, n_in, 1'b1);
    finish_case();
    if (replaced_count == 0) fail("no set was replaced before it was taken");
    note($sformatf("%0d sets replaced, %0d taken", replaced_count, taken_count));

    // A new enable with hop_ready low offers dwell 0's set and holds it
    ready_mode = 2;
    ready_manual = 1'b0;
    disable_core();
    wait_core(64);
    arm_checks(n_out);
    hopset_values = 1'b0;
    hopsync_check = 1'b0;
    enable_core();
    fork
      stream_samples(0, BLOCK * 2 + 384 + 64, 1'b0);
    join_none
    limit = cycle + 16 * (BLOCK * 2 + 384 + 64) + 2048;
    while (hop_valid !== 1'b1 && cycle < limit) @(posedge clk_core);
    if (hop_valid !== 1'b1) begin
      fail("no hop set offered after the new enable");
      return;
    end
    held = hop_ch;
    wait_core(32);
    if (hop_valid !== 1'b1 || hop_ch !== held) fail("the offered set did not hold while hop_ready was low");
    apb_read(ADDR_STATUS, status_word, status);
    if (status != APB_OK || status_word[STATUS_HOP_VALID] !== 1'b1)
      fail($sformatf("STATUS read ended %s with 0x%08h while a set is offered", status_text(status), status_word));

    // ENABLE falling withdraws it
    withdraw_allowed = 1'b1;
    disable_core();
    wait_core(8);
    withdraw_allowed = 1'b0;
    if (hop_valid !== 1'b0) fail("hop_valid still high after ENABLE fell");
    hop_quiet = 1'b1;
    expect_read(ADDR_STATUS, 32'h0000_0000, 32'h0000_0008);
    wait (stream_next >= stream_stop);
    wait_core(256);
  endtask

  // Main
  initial begin
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    presetn = 1'b0;
    adc_valid = 1'b0;
    adc_i = '0;
    adc_q = '0;
    hop_ready = 1'b0;
    dwell_strobe = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    void'($value$plusargs("test=%s", test_name));
    note($sformatf("run %s, clk_core period %0.4f ns", test_name, period_ns));
    reset_all();

    case (test_name)
      "workload": run_workload();
      "passthrough": run_passthrough();
      "strobes": run_case("strobes");
      "strobes_lead0": run_case("strobes_lead0");
      "quality": run_case("quality");
      "lane_disable": run_case("lane_disable");
      "reenable": run_reenable();
      "reset_core": run_reset_core();
      "reset_adc": run_reset_adc();
      "reset_apb": run_reset_apb();
      "apb": run_apb();
      "handshake": run_handshake();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    note($sformatf("run %s ends after %0d core cycles", test_name, cycle));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  end

endmodule
