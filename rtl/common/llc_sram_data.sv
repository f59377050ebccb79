// Data SRAM of 256 x 64 bits with its BIST collar.
module llc_sram_data (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        mbist_mode,
  input  logic        mbist_ce,
  input  logic        mbist_we,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_data,
  input  logic        mbist_check,
  input  logic        mbist_clear,
  output logic        mbist_fail
);

  // COLLAR MUX
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  assign ram_ce = mbist_mode ? mbist_ce : ce;
  assign ram_we = mbist_mode ? mbist_we : we;
  assign ram_addr = mbist_mode ? mbist_addr : addr;
  assign ram_wdata = mbist_mode ? {64{mbist_data}} : wdata;

  // SHIFT GATE
  // The enables are forced off after the collar mux while scan_en is 1, because the collar and
  // input registers hold shifting scan data then. The address path into the macro keeps its one mux.
  logic macro_ce;
  logic macro_we;

  assign macro_ce = ram_ce & !scan_en;
  assign macro_we = ram_we & !scan_en;

  // MACRO
  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

  // READ CHECK
  logic check_pending;
  logic expected;

  always_ff @(posedge clk) begin
    check_pending <= mbist_check;
    expected <= mbist_data;
  end

  always_ff @(posedge clk) begin
    if (mbist_clear) begin
      mbist_fail <= 1'b0;
    end else if (check_pending && (rdata != {64{expected}})) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
