// Issue into B1 when the request's B1, B3 and W slots are free, and the B1 and B2 stages.
module llc_slot_scheduler
  import llc_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       enable,
  input  logic       head_ready,
  input  logic [CONTEXT_BITS-1:0] head_ptr,
  input  logic [1:0] head_opcode,
  input  logic       copy_room,    // a row copy slot is free for a new write, fill or flush
  input  logic       data_room,    // a data entry is free for a new read
  input  logic       dropping,
  input  logic       b3_valid,
  input  logic       b3_request,
  input  logic [1:0] b3_opcode,
  input  logic       c1_valid,
  input  logic       a_valid,
  output logic       issue,
  output logic       b1_valid,
  output logic [CONTEXT_BITS-1:0] b1_ptr,
  output logic [1:0] b1_opcode,
  output logic       b2_valid,
  output logic [CONTEXT_BITS-1:0] b2_ptr,
  output logic [1:0] b2_opcode
);

  // SLOT CONFLICTS
  // Offsets are cycles after issue: B1 at 1, B3 at 3, a read's response at 6,
  // a write's response at 9 and its row write at 10.
  logic head_read;
  logic b3_write;
  logic rank_write_next;
  logic slot_free;

  assign head_read = head_opcode == OP_READ[1:0];
  assign b3_write = b3_valid && b3_request && (b3_opcode != OP_READ[1:0]);
  assign rank_write_next = b2_valid && (b2_opcode == OP_READ[1:0]);

  // A request in A writes its rows next cycle, or holds the stall path. One in
  // C1 writes the data macros in the new request's B3 cycle. A write in B3
  // answers in the cycle a new read would. A read needs a data entry of the
  // response queue, and a write, fill or flush a row copy slot for its B2.
  // Writes, fills and flushes issue at least two cycles apart, which keeps
  // them clear of the C1 and A cycles of the ones before.
  assign slot_free = !rank_write_next
                  && !a_valid
                  && !c1_valid
                  && !dropping
                  && !(head_read && b3_write)
                  && !(!head_read && b1_valid && (b1_opcode != OP_READ[1:0]))
                  && (head_read ? data_room : copy_room);

  assign issue = enable && head_ready && slot_free;

  // B1 AND B2
  always_ff @(posedge clk) begin
    if (reset) begin
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
    end else begin
      b1_valid <= issue;
      b2_valid <= b1_valid;
    end
  end

  always_ff @(posedge clk) begin
    b1_ptr <= head_ptr;
    b1_opcode <= head_opcode;
    b2_ptr <= b1_ptr;
    b2_opcode <= b1_opcode;
  end

endmodule
