// Data read, rotate and decompress stages B3 to B5b.
module llc_read_pipeline
  import llc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 load,
  input  logic                 load_stall,
  input  logic                 load_move,
  input  logic [CONTEXT_BITS-1:0]      load_ptr,
  input  logic [1:0]           load_opcode,
  input  logic                 load_hit,
  input  logic [4:0]           load_start,
  input  logic [3:0]           load_length,
  input  logic [2:0]           load_encoding,
  input  logic [LINE_BITS-1:0] macro_rdata,
  output logic                 b3_valid,
  output logic                 b3_request,
  output logic [CONTEXT_BITS-1:0]      b3_ptr,
  output logic [1:0]           b3_opcode,
  output logic                 b3_hit,
  output logic [4:0]           b3_start,
  output logic [3:0]           b3_length,
  output logic                 b4_valid,
  output logic                 b5a_valid,
  output logic                 b5a_move,
  output logic                 b5a_data,
  output logic [LINE_BITS-1:0] b5a_line,
  output logic                 b5b_valid,
  output logic                 b5b_stall,
  output logic [CONTEXT_BITS-1:0]      b5b_ptr,
  output logic [1:0]           b5b_opcode,
  output logic                 b5b_hit,
  output logic [LINE_BITS-1:0] b5b_line
);

  // Items are requests (a read, or the old line of a write, fill or flush) or
  // stall-path reads (a victim for a writeback, or a line that compaction
  // moves). A move leaves after B4, when its line is written back.
  logic       b3_stall;
  logic       b3_move;
  logic [2:0] b3_encoding;
  logic       b4_stall;
  logic       b4_move;
  logic [CONTEXT_BITS-1:0] b4_ptr;
  logic [1:0] b4_opcode;
  logic       b4_hit;
  logic [4:0] b4_start;
  logic [2:0] b4_encoding;
  logic       b5a_stall;
  logic [CONTEXT_BITS-1:0] b5a_ptr;
  logic [1:0] b5a_opcode;
  logic       b5a_hit;
  logic [2:0] b5a_encoding;

  assign b3_request = !b3_stall;
  assign b5a_data = b5a_valid && !b5a_move && !b5a_stall
                 && ((b5a_opcode == OP_WRITE[1:0]) || (b5a_opcode == OP_FILL[1:0]));

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      b3_valid <= 1'b0;
      b4_valid <= 1'b0;
      b5a_valid <= 1'b0;
      b5a_move <= 1'b0;
      b5b_valid <= 1'b0;
    end else begin
      b3_valid <= load;
      b4_valid <= b3_valid;
      b5a_valid <= b4_valid;
      b5a_move <= b4_valid && b4_move;
      b5b_valid <= b5a_valid && !b5a_move;
    end
  end

  always_ff @(posedge clk) begin
    b3_stall <= load_stall;
    b3_move <= load_move;
    b3_ptr <= load_ptr;
    b3_opcode <= load_opcode;
    b3_hit <= load_hit;
    b3_start <= load_start;
    b3_length <= load_length;
    b3_encoding <= load_encoding;
    b4_stall <= b3_stall;
    b4_move <= b3_move;
    b4_ptr <= b3_ptr;
    b4_opcode <= b3_opcode;
    b4_hit <= b3_hit;
    b4_start <= b3_start;
    b4_encoding <= b3_encoding;
    b5a_stall <= b4_stall;
    b5a_ptr <= b4_ptr;
    b5a_opcode <= b4_opcode;
    b5a_hit <= b4_hit;
    b5a_encoding <= b4_encoding;
    b5b_stall <= b5a_stall;
    b5b_ptr <= b5a_ptr;
    b5b_opcode <= b5a_opcode;
    b5b_hit <= b5a_hit;
  end

  // B4 ROTATE
  logic [LINE_BITS-1:0] line_order;
  logic                 b5a_clk;

  llc_rotate_to_line u_rotate (
    .macro_data (macro_rdata),
    .start      (b4_start),
    .line_data  (line_order)
  );

  llc_clock_gate u_b5a_gate (
    .clk       (clk),
    .enable    (b4_valid || reset),
    .scan_en   (scan_en),
    .gated_clk (b5a_clk)
  );

  always_ff @(posedge b5a_clk) begin
    b5a_line <= line_order;
  end

  // B5A EXPAND
  logic [63:0]          base;
  logic [LINE_BITS-1:0] offsets;
  logic [63:0]          b5b_base;
  logic [LINE_BITS-1:0] b5b_offsets;
  logic                 b5b_clk;

  llc_decompress_expand u_expand (
    .encoding (b5a_encoding),
    .payload  (b5a_line),
    .base     (base),
    .offsets  (offsets)
  );

  llc_clock_gate u_b5b_gate (
    .clk       (clk),
    .enable    ((b5a_valid && !b5a_move) || reset),
    .scan_en   (scan_en),
    .gated_clk (b5b_clk)
  );

  always_ff @(posedge b5b_clk) begin
    b5b_base <= base;
    b5b_offsets <= offsets;
  end

  // B5B ADD
  llc_decompress_add u_add (
    .base    (b5b_base),
    .offsets (b5b_offsets),
    .line    (b5b_line)
  );

endmodule
