diff -ru a/rtl/slice/llc_apb_regs.sv b/rtl/slice/llc_apb_regs.sv
--- a/rtl/slice/llc_apb_regs.sv
+++ b/rtl/slice/llc_apb_regs.sv
@@ -23,6 +23,7 @@
   input  logic        config_acknowledge,
   output logic        read_request,
   output logic [3:0]  read_select,        // word address of the clk register
+  output logic [5:0]  clear_hold,         // COUNTER_CLEAR bits, 0 for a read
   input  logic        read_acknowledge,
   input  logic [31:0] read_data
 );
@@ -32,6 +33,7 @@
   localparam logic [9:0] WORD_SLICE_ID = 10'd2;
   localparam logic [9:0] WORD_STATUS = 10'd3;
   localparam logic [9:0] WORD_ERRORS = 10'd9;
+  localparam logic [9:0] WORD_CLEAR = 10'd10;
 
   // SYNCHRONIZERS
   logic clk_active_sync;
@@ -92,6 +94,7 @@
   logic        respond_local;
   logic        respond_error;
   logic        read_start;
+  logic        clear_start;
   logic        read_launch;
   logic        read_done;
   logic        read_abort;
@@ -99,7 +102,10 @@
   assign start = apb_psel & !transfer_active;
   assign finish = apb_psel & apb_penable & pready_q;
   assign respond_local = start & local_register & !(apb_pwrite & (word == WORD_ID));
-  assign read_start = start & clk_register & !apb_pwrite & clk_active_sync;
+  // A write to COUNTER_CLEAR takes the read handshake, so that it ends once the clk side
+  // has cleared the counters.
+  assign clear_start = apb_pwrite & (word == WORD_CLEAR);
+  assign read_start = start & ((clk_register & !apb_pwrite) | clear_start) & clk_active_sync;
   assign respond_error = start & !respond_local & !read_start;
 
   // A read in flight when the clk domain enters reset ends with an error. A read starts its
@@ -179,6 +185,7 @@
   always_ff @(posedge pclk) begin
     if (read_launch) begin
       read_select <= word[3:0];
+      clear_hold <= {6{apb_pwrite}} & apb_pwdata[5:0];
     end
   end
 
@@ -233,6 +240,8 @@
     pready_q |-> transfer_active);
   a_read_select_stable: assert property (@(posedge pclk) disable iff (!reset_n)
     read_request && $past(read_request) |-> $stable(read_select));
+  a_clear_hold_stable: assert property (@(posedge pclk) disable iff (!reset_n)
+    read_request && $past(read_request) |-> $stable(clear_hold));
   a_config_hold_stable: assert property (@(posedge pclk) disable iff (!reset_n)
     config_request && $past(config_request) |-> $stable(config_hold));
 
diff -ru a/rtl/slice/llc_clk_registers.sv b/rtl/slice/llc_clk_registers.sv
--- a/rtl/slice/llc_clk_registers.sv
+++ b/rtl/slice/llc_clk_registers.sv
@@ -18,6 +18,7 @@
   // READ HANDSHAKE
   input  logic             read_request,        // pclk domain
   input  logic [3:0]       read_select,         // pclk domain, stable while requested
+  input  logic [5:0]       clear_hold,          // pclk domain, stable while requested
   output logic             read_acknowledge,
   output logic [31:0]      read_data
 );
@@ -34,6 +35,8 @@
   logic                                   error_pulse;
   logic [31:0]                            error_counter;
   logic [BANK_EVENTS-1:0][COUNT_BITS-1:0] pulse_sum;
+  logic [BANK_EVENTS:0]                   clear;
+  logic                                   take;
 
   always_comb begin
     for (int kind = 0; kind < BANK_EVENTS; kind++) begin
@@ -44,6 +47,10 @@
     end
   end
 
+  // A counter cleared over APB loads 0 in the cycle that takes the request, and the count
+  // of that cycle is lost.
+  assign clear = {BANK_EVENTS+1{take}} & clear_hold;
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       bank_pulse <= '0;
@@ -59,16 +66,23 @@
       bank_pulse[4] <= event_writeback;
       bank_count <= pulse_sum;
       for (int kind = 0; kind < BANK_EVENTS; kind++) begin
-        bank_counter[kind] <= bank_counter[kind] + 32'(bank_count[kind]);
+        if (clear[kind]) begin
+          bank_counter[kind] <= '0;
+        end else begin
+          bank_counter[kind] <= bank_counter[kind] + 32'(bank_count[kind]);
+        end
       end
       error_pulse <= event_error;
-      error_counter <= error_counter + 32'(error_pulse);
+      if (clear[BANK_EVENTS]) begin
+        error_counter <= '0;
+      end else begin
+        error_counter <= error_counter + 32'(error_pulse);
+      end
     end
   end
 
   // READ HANDSHAKE
   logic        request_sync;
-  logic        take;
   logic        hold_clk;
   logic [31:0] selected;
 
diff -ru a/rtl/slice/llc_slice.sv b/rtl/slice/llc_slice.sv
--- a/rtl/slice/llc_slice.sv
+++ b/rtl/slice/llc_slice.sv
@@ -80,6 +80,7 @@
   logic        bist_mode;
   logic        read_request;
   logic [3:0]  read_select;
+  logic [5:0]  clear_hold;
   logic        read_acknowledge;
   logic [31:0] read_data;
 
@@ -101,6 +102,7 @@
     .config_acknowledge(config_acknowledge),
     .read_request      (read_request),
     .read_select       (read_select),
+    .clear_hold        (clear_hold),
     .read_acknowledge  (read_acknowledge),
     .read_data         (read_data)
   );
@@ -364,6 +366,7 @@
     .status          (status),
     .read_request    (read_request),
     .read_select     (read_select),
+    .clear_hold      (clear_hold),
     .read_acknowledge(read_acknowledge),
     .read_data       (read_data)
   );
