diff -ruN a/tb/llc_bench_pkg.sv b/tb/llc_bench_pkg.sv
--- a/tb/llc_bench_pkg.sv
+++ b/tb/llc_bench_pkg.sv
@@ -3009,6 +3009,162 @@
       $display("FIGURE clear_presetn_ended_before %0d", ended);
     endtask
 
+    // ERRORS SATURATION
+    // A counter is brought near its top by a load of its registers across one clk edge, which a
+    // module bound into the testbench makes for the runs that ask for it. No run without that
+    // module can reach the top, so an unanswered load fails the run.
+    task load_counter(input int index, input logic [31:0] value);
+      int done;
+
+      wait_drain();
+      wait_cycles(4);
+      done = loads_done;
+      load_index = index;
+      load_value = value;
+      -> load_written;
+      for (int i = 0; i < 8 && loads_done == done; i++) @(negedge clk);
+      if (loads_done == done) begin
+        fail($sformatf("load of %s not answered: the run needs the counter load module bound into the testbench", counter_names[index]));
+        finish_run();
+      end
+      @(negedge clk);
+      set_model_counter(index, value);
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
+    // ERRORS at 0xFFFFFFFE, and one error sent offset clk cycles after a falling pclk edge,
+    // against a clear of ERRORS that starts on the next one. The error is counted before the
+    // clearing cycle and cleared with the rest, lost in it, or counted after it. The probe tells
+    // the second case.
+    task clear_against_top(input int offset, inout int cleared, inout int counted, inout int hits);
+      logic [31:0] rdata;
+      bit error;
+      int waits;
+      int edges;
+      bit hit;
+
+      load_counter(5, 32'hFFFF_FFF0);
+      for (int i = 0; i < 14; i++) send_error(i);
+      wait_drain();
+      read_counter(5, 32'hFFFF_FFFE, $sformatf("before the clear at offset %0d", offset));
+      edges = clear_pulse_edges;
+      fork
+        begin
+          @(negedge pclk);
+          @(negedge pclk);
+          clear_write(32'h20, $sformatf("against an error at offset %0d", offset), 1'b1);
+        end
+        begin
+          @(negedge pclk);
+          repeat (offset) @(negedge clk);
+          send_error(offset);
+        end
+      join
+      wait_drain();
+      hit = clear_pulse_edges != edges;
+      apb_read(REG_ERRORS, rdata, error, waits);
+      if (error || (rdata !== 32'h0 && rdata !== 32'h1)) begin
+        fail($sformatf("ERRORS after a clear at 0xFFFFFFFE against an error at offset %0d: %h pslverr %0d, expected 0 or 1", offset, rdata, error));
+        rdata = 32'h1;
+      end else if (hit && rdata !== 32'h0) begin
+        fail($sformatf("ERRORS after a clear in the cycle of the error that saturates it, offset %0d: %h, expected 0", offset, rdata));
+      end
+      if (hit) hits++;
+      else if (rdata == 32'h0) cleared++;
+      else counted++;
+      set_model_counter(5, rdata);
+      send_error(offset + 1);
+      wait_drain();
+      read_counter(5, model.errors, $sformatf("after one more error behind the clear at offset %0d", offset));
+    endtask
+
+    task test_errors_saturate();
+      int burst_kinds [4] = '{0, 1, 2, 4};   // the counters that a burst moves, compactions aside
+      int span;
+      int cleared;
+      int counted;
+      int hits;
+      longint taken;
+
+      set_traffic(100);
+      check_counters("before the loads");
+
+      // step to the top, and the hold there
+      load_counter(5, 32'hFFFF_FFF0);
+      single_errors(14, "from 0xFFFFFFF0");
+      if (model.errors != 32'hFFFF_FFFE) fail("bench: 14 errors did not take the model to 0xFFFFFFFE");
+      single_errors(1, "from 0xFFFFFFFE");
+      if (model.errors != 32'hFFFF_FFFF) fail("bench: the model did not stop at 0xFFFFFFFF");
+      single_errors(3, "at the top");
+      burst_errors(12, "at the top");
+
+      // the five bank counters cleared beside a full ERRORS, then ERRORS cleared from the top
+      counter_burst(7);
+      wait_drain();
+      foreach (burst_kinds[i]) begin
+        if (model_counter(burst_kinds[i]) == 0) fail($sformatf("bench: %s is 0 before the clear at the top", counter_names[burst_kinds[i]]));
+      end
+      clear_write(32'h1F, "of the five bank counters at the top");
+      clear_model(6'h1F);
+      read_counters_now("after a clear of the bank counters at the top");
+      clear_write(32'h20, "of ERRORS at the top");
+      clear_model(6'h20);
+      read_counter(5, 32'h0, "cleared from the top", 1'b1);
+      single_errors(1, "behind a clear from the top");
+
+      // errors close behind the one that reaches the top are dropped at the pulse register
+      load_counter(5, 32'hFFFF_FFF0);
+      burst_errors(20, "from 0xFFFFFFF0");
+      check_counters("after a burst over the top");
+
+      // rst_n from the top
+      rst_pulse(2);
+      wait_ready(taken);
+      check_counters("after rst_n from the top");
+      single_errors(1, "behind rst_n from the top");
+
+      // a clear of ERRORS from before its transfer starts to after it ends, against the error
+      // that takes ERRORS to the top
+      clear_write(32'h0, "to time the transfer");
+      span = int'($ceil((4 + clear_last_waits) * PCLK_PERIOD / clk_period));
+      cleared = 0;
+      counted = 0;
+      hits = 0;
+      for (int offset = 0; offset <= span; offset++) clear_against_top(offset, cleared, counted, hits);
+      if (hits == 0) fail("no error reached ERRORS in its clearing cycle");
+      if (cleared == 0 || counted == 0) fail($sformatf("bench: the errors did not span the clear, %0d cleared and %0d counted", cleared, counted));
+      $display("FIGURE saturate_clear_rounds %0d", span + 1);
+      $display("FIGURE saturate_clear_hits %0d", hits);
+      $display("FIGURE saturate_clear_cleared %0d", cleared);
+      $display("FIGURE saturate_clear_counted %0d", counted);
+
+      // a bank counter still wraps
+      load_counter(1, 32'hFFFF_FFF0);
+      for (int i = 0; i < 20; i++) send(OP_READ, line_addr(i % BANKS, 50 + i / BANKS, 60 + i));
+      wait_drain();
+      if (model.misses != 32'h4) fail($sformatf("bench: 20 READ misses took the model's MISSES to %h", model.misses));
+      read_counter(1, 32'h4, "after 20 misses from 0xFFFFFFF0");
+      check_counters("after the counters' tops");
+    endtask
+
     // MBIST
     task run_mbist_and_check(input int expected_macro, input bit with_traffic);
       logic [80:0] status;
@@ -4035,6 +4191,8 @@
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
@@ -0,0 +1,41 @@
+`timescale 1ns/1ps
+
+module llc_counter_load;
+
+  import llc_pins_pkg::*;
+
+  logic [4:0][31:0] bank_counters;
+
+  // LOAD
+  // The registers are forced across one rising clk edge and released, and keep the value. A
+  // force takes a whole variable, so a bank counter is loaded with the other four forced to
+  // their own values, which stay as they are without traffic.
+  always @(load_written) begin
+    @(negedge clk);
+    if (load_index < 5) begin
+      bank_counters = llc_slice_tb.dut.u_clk_registers.bank_counter;
+      bank_counters[load_index] = load_value;
+      force llc_slice_tb.dut.u_clk_registers.bank_counter = bank_counters;
+      @(posedge clk);
+      @(negedge clk);
+      release llc_slice_tb.dut.u_clk_registers.bank_counter;
+    end else begin
+      force llc_slice_tb.dut.u_clk_registers.error_counter = load_value;
+      @(posedge clk);
+      @(negedge clk);
+      release llc_slice_tb.dut.u_clk_registers.error_counter;
+    end
+    loads_done++;
+  end
+
+  // CLEAR PROBE
+  // Registers change on the rising edge, so the falling edge sees what the next one takes.
+  always @(negedge clk) begin
+    if (llc_slice_tb.dut.u_clk_registers.clear[5] === 1'b1 && llc_slice_tb.dut.u_clk_registers.error_pulse === 1'b1) begin
+      clear_pulse_edges++;
+    end
+  end
+
+endmodule
+
+bind llc_slice_tb llc_counter_load u_counter_load();
diff -ruN a/tb/llc_pins_pkg.sv b/tb/llc_pins_pkg.sv
--- a/tb/llc_pins_pkg.sv
+++ b/tb/llc_pins_pkg.sv
@@ -39,4 +39,13 @@
   logic [31:0]  scan_in;
   logic [31:0]  scan_out;
 
+  // COUNTER LOAD
+  // The bench class asks for a counter load here, and a module that only the runs with loads
+  // bind into the testbench makes it by a force inside the slice.
+  event         load_written;
+  int           load_index;          // COUNTER_CLEAR bit order
+  logic [31:0]  load_value;
+  int           loads_done;
+  int           clear_pulse_edges;   // clk edges with ERRORS's clear and error_pulse both high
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
@@ -0,0 +1,180 @@
+`timescale 1ns/1ps
+
+module llc_counter_load;
+
+  import llc_pins_pkg::*;
+
+  // LOAD
+  // The D pins of the counter's flops are forced across one rising clk edge, and the flops keep
+  // the value after the release. The netlist's flops keep the names that synthesis gives them
+  // (error_counter[N]$_DFF_P_, and bank_counter[32 * kind + N]$_DFF_P_ for the bank counters).
+  // Only MISSES and ERRORS are loaded here, and a load of another counter is left unanswered,
+  // which fails the run.
+  always @(load_written) begin
+    @(negedge clk);
+    case (load_index)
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
+      default: ;
+    endcase
+  end
+
+  // CLEAR PROBE
+  // ERRORS's clear is take & clear_hold[5], where take is the synchronized request without its
+  // acknowledge. Every flop gives QN alone.
+  always @(negedge clk) begin
+    if (llc_slice_tb.dut.\u_clk_registers.u_read_request_sync.stage_2$_DFF_P_ .QN === 1'b0
+        && llc_slice_tb.dut.\u_clk_registers.read_acknowledge$_DFFE_PP_ .QN === 1'b1
+        && llc_slice_tb.dut.\u_apb_regs.clear_hold[5]$_DFFE_PP_ .QN === 1'b0
+        && llc_slice_tb.dut.\u_clk_registers.error_pulse$_DFF_P_ .QN === 1'b0) begin
+      clear_pulse_edges++;
+    end
+  end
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
