`timescale 1ns/1ps

module llc_counter_load;

  import llc_pins_pkg::*;

  longint edges;
  longint last_error_edge = -1;

  // PROBES
  // Every flop gives QN alone. error_full has no name that every netlist of the top shares, and
  // in every state that the slice can reach it is 1 exactly while ERRORS holds 0xFFFFFFFF. The
  // entry's clock gate takes the ERROR register's load, which is event_error. ERRORS's clear is
  // take & clear_hold[5], where take is the synchronized request without its acknowledge.
  wire [31:0] error_counter = ~{
    llc_slice_tb.dut.\u_clk_registers.error_counter[31]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[30]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[29]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[28]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[27]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[26]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[25]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[24]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[23]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[22]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[21]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[20]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[19]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[18]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[17]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[16]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[15]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[14]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[13]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[12]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[11]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[10]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[9]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[8]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[7]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[6]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[5]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[4]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[3]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[2]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[1]$_DFF_P_ .QN,
    llc_slice_tb.dut.\u_clk_registers.error_counter[0]$_DFF_P_ .QN
  };
  wire error_pulse = !llc_slice_tb.dut.\u_clk_registers.error_pulse$_DFF_P_ .QN;
  wire error_full = error_counter === 32'hFFFF_FFFF;
  wire event_error = llc_slice_tb.dut.\u_error_entry.u_entry_gate.u_icg .ENA;
  wire error_clear = llc_slice_tb.dut.\u_clk_registers.u_read_request_sync.stage_2$_DFF_P_ .QN === 1'b0
      && llc_slice_tb.dut.\u_clk_registers.read_acknowledge$_DFFE_PP_ .QN === 1'b1
      && llc_slice_tb.dut.\u_apb_regs.clear_hold[5]$_DFFE_PP_ .QN === 1'b0;

  // Registers change on the rising edge, so the falling edge sees what the next one takes.
  always @(negedge clk) begin
    edges++;
    if (error_clear && error_pulse === 1'b1) clear_pulse_edges++;
    if (error_clear && error_full && event_error === 1'b1) clear_full_edges++;
    if (!error_clear && event_error === 1'b1 && error_pulse === 1'b1 && error_counter === 32'hFFFF_FFFE) top_error_edges++;
    if (event_error === 1'b1) begin
      if (last_error_edge >= 0 && edges - last_error_edge < error_gap_min) error_gap_min = int'(edges - last_error_edge);
      last_error_edge = edges;
    end
  end

  // LOAD
  // The D pins of the counter's flops are forced across one rising clk edge, and the flops keep
  // the value after the release. The netlist's flops keep the names that synthesis gives them
  // (error_counter[N]$_DFF_P_, and bank_counter[32 * kind + N]$_DFF_P_ for the bank counters).
  // Only MISSES and ERRORS are loaded here, and a load of another counter is left unanswered,
  // which fails the run. No load is made while ERRORS is full or error_pulse is 1.
  always @(load_written) begin
    @(negedge clk);
    if (load_index != LOAD_EXTRA_PULSE && (error_full !== 1'b0 || error_pulse !== 1'b0)) begin
      load_refused = $sformatf("ERRORS %h and error_pulse %b, expected below 0xFFFFFFFF and 0", error_counter, error_pulse);
    end else case (load_index)
      1: begin
        force {
          llc_slice_tb.dut.\u_clk_registers.bank_counter[63]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[62]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[61]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[60]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[59]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[58]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[57]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[56]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[55]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[54]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[53]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[52]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[51]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[50]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[49]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[48]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[47]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[46]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[45]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[44]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[43]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[42]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[41]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[40]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[39]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[38]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[37]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[36]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[35]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[34]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[33]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[32]$_DFF_P_ .D
        } = load_value;
        @(posedge clk);
        @(negedge clk);
        release {
          llc_slice_tb.dut.\u_clk_registers.bank_counter[63]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[62]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[61]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[60]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[59]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[58]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[57]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[56]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[55]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[54]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[53]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[52]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[51]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[50]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[49]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[48]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[47]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[46]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[45]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[44]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[43]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[42]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[41]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[40]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[39]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[38]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[37]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[36]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[35]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[34]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[33]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.bank_counter[32]$_DFF_P_ .D
        };
        loads_done++;
      end
      5: begin
        force {
          llc_slice_tb.dut.\u_clk_registers.error_counter[31]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[30]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[29]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[28]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[27]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[26]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[25]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[24]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[23]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[22]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[21]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[20]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[19]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[18]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[17]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[16]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[15]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[14]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[13]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[12]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[11]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[10]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[9]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[8]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[7]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[6]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[5]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[4]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[3]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[2]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[1]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[0]$_DFF_P_ .D
        } = load_value;
        @(posedge clk);
        @(negedge clk);
        release {
          llc_slice_tb.dut.\u_clk_registers.error_counter[31]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[30]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[29]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[28]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[27]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[26]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[25]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[24]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[23]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[22]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[21]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[20]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[19]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[18]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[17]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[16]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[15]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[14]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[13]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[12]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[11]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[10]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[9]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[8]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[7]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[6]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[5]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[4]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[3]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[2]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[1]$_DFF_P_ .D,
          llc_slice_tb.dut.\u_clk_registers.error_counter[0]$_DFF_P_ .D
        };
        loads_done++;
      end
      LOAD_EXTRA_PULSE: add_pulse();
      default: ;
    endcase
  end

  // EXTRA PULSE
  // The pulse register's D pin is held at 1 across the edge that ends the first cycle with a
  // real pulse and ERRORS at load_value, so the next cycle carries a pulse that no ERROR load
  // made.
  task automatic add_pulse();
    for (int i = 0; i < 2000; i++) begin
      if (error_pulse === 1'b1 && error_full === 1'b0 && error_clear === 1'b0 && error_counter === load_value) begin
        force llc_slice_tb.dut.\u_clk_registers.error_pulse$_DFF_P_ .D = 1'b1;
        @(posedge clk);
        @(negedge clk);
        release llc_slice_tb.dut.\u_clk_registers.error_pulse$_DFF_P_ .D;
        loads_done++;
        return;
      end
      @(negedge clk);
    end
    load_refused = $sformatf("no clk cycle in 2000 had error_pulse 1 and ERRORS at %h", load_value);
  endtask

endmodule

bind llc_slice_tb llc_counter_load u_counter_load();
