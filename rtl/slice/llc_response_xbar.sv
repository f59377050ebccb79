// Response crossbar: registered round-robin grant, the last merge step and the three-entry output skid.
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

  output logic                  final_taken,    // a final response left the port in the cycle before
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

  logic                          out_valid;
  logic [1:0]                    spare_count;
  logic                          spare_held;
  logic                          spare_read;     // spare entry that moves out next
  logic                          spare_write;    // spare entry that takes the next response
  logic                          incoming;
  logic                          out_enable;
  logic [1:0]                    spare_load;
  logic                          out_clk;
  logic [RESPONSE_BITS-1:0]      merged;
  logic [RESPONSE_BITS-1:0]      out_entry;
  logic [1:0][RESPONSE_BITS-1:0] spare_entry;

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

  // The pick and the skid room come from registers alone, so rsp_ready never reaches the grant.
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
  // The out entry drives the port and two spare entries queue behind it. A grant lands one edge
  // after it is given, and the room test does not know whether the port takes a response in
  // between, so it assumes that none leaves. Three entries then still take one response a cycle.
  logic       available;
  logic       port_took;
  logic       ready_q;
  logic       shown_q;
  logic       final_shown_q;
  logic       valid_on_take;
  logic       valid_on_hold;
  logic [1:0] count_on_take;
  logic [1:0] count_on_hold;
  logic       read_on_take;
  logic [1:0] count_on_take_q;
  logic [1:0] count_on_hold_q;
  logic       read_on_take_q;
  logic       read_on_hold_q;

  assign incoming = |grant;
  assign rsp_valid = out_valid & port_enable;
  assign available = spare_held | incoming;
  assign skid_room = (spare_count == 2'd0) | ((spare_count == 2'd1) & !incoming);

  // PORT
  // rsp_ready arrives late from the south edge, so it reaches only flops clocked at the leaves:
  // its own register, the out entry's valid bit and the selects on the out entry's data inputs.
  // The spare state is registered for both outcomes and the registered handshake picks one after
  // the edge. The reset sits in both arms, so that rsp_ready stays the last select.
  assign valid_on_take = reset_n & (available | (out_valid & !port_enable));
  assign valid_on_hold = reset_n & (out_valid | incoming);

  always_ff @(posedge clk) begin
    ready_q <= rsp_ready;
    out_valid <= rsp_ready ? valid_on_take : valid_on_hold;
  end

  // SPARE STATE
  // A spare entry loads whenever the out entry is full, and counts only when the port keeps it.
  assign port_took = ready_q & shown_q;
  assign final_taken = ready_q & final_shown_q;
  assign spare_count = port_took ? count_on_take_q : count_on_hold_q;
  assign spare_read = port_took ? read_on_take_q : read_on_hold_q;
  assign spare_held = spare_count != 2'd0;
  assign spare_write = spare_read ^ spare_count[0];

  assign count_on_take = spare_count - 2'(spare_held & !incoming);
  assign count_on_hold = spare_count + 2'(out_valid & incoming);
  assign read_on_take = spare_read ^ spare_held;

  assign spare_load[0] = incoming & out_valid & (spare_write == 1'b0);
  assign spare_load[1] = incoming & out_valid & (spare_write == 1'b1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shown_q <= 1'b0;
      final_shown_q <= 1'b0;
      count_on_take_q <= 2'd0;
      count_on_hold_q <= 2'd0;
      read_on_take_q <= 1'b0;
      read_on_hold_q <= 1'b0;
    end else begin
      shown_q <= rsp_valid;
      final_shown_q <= rsp_valid & (rsp_opcode != RSP_WRITEBACK);
      count_on_take_q <= count_on_take;
      count_on_hold_q <= count_on_hold;
      read_on_take_q <= read_on_take;
      read_on_hold_q <= spare_read;
    end
  end

  // ENTRIES
  // The out entry's gate opens from registers alone, and a select on its data inputs keeps a
  // response that the port does not take. rsp_ready and the out entry's valid bit form that
  // select in one gate, and it is the last one before the entry. With rsp_ready high the entry
  // loads the next response, or an empty one, also while the port is closed. The port closes
  // only for a clk reset, which drops the response that such a load overwrites.
  // The spares' gates hang below the out entry's, so that a spare is never clocked before the
  // out entry that it feeds: with both gates on the tree the spares came first, and the hold
  // buffers on the entry's data inputs sat on the rsp_ready paths too (int6).
  logic                     out_take;
  logic [RESPONSE_BITS-1:0] out_next;

  assign out_enable = out_valid | incoming;
  assign out_take = rsp_ready | !out_valid;
  assign out_next = spare_held ? spare_entry[spare_read] : merged;

  llc_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_enable),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_entry <= out_take ? out_next : out_entry;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_spare
    logic                     spare_clk;
    logic [RESPONSE_BITS-1:0] entry;

    llc_clock_gate u_spare_gate (
      .clk      (out_clk),
      .enable   (spare_load[slot]),
      .scan_en  (scan_en),
      .gated_clk(spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      entry <= merged;
    end

    assign spare_entry[slot] = entry;
  end

  assign {rsp_opcode, rsp_id, rsp_addr, rsp_data} = out_entry;

  assign empty = !out_valid & !spare_held & !incoming;

  // ASSERTIONS
  a_skid_overflow: assert property (@(posedge clk) disable iff (!reset_n)
    incoming |-> spare_count != 2'd2);
  a_spare_count_range: assert property (@(posedge clk) disable iff (!reset_n)
    spare_count != 2'd3);
  a_spare_behind_out: assert property (@(posedge clk) disable iff (!reset_n)
    spare_held |-> out_valid);
  a_out_kept: assert property (@(posedge clk) disable iff (!reset_n)
    (out_valid && !rsp_ready) |=> out_valid && $stable(out_entry));
  a_out_loaded: assert property (@(posedge clk) disable iff (!reset_n)
    (out_valid && rsp_ready && available) |=> out_valid && out_entry == $past(spare_held ? spare_entry[spare_read] : merged));
  a_out_filled: assert property (@(posedge clk) disable iff (!reset_n)
    (!out_valid && incoming) |=> out_valid && out_entry == $past(merged));
  a_grant_onehot: assert property (@(posedge clk) disable iff (!reset_n)
    $onehot0(grant));
  a_pop_once: assert property (@(posedge clk) disable iff (!reset_n)
    (grant != '0) |=> (grant & $past(grant)) == '0);
  a_pop_valid: assert property (@(posedge clk) disable iff (!reset_n)
    (grant & ~{error_valid, bank_rsp_valid}) == '0);

endmodule
