`timescale 1ns/1ps

module llc_slice_tb;

  import llc_bench_pkg::*;

  // INPUTS
  logic          rst_n;
  logic          req_valid;
  logic [2:0]    req_opcode;
  logic [45:0]   req_addr;
  logic [7:0]    req_id;
  logic [511:0]  req_wdata;
  logic [63:0]   req_mask;
  logic          rsp_ready;
  logic          presetn;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic          trst_n;
  logic          jtag_tms;
  logic          jtag_tdi;
  logic          scan_mode;
  logic          scan_en;
  logic [31:0]   scan_in;

  // STARTUP
  // The RTL's assertions judge state that only reset defines, so they stay off until the
  // first rst_n has ended; the stretched reset inside covers the cycles after it.
  initial begin
    $assertoff;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    $asserton;
  end

  // The bench class writes its inputs into the package and then raises
  // pins_written, because the simulator does not follow writes from class code
  // into the slice's static logic.
  always @(llc_pins_pkg::pins_written) begin
    rst_n = llc_pins_pkg::rst_n;
    req_valid = llc_pins_pkg::req_valid;
    req_opcode = llc_pins_pkg::req_opcode;
    req_addr = llc_pins_pkg::req_addr;
    req_id = llc_pins_pkg::req_id;
    req_wdata = llc_pins_pkg::req_wdata;
    req_mask = llc_pins_pkg::req_mask;
    rsp_ready = llc_pins_pkg::rsp_ready;
    presetn = llc_pins_pkg::presetn;
    apb_psel = llc_pins_pkg::apb_psel;
    apb_penable = llc_pins_pkg::apb_penable;
    apb_pwrite = llc_pins_pkg::apb_pwrite;
    apb_paddr = llc_pins_pkg::apb_paddr;
    apb_pwdata = llc_pins_pkg::apb_pwdata;
    trst_n = llc_pins_pkg::trst_n;
    jtag_tms = llc_pins_pkg::jtag_tms;
    jtag_tdi = llc_pins_pkg::jtag_tdi;
    scan_mode = llc_pins_pkg::scan_mode;
    scan_en = llc_pins_pkg::scan_en;
    scan_in = llc_pins_pkg::scan_in;
  end

  llc_slice dut (
    .clk(llc_pins_pkg::clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(llc_pins_pkg::req_ready),
    .req_opcode(req_opcode),
    .req_addr(req_addr),
    .req_id(req_id),
    .req_wdata(req_wdata),
    .req_mask(req_mask),
    .rsp_valid(llc_pins_pkg::rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_opcode(llc_pins_pkg::rsp_opcode),
    .rsp_id(llc_pins_pkg::rsp_id),
    .rsp_addr(llc_pins_pkg::rsp_addr),
    .rsp_data(llc_pins_pkg::rsp_data),
    .pclk(llc_pins_pkg::pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(llc_pins_pkg::apb_prdata),
    .apb_pready(llc_pins_pkg::apb_pready),
    .apb_pslverr(llc_pins_pkg::apb_pslverr),
    .tck(llc_pins_pkg::tck),
    .trst_n(trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(llc_pins_pkg::jtag_tdo),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(llc_pins_pkg::scan_out)
  );

  // CLOCKS
  real clk_period;
  real clk_high;
  real clk_low;

  initial begin
    clk_period = 0.943;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.943;
    clk_high = $rtoi(clk_period * 500.0) / 1000.0;
    clk_low = clk_period - clk_high;
  end

  initial begin
    llc_pins_pkg::clk = 1'b0;
    #0.217;
    forever begin
      #(clk_low) llc_pins_pkg::clk = 1'b1;
      #(clk_high) llc_pins_pkg::clk = 1'b0;
    end
  end

  initial begin
    llc_pins_pkg::pclk = 1'b0;
    #3.1;
    forever #(llc_pins_pkg::pclk_half_ns) llc_pins_pkg::pclk = ~llc_pins_pkg::pclk;
  end

  initial begin
    llc_pins_pkg::tck = 1'b0;
    #7.9;
    forever #20.0 llc_pins_pkg::tck = ~llc_pins_pkg::tck;
  end

  initial begin
    llc_bench bench;
    bench = new();
    bench.run();
  end

endmodule
