// Bank input queue: one context for each request credit, held until the final response.
module llc_request_queue
  import llc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      req_valid,
  input  logic [1:0]                req_opcode,
  input  logic [TAG_BITS-1:0]       req_tag,
  input  logic [SET_BITS-1:0]       req_set,
  input  logic [ID_BITS-1:0]        req_id,
  input  logic [MASK_BITS-1:0]      req_mask,
  input  logic                      issue,
  input  logic                      b1_valid,
  input  logic                      b1_ptr,
  input  logic                      read_rows_done,
  input  logic                      read_rows_ptr,
  input  logic                      write_rows_done,
  input  logic                      write_rows_ptr,
  input  logic                      retire,
  input  logic                      retire_ptr,
  output logic [1:0]                ctx_valid,
  output logic [1:0][1:0]           ctx_opcode,
  output logic [1:0][TAG_BITS-1:0]  ctx_tag,
  output logic [1:0][SET_BITS-1:0]  ctx_set,
  output logic [1:0][ID_BITS-1:0]   ctx_id,
  output logic [1:0][MASK_BITS-1:0] ctx_mask,
  output logic                      head_ready,
  output logic                      head_ptr,
  output logic [1:0]                head_opcode,
  output logic [TAG_BITS-1:0]       lookup_tag
);

  logic [1:0] issued;
  logic [1:0] pending;   // issued, rows not yet written
  logic       older;     // entry that arrived first while both are held
  logic       arrive_ptr;
  logic [1:0] waiting;
  logic       other;
  logic       interlock;

  // ARRIVAL
  assign arrive_ptr = ctx_valid[0];

  // FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      ctx_valid <= '0;
      issued <= '0;
      pending <= '0;
      older <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (req_valid && arrive_ptr == c[0]) begin
          ctx_valid[c] <= 1'b1;
          issued[c] <= 1'b0;
        end else if (retire && retire_ptr == c[0]) begin
          ctx_valid[c] <= 1'b0;
        end

        if (issue && head_ptr == c[0]) begin
          issued[c] <= 1'b1;
          pending[c] <= 1'b1;
        end else if ((read_rows_done && read_rows_ptr == c[0]) || (write_rows_done && write_rows_ptr == c[0])) begin
          pending[c] <= 1'b0;
        end
      end

      if (req_valid) begin
        older <= !arrive_ptr;
      end
    end
  end

  // FIELDS
  for (genvar c = 0; c < 2; c++) begin : g_context
    logic gated_clk;

    llc_clock_gate u_gate (
      .clk       (clk),
      .enable    ((req_valid && arrive_ptr == c[0]) || reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [1:0]           opcode;
    logic [TAG_BITS-1:0]  tag;
    logic [SET_BITS-1:0]  set;
    logic [ID_BITS-1:0]   id;
    logic [MASK_BITS-1:0] mask;

    always_ff @(posedge gated_clk) begin
      opcode <= req_opcode;
      tag <= req_tag;
      set <= req_set;
      id <= req_id;
      mask <= req_mask;
    end

    assign ctx_opcode[c] = opcode;
    assign ctx_tag[c] = tag;
    assign ctx_set[c] = set;
    assign ctx_id[c] = id;
    assign ctx_mask[c] = mask;
  end

  // B2 compares against a register of its own, because the tag macro's
  // output leaves no time for a context select in that cycle.
  always_ff @(posedge clk) begin
    if (b1_valid) begin
      lookup_tag <= ctx_tag[b1_ptr];
    end
  end

  // ISSUE ORDER
  // Requests issue in arrival order, and a request waits while the other one
  // holds the same set between its row read and its row write.
  assign waiting = ctx_valid & ~issued;
  assign head_ptr = (waiting[0] && waiting[1]) ? older : waiting[1];
  assign other = !head_ptr;
  assign interlock = pending[other] && (ctx_set[other] == ctx_set[head_ptr]);
  assign head_ready = waiting[head_ptr] && !interlock;
  assign head_opcode = ctx_opcode[head_ptr];

  // ASSERTIONS
  // No request reads the rows of a set that another one is about to write.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!issue || !(pending[other] && (ctx_set[other] == ctx_set[head_ptr])));
      assert (!req_valid || !(&ctx_valid));
    end
  end

endmodule
