--- a/tb/hakea_ier_tb.sv
+++ b/tb/hakea_ier_tb.sv
@@ -32,6 +32,8 @@
   logic clk_adc = 1'b0;
   logic pclk = 1'b0;
   longint cycle = 0;
+  realtime cycle_time = 0.0;
+  realtime second_cycle_time = 0.0;
 
   // The cycle count moves before the rising edge, so every process woken by that edge
   // sees the number of the edge. clk_adc rises a quarter period after every 16th edge.
@@ -40,6 +42,8 @@
     /* verilator lint_off ZERODLY */
     forever begin
       cycle = cycle + 1;
+      cycle_time = $realtime;
+      if (cycle == 2) second_cycle_time = cycle_time;
       clk_core = 1'b1;
       #(period_ns / 4.0);
       if (cycle % 16 == 0) clk_adc = 1'b1;
@@ -51,13 +55,17 @@
     /* verilator lint_on ZERODLY */
   end
 
+  // pclk_shift lengthens one low phase, which moves pclk's phase against clk_core
+  realtime pclk_shift = 0.0;
+
   initial begin
     #5.3;
     forever begin
       pclk = 1'b1;
       #(PCLK_PERIOD / 2.0);
       pclk = 1'b0;
-      #(PCLK_PERIOD / 2.0);
+      #(PCLK_PERIOD / 2.0 + pclk_shift);
+      pclk_shift = 0.0;
     end
   end
 
@@ -160,6 +168,7 @@
   longint ready_due = -1;
   int ready_mode = 0;
   logic ready_manual = 1'b0;
+  longint ready_pulse = -1;
 
   // Test case
   string case_name = "";
@@ -325,7 +334,7 @@
     case (ready_mode)
       0: hop_ready = 1'b1;
       1: hop_ready = (ready_due >= 0 && cycle >= ready_due);
-      default: hop_ready = ready_manual;
+      default: hop_ready = ready_manual || cycle == ready_pulse;
     endcase
   end
 
@@ -360,6 +369,8 @@
   longint carried_due = 0;
   int replaced_count = 0;
   int taken_count = 0;
+  int take_load_count = 0;
+  longint offer_cycle [MAX_EVENTS];
   longint hop_latency_max = -1;
   logic hop_valid_before = 1'b0;
   logic hop_ready_before = 1'b0;
@@ -389,6 +400,7 @@
     carried_sets = 0;
     replaced_count = 0;
     taken_count = 0;
+    take_load_count = 0;
     hop_latency_max = -1;
   endtask
 
@@ -479,6 +491,129 @@
     end
   end
 
