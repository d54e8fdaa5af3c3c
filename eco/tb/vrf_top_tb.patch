--- a/tb/vrf_top_tb.sv
+++ b/tb/vrf_top_tb.sv
@@ -14,6 +14,14 @@
   localparam int KIND_STATUS = 1;
   localparam int KIND_INDEX  = 2;
 
+  localparam int CLEAR_WINDOW   = 12;
+  localparam int SHOW_DELAY     = 5;
+  localparam int CLEAR_SPACINGS = 10;
+  localparam int CLEAR_EARLIEST = -11;
+  localparam int CLEAR_LATEST   = 5;
+  localparam int CLEAR_LEADS    = 3;
+  localparam int CLEAR_READS    = 10;
+
   typedef struct packed {
     vector_t    data;
     byte_mask_t mask;
@@ -185,6 +193,12 @@
   int     all_written = 0;
   int     none_written = 0;
 
+  int     clear_cases = 0;
+  int     clear_reads = 0;
+  int     clear_kept = 0;
+  int     clear_dropped = 0;
+  int     clear_before = 0;
+
   // power window, from the first permute's write to the last permute's issue + 1
   longint  power_from_edge = NEVER;
   longint  power_to_edge = NEVER;
@@ -1430,6 +1444,155 @@
       $display("parity: %0d status answers, %0d with the watched flag", status_answers, watch_flag_seen);
     endtask
 
+    // test: parity_clear
+
+    function automatic longint core_edge_from(realtime t);
+      longint e = cyc;
+      while (core_edge_time + real'(e - cyc) * period_ns < t) e++;
+      return e;
+    endfunction
+
+    function automatic longint ring_edge_before(longint e);
+      realtime t = core_edge_time + real'(e - cyc) * period_ns;
+      longint  k = rcyc;
+      while (ring_edge_time + real'(k - rcyc) * ring_period_ns > t) k--;
+      while (ring_edge_time + real'(k + 1 - rcyc) * ring_period_ns <= t) k++;
+      return k;
+    endfunction
+
+    function automatic pattern_t bad_parity_pattern();
+      pattern_t rows = rand_pattern();
+      for (int p = 0; p < PARTITIONS; p++) begin
+        int flip = rand_below(ROW_BITS);
+        rows[p][flip] = ~rows[p][flip];
+      end
+      return rows;
+    endfunction
+
+    // two clears to one node, an error around the second header's arrival there and one just after its drop
+    // window, then status reads back to back from lead ring cycles after the second clear
+    task automatic clear_twice(int node, int spacing, int lead, int offset, int early, int late);
+      longint     first_clear, second_clear, node_clear, window_end, early_e4, late_e4, due;
+      realtime    second_time, node_time, early_time;
+      int         ids [$];
+      int         shown_read = -1;
+      logic [7:0] shown_index;
+      logic [7:0] status [CLEAR_READS];
+      logic [7:0] index [CLEAR_READS];
+      string      what = $sformatf("node %0d, clears %0d ring cycles apart, reads from %0d after the second, error %0d clk cycles from the second at the node",
+                                   node, spacing, lead, offset);
+
+      ring_drain();
+      first_clear = rcyc + 4;
+      second_clear = first_clear + spacing;
+      window_end = second_clear + CLEAR_WINDOW;
+      ring_forced[first_clear] = '{data: header(CMD_CLEAR_STATUS, node, 4'(rand64())), kind: 2'd0, frame: -1,
+                                   first: 1'b0, last: 1'b0, expect_out: 1'b1};
+      ring_forced[second_clear] = '{data: header(CMD_CLEAR_STATUS, node, 4'(rand64())), kind: 2'd0, frame: -1,
+                                    first: 1'b0, last: 1'b0, expect_out: 1'b1};
+      ring_release_edge = second_clear + lead;
+      for (int j = 0; j < CLEAR_READS; j++)
+        ids.push_back(send_frame(read_status_frame(node, 8'(rand64()), 8'(rand64()), 4'(rand64()))));
+
+      // the node samples the header behind the spine input register and the nodes before it
+      node_clear = second_clear + 1 + node;
+      second_time = ring_edge_time + real'(second_clear - rcyc) * ring_period_ns;
+      node_time = ring_edge_time + real'(node_clear - rcyc) * ring_period_ns;
+      early_e4 = core_edge_from(node_time) + offset;
+      early_time = core_edge_time + real'(early_e4 - cyc) * period_ns;
+      late_e4 = core_edge_from(second_time + real'(CLEAR_WINDOW) * ring_period_ns);
+      issue_at(early_e4 - 4, make_op(0, 1, 0, 0, rand_below(REGISTERS), 0, rand_below(REGISTERS), early));
+      issue_at(late_e4 - 4, make_op(0, 1, 0, 0, rand_below(REGISTERS), 0, rand_below(REGISTERS), late));
+
+      // nothing between the reads clears the flag
+      foreach (ids[j]) begin
+        wait_answer(ids[j], status[j], index[j]);
+        clear_reads++;
+        if ((status[j] & 8'hfb) !== 8'h80)
+          mismatch($sformatf("%s: status %h in read %0d", what, status[j], j));
+        if (status[j][STATUS_PARITY] === 1'b1) begin
+          if (shown_read < 0) begin
+            shown_read = j;
+            shown_index = index[j];
+            if (index[j] !== 8'(early) && index[j] !== 8'(late))
+              mismatch($sformatf("%s: parity flag with index %h, errors had %h and %h", what, index[j], 8'(early), 8'(late)));
+          end else if (index[j] !== shown_index) begin
+            mismatch($sformatf("%s: parity index changed from %h to %h with the flag set", what, shown_index, index[j]));
+          end
+        end else if (shown_read >= 0) begin
+          mismatch($sformatf("%s: parity flag shown by the read at ring edge %0d is gone at ring edge %0d with no clear between",
+                             what, frame_first[ids[shown_read]], frame_first[ids[j]]));
+        end
+      end
+      ring_release_edge = 0;
+
+      // clear status sets parity to 0, so an error before the second header reaches the node shows in no later
+      // read, whether the first clear dropped it or not
+      if (early_time < node_time) begin
+        clear_before++;
+        foreach (ids[j]) begin
+          if (frame_first[ids[j]] + 2 + node > node_clear && status[j][STATUS_PARITY] === 1'b1 &&
+              index[j] === 8'(early)) begin
+            mismatch($sformatf("%s: the read at ring edge %0d shows the error of clk edge %0d, which came before the second header reached the node at ring edge %0d",
+                               what, frame_first[ids[j]], early_e4, node_clear));
+            break;
+          end
+        end
+      end
+
+      // a kept error shows in every status slot that reaches the node SHOW_DELAY or more ring edges after the
+      // later of its E4 and the window's end
+      if (shown_read >= 0 && shown_index === 8'(early)) begin
+        due = ring_edge_before(early_e4);
+        clear_kept++;
+      end else begin
+        due = ring_edge_before(late_e4);
+        if (early_time >= node_time) clear_dropped++;
+      end
+      due = (due > window_end ? due : window_end) + SHOW_DELAY;
+      foreach (ids[j]) begin
+        if (frame_first[ids[j]] + 2 + node >= due && status[j][STATUS_PARITY] !== 1'b1) begin
+          mismatch($sformatf("%s: the read at ring edge %0d misses the error of clk edge %0d, due from ring edge %0d at the node",
+                             what, frame_first[ids[j]], shown_index === 8'(early) ? early_e4 : late_e4, due));
+          break;
+        end
+      end
+      clear_cases++;
+      model.clear_status(node);
+    endtask
+
+    task automatic clear_sweep();
+      int early, late;
+
+      early = fresh_high_index();
+      load_pattern(early, bad_parity_pattern());
+      late = fresh_high_index();
+      load_pattern(late, bad_parity_pattern());
+
+      // the errors start a ring cycle before the second header reaches the node; a lost flag may show in one
+      // status slot only, so the reads start at each phase
+      for (int node = 0; node < PARTITIONS; node++)
+        for (int spacing = 1; spacing <= CLEAR_SPACINGS; spacing++)
+          for (int lead = 1; lead <= CLEAR_LEADS; lead++)
+            for (int offset = CLEAR_EARLIEST; offset <= CLEAR_LATEST; offset++)
+              clear_twice(node, spacing, lead, offset, early, late);
+
+      ring_drain();
+      wait_ring(rcyc + 20);
+      for (int p = 0; p < PARTITIONS; p++) clear_status(p);
+      for (int p = 0; p < PARTITIONS; p++) expect_status("after the sweep", p, 8'h80, 8'h00);
+      $display("parity_clear: %0d cases, %0d status reads, error before the second header in %0d, in the drop window kept in %0d and dropped in %0d",
+               clear_cases, clear_reads, clear_before, clear_kept, clear_dropped);
+      if (clear_cases != PARTITIONS * CLEAR_SPACINGS * CLEAR_LEADS * (CLEAR_LATEST - CLEAR_EARLIEST + 1))
+        mismatch("parity_clear: cases missing");
+    endtask
+
+    task automatic test_parity_clear();
+      start_up();
+      fill_registers();
+      clear_sweep();
+    endtask
+
     // test: named
 
     function automatic int bit_reverse7(int i);
@@ -1901,6 +2064,7 @@
       case (test_name)
         "workload": limit_ns = 200000.0;
         "resets":   limit_ns = 1000000.0;
+        "parity", "parity_clear": limit_ns = 2000000.0;
         default:    limit_ns = 150000.0;
       endcase
       #(limit_ns);
@@ -2072,7 +2236,11 @@
       "workload": env.test_workload();
       "lanes":    env.test_lanes();
       "ring":     env.test_ring();
-      "parity":   env.test_parity();
+      "parity": begin
+        env.test_parity();
+        env.clear_sweep();
+      end
+      "parity_clear": env.test_parity_clear();
       "named":    env.test_named();
       "resets":   env.test_resets();
       default:    env.mismatch($sformatf("unknown test '%s'", test_name));
