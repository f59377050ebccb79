--- a/tb/llc_bench_pkg.sv
+++ b/tb/llc_bench_pkg.sv
@@ -140,6 +140,11 @@
     bit          untracked[line_addr_t];
     longint      last_write_cycle[line_addr_t];
 
+    // replacement order
+    bit          writeback_log_on;
+    line_addr_t  writeback_log[int][$];
+    int          recency[int][$];      // line indices of a set, most recent first
+
     // responses logged by the replay after rst_n
     bit          replay_on;
     longint      replay_start;
@@ -514,6 +519,7 @@
         $display("trace %s: response id %0d %s addr %h data %h", now_text(), rsp_id, opcode_name(rsp_opcode), rsp_addr, rsp_data[63:0]);
       end
       if (rsp_opcode == RSP_DATA) data_responses++;
+      if (writeback_log_on && rsp_opcode == RSP_WRITEBACK) writeback_log[record.set_key].push_back(rsp_addr);
       if (replay_on) replay_log.push_back($sformatf("cycle %0d %s %h", cycle - replay_start, opcode_name(rsp_opcode), rsp_addr));
 
       if (is_final) begin
@@ -1811,6 +1817,120 @@
       check_counters("after the evictions");
     endtask
 
+    // REPLACEMENT ORDER AFTER A ROW-WRITE TOUCH
+    // Way 4 of a full set of dirty lines is brought to each rank by READ hits, touched by
+    // a WRITE or FILL hit, and the set is then emptied by eight new lines. The WRITEBACKs
+    // must leave in the recency order that the test keeps for itself, apart from the model.
+    function void promote(int key, int index);
+      foreach (recency[key][i]) begin
+        if (recency[key][i] == index) begin
+          recency[key].delete(i);
+          break;
+        end
+      end
+      recency[key].push_front(index);
+    endfunction
+
+    task test_replacement();
+      localparam int FIRST_SET = 40;
+      localparam int TOUCHED_WAY = 4;
+      int sets;
+
+      set_traffic(100);
+      recency.delete();
+      writeback_log.delete();
+
+      // one dirty line a way: line i lands in way i
+      for (int rank = 0; rank < WAYS; rank++) begin
+        for (int b = 0; b < BANKS; b++) begin
+          for (int i = 0; i < WAYS; i++) begin
+            send(OP_WRITE, line_addr(b, FIRST_SET + rank, i), make_line(1 + i % 2, b * 64 + rank * 8 + i));
+            promote(b * SETS + FIRST_SET + rank, i);
+          end
+        end
+      end
+      wait_drain();
+
+      // way 4 to the rank under test, through the lookup's touch
+      for (int rank = 0; rank < WAYS; rank++) begin
+        for (int b = 0; b < BANKS; b++) begin
+          int key;
+          int others;
+          key = b * SETS + FIRST_SET + rank;
+          send(OP_READ, line_addr(b, FIRST_SET + rank, TOUCHED_WAY));
+          promote(key, TOUCHED_WAY);
+          others = 0;
+          for (int i = WAYS - 1; i >= 0 && others < rank; i--) begin
+            if (i == TOUCHED_WAY) continue;
+            send(OP_READ, line_addr(b, FIRST_SET + rank, i));
+            promote(key, i);
+            others++;
+          end
+        end
+      end
+      wait_drain();
+
+      for (int rank = 0; rank < WAYS; rank++) begin
+        for (int b = 0; b < BANKS; b++) begin
+          way_t way;
+          way = model.ways[b][FIRST_SET + rank][TOUCHED_WAY];
+          if (way.rank != rank || way.tag != tag_number(TOUCHED_WAY)) begin
+            fail($sformatf("bench: bank %0d set %0d way %0d at rank %0d, expected %0d", b, FIRST_SET + rank, TOUCHED_WAY,
+                           way.rank, rank));
+          end
+        end
+      end
+
+      // the row-write touch, then eight new lines
+      writeback_log_on = 1'b1;
+      for (int rank = 0; rank < WAYS; rank++) begin
+        for (int b = 0; b < BANKS; b++) begin
+          addr_t touched;
+          touched = line_addr(b, FIRST_SET + rank, TOUCHED_WAY);
+          if (rank % 2) send(OP_FILL, touched, make_line(1, 999));
+          else send(OP_WRITE, touched, make_line(1, 1000 + b * 8 + rank));
+          promote(b * SETS + FIRST_SET + rank, TOUCHED_WAY);
+          for (int i = WAYS; i < 2 * WAYS; i++) send(OP_FILL, line_addr(b, FIRST_SET + rank, i), make_line(1, 2000 + i));
+        end
+      end
+      wait_drain();
+      writeback_log_on = 1'b0;
+
+      // eviction order at the pins, least recent first
+      sets = 0;
+      for (int rank = 0; rank < WAYS; rank++) begin
+        for (int b = 0; b < BANKS; b++) begin
+          int key;
+          string seen;
+          string expected;
+          bit match;
+          key = b * SETS + FIRST_SET + rank;
+          seen = "";
+          expected = "";
+          match = writeback_log[key].size() == WAYS;
+          for (int i = 0; i < WAYS; i++) begin
+            int index;
+            index = recency[key][WAYS - 1 - i];
+            expected = {expected, $sformatf(" %0d", index)};
+            if (match && writeback_log[key][i] != line_addr(b, FIRST_SET + rank, index)[45:6]) match = 1'b0;
+          end
+          foreach (writeback_log[key][i]) begin
+            int index;
+            index = -1;
+            for (int j = 0; j < WAYS; j++) if (line_addr(b, FIRST_SET + rank, j)[45:6] == writeback_log[key][i]) index = j;
+            seen = {seen, index < 0 ? $sformatf(" %h", writeback_log[key][i]) : $sformatf(" %0d", index)};
+          end
+          if (!match) begin
+            fail($sformatf("bank %0d set %0d, way %0d touched at rank %0d: lines written back%s, expected%s",
+                           b, FIRST_SET + rank, TOUCHED_WAY, rank, seen, expected));
+          end
+          sets++;
+        end
+      end
+      $display("replacement: %0d sets emptied after a touch of way %0d", sets, TOUCHED_WAY);
+      check_counters("after the replacement sets");
+    endtask
+
     function int kind_of_length(int length);
       case (length)
         0: return 0;
@@ -3895,7 +4015,13 @@
         "writes": test_writes();
         "writes_disturbed": test_writes_disturbed();
         "hazards": test_hazards();
-        "evict": test_evict();
+        // The replacement sets close the evict run, since the bench takes twelve runs at most.
+        "evict": begin
+          test_evict();
+          wait_drain();
+          test_replacement();
+        end
+        "replacement": test_replacement();
         "errors": test_errors();
         // The model's replays open the random run, since the bench takes twelve runs at most.
         "random": begin
