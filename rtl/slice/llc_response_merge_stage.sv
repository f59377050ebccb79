// One column of the response merge: the column's two banks ORed onto the passing partial bus.
module llc_response_merge_stage
  import llc_pkg::*;
#(
  localparam int FIELD_BITS = 3 + ID_BITS + TAG_BITS + SET_BITS,
  localparam int MERGE_BITS = FIELD_BITS + LINE_BITS
)
(
  // GRANT
  // Index 0 is the north bank of the column, index 1 the south bank.
  input  logic [1:0]                 grant,          // registered, pops the bank's head
  output logic [1:0]                 final_popped,   // popped a response other than WRITEBACK

  // BANK RESPONSES
  input  logic [1:0][2:0]            bank_rsp_opcode,
  input  logic [1:0][ID_BITS-1:0]    bank_rsp_id,
  input  logic [1:0][TAG_BITS-1:0]   bank_rsp_tag,
  input  logic [1:0][SET_BITS-1:0]   bank_rsp_set,
  input  logic [1:0][LINE_BITS-1:0]  bank_rsp_data,

  // PARTIAL BUS
  input  logic [MERGE_BITS-1:0]      partial_in,
  output logic [MERGE_BITS-1:0]      partial_out
);

  // MERGE
  // The grant fans out to the 552 selects here, beside the banks, and ACK and MISS leave their
  // data off the bus.
  logic [1:0][MERGE_BITS-1:0] selected;

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic                  line_grant;
    logic [FIELD_BITS-1:0] fields;

    assign line_grant = grant[side] & ((bank_rsp_opcode[side] == RSP_DATA) | (bank_rsp_opcode[side] == RSP_WRITEBACK));
    assign final_popped[side] = grant[side] & (bank_rsp_opcode[side] != RSP_WRITEBACK);

    assign fields = {bank_rsp_opcode[side], bank_rsp_id[side], bank_rsp_tag[side], bank_rsp_set[side]};
    assign selected[side] = {{FIELD_BITS{grant[side]}} & fields, {LINE_BITS{line_grant}} & bank_rsp_data[side]};
  end

  assign partial_out = partial_in | selected[0] | selected[1];

endmodule
