// Bank input queue: one context for each request credit, held until the final response.
module llc_request_queue
  import llc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,
  input  logic                                      req_valid,
  input  logic [1:0]                                req_opcode,
  input  logic [TAG_BITS-1:0]                       req_tag,
  input  logic [SET_BITS-1:0]                       req_set,
  input  logic [ID_BITS-1:0]                        req_id,
  input  logic                                      req_mask_full,
  input  logic                                      issue,
  input  logic                                      b1_valid,
  input  logic [CONTEXT_BITS-1:0]                   b1_ptr,
  input  logic                                      read_rows_done,
  input  logic [CONTEXT_BITS-1:0]                   read_rows_ptr,
  input  logic                                      write_rows_done,
  input  logic [CONTEXT_BITS-1:0]                   write_rows_ptr,
  input  logic                                      drop,
  input  logic [CONTEXT_BITS-1:0]                   drop_ptr,
  input  logic                                      retire,
  input  logic [CONTEXT_BITS-1:0]                   retire_ptr,
  output logic [REQUEST_CREDITS-1:0]                ctx_valid,
  output logic [CONTEXT_SLOTS-1:0]  [1:0]           ctx_opcode,
  output logic [CONTEXT_SLOTS-1:0]  [TAG_BITS-1:0]  ctx_tag,
  output logic [CONTEXT_SLOTS-1:0]  [SET_BITS-1:0]  ctx_set,
  output logic [CONTEXT_SLOTS-1:0]  [ID_BITS-1:0]   ctx_id,
  output logic [CONTEXT_SLOTS-1:0]                  ctx_mask_full,
  output logic                                      head_ready,
  output logic [CONTEXT_BITS-1:0]                   head_ptr,
  output logic [1:0]                                head_opcode,
  output logic [TAG_BITS-1:0]                       lookup_tag
);

  localparam int CONTEXTS = REQUEST_CREDITS;

  logic [CONTEXTS-1:0]               issued;
  logic [CONTEXTS-1:0]               pending;   // issued, rows not yet written
  logic [CONTEXTS-1:0][CONTEXTS-1:0] arrived_before;    // [i][j]: i arrived before j
  logic [CONTEXTS-1:0]               arrive;
  logic [CONTEXTS-1:0]               waiting;
  logic [CONTEXTS-1:0]               head;
  logic [CONTEXTS-1:0]               same_set;
  logic [SET_BITS-1:0]               head_set;
  logic                              interlock;

  // ARRIVAL
  // A new request takes the lowest free context.
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      arrive[c] = req_valid && !ctx_valid[c] && !taken;
      taken = taken || !ctx_valid[c];
    end
  end

  // FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      ctx_valid <= '0;
      issued <= '0;
      pending <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (arrive[c]) begin
          ctx_valid[c] <= 1'b1;
          issued[c] <= 1'b0;
        end else if (retire && retire_ptr == CONTEXT_BITS'(c)) begin
          ctx_valid[c] <= 1'b0;
        end

        if (issue && head_ptr == CONTEXT_BITS'(c)) begin
          issued[c] <= 1'b1;
          pending[c] <= 1'b1;
        end else if (drop && drop_ptr == CONTEXT_BITS'(c)) begin
          issued[c] <= 1'b0;
          pending[c] <= 1'b0;
        end else if ((read_rows_done && read_rows_ptr == CONTEXT_BITS'(c)) || (write_rows_done && write_rows_ptr == CONTEXT_BITS'(c))) begin
          pending[c] <= 1'b0;
        end
      end
    end
  end

  // ARRIVAL ORDER
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (arrive[c]) begin
        for (int other = 0; other < CONTEXTS; other++) begin
          arrived_before[c][other] <= 1'b0;
          arrived_before[other][c] <= other != c;
        end
      end
    end
  end

  // FIELDS
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic gated_clk;

    llc_clock_gate u_gate (
      .clk       (clk),
      .enable    (arrive[c] || reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [1:0]          opcode;
    logic [TAG_BITS-1:0] tag;
    logic [SET_BITS-1:0] set;
    logic [ID_BITS-1:0]  id;
    logic                mask_full;

    always_ff @(posedge gated_clk) begin
      opcode <= req_opcode;
      tag <= req_tag;
      set <= req_set;
      id <= req_id;
      mask_full <= req_mask_full;
    end

    assign ctx_opcode[c] = opcode;
    assign ctx_tag[c] = tag;
    assign ctx_set[c] = set;
    assign ctx_id[c] = id;
    assign ctx_mask_full[c] = mask_full;
  end

  for (genvar c = CONTEXTS; c < CONTEXT_SLOTS; c++) begin : g_no_context
    assign ctx_opcode[c] = '0;
    assign ctx_tag[c] = '0;
    assign ctx_set[c] = '0;
    assign ctx_id[c] = '0;
    assign ctx_mask_full[c] = 1'b0;
  end

  // B2 compares against a register of its own, because the tag macro's
  // output leaves no time for a context select in that cycle.
  always_ff @(posedge clk) begin
    if (b1_valid) begin
      lookup_tag <= ctx_tag[b1_ptr];
    end
  end

  // ISSUE ORDER
  // The head is the oldest context that has not issued. It waits while another
  // request holds the same set between its row read and its row write.
  assign waiting = ctx_valid & ~issued;

  always_comb begin
    head_ptr = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      logic older_waiting;
      older_waiting = 1'b0;
      for (int other = 0; other < CONTEXTS; other++) begin
        if (other != c) begin
          older_waiting = older_waiting || (waiting[other] && arrived_before[other][c]);
        end
      end
      head[c] = waiting[c] && !older_waiting;
      if (head[c]) begin
        head_ptr = CONTEXT_BITS'(c);
      end
    end
  end

  assign head_set = ctx_set[head_ptr];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_interlock
    assign same_set[c] = pending[c] && (ctx_set[c] == head_set);
  end

  assign interlock = |same_set;
  assign head_ready = (|head) && !interlock;
  assign head_opcode = ctx_opcode[head_ptr];

  // ASSERTIONS
  // One head at most, no request reads the rows of a set that another one is
  // about to write, and a request always finds a free context.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ($onehot0(head));
      assert (!issue || !interlock);
      assert (!req_valid || !(&ctx_valid));
      assert (!drop || (ctx_valid[drop_ptr] && issued[drop_ptr]));
    end
  end

endmodule
