`timescale 1ns/1ps

module llc_counter_load;

  import llc_pins_pkg::*;

  logic [4:0][31:0] bank_counters;
  longint           edges;
  longint           last_error_edge = -1;

  wire        event_error   = llc_slice_tb.dut.u_clk_registers.event_error;
  wire        error_pulse   = llc_slice_tb.dut.u_clk_registers.error_pulse;
  wire        error_full    = llc_slice_tb.dut.u_clk_registers.error_full;
  wire        error_clear   = llc_slice_tb.dut.u_clk_registers.clear[5];
  wire [31:0] error_counter = llc_slice_tb.dut.u_clk_registers.error_counter;

  // LOAD
  // The registers are forced across one rising clk edge and released, and keep the value. A
  // force takes a whole variable, so a bank counter is loaded with the other four forced to
  // their own values, which stay as they are without traffic. No load is made while
  // error_full or error_pulse is 1.
  always @(load_written) begin
    @(negedge clk);
    if (load_index == LOAD_EXTRA_PULSE) begin
      add_pulse();
    end else if (error_full !== 1'b0 || error_pulse !== 1'b0) begin
      load_refused = $sformatf("error_full %b and error_pulse %b, expected both 0", error_full, error_pulse);
    end else if (load_index < 5) begin
      bank_counters = llc_slice_tb.dut.u_clk_registers.bank_counter;
      bank_counters[load_index] = load_value;
      force llc_slice_tb.dut.u_clk_registers.bank_counter = bank_counters;
      @(posedge clk);
      @(negedge clk);
      release llc_slice_tb.dut.u_clk_registers.bank_counter;
      loads_done++;
    end else begin
      force llc_slice_tb.dut.u_clk_registers.error_counter = load_value;
      @(posedge clk);
      @(negedge clk);
      release llc_slice_tb.dut.u_clk_registers.error_counter;
      loads_done++;
    end
  end

  // EXTRA PULSE
  // error_pulse is held at 1 across the edge that ends the first cycle with a real pulse and
  // ERRORS at load_value, so the next cycle carries a pulse that no ERROR load made.
  task automatic add_pulse();
    for (int i = 0; i < 2000; i++) begin
      if (error_pulse === 1'b1 && error_full === 1'b0 && error_clear === 1'b0 && error_counter === load_value) begin
        force llc_slice_tb.dut.u_clk_registers.error_pulse = 1'b1;
        @(posedge clk);
        @(negedge clk);
        release llc_slice_tb.dut.u_clk_registers.error_pulse;
        loads_done++;
        return;
      end
      @(negedge clk);
    end
    load_refused = $sformatf("no clk cycle in 2000 had error_pulse 1 and ERRORS at %h", load_value);
  endtask

  // PROBES
  // Registers change on the rising edge, so the falling edge sees what the next one takes.
  always @(negedge clk) begin
    edges++;
    if (error_clear === 1'b1 && error_pulse === 1'b1) clear_pulse_edges++;
    if (error_clear === 1'b1 && error_full === 1'b1 && event_error === 1'b1) clear_full_edges++;
    if (error_clear === 1'b0 && event_error === 1'b1 && error_pulse === 1'b1 && error_counter === 32'hFFFF_FFFE) begin
      top_error_edges++;
    end
    if (event_error === 1'b1) begin
      if (last_error_edge >= 0 && edges - last_error_edge < error_gap_min) error_gap_min = int'(edges - last_error_edge);
      last_error_edge = edges;
    end
  end

endmodule

bind llc_slice_tb llc_counter_load u_counter_load();
