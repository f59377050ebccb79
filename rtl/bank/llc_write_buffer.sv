// Write-data buffer, the holding entries behind it and the write credit return.
module llc_write_buffer
  import llc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [LINE_BITS-1:0] push_data,
  input  logic [MASK_BITS-1:0] push_mask,
  input  logic                 merge_pop,       // the write or fill in B5b enters C1
  input  logic                 pop_sure,        // ... and is sure to in this cycle
  input  logic                 pop_sure_next,   // ... and will be sure to in the next cycle
  output logic [LINE_BITS-1:0] holding,
  output logic [MASK_BITS-1:0] holding_mask,
  output logic                 holding_empty,
  output logic                 wbuf_free
);

  localparam int DEPTH = WRITE_BUFFER_DEPTH;
  localparam int HOLD = HOLDING_ENTRIES;
  localparam int ENTRY_BITS = LINE_BITS + MASK_BITS;

  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [1:0] buffered;
  logic [1:0] hold_write_ptr;
  logic [1:0] hold_read_ptr;
  logic [1:0] held;
  logic [DEPTH-1:0] echoed;
  logic [3:0]       echoed_at;   // zero past the entries, so that no read passes the end
  logic       move;
  logic       echo;
  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [ENTRY_BITS-1:0] hold_entry [HOLD];
  logic [ENTRY_BITS-1:0] head_entry;

  // MOVE AND CREDIT
  // The credit of a write that finds the buffer empty and a holding entry
  // sure to be free goes back as it arrives, before its entry frees. The top's
  // next data lands two cycles after the pulse, one after the move.
  assign move = (buffered != 2'd0) && ((held != 2'(HOLD)) || pop_sure);
  assign echo = push && (buffered == 2'd0) && ((held != 2'(HOLD)) || pop_sure_next);

  // BUFFER POINTERS
  // With one entry both pointers stay at it from reset on, so they are
  // written as constants rather than kept as registers.
  if (DEPTH == 1) begin : g_single
    assign write_ptr = 2'd0;
    assign read_ptr = 2'd0;
  end else begin : g_ring
    always_ff @(posedge clk) begin
      if (reset) begin
        write_ptr <= '0;
        read_ptr <= '0;
      end else begin
        if (push) begin
          write_ptr <= (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
        end
        if (move) begin
          read_ptr <= (read_ptr == 2'(DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
        end
      end
    end
  end

  assign echoed_at = 4'(echoed);

  always_ff @(posedge clk) begin
    if (reset) begin
      buffered <= '0;
      hold_write_ptr <= '0;
      hold_read_ptr <= '0;
      held <= '0;
      wbuf_free <= 1'b0;
    end else begin
      if (push) begin
        echoed[write_ptr] <= echo;
      end
      if (move) begin
        hold_write_ptr <= (hold_write_ptr == 2'(HOLD - 1)) ? 2'd0 : hold_write_ptr + 2'd1;
      end
      if (merge_pop) begin
        hold_read_ptr <= (hold_read_ptr == 2'(HOLD - 1)) ? 2'd0 : hold_read_ptr + 2'd1;
      end
      buffered <= buffered + 2'(push) - 2'(move);
      held <= held + 2'(move) - 2'(merge_pop);
      wbuf_free <= echo || (move && !echoed_at[read_ptr]);
    end
  end

  // BUFFER ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic gated_clk;

    llc_clock_gate u_gate (
      .clk       (clk),
      .enable    ((push && write_ptr == 2'(e)) || reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [ENTRY_BITS-1:0] data;

    always_ff @(posedge gated_clk) begin
      data <= {push_mask, push_data};
    end

    assign entry[e] = data;
  end

  always_comb begin
    head_entry = entry[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_ptr == 2'(e)) begin
        head_entry = entry[e];
      end
    end
  end

  // HOLDING ENTRIES
  for (genvar e = 0; e < HOLD; e++) begin : g_hold
    logic gated_clk;

    llc_clock_gate u_gate (
      .clk       (clk),
      .enable    ((move && hold_write_ptr == 2'(e)) || reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [ENTRY_BITS-1:0] data;

    always_ff @(posedge gated_clk) begin
      data <= head_entry;
    end

    assign hold_entry[e] = data;
  end

  always_comb begin
    {holding_mask, holding} = hold_entry[0];
    for (int e = 1; e < HOLD; e++) begin
      if (hold_read_ptr == 2'(e)) begin
        {holding_mask, holding} = hold_entry[e];
      end
    end
  end

  assign holding_empty = held == 2'd0;

  // ASSERTIONS
  // No entry is written while it holds data that has not moved on, and a
  // merge always finds its data.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!push || buffered != 2'(DEPTH));
      assert (!move || held != 2'(HOLD) || merge_pop);
      assert (!merge_pop || held != 2'd0);
      assert (!pop_sure || merge_pop);
    end
  end

endmodule
