--- a/tb/llc_bench_pkg.sv
+++ b/tb/llc_bench_pkg.sv
@@ -16,6 +16,7 @@
   localparam logic [11:0] REG_COMPACTIONS = 12'h01C;
   localparam logic [11:0] REG_WRITEBACKS  = 12'h020;
   localparam logic [11:0] REG_ERRORS      = 12'h024;
+  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h028;
 
   localparam logic [31:0] STATUS_READY = 32'h1;
   localparam logic [31:0] STATUS_BUSY  = 32'h2;
@@ -50,11 +51,19 @@
     request_t   request;
     int         set_key;
     longint     accept_cycle;
+    real        accept_time;
+    int unsigned events [6];   // counted events, in COUNTER_CLEAR bit order
     response_t  expected[$];
     bit         golden_known;
     line_t      golden;
   endclass
 
+  typedef struct {
+    real         accept_time;
+    real         final_time;
+    int unsigned events [6];
+  } event_record_t;
+
   typedef enum int {
     TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
     TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
@@ -162,6 +171,17 @@
     bit         tms_path_capture_ir [6] = '{1, 1, 0, 1, 1, 0};   // Idle, Capture-IR, Exit1-IR, Update-IR, Idle
     bit         tms_path_select_ir [4] = '{1, 1, 1, 0};          // Idle, Select-IR, Test-Logic-Reset, Idle
 
+    // counter clear
+    real           clk_last_edge;
+    bit            event_log_on;
+    event_record_t event_log[$];
+    string         counter_names [6] = '{"READ_HITS", "MISSES", "WRITES", "COMPACTIONS", "WRITEBACKS", "ERRORS"};
+    int            clear_round;
+    int            clear_max_waits;
+    int            clear_last_waits;
+    int            prepared_sets[$];
+    int            prepared_base;
+
     // REPORTING
     function string now_text();
       return $sformatf("%0.3f ns cycle %0d", $realtime, cycle);
@@ -290,6 +310,28 @@
       end
     endfunction
 
+    function int unsigned model_counter(int index);
+      case (index)
+        0: return model.read_hits;
+        1: return model.misses;
+        2: return model.writes;
+        3: return model.compactions;
+        4: return model.writebacks;
+        default: return model.errors;
+      endcase
+    endfunction
+
+    function void set_model_counter(int index, int unsigned value);
+      case (index)
+        0: model.read_hits = value;
+        1: model.misses = value;
+        2: model.writes = value;
+        3: model.compactions = value;
+        4: model.writebacks = value;
+        default: model.errors = value;
+      endcase
+    endfunction
+
     function bit may_drive(request_t request);
       return cycle >= request.not_before && cycle - last_accept_cycle >= request.spacing;
     endfunction
@@ -370,7 +412,10 @@
       record.id = driving_id;
       record.request = request;
       record.accept_cycle = cycle;
+      record.accept_time = clk_last_edge;
+      for (int k = 0; k < 6; k++) record.events[k] = model_counter(k);
       expected = model.apply(request.opcode, request.addr, request.wdata, request.mask, driving_id);
+      for (int k = 0; k < 6; k++) record.events[k] = model_counter(k) - record.events[k];
       record.expected = expected;
       if (expected[expected.size() - 1].opcode == RSP_ERROR) begin
         record.set_key = -1;
@@ -474,6 +519,13 @@
       if (is_final) begin
         if (record.expected.size() > 1) fail($sformatf("id %0d: final response before %0d WRITEBACKs", id, record.expected.size() - 1));
         final_responses++;
+        if (event_log_on) begin
+          event_record_t entry;
+          entry.accept_time = record.accept_time;
+          entry.final_time = clk_last_edge;
+          entry.events = record.events;
+          event_log.push_back(entry);
+        end
         if (order_on) check_order(rsp_id);
         retire(record);
       end else begin
@@ -700,6 +752,13 @@
     real pclk_last_edge;
     int  presetn_edges;
 
+    task clk_edges();
+      forever begin
+        @(posedge clk);
+        clk_last_edge = $realtime;
+      end
+    endtask
+
     task pclk_edges();
       forever begin
         @(posedge pclk);
@@ -721,6 +780,7 @@
     endtask
 
     real apb_answer_time;
+    real apb_start_time;
 
     // One transfer; starts at the next falling pclk edge unless now is set.
     task apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
@@ -728,6 +788,7 @@
                                 input bit now = 1'b0);
       if (!now) @(negedge pclk);
       apb_psel = 1'b1;
+      apb_start_time = $realtime;
       apb_penable = 1'b0;
       apb_pwrite = write;
       apb_paddr = address;
@@ -2154,7 +2215,7 @@
       check_write(REG_STATUS, 32'hF, 1'b1);
       check_write(REG_READ_HITS, 32'h55, 1'b1);
       check_write(REG_ERRORS, 32'h55, 1'b1);
-      bad_addresses[0] = 12'h028;
+      bad_addresses[0] = 12'h030;
       bad_addresses[1] = 12'h02C;
       bad_addresses[2] = 12'h040;
       bad_addresses[3] = 12'h100;
@@ -2288,6 +2349,546 @@
       wait_drain();
     endtask
 
+    // COUNTER CLEAR
+    function logic [11:0] counter_address(int index);
+      return REG_READ_HITS + 12'(4 * index);
+    endfunction
+
+    function void clear_model(logic [5:0] selected);
+      for (int k = 0; k < 6; k++) begin
+        if (selected[k]) set_model_counter(k, 0);
+      end
+    endfunction
+
+    // With now set, the write follows the previous transfer at once and apb_psel stays high.
+    task clear_write(input logic [31:0] value, input string where, input bit now = 1'b0,
+                     input logic [11:0] address = REG_COUNTER_CLEAR);
+      logic [31:0] rdata;
+      bit error;
+      int waits;
+      bit abandoned;
+
+      apb_transfer(1'b1, address, value, rdata, error, waits, abandoned, now);
+      clear_last_waits = waits;
+      if (abandoned) fail($sformatf("COUNTER_CLEAR write of %h %s abandoned", value, where));
+      if (error) fail($sformatf("COUNTER_CLEAR write of %h %s ended with pslverr", value, where));
+      // the handshake with the clk side adds at least one wait state
+      if (waits < 1 || waits > 4) fail($sformatf("COUNTER_CLEAR write of %h %s took %0d wait states, expected 1 to 4", value, where, waits));
+      if (waits > clear_max_waits) clear_max_waits = waits;
+    endtask
+
+    task clear_refused(input logic [31:0] value, input string where, input bit now = 1'b0);
+      logic [31:0] rdata;
+      bit error;
+      int waits;
+      bit abandoned;
+
+      apb_transfer(1'b1, REG_COUNTER_CLEAR, value, rdata, error, waits, abandoned, now);
+      if (abandoned || error !== 1'b1 || waits != 0) begin
+        fail($sformatf("COUNTER_CLEAR write %s: pslverr %0d after %0d wait states, expected pslverr at once", where, error, waits));
+      end
+    endtask
+
+    // apb_pwdata carries ones, which a read must ignore.
+    task read_counter(input int index, input logic [31:0] expected, input string where, input bit now = 1'b0);
+      logic [31:0] rdata;
+      bit error;
+      int waits;
+      bit abandoned;
+
+      apb_transfer(1'b0, counter_address(index), '1, rdata, error, waits, abandoned, now);
+      if (abandoned || error || rdata !== expected) begin
+        fail($sformatf("%s %s: %h pslverr %0d, expected %h", counter_names[index], where, rdata, error, expected));
+      end
+      if (waits > 4) fail($sformatf("read of %s %s took %0d wait states", counter_names[index], where, waits));
+    endtask
+
+    // Call only right after another transfer, since the first read keeps apb_psel high.
+    task read_counters_now(input string where);
+      for (int k = 0; k < 6; k++) read_counter(k, model_counter(k), where, 1'b1);
+    endtask
+
+    function void expect_counts(string where);
+      for (int k = 0; k < 6; k++) begin
+        if (model_counter(k) == 0) fail($sformatf("bench: %s is 0 %s", counter_names[k], where));
+      end
+    endfunction
+
+    // Sets one write away from a compaction, several at once, since each takes ten requests in
+    // a row. Lengths 2, 8, 2, 8, 2, 8, 2 fill the set and the flushes leave runs of two.
+    task prepare_compactions(input int count);
+      int base;
+
+      prepared_sets.delete();
+      for (int i = 0; i < count; i++) prepared_sets.push_back(2 + (clear_round + i) % 32);
+      base = 100 + 16 * clear_round;
+      for (int w = 0; w < 7; w++) begin
+        foreach (prepared_sets[i]) begin
+          for (int b = 0; b < BANKS; b++) send(OP_FILL, line_addr(b, prepared_sets[i], base + w), make_line(w % 2 == 0 ? 2 : 5, base * 8 + b * 8 + w));
+        end
+      end
+      for (int w = 0; w < 6; w += 2) begin
+        foreach (prepared_sets[i]) begin
+          for (int b = 0; b < BANKS; b++) send(OP_FLUSH, line_addr(b, prepared_sets[i], base + w));
+        end
+      end
+      prepared_base = base;
+      wait_drain();
+    endtask
+
+    // Each event kind in its own proportion, with one compaction in each bank as the last line
+    // of a prepared set grows to 8 segments. Resets and BIST empty the prepared sets.
+    task counter_traffic();
+      int set;
+      int base;
+
+      if (prepared_sets.size() == 0 || model.valid_ways(0, prepared_sets[0]) != 4) prepare_compactions(8);
+      set = prepared_sets.pop_front();
+      base = prepared_base;
+      clear_round++;
+      for (int b = 0; b < BANKS; b++) begin
+        send(OP_WRITE, line_addr(b, set, base + 6), make_line(5, clear_round * 8 + b));
+        send(OP_READ, line_addr(b, set, base + 6));
+        if (b < 3) send(OP_READ, line_addr(b, set, base + 1));
+        send(OP_READ, line_addr(b, set + 20, base + 9));
+        if (b % 2) send(OP_WRITE, line_addr(b, set + 20, base + 10), random_line(), 64'h00FF);
+        if (b < 5) send(OP_FLUSH, line_addr(b, set, base + 6));
+        if (b < 4) send(3'd4 + 3'(b), line_addr(b, set, base + 11));
+      end
+      send(OP_READ, slice_addr(6, set, base, model.slice_id + 8'd1));
+      wait_drain();
+    endtask
+
+    // A READ miss goes first, so that events follow the first accepted request at once.
+    task counter_burst(input int set);
+      send(OP_READ, line_addr(1, set, 2));
+      send(3'd5, line_addr(4, set, 1));
+      send(OP_FILL, line_addr(0, set, 1), make_line(2, set));
+      send(OP_WRITE, line_addr(2, set, 3), make_line(3, set));
+      send(OP_READ, line_addr(0, set, 1));
+      send(OP_WRITE, line_addr(3, set, 4), random_line(), 64'h0F0F);
+      send(OP_FLUSH, line_addr(2, set, 3));
+    endtask
+
+    function request_t stream_request(logic [2:0] opcode, addr_t addr, line_t wdata = '0, mask_t mask = '1);
+      request_t request;
+      request.opcode = opcode;
+      request.addr = addr;
+      request.wdata = wdata;
+      request.mask = mask;
+      return request;
+    endfunction
+
+    // One request a cycle over all banks. Each bank takes groups of a WRITE, its READ hit, a
+    // READ miss, a FLUSH of the DIRTY line and a reserved opcode, and a compaction halfway.
+    task counter_stream(input int groups);
+      request_t lanes [BANKS][$];
+      int round;
+      int set;
+      int base;
+      bit more;
+
+      round = clear_round;
+      clear_round++;
+      for (int b = 0; b < BANKS; b++) begin
+        for (int g = 0; g < groups; g++) begin
+          set = 48 + (round * groups + g) % 16;
+          lanes[b].push_back(stream_request(OP_WRITE, line_addr(b, set, 600 + g), make_line(3, round * 64 + g)));
+          lanes[b].push_back(stream_request(OP_READ, line_addr(b, set, 600 + g)));
+          lanes[b].push_back(stream_request(OP_READ, line_addr(b, set, 700 + g)));
+          lanes[b].push_back(stream_request(OP_FLUSH, line_addr(b, set, 600 + g)));
+          lanes[b].push_back(stream_request(3'd4 + 3'(g % 4), line_addr(b, set, 800)));
+          if (g == groups / 2) begin
+            set = 40 + round % 8;
+            base = 900 + 8 * round;
+            for (int w = 0; w < 7; w++) lanes[b].push_back(stream_request(OP_FILL, line_addr(b, set, base + w), make_line(w % 2 == 0 ? 2 : 5, base + w)));
+            for (int w = 0; w < 6; w += 2) lanes[b].push_back(stream_request(OP_FLUSH, line_addr(b, set, base + w)));
+            lanes[b].push_back(stream_request(OP_WRITE, line_addr(b, set, base + 6), make_line(5, base + b)));
+            lanes[b].push_back(stream_request(OP_FLUSH, line_addr(b, set, base + 6)));
+          end
+        end
+      end
+      do begin
+        more = 1'b0;
+        for (int b = 0; b < BANKS; b++) begin
+          if (lanes[b].size() > 0) begin
+            request_t request;
+            request = lanes[b].pop_front();
+            send(request.opcode, request.addr, request.wdata, request.mask);
+            more = 1'b1;
+          end
+        end
+      end while (more);
+    endtask
+
+    // A clear with the stream running across it. The events of requests answered more than
+    // three cycles before the transfer are lost, those of requests accepted after its last
+    // cycle began are counted, and the others may go either way.
+    task clear_in_traffic(input logic [5:0] selected, inout int counted, inout int lost);
+      longint start;
+      real first;
+      real last;
+      logic [31:0] rdata;
+      bit error;
+      int waits;
+
+      wait_drain();
+      event_log.delete();
+      event_log_on = 1'b1;
+      start = accepted_requests;
+      counter_stream(6);
+      while (accepted_requests < start + 120) @(negedge clk);
+      clear_write({26'h0, selected}, "with traffic running");
+      first = apb_start_time;
+      last = apb_answer_time;
+      if (request_queue.size() == 0) fail("bench: the stream ran dry before the clear ended");
+      wait_drain();
+      event_log_on = 1'b0;
+
+      for (int k = 0; k < 6; k++) begin
+        int unsigned sure;
+        int unsigned open;
+
+        apb_read(counter_address(k), rdata, error, waits);
+        if (error) fail($sformatf("%s after a clear in traffic: pslverr", counter_names[k]));
+        if (!selected[k]) begin
+          if (rdata !== model_counter(k)) fail($sformatf("%s not selected, with traffic across a clear: %0d, expected %0d", counter_names[k], rdata, model_counter(k)));
+          continue;
+        end
+        sure = 0;
+        open = 0;
+        foreach (event_log[i]) begin
+          if (event_log[i].accept_time > last) sure += event_log[i].events[k];
+          else if (event_log[i].final_time >= first - 3.0 * clk_period) open += event_log[i].events[k];
+        end
+        if (sure == 0) fail($sformatf("bench: no %s event after the clear", counter_names[k]));
+        if (rdata < sure || rdata > sure + open) begin
+          fail($sformatf("%s cleared in traffic: %0d, expected %0d to %0d", counter_names[k], rdata, sure, sure + open));
+        end else begin
+          counted += rdata - sure;
+          lost += sure + open - rdata;
+        end
+        set_model_counter(k, rdata);
+      end
+    endtask
+
+    // rst_n for its minimum length at an offset in clk cycles from the start of the transfer.
+    // Requests wait through the reset, so the first is accepted as req_ready rises.
+    task clear_with_rst_n(input int offset, input logic [5:0] selected, inout int refused, inout int served,
+                          inout int longest);
+      logic [31:0] rdata;
+      bit error;
+      int waits;
+      bit abandoned;
+
+      fork
+        apb_transfer(1'b1, REG_COUNTER_CLEAR, {26'h3FF_FFFF, selected}, rdata, error, waits, abandoned);
+        begin
+          @(negedge pclk);
+          repeat (offset) @(negedge clk);
+          rst_n = 1'b0;
+          -> pins_written;
+          counter_burst(offset % SETS);
+          repeat (2) @(negedge clk);
+          rst_n = 1'b1;
+          -> pins_written;
+        end
+      join
+      if (abandoned) fail($sformatf("COUNTER_CLEAR write abandoned at rst_n %0d cycles in", offset));
+      if (error) refused++;
+      else served++;
+      if (waits > longest) longest = waits;
+      wait_ready(taken_dummy);
+      check_counters($sformatf("after rst_n %0d cycles into a clear", offset));
+    endtask
+
+    // presetn for its minimum length at an offset in clk cycles from the start of the transfer.
+    // The clear takes effect or not, within 4 pclk and 3 clk cycles of the fall, and requests
+    // from then on are counted on top of either outcome.
+    task clear_with_presetn(input int offset, input logic [5:0] selected, inout int taken, inout int kept,
+                            inout int ended);
+      int unsigned previous [6];
+      logic [31:0] rdata;
+      bit error;
+      int waits;
+      bit abandoned;
+      real fall_time;
+      bit kept_seen;
+      bit taken_seen;
+
+      for (int k = 0; k < 6; k++) previous[k] = model_counter(k);
+      fork
+        apb_transfer(1'b1, REG_COUNTER_CLEAR, {26'h0, selected}, rdata, error, waits, abandoned);
+        begin
+          @(negedge pclk);
+          repeat (offset) @(negedge clk);
+          fall_time = $realtime;
+          presetn = 1'b0;
+          -> pins_written;
+          repeat (2) @(negedge pclk);
+          presetn = 1'b1;
+          -> pins_written;
+        end
+      join
+      model.apb_reset();
+      fork
+        begin
+          while ($realtime < fall_time + 4 * PCLK_PERIOD + 3 * clk_period) @(negedge clk);
+          counter_burst(40 + offset % 8);
+        end
+        begin
+          @(posedge pclk);
+          @(posedge pclk);
+          clear_write(32'h0, $sformatf("of zero right after presetn %0d cycles into a clear", offset));
+        end
+      join
+      wait_drain();
+
+      // a counter that was 0 before tells neither outcome
+      kept_seen = 1'b0;
+      taken_seen = 1'b0;
+      for (int k = 0; k < 6; k++) begin
+        int unsigned later;
+        later = model_counter(k) - previous[k];
+        apb_read(counter_address(k), rdata, error, waits);
+        if (error) begin
+          fail($sformatf("%s after presetn %0d cycles into a clear: pslverr", counter_names[k], offset));
+        end else if (!selected[k] || !abandoned) begin
+          if (rdata !== (selected[k] ? later : model_counter(k))) begin
+            fail($sformatf("%s after presetn %0d cycles into a clear (abandoned %0d): %0d, expected %0d", counter_names[k], offset,
+                           abandoned, rdata, selected[k] ? later : model_counter(k)));
+          end
+        end else if (rdata !== model_counter(k) && rdata !== later) begin
+          fail($sformatf("%s after presetn %0d cycles into a clear: %0d, expected %0d kept or %0d cleared", counter_names[k],
+                         offset, rdata, model_counter(k), later));
+        end else if (previous[k] != 0) begin
+          if (rdata === later) taken_seen = 1'b1;
+          else kept_seen = 1'b1;
+        end
+        set_model_counter(k, rdata);
+      end
+      if (kept_seen && taken_seen) fail($sformatf("presetn %0d cycles into a clear: some selected counters cleared and others kept", offset));
+      if (!abandoned) ended++;
+      else if (taken_seen) taken++;
+      else if (kept_seen) kept++;
+    endtask
+
+    task test_counter_clear();
+      logic [31:0] rdata;
+      bit error;
+      int waits;
+      bit abandoned;
+      logic [5:0] several [4] = '{6'h15, 6'h2A, 6'h0C, 6'h33};
+      logic [5:0] in_traffic [6] = '{6'h3F, 6'h01, 6'h3E, 6'h15, 6'h2A, 6'h24};
+      int after_read_waits;
+      int counted;
+      int lost;
+      int refused;
+      int served;
+      int longest;
+      int taken;
+      int kept;
+      int ended;
+      int span;
+      int plain_waits;
+
+      set_traffic(100);
+      rst_pulse(2);
+      wait_ready(taken_dummy);
+      counter_traffic();
+      if (model.compactions == 0) fail("bench: counter traffic gave no compaction");
+      check_counters("before any clear");
+
+      // each counter alone, read back at once
+      for (int k = 0; k < 6; k++) begin
+        counter_traffic();
+        expect_counts("before a single clear");
+        clear_write(32'h1 << k, $sformatf("of %s", counter_names[k]));
+        clear_model(6'(1 << k));
+        read_counter(k, 32'h0, "right after its clear", 1'b1);
+        read_counters_now($sformatf("after a clear of %s", counter_names[k]));
+      end
+
+      // several, all six, none, and bits 31:6 set
+      foreach (several[i]) begin
+        counter_traffic();
+        clear_write({26'h0, several[i]}, "of several counters");
+        clear_model(several[i]);
+        read_counters_now($sformatf("after a clear of %h", several[i]));
+      end
+      counter_traffic();
+      clear_write(32'h3F, "of all six");
+      clear_model(6'h3F);
+      read_counters_now("after a clear of all six");
+      counter_traffic();
+      clear_write(32'h0, "of no counter");
+      read_counters_now("after a clear of no counter");
+      clear_write(32'hFFFF_FFC0, "with bits 31:6 alone", 1'b1);
+      read_counters_now("after a clear with bits 31:6 alone");
+      clear_write(32'hA5A5_A5E2, "of MISSES and ERRORS with bits 31:6 set", 1'b1);
+      clear_model(6'h22);
+      read_counters_now("after a clear with bits 31:6 set");
+      clear_write(32'h0000_0008, "of COMPACTIONS at a byte offset", 1'b1, REG_COUNTER_CLEAR | 12'h3);
+      clear_model(6'h08);
+      read_counters_now("after a clear at a byte offset");
+      counter_traffic();
+      check_counters("counting again after the clears");
+
+      // reads of COUNTER_CLEAR, with write data on the bus, clear nothing
+      for (int offset = 0; offset < 4; offset += 2) begin
+        apb_transfer(1'b0, REG_COUNTER_CLEAR | 12'(offset), 32'hFFFF_FFFF, rdata, error, waits, abandoned);
+        if (abandoned || error !== 1'b1 || rdata !== 32'h0 || waits != 0) begin
+          fail($sformatf("read of COUNTER_CLEAR at %h: %h pslverr %0d after %0d wait states, expected 0 with pslverr at once",
+                         REG_COUNTER_CLEAR | 12'(offset), rdata, error, waits));
+        end
+      end
+      read_counters_now("after reads of COUNTER_CLEAR");
+
+      // a clear right behind a counter read, at once or one idle cycle later
+      after_read_waits = 0;
+      counter_traffic();
+      for (int k = 0; k < 6; k++) begin
+        read_counter(k, model_counter(k), "before a clear right behind it");
+        clear_write(32'h1 << k, $sformatf("right after a read of %s", counter_names[k]), k % 2 == 0);
+        if (clear_last_waits > after_read_waits) after_read_waits = clear_last_waits;
+        clear_model(6'(1 << k));
+        read_counter(k, 32'h0, "cleared right after its read", 1'b1);
+      end
+      for (int i = 0; i < 12; i++) begin
+        read_counter(i % 6, model_counter(i % 6), "before a clear of none right behind it");
+        clear_write(32'h0, "of none right after a read", 1'b1);
+        if (clear_last_waits > after_read_waits) after_read_waits = clear_last_waits;
+      end
+      counter_traffic();
+      read_counter(2, model.writes, "before a clear of another counter");
+      clear_write(32'h01, "right after a read of WRITES", 1'b1);
+      if (clear_last_waits > after_read_waits) after_read_waits = clear_last_waits;
+      clear_model(6'h01);
+      read_counters_now("after a clear behind a read of another counter");
+
+      // back to back, and a read at once behind a clear
+      counter_traffic();
+      clear_write(32'h01, "first of two back to back");
+      clear_write(32'h02, "second of two back to back", 1'b1);
+      clear_model(6'h03);
+      read_counters_now("after two clears back to back");
+      counter_traffic();
+      clear_write(32'h00, "of none before two more", 1'b1);
+      clear_write(32'h30, "second of three back to back", 1'b1);
+      clear_write(32'h0C, "third of three back to back", 1'b1);
+      clear_model(6'h3C);
+      read_counters_now("after three clears back to back");
+      counter_traffic();
+      check_counters("after the clears back to back");
+
+      // traffic running across the transfer
+      counted = 0;
+      lost = 0;
+      foreach (in_traffic[i]) clear_in_traffic(in_traffic[i], counted, lost);
+      check_counters("after the clears in traffic");
+
+      // during a BIST run, which neither counts nor clears
+      counter_traffic();
+      check_counters("before BIST");
+      arm_mbist();
+      start_mbist();
+      check_read(REG_STATUS, STATUS_BUSY, 1'b0, "before a clear in BIST");
+      clear_write(32'h0B, "during BIST");
+      clear_model(6'h0B);
+      read_counters_now("right after a clear in BIST");
+      check_read(REG_STATUS, STATUS_BUSY, 1'b0, "after a clear in BIST");
+      while (mbist_clear_pending) begin
+        @(negedge clk);
+        if (cycle - tap_update_enter_cycle > 3 * MBIST_LIMIT_CYCLES) begin
+          fail("req_ready never rose after BIST");
+          break;
+        end
+      end
+      check_read(REG_STATUS, STATUS_READY | STATUS_DONE, 1'b0, "after BIST with a clear in it");
+      check_counters("after BIST with a clear in it");
+      counter_traffic();
+      check_counters("after traffic following BIST");
+
+      // while the clk domain is in reset, and just after rst_n rises
+      counter_traffic();
+      @(negedge clk);
+      rst_n = 1'b0;
+      -> pins_written;
+      repeat (4) @(negedge pclk);
+      clear_refused(32'h3F, "during rst_n");
+      check_read(REG_READ_HITS, 32'h0, 1'b1, "during rst_n");
+      clear_refused(32'h0, "of zero during rst_n");
+      @(negedge clk);
+      rst_n = 1'b1;
+      -> pins_written;
+      clear_refused(32'h3F, "right after rst_n rises");
+      counter_burst(5);
+      wait_ready(taken_dummy);
+      check_counters("after clears refused in reset");
+
+      // back to back from a short rst_n until req_ready rises, starting 0 to 5 pclk cycles after
+      // it; a write that starts before the pclk side has seen the reset may end with pslverr late
+      refused = 0;
+      served = 0;
+      for (int delay = 0; delay < 6; delay++) begin
+        rst_pulse(2);
+        repeat (delay) @(negedge pclk);
+        for (bit first = 1'b1; first || !last_req_ready; first = 1'b0) begin
+          apb_transfer(1'b1, REG_COUNTER_CLEAR, 32'h3F, rdata, error, waits, abandoned, !first);
+          if (abandoned || waits > 4) fail($sformatf("COUNTER_CLEAR write while the clk domain starts: pslverr %0d after %0d wait states", error, waits));
+          else if (error) refused++;
+          else served++;
+        end
+      end
+      $display("FIGURE clear_startup_refused %0d", refused);
+      $display("FIGURE clear_startup_served %0d", served);
+      wait_ready(taken_dummy);
+      check_counters("after clears while the clk domain starts");
+      counter_burst(6);
+      check_counters("after traffic behind the start");
+
+      // rst_n every other clk cycle through the transfer, then presetn every fourth
+      clear_write(32'h0, "to time the transfer");
+      plain_waits = clear_last_waits;
+      span = int'($ceil((2 + plain_waits) * PCLK_PERIOD / clk_period));
+      refused = 0;
+      served = 0;
+      longest = 0;
+      for (int offset = 0; offset <= span; offset += 2) begin
+        logic [5:0] selected;
+        case ((offset / 2) % 4)
+          0: selected = 6'h3F;
+          1: selected = 6'h15;
+          2: selected = 6'h2A;
+          default: selected = 6'h00;
+        endcase
+        clear_with_rst_n(offset, selected, refused, served, longest);
+      end
+
+      taken = 0;
+      kept = 0;
+      ended = 0;
+      for (int offset = 0; offset <= span; offset += 4) begin
+        clear_with_presetn(offset, (offset / 4) % 2 ? 6'h3F : 6'h2D, taken, kept, ended);
+      end
+      counter_traffic();
+      clear_write(32'h3F, "after the presetn pulses");
+      clear_model(6'h3F);
+      read_counters_now("after the presetn pulses");
+
+      $display("FIGURE clear_waits %0d", plain_waits);
+      $display("FIGURE clear_waits_max %0d", clear_max_waits);
+      $display("FIGURE clear_after_read_waits %0d", after_read_waits);
+      $display("FIGURE clear_window_events_counted %0d", counted);
+      $display("FIGURE clear_window_events_lost %0d", lost);
+      $display("FIGURE clear_rst_n_refused %0d", refused);
+      $display("FIGURE clear_rst_n_served %0d", served);
+      $display("FIGURE clear_rst_n_waits %0d", longest);
+      $display("FIGURE clear_presetn_taken %0d", taken);
+      $display("FIGURE clear_presetn_kept %0d", kept);
+      $display("FIGURE clear_presetn_ended_before %0d", ended);
+    endtask
+
     // MBIST
     task run_mbist_and_check(input int expected_macro, input bit with_traffic);
       logic [80:0] status;
@@ -3241,6 +3842,12 @@
       reset_after_update = -1;
       reset_at_cycle = -1;
       reset_release_cycle = -1;
+      clk_last_edge = 0.0;
+      event_log_on = 1'b0;
+      clear_round = 0;
+      clear_max_waits = 0;
+      clear_last_waits = 0;
+      apb_start_time = 0.0;
 
       // ports
       rst_n = 1'b0;
@@ -3273,6 +3880,7 @@
         driver_loop();
         watchdog();
         stall_watch();
+        clk_edges();
         pclk_edges();
         apb_monitor();
       join_none
@@ -3295,7 +3903,12 @@
           wait_drain();
           test_random();
         end
-        "registers": test_registers();
+        // COUNTER_CLEAR follows in the registers run, since sign-off takes twelve runs at most.
+        "registers": begin
+          test_registers();
+          test_counter_clear();
+        end
+        "counter_clear": test_counter_clear();
         "mbist": test_mbist();
         "mbist_fault": test_mbist();
         "mbist_traffic": test_mbist_traffic();
