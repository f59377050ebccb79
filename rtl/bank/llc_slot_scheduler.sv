// Issue into B1 when the request's B1, B3 and W slots are free, and the B1 and B2 stages.
module llc_slot_scheduler
  import llc_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       enable,
  input  logic       head_ready,
  input  logic       head_ptr,
  input  logic [1:0] head_opcode,
  input  logic       b3_valid,
  input  logic       b3_request,
  input  logic [1:0] b3_opcode,
  input  logic       c1_valid,
  input  logic       a_valid,
  output logic       issue,
  output logic       b1_valid,
  output logic       b1_ptr,
  output logic       b2_valid,
  output logic       b2_ptr,
  output logic [1:0] b2_opcode
);

  // SLOT CONFLICTS
  // Offsets are cycles after issue: B1 at 1, B3 at 3, a read's response at 6,
  // a write's response at 9 and its row write at 10.
  logic head_read;
  logic head_data;
  logic b1_data;
  logic b2_data;
  logic b3_data;
  logic b3_write;
  logic rank_write_next;
  logic slot_free;
  logic [1:0] b1_opcode;

  assign head_read = head_opcode == OP_READ[1:0];
  assign head_data = (head_opcode == OP_WRITE[1:0]) || (head_opcode == OP_FILL[1:0]);
  assign b1_data = b1_valid && ((b1_opcode == OP_WRITE[1:0]) || (b1_opcode == OP_FILL[1:0]));
  assign b2_data = b2_valid && ((b2_opcode == OP_WRITE[1:0]) || (b2_opcode == OP_FILL[1:0]));
  assign b3_data = b3_valid && b3_request && ((b3_opcode == OP_WRITE[1:0]) || (b3_opcode == OP_FILL[1:0]));
  assign b3_write = b3_valid && b3_request && (b3_opcode != OP_READ[1:0]);
  assign rank_write_next = b2_valid && (b2_opcode == OP_READ[1:0]);

  // A request in A writes its rows next cycle, or holds the stall path. One in
  // C1 writes the data macros in the new request's B3 cycle. A write in B3
  // answers in the cycle a new read would. The holding register is taken by a
  // write's B2 and freed by its merge in B5b.
  assign slot_free = !rank_write_next
                  && !a_valid
                  && !c1_valid
                  && !(head_read && b3_write)
                  && !(head_data && (b1_data || b2_data || b3_data));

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
