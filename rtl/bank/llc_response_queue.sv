// Three-entry response queue; the head drives the bank outputs.
module llc_response_queue
  import llc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [2:0]           push_opcode,
  input  logic [ID_BITS-1:0]   push_id,
  input  logic [TAG_BITS-1:0]  push_tag,
  input  logic [SET_BITS-1:0]  push_set,
  input  logic [LINE_BITS-1:0] push_data,
  input  logic                 pop,
  output logic [RESPONSE_QUEUE_DEPTH:1] filled,
  output logic                 writeback_held,
  output logic                 rsp_valid,
  output logic [2:0]           rsp_opcode,
  output logic [ID_BITS-1:0]   rsp_id,
  output logic [TAG_BITS-1:0]  rsp_tag,
  output logic [SET_BITS-1:0]  rsp_set,
  output logic [LINE_BITS-1:0] rsp_data
);

  localparam int DEPTH = RESPONSE_QUEUE_DEPTH;
  localparam int FIELDS = 3 + ID_BITS + TAG_BITS + SET_BITS;

  // Entries shift towards the head, so the outputs come straight from entry 0.
  // The pop arrives late from the spine, so it meets registered occupancy
  // flags in one gate before it selects the data of all entries.
  logic [FIELDS-1:0]    entry_fields [DEPTH];
  logic [LINE_BITS-1:0] entry_data [DEPTH];
  logic [DEPTH+1:0]     occupied;   // bit n: at least n entries
  logic [DEPTH:0]       exactly;    // bit n: n entries
  logic [DEPTH-1:0]     take_push;
  logic [DEPTH-1:0]     take_next;

  assign occupied = {1'b0, filled, 1'b1};

  for (genvar n = 0; n <= DEPTH; n++) begin : g_exactly
    assign exactly[n] = occupied[n] && !occupied[n + 1];
  end

  // The push goes to the first entry that is free after the pop.
  for (genvar e = 0; e < DEPTH; e++) begin : g_select
    assign take_push[e] = push && (pop ? exactly[e + 1] : exactly[e]);
    assign take_next[e] = pop && occupied[e + 2];
  end

  // FILL LEVEL
  always_ff @(posedge clk) begin
    if (reset) begin
      filled <= '0;
    end else if (push && !pop) begin
      filled <= {filled[DEPTH-1:1], 1'b1};
    end else if (pop && !push) begin
      filled <= {1'b0, filled[DEPTH:2]};
    end
  end

  assign rsp_valid = filled[1];

  // WRITEBACK IN THE QUEUE
  logic [DEPTH-1:0] held;

  for (genvar e = 0; e < DEPTH; e++) begin : g_held
    assign held[e] = filled[e + 1] && (entry_fields[e][FIELDS-1 -: 3] == RSP_WRITEBACK);
  end

  assign writeback_held = |held;

  // The crossbar pops only a valid head.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!pop || rsp_valid);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic gated_clk;

    llc_clock_gate u_gate (
      .clk       (clk),
      .enable    (take_push[e] || take_next[e] || reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [FIELDS-1:0]    fields;
    logic [LINE_BITS-1:0] data;

    if (e == 0) begin : g_head
      // The head fields have a reset value, so the bank outputs are known
      // from the first cycle after reset.
      always_ff @(posedge gated_clk) begin
        if (reset) begin
          fields <= '0;
        end else if (take_next[e]) begin
          fields <= entry_fields[e + 1];
        end else begin
          fields <= {push_opcode, push_id, push_tag, push_set};
        end
      end
    end else if (e < DEPTH - 1) begin : g_middle
      always_ff @(posedge gated_clk) begin
        if (take_next[e]) begin
          fields <= entry_fields[e + 1];
        end else begin
          fields <= {push_opcode, push_id, push_tag, push_set};
        end
      end
    end else begin : g_tail
      always_ff @(posedge gated_clk) begin
        fields <= {push_opcode, push_id, push_tag, push_set};
      end
    end

    if (e < DEPTH - 1) begin : g_data
      always_ff @(posedge gated_clk) begin
        if (take_next[e]) begin
          data <= entry_data[e + 1];
        end else begin
          data <= push_data;
        end
      end
    end else begin : g_tail_data
      always_ff @(posedge gated_clk) begin
        data <= push_data;
      end
    end

    assign entry_fields[e] = fields;
    assign entry_data[e] = data;
  end

  assign {rsp_opcode, rsp_id, rsp_tag, rsp_set} = entry_fields[0];
  assign rsp_data = entry_data[0];

endmodule
