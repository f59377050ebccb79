diff -ruN a/tb/llc_bench_pkg.sv b/tb/llc_bench_pkg.sv
--- a/tb/llc_bench_pkg.sv
+++ b/tb/llc_bench_pkg.sv
@@ -3009,6 +3009,249 @@
       $display("FIGURE clear_presetn_ended_before %0d", ended);
     endtask
 
+    // ERRORS SATURATION
+    // A counter is brought near its top by a load of its registers across one clk edge, which a
+    // module bound into the testbench makes for the runs that ask for it. No run without that
+    // module can reach the top, so an unanswered load fails the run. The module refuses a load
+    // while error_full or error_pulse is 1, since the forced value would then sit beside a flag
+    // or a pulse that does not belong to it.
+    task load_counter(input int index, input logic [31:0] value);
+      int done;
+
+      wait_drain();
+      wait_cycles(4);
+      done = loads_done;
+      load_refused = "";
+      load_index = index;
+      load_value = value;
+      -> load_written;
+      for (int i = 0; i < 8 && loads_done == done && load_refused == ""; i++) @(negedge clk);
+      if (load_refused != "") begin
+        fail($sformatf("load of %s with %h refused: %s", counter_names[index], value, load_refused));
+        finish_run();
+      end else if (loads_done == done) begin
+        fail($sformatf("load of %s not answered: the run needs the counter load module bound into the testbench", counter_names[index]));
+        finish_run();
+      end
+      @(negedge clk);
+      set_model_counter(index, value);
+    endtask
+
+    // Every load of ERRORS follows a clear of it.
+    task load_errors(input logic [31:0] value, input string where);
+      clear_write(32'h20, {"before a load of ERRORS ", where});
+      clear_model(6'h20);
+      load_counter(5, value);
+    endtask
+
+    // The ERROR register loads at most every other clk cycle, so no request makes an error meet
+    // the pulse that takes ERRORS to the top. The module adds that pulse instead: in the first
+    // cycle with error_pulse 1 and ERRORS at value, it holds the pulse register at 1 across the
+    // edge, and the error that follows two cycles behind the last one arrives beside it.
+    task arm_extra_pulse(input logic [31:0] value);
+      load_refused = "";
+      load_index = LOAD_EXTRA_PULSE;
+      load_value = value;
+      -> load_written;
+    endtask
+
+    function void send_error(int index);
+      send(3'd4 + 3'(index % 4), line_addr(index % BANKS, 5 + index % 7, 30 + index % 5));
+    endfunction
+
+    // One error at a time, each read back.
+    task single_errors(input int count, input string where);
+      for (int i = 0; i < count; i++) begin
+        send_error(i);
+        wait_drain();
+        read_counter(5, model.errors, $sformatf("after error %0d of %0d %s", i + 1, count, where));
+      end
+    endtask
+
+    task burst_errors(input int count, input string where);
+      for (int i = 0; i < count; i++) send_error(i);
+      wait_drain();
+      read_counter(5, model.errors, $sformatf("after %0d errors back to back %s", count, where));
+    endtask
+
+    // ERRORS at 0xFFFFFFFE (full 0) or at 0xFFFFFFFF (full 1), reached by real errors, and one
+    // error sent offset clk cycles after a falling pclk edge, against a clear of ERRORS that
+    // starts on the next one. From 0xFFFFFFFE the error is counted before the clearing cycle
+    // and cleared with the rest, lost in it, or counted after it. From the top it is dropped
+    // before the clearing cycle and counted from it on. The probe marks the round whose count
+    // lands in the clearing cycle, from 0xFFFFFFFE, or whose error does, from the top.
+    task clear_against_top(input int offset, input bit full, inout int cleared, inout int counted, inout int hits);
+      logic [31:0] top;
+      logic [31:0] expected;
+      logic [31:0] rdata;
+      bit error;
+      int waits;
+      int edges;
+      bit hit;
+
+      top = full ? 32'hFFFF_FFFF : 32'hFFFF_FFFE;
+      expected = full ? 32'h1 : 32'h0;
+      load_errors(32'hFFFF_FFFC, $sformatf("for the clear at %h, offset %0d", top, offset));
+      for (int i = 0; i < 2 + int'(full); i++) send_error(i);
+      wait_drain();
+      read_counter(5, top, $sformatf("before the clear at offset %0d", offset));
+      edges = full ? clear_full_edges : clear_pulse_edges;
+
+      // Every round starts on a falling pclk edge at the same place in a clk cycle, 0.2 to 0.35
+      // of it after a rising edge, so that the request crosses in the same number of clk edges
+      // each time and the sweep steps over no clk cycle. At the runs' period of 0.943 ns this
+      // keeps the rising pclk edge that raises the request 0.1 ns or more from a rising clk edge.
+      do @(negedge pclk);
+      while ($realtime - clk_last_edge < 0.2 * clk_period || $realtime - clk_last_edge > 0.35 * clk_period);
+      fork
+        begin
+          @(negedge pclk);
+          clear_write(32'h20, $sformatf("at %h against an error at offset %0d", top, offset), 1'b1);
+        end
+        begin
+          repeat (offset) @(negedge clk);
+          send_error(offset);
+        end
+      join
+      wait_drain();
+      hit = (full ? clear_full_edges : clear_pulse_edges) != edges;
+      apb_read(REG_ERRORS, rdata, error, waits);
+      if (error || (rdata !== 32'h0 && rdata !== 32'h1)) begin
+        fail($sformatf("ERRORS after a clear at %h against an error at offset %0d: %h pslverr %0d, expected 0 or 1", top, offset, rdata, error));
+        rdata = 32'h1;
+      end else if (hit && rdata !== expected) begin
+        fail($sformatf("ERRORS after a clear at %h with an error in its clearing cycle, offset %0d: %h, expected %h", top, offset, rdata, expected));
+      end
+      if (hit) hits++;
+      else if (rdata == 32'h0) cleared++;
+      else counted++;
+      set_model_counter(5, rdata);
+      send_error(offset + 1);
+      wait_drain();
+      read_counter(5, model.errors, $sformatf("after one more error behind the clear at %h, offset %0d", top, offset));
+    endtask
+
+    task clear_sweep(input bit full, input int span);
+      string top;
+      string figure;
+      int cleared;
+      int counted;
+      int hits;
+
+      top = full ? "0xFFFFFFFF" : "0xFFFFFFFE";
+      figure = full ? "saturate_clear_top" : "saturate_clear";
+      cleared = 0;
+      counted = 0;
+      hits = 0;
+      for (int offset = 0; offset <= span; offset++) clear_against_top(offset, full, cleared, counted, hits);
+      if (hits == 0) fail($sformatf("no round of the clear at %s had an error in its clearing cycle", top));
+      if (cleared == 0 || counted == 0) fail($sformatf("bench: the errors did not span the clear at %s, %0d cleared and %0d counted", top, cleared, counted));
+      $display("FIGURE %s_rounds %0d", figure, span + 1);
+      $display("FIGURE %s_hits %0d", figure, hits);
+      $display("FIGURE %s_cleared %0d", figure, cleared);
+      $display("FIGURE %s_counted %0d", figure, counted);
+    endtask
+
+    task test_errors_saturate();
+      int burst_kinds [4] = '{0, 1, 2, 4};   // the counters that a burst moves, compactions aside
+      logic [5:0] other_clears [6] = '{6'h1F, 6'h01, 6'h02, 6'h04, 6'h08, 6'h10};
+      logic [31:0] start;
+      int done;
+      int edges;
+      int span;
+      longint taken;
+
+      set_traffic(100);
+      check_counters("before the loads");
+
+      // step to the top, and the hold there
+      load_errors(32'hFFFF_FFF0, "for the step to the top");
+      single_errors(14, "from 0xFFFFFFF0");
+      if (model.errors != 32'hFFFF_FFFE) fail("bench: 14 errors did not take the model to 0xFFFFFFFE");
+      single_errors(1, "from 0xFFFFFFFE");
+      if (model.errors != 32'hFFFF_FFFF) fail("bench: the model did not stop at 0xFFFFFFFF");
+      single_errors(3, "at the top");
+      burst_errors(12, "at the top");
+
+      // every other bit of COUNTER_CLEAR leaves a full ERRORS full
+      foreach (other_clears[i]) begin
+        counter_burst(7 + i);
+        wait_drain();
+        foreach (burst_kinds[k]) begin
+          if (other_clears[i][burst_kinds[k]] && model_counter(burst_kinds[k]) == 0) begin
+            fail($sformatf("bench: %s is 0 before the clear of %h at the top", counter_names[burst_kinds[k]], other_clears[i]));
+          end
+        end
+        clear_write(32'(other_clears[i]), $sformatf("of %h at the top", other_clears[i]));
+        clear_model(other_clears[i]);
+        read_counters_now($sformatf("after a clear of %h at the top", other_clears[i]));
+        single_errors(1, $sformatf("after a clear of %h at the top", other_clears[i]));
+        burst_errors(6, $sformatf("after a clear of %h at the top", other_clears[i]));
+      end
+
+      // cleared from the top
+      clear_write(32'h20, "of ERRORS at the top");
+      clear_model(6'h20);
+      read_counter(5, 32'h0, "cleared from the top", 1'b1);
+      single_errors(1, "behind a clear from the top");
+
+      // errors close behind the one that reaches the top are dropped at the pulse register
+      load_errors(32'hFFFF_FFF0, "for a burst over the top");
+      burst_errors(20, "from 0xFFFFFFF0");
+      check_counters("after a burst over the top");
+
+      // an error beside the pulse that takes ERRORS to the top, with the bench's added pulse
+      load_errors(32'hFFFF_FFF0, "for an error in the saturating cycle");
+      done = loads_done;
+      edges = top_error_edges;
+      arm_extra_pulse(32'hFFFF_FFFD);
+      for (int i = 0; i < 20; i++) send_error(i);
+      wait_drain();
+      for (int i = 0; i < 2100 && loads_done == done && load_refused == ""; i++) @(negedge clk);
+      if (loads_done == done) begin
+        fail($sformatf("the pulse added at 0xFFFFFFFD was not made: %s", load_refused == "" ? "no answer" : load_refused));
+        finish_run();
+      end else begin
+        if (model.errors != 32'hFFFF_FFFF) model.errors++;
+        if (top_error_edges == edges) fail("no error arrived in the cycle whose pulse takes ERRORS to the top");
+        read_counter(5, model.errors, "after an error in the cycle that takes it to the top");
+        single_errors(2, "after an error in the cycle that takes it to the top");
+      end
+
+      // rst_n from the top
+      rst_pulse(2);
+      wait_ready(taken);
+      check_counters("after rst_n from the top");
+      single_errors(1, "behind rst_n from the top");
+
+      // each bit of the compare: one 0 bit below the top, where two errors must both count
+      for (int k = 1; k < 32; k++) begin
+        start = 32'hFFFF_FFFE & ~(32'h1 << k);
+        load_errors(start, $sformatf("with bit %0d clear", k));
+        send_error(k);
+        send_error(k + 1);
+        wait_drain();
+        read_counter(5, start + 32'h2, $sformatf("after two errors from %h", start));
+      end
+
+      // a clear of ERRORS from before its transfer starts to after it ends, against the error
+      // that takes ERRORS to the top, and against an error at the top
+      clear_write(32'h0, "to time the transfer");
+      span = int'($ceil((4 + clear_last_waits) * PCLK_PERIOD / clk_period));
+      clear_sweep(1'b0, span);
+      clear_sweep(1'b1, span);
+
+      // a bank counter still wraps
+      load_counter(1, 32'hFFFF_FFF0);
+      for (int i = 0; i < 20; i++) send(OP_READ, line_addr(i % BANKS, 50 + i / BANKS, 60 + i));
+      wait_drain();
+      if (model.misses != 32'h4) fail($sformatf("bench: 20 READ misses took the model's MISSES to %h", model.misses));
+      read_counter(1, 32'h4, "after 20 misses from 0xFFFFFFF0");
+      check_counters("after the counters' tops");
+      $display("FIGURE saturate_top_error_edges %0d", top_error_edges);
+      $display("FIGURE saturate_error_gap_min %0d", error_gap_min);
+    endtask
+
     // MBIST
     task run_mbist_and_check(input int expected_macro, input bit with_traffic);
       logic [80:0] status;
@@ -4035,6 +4278,8 @@
           test_counter_clear();
         end
         "counter_clear": test_counter_clear();
+        // Not among sign-off's runs: its counter loads need the load module in the testbench.
+        "errors_saturate": test_errors_saturate();
         "mbist": test_mbist();
         "mbist_fault": test_mbist();
         "mbist_traffic": test_mbist_traffic();
diff -ruN a/tb/llc_counter_load.sv b/tb/llc_counter_load.sv
--- a/tb/llc_counter_load.sv
+++ b/tb/llc_counter_load.sv
@@ -0,0 +1,80 @@
+`timescale 1ns/1ps
+
+module llc_counter_load;
+
+  import llc_pins_pkg::*;
+
+  logic [4:0][31:0] bank_counters;
+  longint           edges;
+  longint           last_error_edge = -1;
+
+  wire        event_error   = llc_slice_tb.dut.u_clk_registers.event_error;
+  wire        error_pulse   = llc_slice_tb.dut.u_clk_registers.error_pulse;
+  wire        error_full    = llc_slice_tb.dut.u_clk_registers.error_full;
+  wire        error_clear   = llc_slice_tb.dut.u_clk_registers.clear[5];
+  wire [31:0] error_counter = llc_slice_tb.dut.u_clk_registers.error_counter;
+
+  // LOAD
+  // The registers are forced across one rising clk edge and released, and keep the value. A
+  // force takes a whole variable, so a bank counter is loaded with the other four forced to
+  // their own values, which stay as they are without traffic. No load is made while
+  // error_full or error_pulse is 1.
+  always @(load_written) begin
+    @(negedge clk);
+    if (load_index == LOAD_EXTRA_PULSE) begin
+      add_pulse();
+    end else if (error_full !== 1'b0 || error_pulse !== 1'b0) begin
+      load_refused = $sformatf("error_full %b and error_pulse %b, expected both 0", error_full, error_pulse);
+    end else if (load_index < 5) begin
+      bank_counters = llc_slice_tb.dut.u_clk_registers.bank_counter;
+      bank_counters[load_index] = load_value;
+      force llc_slice_tb.dut.u_clk_registers.bank_counter = bank_counters;
+      @(posedge clk);
+      @(negedge clk);
+      release llc_slice_tb.dut.u_clk_registers.bank_counter;
+      loads_done++;
+    end else begin
+      force llc_slice_tb.dut.u_clk_registers.error_counter = load_value;
+      @(posedge clk);
+      @(negedge clk);
+      release llc_slice_tb.dut.u_clk_registers.error_counter;
+      loads_done++;
+    end
+  end
+
+  // EXTRA PULSE
+  // error_pulse is held at 1 across the edge that ends the first cycle with a real pulse and
+  // ERRORS at load_value, so the next cycle carries a pulse that no ERROR load made.
+  task automatic add_pulse();
+    for (int i = 0; i < 2000; i++) begin
+      if (error_pulse === 1'b1 && error_full === 1'b0 && error_clear === 1'b0 && error_counter === load_value) begin
+        force llc_slice_tb.dut.u_clk_registers.error_pulse = 1'b1;
+        @(posedge clk);
+        @(negedge clk);
+        release llc_slice_tb.dut.u_clk_registers.error_pulse;
+        loads_done++;
+        return;
+      end
+      @(negedge clk);
+    end
+    load_refused = $sformatf("no clk cycle in 2000 had error_pulse 1 and ERRORS at %h", load_value);
+  endtask
+
+  // PROBES
+  // Registers change on the rising edge, so the falling edge sees what the next one takes.
+  always @(negedge clk) begin
+    edges++;
+    if (error_clear === 1'b1 && error_pulse === 1'b1) clear_pulse_edges++;
+    if (error_clear === 1'b1 && error_full === 1'b1 && event_error === 1'b1) clear_full_edges++;
+    if (error_clear === 1'b0 && event_error === 1'b1 && error_pulse === 1'b1 && error_counter === 32'hFFFF_FFFE) begin
+      top_error_edges++;
+    end
+    if (event_error === 1'b1) begin
+      if (last_error_edge >= 0 && edges - last_error_edge < error_gap_min) error_gap_min = int'(edges - last_error_edge);
+      last_error_edge = edges;
+    end
+  end
+
+endmodule
+
+bind llc_slice_tb llc_counter_load u_counter_load();
diff -ruN a/tb/llc_pins_pkg.sv b/tb/llc_pins_pkg.sv
--- a/tb/llc_pins_pkg.sv
+++ b/tb/llc_pins_pkg.sv
@@ -39,4 +39,19 @@
   logic [31:0]  scan_in;
   logic [31:0]  scan_out;
 
+  // COUNTER LOAD
+  // The bench class asks for a counter load or an extra ERRORS pulse here, and a module that
+  // only the runs with loads bind into the testbench makes it by a force inside the slice.
+  localparam int LOAD_EXTRA_PULSE = 6;
+
+  event         load_written;
+  int           load_index;          // COUNTER_CLEAR bit order, or LOAD_EXTRA_PULSE
+  logic [31:0]  load_value;
+  int           loads_done;
+  string        load_refused;        // why the last load was not made
+  int           clear_pulse_edges;   // clk edges with ERRORS's clear and error_pulse both high
+  int           clear_full_edges;    // clk edges with ERRORS's clear, error_full and event_error high
+  int           top_error_edges;     // clk edges with event_error, error_pulse and ERRORS at 0xFFFFFFFE, no clear
+  int           error_gap_min = 1 << 30;   // fewest clk cycles between two loads of the ERROR register
+
 endpackage
diff -ruN a/tb/llc_ref_pkg.sv b/tb/llc_ref_pkg.sv
--- a/tb/llc_ref_pkg.sv
+++ b/tb/llc_ref_pkg.sv
@@ -517,7 +517,7 @@
 
       if (opcode > OP_FLUSH || slice_of(addr) != slice_id) begin
         final_response.opcode = RSP_ERROR;
-        errors++;
+        if (errors != 32'hFFFF_FFFF) errors++;
         pending.push_back(final_response);
         return pending;
       end
diff -ruN a/tb/netlist/llc_counter_load_netlist.sv b/tb/netlist/llc_counter_load_netlist.sv
--- a/tb/netlist/llc_counter_load_netlist.sv
+++ b/tb/netlist/llc_counter_load_netlist.sv
@@ -0,0 +1,251 @@
+`timescale 1ns/1ps
+
+module llc_counter_load;
+
+  import llc_pins_pkg::*;
+
+  longint edges;
+  longint last_error_edge = -1;
+
+  // PROBES
+  // Every flop gives QN alone. error_full has no name that every netlist of the top shares, and
+  // in every state that the slice can reach it is 1 exactly while ERRORS holds 0xFFFFFFFF. The
+  // entry's clock gate takes the ERROR register's load, which is event_error. ERRORS's clear is
+  // take & clear_hold[5], where take is the synchronized request without its acknowledge.
+  wire [31:0] error_counter = ~{
+    llc_slice_tb.dut.\u_clk_registers.error_counter[31]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[30]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[29]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[28]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[27]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[26]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[25]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[24]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[23]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[22]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[21]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[20]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[19]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[18]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[17]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[16]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[15]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[14]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[13]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[12]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[11]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[10]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[9]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[8]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[7]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[6]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[5]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[4]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[3]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[2]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[1]$_DFF_P_ .QN,
+    llc_slice_tb.dut.\u_clk_registers.error_counter[0]$_DFF_P_ .QN
+  };
+  wire error_pulse = !llc_slice_tb.dut.\u_clk_registers.error_pulse$_DFF_P_ .QN;
+  wire error_full = error_counter === 32'hFFFF_FFFF;
+  wire event_error = llc_slice_tb.dut.\u_error_entry.u_entry_gate.u_icg .ENA;
+  wire error_clear = llc_slice_tb.dut.\u_clk_registers.u_read_request_sync.stage_2$_DFF_P_ .QN === 1'b0
+      && llc_slice_tb.dut.\u_clk_registers.read_acknowledge$_DFFE_PP_ .QN === 1'b1
+      && llc_slice_tb.dut.\u_apb_regs.clear_hold[5]$_DFFE_PP_ .QN === 1'b0;
+
+  // Registers change on the rising edge, so the falling edge sees what the next one takes.
+  always @(negedge clk) begin
+    edges++;
+    if (error_clear && error_pulse === 1'b1) clear_pulse_edges++;
+    if (error_clear && error_full && event_error === 1'b1) clear_full_edges++;
+    if (!error_clear && event_error === 1'b1 && error_pulse === 1'b1 && error_counter === 32'hFFFF_FFFE) top_error_edges++;
+    if (event_error === 1'b1) begin
+      if (last_error_edge >= 0 && edges - last_error_edge < error_gap_min) error_gap_min = int'(edges - last_error_edge);
+      last_error_edge = edges;
+    end
+  end
+
+  // LOAD
+  // The D pins of the counter's flops are forced across one rising clk edge, and the flops keep
+  // the value after the release. The netlist's flops keep the names that synthesis gives them
+  // (error_counter[N]$_DFF_P_, and bank_counter[32 * kind + N]$_DFF_P_ for the bank counters).
+  // Only MISSES and ERRORS are loaded here, and a load of another counter is left unanswered,
+  // which fails the run. No load is made while ERRORS is full or error_pulse is 1.
+  always @(load_written) begin
+    @(negedge clk);
+    if (load_index != LOAD_EXTRA_PULSE && (error_full !== 1'b0 || error_pulse !== 1'b0)) begin
+      load_refused = $sformatf("ERRORS %h and error_pulse %b, expected below 0xFFFFFFFF and 0", error_counter, error_pulse);
+    end else case (load_index)
+      1: begin
+        force {
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[63]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[62]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[61]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[60]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[59]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[58]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[57]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[56]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[55]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[54]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[53]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[52]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[51]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[50]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[49]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[48]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[47]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[46]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[45]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[44]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[43]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[42]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[41]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[40]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[39]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[38]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[37]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[36]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[35]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[34]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[33]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[32]$_DFF_P_ .D
+        } = load_value;
+        @(posedge clk);
+        @(negedge clk);
+        release {
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[63]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[62]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[61]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[60]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[59]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[58]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[57]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[56]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[55]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[54]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[53]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[52]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[51]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[50]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[49]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[48]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[47]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[46]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[45]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[44]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[43]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[42]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[41]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[40]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[39]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[38]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[37]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[36]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[35]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[34]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[33]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.bank_counter[32]$_DFF_P_ .D
+        };
+        loads_done++;
+      end
+      5: begin
+        force {
+          llc_slice_tb.dut.\u_clk_registers.error_counter[31]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[30]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[29]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[28]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[27]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[26]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[25]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[24]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[23]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[22]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[21]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[20]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[19]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[18]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[17]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[16]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[15]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[14]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[13]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[12]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[11]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[10]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[9]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[8]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[7]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[6]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[5]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[4]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[3]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[2]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[1]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[0]$_DFF_P_ .D
+        } = load_value;
+        @(posedge clk);
+        @(negedge clk);
+        release {
+          llc_slice_tb.dut.\u_clk_registers.error_counter[31]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[30]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[29]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[28]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[27]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[26]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[25]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[24]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[23]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[22]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[21]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[20]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[19]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[18]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[17]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[16]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[15]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[14]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[13]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[12]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[11]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[10]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[9]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[8]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[7]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[6]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[5]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[4]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[3]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[2]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[1]$_DFF_P_ .D,
+          llc_slice_tb.dut.\u_clk_registers.error_counter[0]$_DFF_P_ .D
+        };
+        loads_done++;
+      end
+      LOAD_EXTRA_PULSE: add_pulse();
+      default: ;
+    endcase
+  end
+
+  // EXTRA PULSE
+  // The pulse register's D pin is held at 1 across the edge that ends the first cycle with a
+  // real pulse and ERRORS at load_value, so the next cycle carries a pulse that no ERROR load
+  // made.
+  task automatic add_pulse();
+    for (int i = 0; i < 2000; i++) begin
+      if (error_pulse === 1'b1 && error_full === 1'b0 && error_clear === 1'b0 && error_counter === load_value) begin
+        force llc_slice_tb.dut.\u_clk_registers.error_pulse$_DFF_P_ .D = 1'b1;
+        @(posedge clk);
+        @(negedge clk);
+        release llc_slice_tb.dut.\u_clk_registers.error_pulse$_DFF_P_ .D;
+        loads_done++;
+        return;
+      end
+      @(negedge clk);
+    end
+    load_refused = $sformatf("no clk cycle in 2000 had error_pulse 1 and ERRORS at %h", load_value);
+  endtask
+
+endmodule
+
+bind llc_slice_tb llc_counter_load u_counter_load();
diff -ruN a/scripts/run_bench.sh b/scripts/run_bench.sh
--- a/scripts/run_bench.sh
+++ b/scripts/run_bench.sh
@@ -18,6 +18,13 @@
 fi
 BENCH=(tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv tb/llc_pins_pkg.sv tb/llc_ref_pkg.sv tb/llc_bench_pkg.sv tb/llc_slice_tb.sv)
 
+# Files that only some runs take, such as the counter loads of the saturation test. The
+# four-state check leaves them out.
+EXTRA=()
+if [[ -n ${BENCH_EXTRA:-} ]]; then
+  read -r -a EXTRA <<< "$BENCH_EXTRA"
+fi
+
 # A trial package, such as another write-data buffer depth, replaces the package.
 if [[ -n ${BENCH_PACKAGE:-} ]]; then
   RTL=("${RTL[@]/rtl\/common\/llc_pkg.sv/$BENCH_PACKAGE}")
@@ -35,7 +42,7 @@
 endmodule
 CELL
 verilator --binary --timing -j "$THREADS" --top-module llc_slice_tb --Mdir "$BUILD/obj" -o llc_slice_tb \
-  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN --timescale 1ns/1ps "${RTL[@]}" "$BUILD/clock_gate_cell.sv" "${BENCH[@]}" > "$BUILD/build.log" 2>&1 || {
+  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN --timescale 1ns/1ps "${RTL[@]}" "$BUILD/clock_gate_cell.sv" "${BENCH[@]}" "${EXTRA[@]}" > "$BUILD/build.log" 2>&1 || {
   tail -n 40 "$BUILD/build.log"
   echo "BENCH BUILD FAILED"
   exit 1
