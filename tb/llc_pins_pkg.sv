`timescale 1ns/1ps

package llc_pins_pkg;

  event pins_written;

  logic         clk;
  logic         rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [2:0]   req_opcode;
  logic [45:0]  req_addr;
  logic [7:0]   req_id;
  logic [511:0] req_wdata;
  logic [63:0]  req_mask;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [2:0]   rsp_opcode;
  logic [7:0]   rsp_id;
  logic [39:0]  rsp_addr;
  logic [511:0] rsp_data;
  logic         pclk;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tck;
  logic         trst_n;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic         scan_mode;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  // The testbench reads this at every pclk edge, so a run can change the pclk period.
  real          pclk_half_ns = 5.0;

  // COUNTER LOAD
  // The bench class asks for a counter load or an extra ERRORS pulse here, and a module that
  // only the runs with loads bind into the testbench makes it by a force inside the slice.
  localparam int LOAD_EXTRA_PULSE = 6;

  event         load_written;
  int           load_index;          // COUNTER_CLEAR bit order, or LOAD_EXTRA_PULSE
  logic [31:0]  load_value;
  int           loads_done;
  string        load_refused;        // why the last load was not made
  int           clear_pulse_edges;   // clk edges with ERRORS's clear and error_pulse both high
  int           clear_full_edges;    // clk edges with ERRORS's clear, error_full and event_error high
  int           top_error_edges;     // clk edges with event_error, error_pulse and ERRORS at 0xFFFFFFFE, no clear
  int           error_gap_min = 1 << 30;   // fewest clk cycles between two loads of the ERROR register

endpackage
