--- a/tb/vrf_partition_tb.sv
+++ b/tb/vrf_partition_tb.sv
@@ -8,6 +8,12 @@
   localparam int  COMMIT_SETTLE = 12;
   localparam int  PARITY_SETTLE = 16;
   localparam int  CLEAR_WINDOW = 12;
+  localparam int  SHOW_DELAY = 5;
+  localparam int  CLEAR_SPACINGS = 10;
+  localparam int  CLEAR_LEADS = 3;
+  localparam int  CLEAR_EARLIEST = -11;
+  localparam int  CLEAR_LATEST = 16;
+  localparam int  CLEAR_READS = 10;
   localparam real NEVER = 1.0e15;
   localparam int  POWER_MIN_CYCLES = 2000;
   localparam int  POWER_PERMUTES = 2048;
@@ -115,6 +121,12 @@
   int      reset_commands = 0;
   int      last_reset_commands = 0;
   int      short_pulses = 0;
+  int      clear_cases = 0;
+  int      clear_reads = 0;
+  int      clear_kept = 0;
+  int      clear_dropped = 0;
+  int      clear_before = 0;
+  int      parity_set_before_sweep = 0;
 
   // core domain history, indexed by clk edge number
   typedef struct {
@@ -266,6 +278,15 @@
   parity_event_t parity_log [$];
   parity_clear_t clear_log [$];
 
+  typedef struct {
+    bit [7:0] status;
+    bit [7:0] index;
+    int       edge_at;
+  } status_answer_t;
+
+  status_answer_t clear_answers [$];
+  bit             clear_watch = 1'b0;
+
   int        parse_position = 0;
   bit [1:0]  parse_command;
   bit        parse_addressed;
@@ -1168,6 +1189,7 @@
           ring_errors++;
           fail($sformatf("index byte = %h after status %h (candidates %p)", ring_tx_data, status_seen, index_candidates));
         end
+        if (clear_watch) clear_answers.push_back('{status: status_seen, index: ring_tx_data, edge_at: m});
       end
       default: begin
         if (expect_tx_mode == 3) header_checks++;
@@ -2422,6 +2444,190 @@
     wait_core_idle();
   endtask
 
+  // test: parity_clear
+
+  // the bit index is held in a variable: verilator draws a random index of a compound assignment
+  // twice, and the flip then often misses
+  function automatic bit [233:0] flipped_row();
+    bit [233:0] row = random_row();
+    int         flip = $urandom % 234;
+    row[flip] = ~row[flip];
+    return row;
+  endfunction
+
+  function automatic int clk_edge_from(realtime t);
+    int e = clk_edge;
+    while (edge_time(e) < t) e++;
+    return e;
+  endfunction
+
+  function automatic int ring_edge_before(realtime t);
+    int k = ring_edge;
+    while (ring_time[slot(ring_edge)] + (k - ring_edge) * RING_PERIOD > t) k--;
+    while (ring_time[slot(ring_edge)] + (k + 1 - ring_edge) * RING_PERIOD <= t) k++;
+    return k;
+  endfunction
+
+  // two clears, an error around the second header and one just after its drop window, then status reads back
+  // to back from lead ring cycles after the second clear
+  task automatic clear_twice(int spacing, int lead, int offset, bit [7:0] early, bit [7:0] late);
+    ring_frame first;
+    ring_frame second;
+    ring_frame reads [$];
+    realtime   second_time;
+    realtime   early_time;
+    realtime   late_time;
+    int        first_clear;
+    int        second_clear;
+    int        window_end;
+    int        early_e4;
+    int        late_e4;
+    int        due;
+    int        shown = -1;
+    bit [7:0]  shown_index;
+    string     what = $sformatf("clears %0d ring cycles apart, reads from %0d after the second, error %0d clk cycles from it",
+                                spacing, lead, offset);
+
+    wait_ring_idle();
+    first_clear = ring_edge + 3;
+    second_clear = first_clear + spacing;
+    window_end = second_clear + CLEAR_WINDOW;
+    second_time = ring_time[slot(ring_edge)] + (second_clear - ring_edge) * RING_PERIOD;
+    early_e4 = clk_edge_from(second_time) + offset;
+    late_e4 = clk_edge_from(second_time + CLEAR_WINDOW * RING_PERIOD);
+    early_time = edge_time(early_e4);
+    late_time = edge_time(late_e4);
+    pinned_op[early_e4 - 3] = permute_op(pick_source(), 6'd60, early);
+    pinned_op[late_e4 - 3] = permute_op(pick_source(), 6'd61, late);
+
+    // a frame queued here starts at the next ring edge
+    wait_ring(first_clear - 1 - ring_edge);
+    first = new_frame(2'd2, 2'd0, 0);
+    send_frame(first);
+    wait_ring(spacing);
+    second = new_frame(2'd2, 2'd0, 0);
+    send_frame(second);
+    wait_ring(lead);
+    clear_answers = {};
+    clear_watch = 1'b1;
+    for (int j = 0; j < CLEAR_READS; j++) begin
+      reads.push_back(status_frame(2'd0, 0));
+      send_frame(reads[j]);
+    end
+    wait_frame(reads[CLEAR_READS - 1]);
+    wait_ring(2);
+    clear_watch = 1'b0;
+    if (first.last_edge != first_clear || second.last_edge != second_clear ||
+        reads[CLEAR_READS - 1].last_edge != second_clear + lead + 3 * CLEAR_READS - 1)
+      fail($sformatf("testbench: %s: frames sent at ring edges %0d, %0d and %0d", what, first.last_edge, second.last_edge,
+                     reads[CLEAR_READS - 1].last_edge));
+    if (clear_answers.size() != CLEAR_READS) begin
+      fail($sformatf("testbench: %s: %0d status answers", what, clear_answers.size()));
+      return;
+    end
+
+    // nothing between the reads clears the flag
+    foreach (clear_answers[j]) begin
+      bit [7:0] status = clear_answers[j].status;
+      bit [7:0] index = clear_answers[j].index;
+      clear_reads++;
+      if ((status & 8'hfb) != 8'h80) fail($sformatf("%s: status %h in read %0d", what, status, j));
+      if (status[2]) begin
+        if (shown < 0) begin
+          shown = j;
+          shown_index = index;
+          if (index != early && index != late)
+            fail($sformatf("%s: parity flag with index %h, errors had %h and %h", what, index, early, late));
+        end else if (index != shown_index) begin
+          fail($sformatf("%s: parity index changed from %h to %h with the flag set", what, shown_index, index));
+        end
+      end else if (shown >= 0) begin
+        fail($sformatf("%s: parity flag shown by the read at ring edge %0d is gone at ring edge %0d with no clear between",
+                       what, clear_answers[shown].edge_at - 2, clear_answers[j].edge_at - 2));
+      end
+    end
+
+    // clear status sets parity to 0, so an error before the second header shows in no later read, whether the
+    // first clear dropped it or not
+    if (early_time < second_time) begin
+      clear_before++;
+      foreach (clear_answers[j]) begin
+        if (clear_answers[j].edge_at - 1 > second_clear && clear_answers[j].status[2] &&
+            clear_answers[j].index == early) begin
+          fail($sformatf("%s: the read at ring edge %0d shows the error of clk edge %0d, which came before the second header at ring edge %0d",
+                         what, clear_answers[j].edge_at - 2, early_e4, second_clear));
+          break;
+        end
+      end
+    end
+
+    // a kept error shows in every status slot that reaches the node SHOW_DELAY or more ring edges after the
+    // later of its E4 and the window's end
+    if (shown >= 0 && shown_index == early) begin
+      due = ring_edge_before(early_time);
+      clear_kept++;
+    end else begin
+      due = ring_edge_before(late_time);
+      if (early_time >= second_time) clear_dropped++;
+    end
+    due = (due > window_end ? due : window_end) + SHOW_DELAY;
+    foreach (clear_answers[j]) begin
+      if (clear_answers[j].edge_at - 1 >= due && !clear_answers[j].status[2]) begin
+        fail($sformatf("%s: the read at ring edge %0d misses the error of clk edge %0d, due from ring edge %0d", what,
+                       clear_answers[j].edge_at - 2, shown >= 0 && shown_index == early ? early_e4 : late_e4, due));
+        break;
+      end
+    end
+    clear_cases++;
+  endtask
+
+  task automatic test_parity_clear();
+    bit [7:0] early;
+    bit [7:0] late;
+    int       e;
+
+    // a row that earlier traffic left staged would refuse the bad rows and show its staged bit in every read
+    if (staged_valid || staged_seen) begin
+      e = next_free_edge();
+      while (!commit_allowed(e)) begin
+        wait_clk(1);
+        e = next_free_edge();
+      end
+      pinned_op[e] = commit_op();
+      wait_core_idle();
+      wait_ring(COMMIT_SETTLE + 2);
+    end
+
+    // sticky flags cleared
+    wait_ring_idle();
+    clear_status(2'd0);
+    wait_ring(CLEAR_WINDOW + 2);
+    status_read(2'd0);
+
+    early = 8'($urandom);
+    while (pattern_known[early]) early = 8'($urandom);
+    load_pattern(early, flipped_row(), 10);
+    late = 8'($urandom);
+    while (pattern_known[late]) late = 8'($urandom);
+    load_pattern(late, flipped_row(), 10);
+    wait_core_idle();
+    if (parity_good(pattern_value[early]) || parity_good(pattern_value[late])) fail("testbench: a bad row has good parity");
+
+    // the errors start a ring cycle before the second header; a lost flag may show in one status slot only,
+    // so the reads start at each phase
+    for (int spacing = 1; spacing <= CLEAR_SPACINGS; spacing++)
+      for (int lead = 1; lead <= CLEAR_LEADS; lead++)
+        for (int offset = CLEAR_EARLIEST; offset <= CLEAR_LATEST; offset++) clear_twice(spacing, lead, offset, early, late);
+
+    wait_ring_idle();
+    clear_status(2'd0);
+    wait_ring(CLEAR_WINDOW + 2);
+    status_read(2'd0);
+    wait_core_idle();
+    $display("parity_clear: %0d cases, %0d status reads, error before the second header in %0d, in the drop window kept in %0d and dropped in %0d",
+             clear_cases, clear_reads, clear_before, clear_kept, clear_dropped);
+  endtask
+
   task automatic test_ring();
     ring_frame f;
     read_pct = 20;
@@ -2646,7 +2852,9 @@
       require(status_overrun_set > 0 && status_staged_set > 0, "overrun or staged never read as set");
       require(flushed_commits > 0, "no commit sampled with the flush while a row was staged");
     end
-    if (test_name == "parity") require(status_parity_set >= 26, "parity flag read as set fewer than 26 times");
+    if (test_name == "parity") require(parity_set_before_sweep >= 26, "parity flag read as set fewer than 26 times");
+    if (test_name == "parity" || test_name == "parity_clear")
+      require(clear_cases == CLEAR_SPACINGS * CLEAR_LEADS * (CLEAR_LATEST - CLEAR_EARLIEST + 1), "parity_clear cases missing");
     if (test_name == "core_reset" || test_name == "both_resets") begin
       require(short_pulses == 10, "core reset pulses missing");
       require(station_pass.exists("rst pulse cancels") && station_pass["rst pulse cancels"] > 0, "no rst pulse probe ran");
@@ -2706,6 +2914,7 @@
     clk_low = real'(period_fs - period_fs / 2) / 1.0e6;
     ring_phase = real'($urandom % 10000) / 1000.0;
     watchdog_ns = 400000.0 + 200000.0 * period;
+    if (test_name == "parity" || test_name == "parity_clear") watchdog_ns += 400000.0;
     for (int i = 0; i < HISTORY; i++) begin
       ops[i] = '{default: '0};
       rst_at[i] = 1'b1;
@@ -2833,7 +3042,7 @@
     wait (setup_done);
     case (test_name)
       "stations", "permute", "random": power_up(10);
-      "regfile", "parity", "ring", "patterns": power_up(4);
+      "regfile", "parity", "ring", "patterns", "parity_clear": power_up(4);
       default:                        power_up(6);
     endcase
     case (test_name)
@@ -2841,12 +3050,17 @@
       "regfile":     test_regfile();
       "permute":     test_permute();
       "patterns":    test_patterns();
-      "parity":      test_parity();
+      "parity": begin
+        test_parity();
+        parity_set_before_sweep = status_parity_set;
+        test_parity_clear();
+      end
       "ring":        test_ring();
       "core_reset":  test_core_reset();
       "ring_reset":  test_ring_reset();
       "both_resets": test_both_resets();
       "random":      test_random();
+      "parity_clear": test_parity_clear();
       default:       fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_bench();
