diff -ru a/rtl/slice/llc_clk_registers.sv b/rtl/slice/llc_clk_registers.sv
--- a/rtl/slice/llc_clk_registers.sv
+++ b/rtl/slice/llc_clk_registers.sv
@@ -34,6 +34,8 @@
   logic [BANK_EVENTS-1:0][31:0]           bank_counter;
   logic                                   error_pulse;
   logic [31:0]                            error_counter;
+  logic                                   error_full;        // ERRORS holds 0xFFFFFFFF
+  logic                                   error_full_next;
   logic [BANK_EVENTS-1:0][COUNT_BITS-1:0] pulse_sum;
   logic [BANK_EVENTS:0]                   clear;
   logic                                   take;
@@ -51,6 +53,11 @@
   // of that cycle is lost.
   assign clear = {BANK_EVENTS+1{take}} & clear_hold;
 
+  // ERRORS SATURATION
+  // The limit is decided on the pulse register, a cycle ahead of the counter, so that the
+  // counter's carry chain gains no gate. A full counter takes no pulse.
+  assign error_full_next = !clear[BANK_EVENTS] & (error_full | (error_pulse & (error_counter == 32'hFFFF_FFFE)));
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       bank_pulse <= '0;
@@ -58,6 +65,7 @@
       bank_counter <= '0;
       error_pulse <= 1'b0;
       error_counter <= '0;
+      error_full <= 1'b0;
     end else begin
       bank_pulse[0] <= event_read_hit;
       bank_pulse[1] <= event_miss;
@@ -72,7 +80,8 @@
           bank_counter[kind] <= bank_counter[kind] + 32'(bank_count[kind]);
         end
       end
-      error_pulse <= event_error;
+      error_full <= error_full_next;
+      error_pulse <= event_error & !error_full_next;
       if (clear[BANK_EVENTS]) begin
         error_counter <= '0;
       end else begin
@@ -129,4 +138,8 @@
     read_data <= selected;
   end
 
+  // ASSERTIONS
+  a_error_full: assert property (@(posedge clk) disable iff (!reset_n)
+    error_full == (error_counter == '1));
+
 endmodule