+  // STATUS.REPLACED from the ports
+  // Each dwell loads one set, in a window after its second survey block. A load in a take
+  // cycle shows as hop_valid staying high, even where the new set equals the old one. A load
+  // of an equal set while hop_ready is low shows nothing at the ports, yet sets the bit, so
+  // the bench keeps both values that the bit may have. A set held through a window that
+  // closes without a visible load may have been reloaded, and from then on 1 is allowed.
+  bit replaced_may_clear = 1'b1;
+  bit replaced_may_set = 1'b0;
+  longint session_start = 0;
+  int session_dwells = 0;
+  bit dwells_unknown = 1'b0;
+  int session_block [MAX_EVENTS + 1];
+  bit session_loaded [MAX_EVENTS + 1];
+  bit session_held [MAX_EVENTS + 1];
+  bit session_closed [MAX_EVENTS + 1];
+
+  function automatic void replaced_clear();
+    replaced_may_clear = 1'b1;
+    replaced_may_set = 1'b0;
+  endfunction
+
+  function automatic void replaced_seen();
+    replaced_may_clear = 1'b0;
+    replaced_may_set = 1'b1;
+  endfunction
+
+  function automatic void add_dwell(int block);
+    if (session_dwells > MAX_EVENTS) begin
+      dwells_unknown = 1'b1;
+      return;
+    end
+    session_block[session_dwells] = block;
+    session_loaded[session_dwells] = 1'b0;
+    session_held[session_dwells] = 1'b0;
+    session_closed[session_dwells] = 1'b0;
+    session_dwells++;
+  endfunction
+
+  // ENABLE rising starts dwell 0 at block 0
+  function automatic void start_session();
+    session_start = cycle;
+    session_dwells = 0;
+    dwells_unknown = 1'b0;
+    add_dwell(0);
+  endfunction
+
+  // Cycles in which dwell i may load its set: after sample 512(D+2) is counted, and within
+  // the budget of the edge that presents the sample before it
+  function automatic bit load_window(int i, output longint opens, output longint closes);
+    int last;
+    last = BLOCK * (session_block[i] + 2) - 1;
+    opens = 0;
+    closes = 0;
+    if (last + 1 >= stream_next || last + 1 >= MAX_SAMPLES) return 1'b0;
+    if (edge_cycle[last] < session_start) return 1'b0;
+    opens = edge_cycle[last + 1] + COUNT_FIRST + 1;
+    closes = edge_cycle[last] + HOP_LATENCY_BUDGET;
+    return 1'b1;
+  endfunction
+
+  // hop_sync in the cycle after sample 512B - HOP_LEAD is counted announces a dwell at block B
+  function automatic void note_dwell();
+    longint delay;
+    if (session_dwells == 0) return;
+    for (int s = stream_next - 1; s >= 0 && s >= stream_next - 4; s--) begin
+      delay = cycle - 1 - edge_cycle[s];
+      if (edge_cycle[s] >= session_start && delay >= COUNT_FIRST + 1 && delay <= COUNT_LAST + 1 &&
+          (s + int'(hop_lead)) % BLOCK == 0) begin
+        add_dwell((s + int'(hop_lead)) / BLOCK);
+        return;
+      end
+    end
+
+    // Samples lost in rst_adc_n move the core's count away from the bench's, and any set
+    // held from then on may have been reloaded
+    dwells_unknown = 1'b1;
+  endfunction
+
+  function automatic void note_load(longint offered);
+    longint opens;
+    longint closes;
+    for (int i = 0; i < session_dwells; i++)
+      if (!session_closed[i] && load_window(i, opens, closes) && offered >= opens && offered <= closes)
+        session_loaded[i] = 1'b1;
+  endfunction
+
+  // Set while fewer than LANES channels are allowed, so that no set can be loaded
+  bit sets_blocked = 1'b0;
+
+  function automatic void note_held(longint offered);
+    longint opens;
+    longint closes;
+    if (sets_blocked) return;
+    if (dwells_unknown) replaced_may_set = 1'b1;
+    for (int i = 0; i < session_dwells; i++)
+      if (!session_closed[i] && load_window(i, opens, closes) && offered >= opens && offered <= closes)
+        session_held[i] = 1'b1;
+  endfunction
+
+  function automatic void close_windows(longint now);
+    longint opens;
+    longint closes;
+    for (int i = 0; i < session_dwells; i++) begin
+      if (!session_closed[i] && load_window(i, opens, closes) && now > closes) begin
+        session_closed[i] = 1'b1;
+        if (session_held[i] && !session_loaded[i]) replaced_may_set = 1'b1;
+      end
+    end
+  endfunction
+
+  function automatic bit replaced_pending();
+    for (int i = 0; i < session_dwells; i++)
+      if (!session_closed[i] && session_held[i] && !session_loaded[i]) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  always @(posedge clk_core) begin
+    if (rst_core_n === 1'b0) begin
+      replaced_clear();
+      session_dwells = 0;
+    end
+  end
+
   // hop_sync
   int hopsync_sample;
   longint hopsync_delay;
@@ -505,6 +640,7 @@
           end
         end
         hopsync_count++;
+        note_dwell();
       end
     end
     hop_sync_before = hop_sync;
@@ -550,6 +686,7 @@
       end
     end
 
+    if (hopset_count < MAX_EVENTS) offer_cycle[hopset_count] = offered;
     last_set = hop_ch;
     hopset_count++;
   endfunction
@@ -565,9 +702,19 @@
 
       if (hop_valid === 1'b1) begin
         new_offer = hop_valid_before !== 1'b1 || hop_ready_before === 1'b1 || hop_ch !== hop_ch_before;
-        if (hop_valid_before === 1'b1 && hop_ready_before !== 1'b1 && hop_ch !== hop_ch_before) replaced_count++;
-        if (new_offer) check_offer(cycle - 1);
+        if (hop_valid_before === 1'b1 && hop_ready_before !== 1'b1 && hop_ch !== hop_ch_before) begin
+          replaced_count++;
+          replaced_seen();
+        end
+        if (hop_valid_before === 1'b1 && hop_ready_before === 1'b1) take_load_count++;
+        if (new_offer) begin
+          check_offer(cycle - 1);
+          note_load(cycle - 1);
+        end else if (hop_valid_before === 1'b1) begin
+          note_held(cycle - 1);
+        end
       end
+      close_windows(cycle - 1);
     end
     hop_valid_before = hop_valid;
     hop_ready_before = hop_ready;
@@ -655,6 +802,51 @@
       fail($sformatf("read 0x%03h ended %s, expected PSLVERR", address, status_text(status)));
   endtask
 
+  // STATUS read, with REPLACED held to the values that it may take during the access
+  bit status_window = 1'b0;
+  bit window_clear = 1'b0;
+  bit window_set = 1'b0;
+
+  function automatic void widen_window();
+    window_clear |= replaced_may_clear;
+    window_set |= replaced_may_set || replaced_pending();
+  endfunction
+
+  always @(posedge clk_core) begin
+    if (status_window) widen_window();
+  end
+
+  task automatic read_status(output logic [31:0] data, output apb_status_t status);
+    window_clear = 1'b0;
+    window_set = 1'b0;
+    widen_window();
+    status_window = 1'b1;
+    apb_read(ADDR_STATUS, data, status);
+    status_window = 1'b0;
+    widen_window();
+    if (status == APB_OK) begin
+      if (data[STATUS_REPLACED] !== 1'b0 && data[STATUS_REPLACED] !== 1'b1)
+        fail("STATUS.REPLACED is unknown");
+      else if (data[STATUS_REPLACED] && !window_set)
+        fail("STATUS.REPLACED is 1, but no set has been replaced since ENABLE rose or the core reset");
+      else if (!data[STATUS_REPLACED] && !window_clear)
+        fail("STATUS.REPLACED is 0 after a set was replaced");
+    end
+  endtask
+
+  // A check of STATUS that names REPLACED in its mask also requires the ports to show that value
+  task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask);
+    logic [31:0] data;
+    apb_status_t status;
+    read_status(data, status);
+    if (mask[STATUS_REPLACED] && (window_set == window_clear || window_set != expected[STATUS_REPLACED]))
+      fail($sformatf("the ports do not show STATUS.REPLACED as %b here", expected[STATUS_REPLACED]));
+    if (status != APB_OK)
+      fail($sformatf("STATUS read ended %s", status_text(status)));
+    else if ((data & mask) !== (expected & mask))
+      fail($sformatf("STATUS is 0x%08h, expected 0x%08h under mask 0x%08h", data, expected, mask));
+  endtask
+
   task automatic wait_core(int count);
     repeat (count) @(posedge clk_core);
   endtask
@@ -701,6 +893,8 @@
 
   task automatic enable_core();
     apb_write(ADDR_CTRL, {20'd0, lane_en, 8'd1});
+    replaced_clear();
+    start_session();
     hop_quiet = 1'b0;
     wait_core(48);
   endtask
@@ -766,7 +960,7 @@
         fail($sformatf("DWELLS.MERGED is %0d, expected %0d or %0d", data[31:16], merged_max - 1, merged_max));
     end
 
-    apb_read(ADDR_STATUS, status_word, status);
+    read_status(status_word, status);
     if (status != APB_OK) begin
       fail($sformatf("STATUS read ended %s", status_text(status)));
     end else if (status_word[STATUS_NOSET] !== noset_expected) begin
@@ -885,11 +1079,47 @@
     wait_core(256);
   endtask
 
-  // rst_core_n alone, with a read in flight
+  // A TWIDDLE write from old_word to new_word that starts just after a core edge and that
+  // rst_core_n cuts 'cut' later. With enable_between, ENABLE is 1 for 64 cycles after the
+  // reset, before the entry is read back. No other table access comes between.
+  task automatic cut_twiddle_write(input logic [11:0] address, input logic [31:0] old_word,
+                                   input logic [31:0] new_word, input realtime cut,
+                                   input bit enable_between, output logic [31:0] word);
+    realtime released;
+    apb_status_t status;
+
+    apb_write(address, old_word);
+    align_pclk(edge_time(cycle + 64) + 2.0);
+    fork
+      apb_write(address, new_word, APB_SLVERR);
+      begin
+        #(cut + 1.0);
+        rst_core_n = 1'b0;
+      end
+    join
+    wait_core(40);
+    #3.3;
+    rst_core_n = 1'b1;
+    released = $realtime;
+    while ($realtime < released + 8 * PCLK_PERIOD) @(posedge pclk);
+
+    if (enable_between) begin
+      apb_write(ADDR_CTRL, RESET_CTRL | 32'h0000_0001);
+      wait_core(64);
+      apb_write(ADDR_CTRL, RESET_CTRL);
+    end
+    apb_read(address, word, status);
+    if (status != APB_OK) fail($sformatf("TWIDDLE read after the cut write ended %s", status_text(status)));
+  endtask
+
+  // rst_core_n alone, with a read in flight, then TWIDDLE writes that it cuts
   task automatic run_reset_core();
     logic [31:0] data;
     apb_status_t status;
     realtime released;
+    logic [31:0] word_held;
+    logic [31:0] word_enabled;
+    realtime cut;
 
     start_case("passthrough");
     if (errors != 0) return;
@@ -954,6 +1184,36 @@
     // Samples keep coming, and a core in reset state counts none
     wait (stream_next >= stream_stop || stream_next >= DELAY + 1400);
     wait_core(512);
+
+    // rst_core_n once more, with STATUS in the first pclk cycle after it
+    rst_core_n = 1'b0;
+    wait_core(40);
+    #3.3;
+    rst_core_n = 1'b1;
+    released = $realtime;
+    read_status(data, status);
+    if (status == APB_OK && data !== RESET_STATUS)
+      fail($sformatf("first STATUS read after rst_core_n gave 0x%08h, expected PSLVERR or 0x%08h", data, RESET_STATUS));
+    else if (status != APB_OK && status != APB_SLVERR)
+      fail($sformatf("first STATUS read after rst_core_n ended %s", status_text(status)));
+    while ($realtime < released + 8 * PCLK_PERIOD) @(posedge pclk);
+    expect_read(ADDR_STATUS, RESET_STATUS);
+
+    // A TWIDDLE write cut by rst_core_n at successive core edges, each cut made twice. The
+    // cut write leaves the old word or the new one, and the second time ENABLE is 1 for a
+    // while before the read. Nothing writes the table while ENABLE is 1, so both reads agree.
+    for (int k = 0; k < 10; k++) begin
+      cut = 40.0 + k * (edge_time(cycle + 1) - edge_time(cycle));
+      cut_twiddle_write(ADDR_TWIDDLE + 12'(4 * 5), case_twiddle[5], ~case_twiddle[5], cut, 1'b0, word_held);
+      cut_twiddle_write(ADDR_TWIDDLE + 12'(4 * 5), case_twiddle[5], ~case_twiddle[5], cut, 1'b1, word_enabled);
+      if (word_held !== case_twiddle[5] && word_held !== ~case_twiddle[5])
+        fail($sformatf("TWIDDLE[5] reads 0x%08h after a write cut by rst_core_n", word_held));
+      else if (word_enabled !== word_held)
+        fail($sformatf("TWIDDLE[5] reads 0x%08h after the write cut %0.3f ns after its start, and 0x%08h after the same cut and ENABLE at 1",
+                       word_held, cut, word_enabled));
+      note($sformatf("write cut %0.3f ns after its start leaves TWIDDLE[5] at 0x%08h", cut, word_held));
+    end
+    apb_write(ADDR_TWIDDLE + 12'(4 * 5), case_twiddle[5]);
   endtask
 
   // rst_adc_n alone, with the same samples on every lane
@@ -972,6 +1232,10 @@
     copy_lane = -1;
     for (int lane = LANES - 1; lane >= 0; lane--) if (lane_en[lane]) copy_lane = lane;
     lane_en = 4'hF;
+
+    // Every channel allowed. The copied lanes give their channels equal scores, and with the
+    // case's four channels dwell 1 would then load a set equal to dwell 0's.
+    n_allowed = 0;
     assert_at = DELAY + 640;
     after = 600;
     set_watchdog(assert_at + after + 200);
@@ -979,6 +1243,10 @@
     arm_checks(n_out);
     dm_equal_lanes = 1'b1;
     hopset_values = 1'b0;
+
+    // hop_ready stays low, so dwell 1's set replaces dwell 0's before the second reset
+    ready_mode = 2;
+    ready_manual = 1'b0;
     enable_core();
     fork
       stream_samples(0, assert_at + 100 + after, 1'b1);
@@ -1023,6 +1291,8 @@
     note($sformatf("reset at sample %0d, released at %0d, %0d outputs after, exact up to output %0d",
                    presented, released_at, dm_count[copy_lane] - released_count, dm_exact_limit));
 
+    if (replaced_count == 0) fail("no set was replaced before the second rst_adc_n");
+
     // Release with the stream paused. The release passes two synchronizer stages, and the
     // catch of the core reset, cleared with them, holds the FIFO write side for two more
     // edges, so the samples captured on the first four clk_adc edges after the release are
@@ -1039,6 +1309,11 @@
     @(posedge clk_adc);
     #20.0;
     rst_adc_n = 1'b1;
+
+    // First pclk cycle after the release
+    read_status(data, status);
+    if (status != APB_OK && status != APB_SLVERR)
+      fail($sformatf("first STATUS read after rst_adc_n ended %s", status_text(status)));
     wait (stream_next >= stream_stop);
     @(posedge clk_adc);
     stream_on = 1'b0;
@@ -1046,6 +1321,7 @@
     if (dm_count[copy_lane] - released_count != resumed - 4)
       fail($sformatf("%0d samples counted of %0d presented from the clk_adc edge before the release, expected %0d",
                      dm_count[copy_lane] - released_count, resumed, resumed - 4));
+    expect_status(32'h0000_0019, 32'h0000_0019);
   endtask
 
   // presetn alone, with a write in flight
@@ -1092,6 +1368,9 @@
 
     wait (stream_next >= stream_stop);
     finish_case();
+
+    // presetn once more, with STATUS in the first pclk cycle after it
+    pulse_presetn(32'h0000_0001, 32'h0000_0019);
   endtask
 
   // Register map and access rules
@@ -1204,12 +1483,197 @@
     expect_read(ADDR_CTRL, 32'h0000_0300, MASK_CTRL);
   endtask
 
-  // hop_ready held low: a replaced set, the take, and a withdrawal when ENABLE falls
+  // presetn alone with a read in flight, then STATUS in the first pclk cycle after it
+  task automatic pulse_presetn(input logic [31:0] expected, input logic [31:0] mask);
+    logic [31:0] data;
+    apb_status_t status;
+
+    fork
+      begin
+        apb_read(ADDR_STATUS, data, status);
+        if (status != APB_ABANDONED)
+          fail($sformatf("STATUS read in flight at presetn ended %s", status_text(status)));
+      end
+      begin
+        wait_access_phase();
+        presetn = 1'b0;
+      end
+    join
+    wait_pclk(6);
+
+    #7.7;
+    presetn = 1'b1;
+    read_status(data, status);
+    if (status != APB_OK && status != APB_SLVERR)
+      fail($sformatf("first STATUS read after presetn ended %s", status_text(status)));
+    wait_pclk(8);
+    expect_status(expected, mask);
+  endtask
+
+  // hop_ready high for the one cycle that ends at the edge due to load a dwell's set. The
+  // load's offset from the edge of the dwell's last survey sample is taken from an earlier
+  // session on the same samples. The load shows as hop_valid staying high after the take,
+  // whether or not the new set differs from the old one.
+  task automatic take_and_load(int last_sample, longint offset);
+    longint due;
+    int takes_before;
+    int replaced_before;
+
+    wait (stream_next > last_sample);
+    due = edge_cycle[last_sample] + offset;
+    takes_before = take_load_count;
+    replaced_before = replaced_count;
+    ready_pulse = due - 1;
+    while (cycle <= due + 2) @(posedge clk_core);
+    ready_pulse = -1;
+    if (replaced_count != replaced_before)
+      fail($sformatf("the set was replaced before hop_ready rose for the load due at cycle %0d", due));
+    else if (take_load_count != takes_before + 1)
+      fail($sformatf("hop_ready at the edge of cycle %0d took the set, but no new set was loaded with it", due));
+  endtask
+
+  // Time of the clk_core edge that the monitors count as edge n. The generator's delays are
+  // rounded to the time precision, so the period is measured rather than taken from period_ns.
+  function automatic realtime edge_time(longint n);
+    return cycle_time + real'(n - cycle) * (cycle_time - second_cycle_time) / real'(cycle - 2);
+  endfunction
+
+  // CTRL written with ENABLE 0 while a set is offered and not taken. Returns the time of the
+  // pclk falling edge that starts the write and the first edge at which hop_valid is seen low.
+  task automatic withdraw(output realtime started, output longint fallen);
+    if (hop_valid !== 1'b1 || hop_ready !== 1'b0) fail("no set is waiting with hop_ready low when ENABLE falls");
+    withdraw_allowed = 1'b1;
+    fork
+      disable_core();
+      begin
+        wait (apb_psel === 1'b1);
+        started = $realtime;
+        @(posedge clk_core);
+        while (hop_valid === 1'b1) @(posedge clk_core);
+        fallen = cycle;
+      end
+    join
+    wait_core(8);
+    withdraw_allowed = 1'b0;
+    hop_quiet = 1'b1;
+  endtask
+
+  // One long pclk low phase moves a falling edge of pclk to the given time, and the caller
+  // resumes just before it, so that an APB transfer called then starts at that edge.
+  task automatic align_pclk(input realtime start);
+    realtime next_fall;
+
+    while ($realtime < start - 4 * PCLK_PERIOD) @(posedge clk_core);
+    @(posedge pclk);
+    #1.0;
+    next_fall = $realtime - 1.0 + PCLK_PERIOD / 2.0;
+    pclk_shift = start - next_fall - PCLK_PERIOD;
+    pclk_shift = pclk_shift - PCLK_PERIOD * $floor(pclk_shift / PCLK_PERIOD);
+    #(start - 1.0 - $realtime);
+  endtask
+
+  // The same write started at a given time, so that it lands in clk_core at the edge that
+  // the start sets
+  task automatic withdraw_at(input realtime start, output longint fallen);
+    realtime started;
+
+    if ($realtime > start - 4 * PCLK_PERIOD) begin
+      fail($sformatf("CTRL write planned at %0.3f ns, too close to plan", start));
+      withdraw(started, fallen);
+      return;
+    end
+    align_pclk(start);
+    withdraw(started, fallen);
+    if (started < start - 0.01 || started > start + 0.01)
+      fail($sformatf("CTRL write started at %0.3f ns, planned at %0.3f ns", started, start));
+  endtask
+
+  // One session from a core reset to the load of dwell 1's set, with hop_ready low, in which
+  // ENABLE falls so that hop_valid is first seen low at the edge 'offset' after the one that
+  // shows the load. The load is due load_offset cycles after the edge of dwell 1's last survey
+  // sample, as session A measured it, and the write starts lead before the edge at which it
+  // is to show.
+  task automatic withdraw_session(longint load_offset, realtime lead, int offset);
+    int last;
+    longint due;
+    longint fallen;
+    int replaced_before;
+    bit replaced;
+    logic [31:0] data;
+    apb_status_t status;
+
+    // The reset clears the quality table, so every session offers the same sets. The lane slot
+    // phase restarts with it and moves the load edge, so the reset is released 40 edges later on
+    // a multiple of 16, as at the start of the run.
+    while ((cycle + 40) % 16 != 0) @(posedge clk_core);
+    rst_core_n = 1'b0;
+    dm_allowed = 1'b0;
+    wait_core(40);
+    #3.3;
+    rst_core_n = 1'b1;
+    hop_quiet = 1'b1;
+    wait_pclk(9);
+    program_case();
+    arm_checks(n_out);
+    hopset_values = 1'b0;
+    hopset_timing = 1'b0;
+    hopsync_check = 1'b0;
+    ready_mode = 2;
+    ready_manual = 1'b0;
+    ready_pulse = -1;
+    enable_core();
+
+    last = BLOCK * (dwell_block[1] + 2) - 1;
+    fallen = -1;
+    due = -1;
+    replaced_before = replaced_count;
+    fork
+      stream_samples(0, last + 321, 1'b1);
+      begin
+        wait (stream_next > last);
+        due = edge_cycle[last] + load_offset + 1;
+        if (hop_valid !== 1'b1 || hop_ch !== case_hopsets[0][8*LANES-1:0])
+          fail("dwell 0's set is not offered before the load of dwell 1's");
+        else
+          withdraw_at(edge_time(due + offset) + lead, fallen);
+      end
+    join
+
+    replaced = replaced_count != replaced_before;
+    if (fallen != due + offset)
+      fail($sformatf("hop_valid fell at edge %0d, planned %0d, %0d from the load of dwell 1's set", fallen, due + offset, offset));
+    else if (replaced != (offset > 0))
+      fail($sformatf("ENABLE fell %0d edges from the load of dwell 1's set, and the set was %s", offset,
+                     replaced ? "replaced" : "withdrawn unchanged"));
+
+    apb_read(ADDR_STATUS, data, status);
+    if (status != APB_OK)
+      fail($sformatf("STATUS read ended %s", status_text(status)));
+    else if (data[STATUS_REPLACED] !== replaced || data[STATUS_HOP_VALID] !== 1'b0 || data[STATUS_RUNNING] !== 1'b0)
+      fail($sformatf("STATUS is 0x%08h after ENABLE fell %0d edges from the load, REPLACED expected %b", data, offset, replaced));
+    note($sformatf("ENABLE fell at edge %0d, %0d from the load of dwell 1's set; replaced %b, STATUS 0x%08h",
+                   fallen, offset, replaced, data));
+  endtask
+
+  task automatic allow_channels(int first, int last, bit allow);
+    for (int c = first; c <= last; c++) apb_write(ADDR_QTABLE + 12'(4 * c), allow ? RECORD_ALLOW : 32'h0000_0000);
+  endtask
+
+  // hop_ready held low: replaced sets, a take and a load at one edge, withdrawals when ENABLE
+  // falls, and what ENABLE, presetn and rst_core_n do to STATUS.REPLACED
   task automatic run_handshake();
     longint limit;
+    longint due;
+    longint survey_edge;
+    longint load_offset [3];
     logic [8*LANES-1:0] held;
-    logic [31:0] status_word;
+    logic [31:0] data;
     apb_status_t status;
+    realtime released;
+    int replaced_before;
+    realtime started;
+    longint fallen;
+    realtime withdraw_lead;
 
     start_case("handshake");
     if (errors != 0) return;
@@ -1217,47 +1681,175 @@
       fail($sformatf("case handshake has HOP_READY policy %0d, expected 1", ready_policy));
       return;
     end
-    set_watchdog(n_in + 1408 + 200);
-    stream_samples(0, n_in, 1'b1);
+    if (n_dwells < 4 || n_hopsets < 4 || BLOCK * (dwell_block[1] + 2) + 384 > ready_at ||
+        BLOCK * (dwell_block[3] + 2) + 64 > n_in) begin
+      fail("case handshake does not replace dwell 0's set before the take, or has no fourth dwell");
+      return;
+    end
+    set_watchdog(n_in + BLOCK * (dwell_block[3] + dwell_block[1] + 7) + 2400);
+
+    // Session A: dwell 1's set replaces dwell 0's, which waits with hop_ready low
+    fork
+      stream_samples(0, n_in, 1'b1);
+      begin
+        wait (stream_next >= BLOCK * (dwell_block[1] + 2) - 448);
+        if (hop_valid !== 1'b1 || hop_ready !== 1'b0) fail("dwell 0's set is not waiting with hop_ready low");
+        expect_status(32'h0000_0009, 32'hFFFF_FFFF);
+
+        wait (replaced_count > 0 || stream_next >= ready_at);
+        if (replaced_count == 0) begin
+          fail("dwell 1's set did not replace dwell 0's before hop_ready rose");
+        end else begin
+          expect_status(32'h0000_0019, 32'hFFFF_FFFF);
+          pulse_presetn(32'h0000_0019, 32'hFFFF_FFFF);
+        end
+      end
+    join
     finish_case();
     if (replaced_count == 0) fail("no set was replaced before it was taken");
     note($sformatf("%0d sets replaced, %0d taken", replaced_count, taken_count));
+    for (int dwell = 1; dwell < 3; dwell++)
+      load_offset[dwell] = offer_cycle[dwell] - edge_cycle[BLOCK * (dwell_block[dwell] + 2) - 1];
 
-    // A new enable with hop_ready low offers dwell 0's set and holds it
+    // Session B: ENABLE falls with every set taken, and its rise clears REPLACED
     ready_mode = 2;
     ready_manual = 1'b0;
+    ready_pulse = -1;
     disable_core();
     wait_core(64);
+    expect_status(32'h0000_0010, 32'hFFFF_FFFF);
     arm_checks(n_out);
     hopset_values = 1'b0;
     hopsync_check = 1'b0;
     enable_core();
+    expect_status(32'h0000_0001, 32'hFFFF_FFFF);
+
     fork
-      stream_samples(0, BLOCK * 2 + 384 + 64, 1'b0);
-    join_none
-    limit = cycle + 16 * (BLOCK * 2 + 384 + 64) + 2048;
-    while (hop_valid !== 1'b1 && cycle < limit) @(posedge clk_core);
-    if (hop_valid !== 1'b1) begin
-      fail("no hop set offered after the new enable");
-      return;
-    end
-    held = hop_ch;
-    wait_core(32);
-    if (hop_valid !== 1'b1 || hop_ch !== held) fail("the offered set did not hold while hop_ready was low");
-    apb_read(ADDR_STATUS, status_word, status);
-    if (status != APB_OK || status_word[STATUS_HOP_VALID] !== 1'b1)
-      fail($sformatf("STATUS read ended %s with 0x%08h while a set is offered", status_text(status), status_word));
+      stream_samples(0, BLOCK * (dwell_block[3] + 2) + 64, 1'b1);
+      begin
+        // Dwell 0's set holds while hop_ready is low
+        limit = cycle + 16 * (BLOCK * 2 + 384 + 64) + 2048;
+        while (hop_valid !== 1'b1 && cycle < limit) @(posedge clk_core);
+        if (hop_valid !== 1'b1) begin
+          fail("no hop set offered after the new enable");
+        end else begin
+          held = hop_ch;
+          wait_core(32);
+          if (hop_valid !== 1'b1 || hop_ch !== held) fail("the offered set did not hold while hop_ready was low");
+        end
+        wait (stream_next >= BLOCK * (dwell_block[1] + 2) - 448);
+        expect_status(32'h0000_0009, 32'hFFFF_FFFF);
+
+        // Taken at the edge that loads dwell 1's set, which is then offered but not replaced
+        take_and_load(BLOCK * (dwell_block[1] + 2) - 1, load_offset[1]);
+        expect_status(32'h0000_0009, 32'hFFFF_FFFF);
+
+        // CTRL written with ENABLE kept at 1 just before the edge that loads dwell 2's set
+        wait (stream_next > BLOCK * (dwell_block[2] + 2) - 1);
+        due = edge_cycle[BLOCK * (dwell_block[2] + 2) - 1] + load_offset[2];
+        while (cycle < due - 12) @(posedge clk_core);
+        replaced_before = replaced_count;
+        apb_write(ADDR_CTRL, {20'd0, lane_en, 8'd1});
+        limit = due + 256;
+        while (replaced_count == replaced_before && cycle < limit) @(posedge clk_core);
+        if (replaced_count == replaced_before) fail("dwell 2's set did not replace dwell 1's");
+        else expect_status(32'h0000_0019, 32'hFFFF_FFFF);
+      end
+    join
 
-    // ENABLE falling withdraws it
+    // ENABLE falls in dwell 3's median search with dwell 2's set offered
+    survey_edge = edge_cycle[BLOCK * (dwell_block[3] + 2) - 1];
+    while (cycle < survey_edge + SEARCH_DISABLE) @(posedge clk_core);
+    withdraw(started, fallen);
+    withdraw_lead = started - edge_time(fallen);
+    if (hop_valid !== 1'b0) fail("hop_valid still high after ENABLE fell");
+    expect_status(32'h0000_0010, 32'hFFFF_FFFF);
+
+    // Session C: ENABLE rises before dwell 3's scan ends, and its set is a new offer. The rise
+    // cannot fall in the cycle of a replacement, because hop_valid is low while ENABLE is 0, so
+    // the nearest case is this load soon after the rise.
+    arm_checks(n_out);
+    hopset_values = 1'b0;
+    hopsync_check = 1'b0;
+    carried_sets = 1;
+    carried_due = survey_edge + HOP_LATENCY_BUDGET;
+    enable_core();
+    while (hop_valid !== 1'b1 && cycle < carried_due + 64) @(posedge clk_core);
+    if (hop_valid !== 1'b1) fail("dwell 3's set was not offered after ENABLE rose again");
+    else expect_status(32'h0000_0009, 32'hFFFF_FFFF);
+
+    // Three channels allowed, so dwell 0's scan finds no set and that set stays offered
+    sets_blocked = 1'b1;
+    allow_channels(LANES - 1, 255, 1'b0);
+    stream_samples(0, BLOCK * 2 + 448, 1'b0);
+    while (cycle < edge_cycle[BLOCK * 2 - 1] + HOP_LATENCY_BUDGET + 64) @(posedge clk_core);
+    if (hop_valid !== 1'b1 || hop_ch !== last_set) fail("the offered set did not hold through a scan that found no set");
+    expect_status(32'h0000_000D, 32'hFFFF_FFFF);
+
+    // ENABLE falls with that set offered and REPLACED at 0
     withdraw_allowed = 1'b1;
     disable_core();
     wait_core(8);
     withdraw_allowed = 1'b0;
     if (hop_valid !== 1'b0) fail("hop_valid still high after ENABLE fell");
     hop_quiet = 1'b1;
-    expect_read(ADDR_STATUS, 32'h0000_0000, 32'h0000_0008);
+    expect_status(32'h0000_0004, 32'hFFFF_FFFF);
+    allow_channels(LANES - 1, 255, 1'b1);
+    sets_blocked = 1'b0;
+
+    // Session D: dwell 1's set replaces dwell 0's, then rst_core_n alone in mid-job
+    arm_checks(n_out);
+    hopset_values = 1'b0;
+    hopsync_check = 1'b0;
+    carried_sets = 0;
+    enable_core();
+
+    // The forked stream starts later, so the count of the last session is cleared here for the wait
+    stream_next = 0;
+    fork
+      stream_samples(0, BLOCK * (dwell_block[1] + 2) + 448, 1'b1);
+    join_none
+    wait (replaced_count > 0 || stream_next >= BLOCK * (dwell_block[1] + 2) + 384);
+    if (replaced_count == 0) fail("dwell 1's set did not replace dwell 0's before the core reset");
+    else expect_status(32'h0000_0019, 32'hFFFF_FFFF);
+
+    fork
+      begin
+        apb_read(ADDR_STATUS, data, status);
+        if (status != APB_SLVERR)
+          fail($sformatf("STATUS read in flight at rst_core_n ended %s, expected PSLVERR", status_text(status)));
+      end
+      begin
+        wait_access_phase();
+        rst_core_n = 1'b0;
+        dm_allowed = 1'b0;
+        hopset_timing = 1'b0;
+      end
+    join
+    expect_slverr_read(ADDR_STATUS);
+    wait_core(40);
+
+    #3.3;
+    rst_core_n = 1'b1;
+    hop_quiet = 1'b1;
+    released = $realtime;
+    read_status(data, status);
+    if (status == APB_OK && data !== RESET_STATUS)
+      fail($sformatf("first STATUS read after rst_core_n gave 0x%08h, expected PSLVERR or 0x%08h", data, RESET_STATUS));
+    else if (status != APB_OK && status != APB_SLVERR)
+      fail($sformatf("first STATUS read after rst_core_n ended %s", status_text(status)));
+    while ($realtime < released + 8 * PCLK_PERIOD) @(posedge pclk);
+    expect_read(ADDR_STATUS, RESET_STATUS);
+
     wait (stream_next >= stream_stop);
     wait_core(256);
+    expect_read(ADDR_STATUS, 32'h0000_0000);
+
+    // Session E: ENABLE falls one edge before the load of dwell 1's set over dwell 0's, at that
+    // edge, and one edge after it. Only a fall after the load edge leaves a replaced set and
+    // sets REPLACED. The write's landing in clk_core is planned from session B's withdrawal.
+    set_watchdog(3 * (BLOCK * (dwell_block[1] + 2) + 1024));
+    for (int offset = -1; offset <= 1; offset++) withdraw_session(load_offset[1], withdraw_lead, offset);
   endtask
 
   // Main
--- a/tb/hakea_tb_pkg.sv
+++ b/tb/hakea_tb_pkg.sv
@@ -38,6 +38,7 @@
   localparam int STATUS_CLEARING  = 1;
   localparam int STATUS_NOSET     = 2;
   localparam int STATUS_HOP_VALID = 3;
+  localparam int STATUS_REPLACED  = 4;
 
   typedef enum int {
     APB_OK,
