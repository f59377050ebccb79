// Response queue of headers and line data; the heads drive the bank outputs.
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
  input  logic                 reserve,          // a read issues
  input  logic                 release_read,     // a read pushes DATA or MISS
  output logic                 full,
  output logic                 data_room,        // a read may reserve a data entry
  output logic                 writeback_room,   // a dirty eviction may queue its WRITEBACK
  output logic                 rsp_valid,
  output logic [2:0]           rsp_opcode,
  output logic [ID_BITS-1:0]   rsp_id,
  output logic [TAG_BITS-1:0]  rsp_tag,
  output logic [SET_BITS-1:0]  rsp_set,
  output logic [LINE_BITS-1:0] rsp_data
);

  localparam int HEADERS = RESPONSE_HEADERS;
  localparam int LINES = RESPONSE_DATA_ENTRIES;
  localparam int FIELDS = 1 + 3 + ID_BITS + TAG_BITS + SET_BITS;

  // Both queues shift towards the head, so the outputs come straight from
  // entry 0. The pop arrives late from the spine, so it meets registered
  // occupancy flags and the head's data flag in one gate before it selects
  // the entries.
  logic [HEADERS:1]     filled;
  logic [LINES:1]       lines_filled;
  logic [FIELDS-1:0]    header [HEADERS];
  logic [LINE_BITS-1:0] line [LINES];
  logic                 push_line;
  logic                 pop_line;
  logic                 head_line;
  logic                 writeback_queued;
  logic [1:0]           reserved;
  logic [1:0]           lines_used;

  assign push_line = push && ((push_opcode == RSP_DATA) || (push_opcode == RSP_WRITEBACK));
  assign head_line = header[0][FIELDS-1];
  assign pop_line = pop && head_line;

  // HEADERS
  logic [HEADERS+1:0] occupied;
  logic [HEADERS:0]   exactly;
  logic [HEADERS-1:0] take_push;
  logic [HEADERS-1:0] take_next;

  assign occupied = {1'b0, filled, 1'b1};

  for (genvar n = 0; n <= HEADERS; n++) begin : g_exactly
    assign exactly[n] = occupied[n] && !occupied[n + 1];
  end

  for (genvar e = 0; e < HEADERS; e++) begin : g_select
    assign take_push[e] = push && (pop ? exactly[e + 1] : exactly[e]);
    assign take_next[e] = pop && occupied[e + 2];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      filled <= '0;
    end else if (push && !pop) begin
      filled <= {filled[HEADERS-1:1], 1'b1};
    end else if (pop && !push) begin
      filled <= {1'b0, filled[HEADERS:2]};
    end
  end

  assign rsp_valid = filled[1];
  assign full = filled[HEADERS];

  for (genvar e = 0; e < HEADERS; e++) begin : g_header
    logic gated_clk;
    logic [FIELDS-1:0] fields;

    llc_clock_gate u_gate (
      .clk       (clk),
      .enable    (take_push[e] || take_next[e] || reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    if (e == 0) begin : g_head
      // The head has a reset value, so the bank outputs are known from the
      // first cycle after reset.
      always_ff @(posedge gated_clk) begin
        if (reset) begin
          fields <= '0;
        end else if (take_next[e]) begin
          fields <= header[e + 1];
        end else begin
          fields <= {push_line, push_opcode, push_id, push_tag, push_set};
        end
      end
    end else if (e < HEADERS - 1) begin : g_middle
      always_ff @(posedge gated_clk) begin
        if (take_next[e]) begin
          fields <= header[e + 1];
        end else begin
          fields <= {push_line, push_opcode, push_id, push_tag, push_set};
        end
      end
    end else begin : g_tail
      always_ff @(posedge gated_clk) begin
        fields <= {push_line, push_opcode, push_id, push_tag, push_set};
      end
    end

    assign header[e] = fields;
  end

  assign {rsp_opcode, rsp_id, rsp_tag, rsp_set} = header[0][FIELDS-2:0];

  // LINES
  logic [LINES+1:0] line_occupied;
  logic [LINES:0]   line_exactly;
  logic [LINES-1:0] line_take_push;
  logic [LINES-1:0] line_take_next;

  assign line_occupied = {1'b0, lines_filled, 1'b1};

  for (genvar n = 0; n <= LINES; n++) begin : g_line_exactly
    assign line_exactly[n] = line_occupied[n] && !line_occupied[n + 1];
  end

  for (genvar e = 0; e < LINES; e++) begin : g_line_select
    assign line_take_push[e] = push_line && (pop_line ? line_exactly[e + 1] : line_exactly[e]);
    assign line_take_next[e] = pop_line && line_occupied[e + 2];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lines_filled <= '0;
    end else if (push_line && !pop_line) begin
      lines_filled <= {lines_filled[LINES-1:1], 1'b1};
    end else if (pop_line && !push_line) begin
      lines_filled <= {1'b0, lines_filled[LINES:2]};
    end
  end

  for (genvar e = 0; e < LINES; e++) begin : g_line
    logic gated_clk;
    logic [LINE_BITS-1:0] data;

    llc_clock_gate u_gate (
      .clk       (clk),
      .enable    (line_take_push[e] || line_take_next[e] || reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    if (e < LINES - 1) begin : g_shift
      always_ff @(posedge gated_clk) begin
        if (line_take_next[e]) begin
          data <= line[e + 1];
        end else begin
          data <= push_data;
        end
      end
    end else begin : g_tail
      always_ff @(posedge gated_clk) begin
        data <= push_data;
      end
    end

    assign line[e] = data;
  end

  assign rsp_data = line[0];

  // RESERVATIONS AND ROOM
  // A read reserves a data entry as it issues and gives it back as it pushes.
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      writeback_queued <= 1'b0;
    end else begin
      reserved <= reserved + 2'(reserve) - 2'(release_read);
      if (push && push_opcode == RSP_WRITEBACK) begin
        writeback_queued <= 1'b1;
      end else if (pop && rsp_opcode == RSP_WRITEBACK) begin
        writeback_queued <= 1'b0;
      end
    end
  end

  always_comb begin
    lines_used = reserved;
    for (int e = 1; e <= LINES; e++) begin
      lines_used = lines_used + 2'(lines_filled[e]);
    end
  end

  assign data_room = lines_used != 2'(LINES);
  assign writeback_room = !writeback_queued && (lines_used != 2'(LINES));

  // ASSERTIONS
  // The crossbar pops only a valid head, no push finds its queue full, and a
  // data response always finds its line at the head of the data entries.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!pop || rsp_valid);
      assert (!push || !filled[HEADERS] || pop);
      assert (!push_line || !lines_filled[LINES] || pop_line);
      assert (!head_line || !rsp_valid || lines_filled[1]);
      assert (!reserve || data_room);
      assert (!release_read || reserved != 2'd0 || reserve);
    end
  end

endmodule
