// Response crossbar: registered round-robin grant, the last merge step and the two-entry output skid.
module llc_response_xbar
  import llc_pkg::*;
#(
  localparam int MERGE_BITS = 3 + ID_BITS + TAG_BITS + SET_BITS + LINE_BITS
)
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  port_enable,
  input  logic [7:0]            slice_id,

  // BANK RESPONSES
  // The merge stages beside the bank columns return the two merged halves of the spine.
  input  logic [BANKS-1:0]      bank_rsp_valid,
  output logic [BANKS-1:0]      bank_rsp_pop,
  input  logic [MERGE_BITS-1:0] west_partial,
  input  logic [MERGE_BITS-1:0] east_partial,

  // ERROR ENTRY
  input  logic                  error_valid,
  input  logic [ADDR_BITS-1:6]  error_addr,
  input  logic [ID_BITS-1:0]    error_id,
  output logic                  error_pop,

  // RESPONSE PORT
  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [2:0]            rsp_opcode,
  output logic [ID_BITS-1:0]    rsp_id,
  output logic [ADDR_BITS-1:6]  rsp_addr,
  output logic [LINE_BITS-1:0]  rsp_data,

  output logic                  empty
);

  localparam int SOURCES = BANKS + 1;
  localparam int ERROR_SOURCE = BANKS;
  localparam int RESPONSE_BITS = 3 + ID_BITS + (ADDR_BITS - 6) + LINE_BITS;

  logic [SOURCES-1:0] grant;          // registered, pops its source
  logic [SOURCES-1:0] grant_next;
  logic [SOURCES-1:0] candidates;
  logic [SOURCES-1:0] preferred;
  logic [SOURCES-1:0] pick_preferred;
  logic [SOURCES-1:0] pick_any;
  logic [SOURCES-1:0] pick;
  logic [SOURCES-1:1] above_last;     // sources after the last one granted
  logic [SOURCES-1:1] above_next;
  logic               skid_room;

  logic                     out_valid;
  logic                     spare_valid;
  logic                     incoming;
  logic                     pop;
  logic                     out_free;
  logic                     out_load;
  logic                     spare_load;
  logic                     out_clk;
  logic                     spare_clk;
  logic [RESPONSE_BITS-1:0] merged;
  logic [RESPONSE_BITS-1:0] out_entry;
  logic [RESPONSE_BITS-1:0] spare_entry;

  // GRANT
  // A granted source still shows the entry that its grant pops, so it sits out the next cycle.
  assign candidates = {error_valid, bank_rsp_valid} & ~grant;
  assign preferred = candidates & {above_last, 1'b0};

  always_comb begin
    logic seen_preferred;
    logic seen_any;
    seen_preferred = 1'b0;
    seen_any = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      pick_preferred[source] = preferred[source] & !seen_preferred;
      pick_any[source] = candidates[source] & !seen_any;
      seen_preferred = seen_preferred | preferred[source];
      seen_any = seen_any | candidates[source];
    end
  end

  // The pick comes from registers alone. rsp_ready joins only at the end, through skid_room.
  assign pick = (|preferred) ? pick_preferred : pick_any;
  assign grant_next = skid_room ? pick : '0;

  always_comb begin
    logic below;
    below = pick[0];
    for (int source = 1; source < SOURCES; source++) begin
      above_next[source] = below;
      below = below | pick[source];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant <= '0;
      above_last <= '0;
    end else begin
      grant <= grant_next;
      if (skid_room && (|candidates)) begin
        above_last <= above_next;
      end
    end
  end

  assign bank_rsp_pop = grant[BANKS-1:0];
  assign error_pop = grant[ERROR_SOURCE];

  // MERGE
  // The two halves meet here, beside the narrow response pins in the middle of the south edge.
  logic [MERGE_BITS-1:0] error_fields;
  logic [2:0]            merged_opcode;
  logic [ID_BITS-1:0]    merged_id;
  logic [TAG_BITS-1:0]   merged_tag;
  logic [SET_BITS-1:0]   merged_set;
  logic [LINE_BITS-1:0]  merged_data;
  logic [2:0]            merged_bank;
  logic [7:0]            rebuilt_middle;
  logic [2:0]            rebuilt_low;
  logic [7:0]            merged_middle;
  logic [2:0]            merged_low;

  assign error_fields = {RSP_ERROR, error_id, error_addr[45:23], error_addr[14:9], LINE_BITS'(0)};
  assign {merged_opcode, merged_id, merged_tag, merged_set, merged_data} =
      west_partial | east_partial | ({MERGE_BITS{grant[ERROR_SOURCE]}} & error_fields);

  always_comb begin
    merged_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      merged_bank = merged_bank | ({3{grant[bank]}} & 3'(bank));
    end
  end

  // ADDRESS REBUILD
  assign rebuilt_middle = slice_id ^ merged_tag[7:0] ^ merged_tag[15:8] ^ {1'b0, merged_tag[22:16]};
  assign rebuilt_low = merged_bank ^ merged_set[2:0] ^ merged_set[5:3];
  assign merged_middle = grant[ERROR_SOURCE] ? error_addr[22:15] : rebuilt_middle;
  assign merged_low = grant[ERROR_SOURCE] ? error_addr[8:6] : rebuilt_low;

  assign merged = {merged_opcode, merged_id, merged_tag, merged_middle, merged_set, merged_low, merged_data};

  // SKID
  // The out entry drives the port. The spare takes the response in flight while the port stalls.
  assign incoming = |grant;
  assign rsp_valid = out_valid & port_enable;
  assign pop = rsp_valid & rsp_ready;
  assign out_free = !out_valid | pop;
  assign out_load = out_free & (spare_valid | incoming);
  assign spare_load = incoming & (spare_valid | !out_free);

  // A grant now lands in the skid one edge after the response in flight.
  assign skid_room = !out_valid | pop | (!spare_valid & !incoming);

  llc_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_load),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  llc_clock_gate u_spare_gate (
    .clk      (clk),
    .enable   (spare_load),
    .scan_en  (scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_entry <= spare_valid ? spare_entry : merged;
  end

  always_ff @(posedge spare_clk) begin
    spare_entry <= merged;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= spare_valid | incoming;
      spare_valid <= spare_valid & incoming;
    end else begin
      spare_valid <= spare_valid | incoming;
    end
  end

  assign {rsp_opcode, rsp_id, rsp_addr, rsp_data} = out_entry;

  assign empty = !out_valid & !spare_valid & !incoming;

  // ASSERTIONS
  a_skid_overflow: assert property (@(posedge clk) disable iff (!reset_n)
    incoming && !out_free |-> !spare_valid);
  a_grant_onehot: assert property (@(posedge clk) disable iff (!reset_n)
    $onehot0(grant));
  a_pop_once: assert property (@(posedge clk) disable iff (!reset_n)
    (grant != '0) |=> (grant & $past(grant)) == '0);
  a_pop_valid: assert property (@(posedge clk) disable iff (!reset_n)
    (grant & ~{error_valid, bank_rsp_valid}) == '0);

endmodule
