// Input registers of the ten macros, the only logic before the collars.
module llc_macro_inputs
  import llc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 init_write,
  input  logic [5:0]           init_row,
  input  logic                 issue,
  input  logic [5:0]           issue_set,
  input  logic                 rank_write,
  input  logic [5:0]           rank_set,
  input  logic [223:0]         rank_row,
  input  logic                 row_write,
  input  logic [5:0]           row_set,
  input  logic [223:0]         tag_row,
  input  logic [127:0]         map_row,
  input  logic                 lookup_read,
  input  logic [5:0]           lookup_set,
  input  logic [7:0]           lookup_enable,
  input  logic [15:0]          lookup_row,
  input  logic                 stall_read,
  input  logic [5:0]           stall_set,
  input  logic [7:0]           stall_enable,
  input  logic [15:0]          stall_row,
  input  logic                 data_write,
  input  logic [5:0]           write_set,
  input  logic [7:0]           write_enable,
  input  logic [15:0]          write_row,
  input  logic [LINE_BITS-1:0] write_data,
  output logic                 tag_ce,
  output logic                 tag_we,
  output logic [5:0]           tag_addr,
  output logic [255:0]         tag_wdata,
  output logic                 map_ce,
  output logic                 map_we,
  output logic [5:0]           map_addr,
  output logic [255:0]         map_wdata,
  output logic [7:0]           data_ce,
  output logic                 data_we,
  output logic [7:0][7:0]      data_addr,
  output logic [LINE_BITS-1:0] data_wdata
);

  // INITIAL ROWS
  // Way w starts INVALID at rank 7 - w with tag 0, and the map row has no
  // lines and every segment free.
  logic [223:0] init_tag_row;
  logic [127:0] init_map_row;

  for (genvar w = 0; w < 8; w++) begin : g_init
    assign init_tag_row[28*w +: 28] = {23'd0, STATE_INVALID, 3'(7 - w)};
  end

  assign init_map_row = {32'hFFFF_FFFF, 96'd0};

  // TAG MACRO
  logic [223:0] tag_row_reg;
  logic         tag_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_ce <= 1'b0;
      tag_we <= 1'b0;
    end else begin
      tag_ce <= init_write || issue || rank_write || row_write;
      tag_we <= init_write || rank_write || row_write;
    end
  end

  always_ff @(posedge clk) begin
    if (init_write) begin
      tag_addr <= init_row;
    end else if (issue) begin
      tag_addr <= issue_set;
    end else if (rank_write) begin
      tag_addr <= rank_set;
    end else if (row_write) begin
      tag_addr <= row_set;
    end
  end

  llc_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (init_write || rank_write || row_write || reset),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (init_write) begin
      tag_row_reg <= init_tag_row;
    end else if (rank_write) begin
      tag_row_reg <= rank_row;
    end else begin
      tag_row_reg <= tag_row;
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_tag_wdata
    assign tag_wdata[32*w +: 32] = {tag_row_reg[28*w +: 28], 4'b0};
  end

  // MAP MACRO
  logic [127:0] map_row_reg;
  logic         map_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      map_ce <= 1'b0;
      map_we <= 1'b0;
    end else begin
      map_ce <= init_write || issue || row_write;
      map_we <= init_write || row_write;
    end
  end

  always_ff @(posedge clk) begin
    if (init_write) begin
      map_addr <= init_row;
    end else if (issue) begin
      map_addr <= issue_set;
    end else if (row_write) begin
      map_addr <= row_set;
    end
  end

  llc_clock_gate u_map_gate (
    .clk       (clk),
    .enable    (init_write || row_write || reset),
    .scan_en   (scan_en),
    .gated_clk (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (init_write) begin
      map_row_reg <= init_map_row;
    end else begin
      map_row_reg <= map_row;
    end
  end

  assign map_wdata = {128'd0, map_row_reg};

  // DATA MACROS
  logic [5:0]  data_set;
  logic [15:0] data_row;
  logic        data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_ce <= '0;
      data_we <= 1'b0;
    end else begin
      data_ce <= ({8{lookup_read}} & lookup_enable) | ({8{stall_read}} & stall_enable) | ({8{data_write}} & write_enable);
      data_we <= data_write;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_read) begin
      data_set <= lookup_set;
      data_row <= lookup_row;
    end else if (stall_read) begin
      data_set <= stall_set;
      data_row <= stall_row;
    end else if (data_write) begin
      data_set <= write_set;
      data_row <= write_row;
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_data_addr
    assign data_addr[m] = {data_set, data_row[2*m +: 2]};
  end

  llc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_write || reset),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_wdata <= write_data;
  end

endmodule
