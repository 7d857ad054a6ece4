diff -ru a/tb/hakea_ier_tb.sv b/tb/hakea_ier_tb.sv
--- a/tb/hakea_ier_tb.sv
+++ b/tb/hakea_ier_tb.sv
@@ -1852,6 +1852,206 @@
     for (int offset = -1; offset <= 1; offset++) withdraw_session(load_offset[1], withdraw_lead, offset);
   endtask
 
+  // Takes and hop_sync pulses, each numbered by the edge that samples it
+  int takes = 0;
+  longint take_edge = -1;
+  logic [8*LANES-1:0] take_set = '0;
+  int syncs = 0;
+  longint sync_edge [4];
+
+  always @(posedge clk_core) begin
+    if (monitor_on && rst_core_n === 1'b1) begin
+      if (hop_valid === 1'b1 && hop_ready === 1'b1) begin
+        takes++;
+        take_edge = cycle;
+        take_set = hop_ch;
+      end
+      if (hop_sync === 1'b1) begin
+        if (syncs < 4) sync_edge[syncs] = cycle;
+        syncs++;
+      end
+    end
+  end
+
+  // Survey counts by lane of the case's surveyed dwells, with the dwell's first block in bits 55:40
+  logic [55:0] case_dwells [MAX_EVENTS];
+  int n_surveyed = 0;
+
+  // A quality record after one survey that masked 'count' bins
+  function automatic logic [31:0] updated_record(logic [31:0] record, int count, int shift_value);
+    longint score;
+    longint difference;
+    int surveys;
+
+    score = longint'(record[17:0]);
+    surveys = int'(record[31:20]);
+    if (shift_value == 0) begin
+      score = 256 * longint'(count);
+    end else begin
+      difference = 256 * longint'(count) - score;
+      score = score + ((difference + (longint'(1) << (shift_value - 1))) >>> shift_value);
+    end
+    if (surveys < 4095) surveys++;
+    return {12'(surveys), record[19], 1'b0, 18'(score)};
+  endfunction
+
+  // One session from a core reset to the quality update of the dwell at block 4, in which
+  // hop_ready is high for one cycle, 'ahead' cycles before the cycle of that dwell's hop_sync.
+  // A take in cycle h-1 is sampled at the edge before the one that samples hop_sync. The bench
+  // cannot see the sync coming, so its edge is predicted from dwell 1's sync, which follows the
+  // clk_adc edge of its sample by the same number of core edges.
+  task automatic hop_take_session(int ahead);
+    string label;
+    longint sync_delay;
+    longint predicted;
+    int found;
+    logic [8*LANES-1:0] home;
+    logic [8*LANES-1:0] channels;
+    logic [31:0] expected [256];
+    logic [31:0] got [256];
+    apb_status_t status;
+
+    label = $sformatf("lead %0d, take in cycle h", hop_lead);
+    if (ahead != 0) label = $sformatf("%s-%0d", label, ahead);
+    set_watchdog(n_in);
+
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
+    ready_mode = 2;
+    ready_manual = 1'b0;
+    ready_pulse = -1;
+    takes = 0;
+    syncs = 0;
+    enable_core();
+
+    sync_delay = -1;
+    predicted = -1;
+    fork
+      stream_samples(0, n_in, 1'b1);
+      begin
+        wait (syncs >= 1);
+        sync_delay = sync_edge[0] - edge_cycle[case_hopsyncs[0]];
+        wait (stream_next > case_hopsyncs[1]);
+        predicted = edge_cycle[case_hopsyncs[1]] + sync_delay;
+        if (hop_valid !== 1'b1 || hop_ready !== 1'b0)
+          fail($sformatf("%s: no set is waiting before the hop_sync of the dwell at block %0d", label, dwell_block[2]));
+        ready_pulse = predicted - longint'(ahead) - 1;
+        while (cycle <= predicted + 1) @(posedge clk_core);
+        ready_pulse = -1;
+      end
+    join
+
+    // The dwell's quality update comes before its offer, which is due within the budget
+    while (cycle < edge_cycle[BLOCK * (dwell_block[2] + 2) - 1] + HOP_LATENCY_BUDGET) @(posedge clk_core);
+    wait_outputs();
+    check_counts();
+    expect_read(ADDR_DWELLS, 32'(n_dwells));
+
+    if (syncs != 2 || predicted < 0) begin
+      fail($sformatf("%s: %0d hop_sync pulses, expected 2", label, syncs));
+      return;
+    end
+    if (takes != 1) begin
+      fail($sformatf("%s: %0d sets taken, expected 1", label, takes));
+      return;
+    end
+    if (take_edge != sync_edge[1] - longint'(ahead)) begin
+      fail($sformatf("%s: the set was taken at edge %0d and hop_sync came at edge %0d (predicted %0d), so the take was not in that cycle",
+                     label, take_edge, sync_edge[1], predicted));
+      return;
+    end
+
+    // Records by the dwell rule: a dwell uses the set taken last before its hop_sync
+    home = chan[8*LANES-1:0];
+    for (int k = 0; k < LANES; k++)
+      for (int j = 0; j < LANES; j++)
+        if (take_set[8*k +: 8] == home[8*j +: 8])
+          fail($sformatf("%s: the set taken (%h) shares channel %0d with CHAN, so the records cannot tell the sets apart",
+                         label, take_set, home[8*j +: 8]));
+    for (int c = 0; c < 256; c++) expected[c] = CLEARED_RECORD;
+    for (int i = 0; i < n_dwells; i++) begin
+      channels = home;
+      if (i > 0 && take_edge < sync_edge[i - 1]) channels = take_set;
+      found = -1;
+      for (int d = 0; d < n_surveyed; d++)
+        if (int'(case_dwells[d][55:40]) == dwell_block[i]) found = d;
+      if (found < 0) begin
+        fail($sformatf("case %s surveys no dwell at block %0d", case_name, dwell_block[i]));
+        return;
+      end
+      for (int k = 0; k < LANES; k++)
+        if (lane_en[k])
+          expected[channels[8*k +: 8]] = updated_record(expected[channels[8*k +: 8]],
+                                                        int'(case_dwells[found][10*k +: 10]), int'(shift[2:0]));
+    end
+
+    for (int c = 0; c < 256; c++) begin
+      apb_read(ADDR_QTABLE + 12'(4 * c), got[c], status);
+      if (status != APB_OK)
+        fail($sformatf("%s: QTABLE[%0d] read ended %s", label, c, status_text(status)));
+      else if (got[c] !== expected[c])
+        fail($sformatf("%s: QTABLE[%0d] is 0x%08h, expected 0x%08h", label, c, got[c], expected[c]));
+    end
+    note($sformatf("%s: set %h taken at edge %0d, hop_sync at edge %0d (predicted %0d, %0d after its sample's edge); QTABLE[%0d] 0x%08h, QTABLE[%0d] 0x%08h",
+                   label, take_set, take_edge, sync_edge[1], predicted, sync_delay,
+                   take_set[7:0], got[take_set[7:0]], home[7:0], got[home[7:0]]));
+  endtask
+
+  // The three sessions at one HOP_LEAD. Each strobe comes one and a half blocks ahead of the
+  // hop_sync of its dwell. At any lead up to 255 that is after the previous hop_sync and early
+  // enough for the dwell's block.
+  task automatic hop_take_at_lead(logic [31:0] lead);
+    hop_lead = lead;
+    for (int i = 1; i < n_dwells; i++) begin
+      case_hopsyncs[i - 1] = BLOCK * dwell_block[i] - hop_lead;
+      case_strobes[i - 1] = case_hopsyncs[i - 1] - BLOCK * 3 / 2;
+    end
+    note($sformatf("run settings: %0d samples, HOP_LEAD %0d, CHAN 0x%08h, SHIFT %0d, strobes at samples %0d and %0d, hop_sync after samples %0d and %0d, dwells at blocks 0, %0d and %0d",
+                   n_in, hop_lead, chan, shift, case_strobes[0], case_strobes[1], case_hopsyncs[0], case_hopsyncs[1],
+                   dwell_block[1], dwell_block[2]));
+
+    hop_take_session(1);
+    hop_take_session(2);
+    hop_take_session(0);
+  endtask
+
+  // Dwell 0's set taken two cycles, one cycle and no cycle before the hop_sync of the dwell at
+  // block 4, each in a session of its own, at HOP_LEAD 64 and again at 0. At 0 that dwell
+  // starts in the cycle of its hop_sync, so a take in the cycle before reaches it by another
+  // path than at 64. The strobes case gives the samples and the survey counts of dwells at
+  // blocks 0, 2 and 4. The run requests those dwells itself, with CHAN and QUALITY at their
+  // reset values.
+  task automatic run_hop_take_before_sync();
+    load_case("strobes");
+    if (errors != 0) return;
+    n_surveyed = 0;
+    for (int i = 0; i < n_dwells; i++)
+      if (BLOCK * (dwell_block[i] + 2) < n_in) n_surveyed++;
+    if (need_file("dwells.hex")) $readmemh(case_path("dwells.hex"), case_dwells, 0, n_surveyed - 1);
+    if (errors != 0) return;
+
+    chan = RESET_CHAN;
+    shift = RESET_QUALITY;
+    n_strobes = 2;
+    n_hopsyncs = 2;
+    n_dwells = 3;
+    dwell_block[1] = 2;
+    dwell_block[2] = 4;
+    n_in = BLOCK * 6 + 448;
+    n_out = n_in - DELAY;
+
+    hop_take_at_lead(RESET_HOP);
+    hop_take_at_lead(32'd0);
+  endtask
+
   // Main
   initial begin
     rst_core_n = 1'b0;
@@ -1882,7 +2082,10 @@
       "reset_adc": run_reset_adc();
       "reset_apb": run_reset_apb();
       "apb": run_apb();
-      "handshake": run_handshake();
+      "handshake": begin
+        run_handshake();
+        if (errors == 0) run_hop_take_before_sync();
+      end
       default: fail($sformatf("unknown run %s", test_name));
     endcase
 
