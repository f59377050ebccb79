// The ten SRAM wrappers of a bank, as the MBIST unit bench places them.
module llc_unit_bank (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [511:0] data_rdata,
  output logic [255:0] tag_rdata,
  output logic [255:0] map_rdata,
  input  logic         mbist_mode,
  input  logic         mbist_ce,
  input  logic         mbist_we,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_data,
  input  logic         mbist_check,
  input  logic         mbist_clear,
  output logic [9:0]   mbist_fail
);

  // BIST INPUT REGISTERS
  logic       bist_mode;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_check;
  logic       bist_clear;

  always_ff @(posedge clk) begin
    bist_mode <= mbist_mode;
    bist_ce <= mbist_ce;
    bist_we <= mbist_we;
    bist_addr <= mbist_addr;
    bist_data <= mbist_data;
    bist_check <= mbist_check;
    bist_clear <= mbist_clear;
  end

  // DATA MACROS
  // Each data macro stores the write data rotated by its index, so the
  // functional checks see which macro answered.
  llc_sram_data u_data_0 (
    .clk         (clk),
    .scan_en     (1'b0),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .rdata       (data_rdata[63:0]),
    .mbist_mode  (bist_mode),
    .mbist_ce    (bist_ce),
    .mbist_we    (bist_we),
    .mbist_addr  (bist_addr),
    .mbist_data  (bist_data),
    .mbist_check (bist_check),
    .mbist_clear (bist_clear),
    .mbist_fail  (mbist_fail[0])
  );

  llc_sram_data u_data_1 (
    .clk         (clk),
    .scan_en     (1'b0),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       ({wdata[55:0], wdata[63:56]}),
    .rdata       (data_rdata[127:64]),
    .mbist_mode  (bist_mode),
    .mbist_ce    (bist_ce),
    .mbist_we    (bist_we),
    .mbist_addr  (bist_addr),
    .mbist_data  (bist_data),
    .mbist_check (bist_check),
    .mbist_clear (bist_clear),
    .mbist_fail  (mbist_fail[1])
  );

  llc_sram_data u_data_2 (
    .clk         (clk),
    .scan_en     (1'b0),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       ({wdata[47:0], wdata[63:48]}),
    .rdata       (data_rdata[191:128]),
    .mbist_mode  (bist_mode),
    .mbist_ce    (bist_ce),
    .mbist_we    (bist_we),
    .mbist_addr  (bist_addr),
    .mbist_data  (bist_data),
    .mbist_check (bist_check),
    .mbist_clear (bist_clear),
    .mbist_fail  (mbist_fail[2])
  );

  llc_sram_data u_data_3 (
    .clk         (clk),
    .scan_en     (1'b0),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       ({wdata[39:0], wdata[63:40]}),
    .rdata       (data_rdata[255:192]),
    .mbist_mode  (bist_mode),
    .mbist_ce    (bist_ce),
    .mbist_we    (bist_we),
    .mbist_addr  (bist_addr),
    .mbist_data  (bist_data),
    .mbist_check (bist_check),
    .mbist_clear (bist_clear),
    .mbist_fail  (mbist_fail[3])
  );

  llc_sram_data u_data_4 (
    .clk         (clk),
    .scan_en     (1'b0),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       ({wdata[31:0], wdata[63:32]}),
    .rdata       (data_rdata[319:256]),
    .mbist_mode  (bist_mode),
    .mbist_ce    (bist_ce),
    .mbist_we    (bist_we),
    .mbist_addr  (bist_addr),
    .mbist_data  (bist_data),
    .mbist_check (bist_check),
    .mbist_clear (bist_clear),
    .mbist_fail  (mbist_fail[4])
  );

  llc_sram_data u_data_5 (
    .clk         (clk),
    .scan_en     (1'b0),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       ({wdata[23:0], wdata[63:24]}),
    .rdata       (data_rdata[383:320]),
    .mbist_mode  (bist_mode),
    .mbist_ce    (bist_ce),
    .mbist_we    (bist_we),
    .mbist_addr  (bist_addr),
    .mbist_data  (bist_data),
    .mbist_check (bist_check),
    .mbist_clear (bist_clear),
    .mbist_fail  (mbist_fail[5])
  );

  llc_sram_data u_data_6 (
    .clk         (clk),
    .scan_en     (1'b0),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       ({wdata[15:0], wdata[63:16]}),
    .rdata       (data_rdata[447:384]),
    .mbist_mode  (bist_mode),
    .mbist_ce    (bist_ce),
    .mbist_we    (bist_we),
    .mbist_addr  (bist_addr),
    .mbist_data  (bist_data),
    .mbist_check (bist_check),
    .mbist_clear (bist_clear),
    .mbist_fail  (mbist_fail[6])
  );

  llc_sram_data u_data_7 (
    .clk         (clk),
    .scan_en     (1'b0),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       ({wdata[7:0], wdata[63:8]}),
    .rdata       (data_rdata[511:448]),
    .mbist_mode  (bist_mode),
    .mbist_ce    (bist_ce),
    .mbist_we    (bist_we),
    .mbist_addr  (bist_addr),
    .mbist_data  (bist_data),
    .mbist_check (bist_check),
    .mbist_clear (bist_clear),
    .mbist_fail  (mbist_fail[7])
  );

  // TAG AND MAP MACROS
  llc_sram_row u_tag (
    .clk         (clk),
    .scan_en     (1'b0),
    .ce          (ce),
    .we          (we),
    .addr        (addr[5:0]),
    .wdata       ({4{wdata}}),
    .rdata       (tag_rdata),
    .mbist_mode  (bist_mode),
    .mbist_ce    (bist_ce),
    .mbist_we    (bist_we),
    .mbist_addr  (bist_addr),
    .mbist_data  (bist_data),
    .mbist_check (bist_check),
    .mbist_clear (bist_clear),
    .mbist_fail  (mbist_fail[8])
  );

  llc_sram_row u_map (
    .clk         (clk),
    .scan_en     (1'b0),
    .ce          (ce),
    .we          (we),
    .addr        (addr[5:0]),
    .wdata       ({4{~wdata}}),
    .rdata       (map_rdata),
    .mbist_mode  (bist_mode),
    .mbist_ce    (bist_ce),
    .mbist_we    (bist_we),
    .mbist_addr  (bist_addr),
    .mbist_data  (bist_data),
    .mbist_check (bist_check),
    .mbist_clear (bist_clear),
    .mbist_fail  (mbist_fail[9])
  );

endmodule
