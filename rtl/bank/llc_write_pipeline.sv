// Merge, compress and allocation stages of writes, fills and flushes.
module llc_write_pipeline
  import llc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      compress_en,
  input  logic                      old_valid,
  input  logic [CONTEXT_BITS-1:0]   old_ptr,
  input  logic [1:0]                old_slot,
  input  logic [LINE_BITS-1:0]      old_line,
  input  logic [LINE_BITS-1:0]      holding,
  input  logic [MASK_BITS-1:0]      holding_mask,
  input  logic [CONTEXT_SLOTS-1:0][1:0]   ctx_opcode,
  input  logic                      a_release,
  output logic                      c1_valid,
  output logic                      c2_valid,
  output logic [CONTEXT_BITS-1:0]   c2_ptr,
  output logic [1:0]                c2_slot,
  output logic [3:0]                c2_length,
  output logic                      a_valid,
  output logic [CONTEXT_BITS-1:0]   a_ptr,
  output logic [1:0]                a_slot,
  output logic                      full,        // C1, C2 and A all hold a request
  output logic                      full_next,   // ... and will in the next cycle
  output logic                      a_enter,
  output logic [3:0]                a_length,
  output logic [2:0]                a_encoding,
  output logic [LINE_BITS-1:0]      a_payload
);

  logic [CONTEXT_BITS-1:0] c1_ptr;
  logic [1:0]              c1_slot;
  logic c2_move;
  logic c1_next;
  logic c2_next;
  logic a_next;

  // STAGE MOVES
  // Only a request held in A by the stall path stops this pipeline. A write,
  // fill or flush in B5b that finds C1 blocked is dropped before it gets here.
  assign a_enter = c2_valid && (!a_valid || a_release);
  assign c2_move = c1_valid && (!c2_valid || a_enter);
  assign c1_next = old_valid || (c1_valid && !c2_move);
  assign c2_next = c2_move || (c2_valid && !a_enter);
  assign a_next = a_enter || (a_valid && !a_release);
  assign full = c1_valid && c2_valid && a_valid;
  assign full_next = c1_next && c2_next && a_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      a_valid <= 1'b0;
    end else begin
      c1_valid <= c1_next;
      c2_valid <= c2_next;
      a_valid <= a_next;
    end
  end

  // B5b cannot wait, so C1 must be free for it.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!old_valid || !c1_valid || c2_move);
    end
  end

  always_ff @(posedge clk) begin
    if (old_valid) begin
      c1_ptr <= old_ptr;
      c1_slot <= old_slot;
    end
    if (c2_move) begin
      c2_ptr <= c1_ptr;
      c2_slot <= c1_slot;
    end
    if (a_enter) begin
      a_ptr <= c2_ptr;
      a_slot <= c2_slot;
    end
  end

  // MERGE UNDER THE MASK
  // The merge shares the B5b cycle with the decompressor's adders, which
  // saves a stage of latency on every write. A fill stores its data whole,
  // and so does a write that allocates, whose mask is full.
  logic [LINE_BITS-1:0] merged;
  logic                 fill;

  assign fill = ctx_opcode[old_ptr] == OP_FILL[1:0];

  for (genvar k = 0; k < MASK_BITS; k++) begin : g_byte
    assign merged[8*k +: 8] = (fill || holding_mask[k]) ? holding[8*k +: 8] : old_line[8*k +: 8];
  end

  // C1: ENCODING
  logic [LINE_BITS-1:0] c1_line;
  logic [2:0]           encoding;
  logic [3:0]           length;
  logic                 c1_clk;

  llc_clock_gate u_c1_gate (
    .clk       (clk),
    .enable    (old_valid || reset),
    .scan_en   (scan_en),
    .gated_clk (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    c1_line <= merged;
  end

  llc_compress_select u_select (
    .line        (c1_line),
    .compress_en (compress_en),
    .encoding    (encoding),
    .length      (length)
  );

  // C2: PACK
  logic [LINE_BITS-1:0] c2_line;
  logic [2:0]           c2_encoding;
  logic [LINE_BITS-1:0] payload;
  logic                 c2_clk;

  llc_clock_gate u_c2_gate (
    .clk       (clk),
    .enable    (c2_move || reset),
    .scan_en   (scan_en),
    .gated_clk (c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    c2_line <= c1_line;
    c2_encoding <= encoding;
    c2_length <= length;
  end

  llc_compress_pack u_pack (
    .line     (c2_line),
    .encoding (c2_encoding),
    .payload  (payload)
  );

  // A: PAYLOAD
  logic a_clk;

  llc_clock_gate u_a_gate (
    .clk       (clk),
    .enable    (a_enter || reset),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_payload <= payload;
    a_encoding <= c2_encoding;
    a_length <= c2_length;
  end

endmodule
