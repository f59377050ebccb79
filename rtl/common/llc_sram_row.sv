// Tag or segment-map SRAM of 64 x 256 bits with its BIST collar.
module llc_sram_row (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         mbist_mode,
  input  logic         mbist_ce,
  input  logic         mbist_we,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_data,
  input  logic         mbist_check,
  input  logic         mbist_clear,
  output logic         mbist_fail
);

  // COLLAR MUX
  // The March runs over 256 rows, and this macro takes part only in the
  // first 64 of them so that up and down order hold for it too.
  logic         row_active;
  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;

  assign row_active = mbist_addr[7:6] == 2'b00;
  assign ram_ce = mbist_mode ? (mbist_ce & row_active) : ce;
  assign ram_we = mbist_mode ? mbist_we : we;
  assign ram_addr = mbist_mode ? mbist_addr[5:0] : addr;
  assign ram_wdata = mbist_mode ? {256{mbist_data}} : wdata;

  // SHIFT GATE
  // The enables are forced off after the collar mux while scan_en is 1, because the collar and
  // input registers hold shifting scan data then. The address path into the macro keeps its one mux.
  logic macro_ce;
  logic macro_we;

  assign macro_ce = ram_ce & !scan_en;
  assign macro_we = ram_we & !scan_en;

  // MACRO
  fakeram7_64x256 u_ram (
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
    check_pending <= mbist_check & row_active;
    expected <= mbist_data;
  end

  always_ff @(posedge clk) begin
    if (mbist_clear) begin
      mbist_fail <= 1'b0;
    end else if (check_pending && (rdata != {256{expected}})) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
