// Working copies of the tag and segment-map rows, in slots that writes, fills and flushes take in B2.
module llc_row_copy
  import llc_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic                           load,
  input  logic [1:0]                     load_slot,
  input  logic                           load_hit,
  input  logic [7:0]                     load_hit_way,
  input  logic [8*TAG_BITS-1:0]          load_tags,
  input  logic [15:0]                    load_states,
  input  logic [23:0]                    load_ranks,
  input  logic [39:0]                    load_starts,
  input  logic [31:0]                    load_lengths,
  input  logic [23:0]                    load_encodings,
  input  logic [31:0]                    load_bitmap,
  input  logic                           free,
  input  logic [1:0]                     free_slot,
  input  logic [4:0]                     free_start,
  input  logic [3:0]                     free_length,
  input  logic                           update,
  input  logic [1:0]                     update_slot,
  input  logic [15:0]                    update_states,
  input  logic [23:0]                    update_ranks,
  input  logic [39:0]                    update_starts,
  input  logic [31:0]                    update_lengths,
  input  logic [23:0]                    update_encodings,
  input  logic [31:0]                    update_bitmap,
  output logic [ROW_COPIES-1:0]            copy_hit,
  output logic [ROW_COPIES-1:0][7:0]       copy_hit_way,
  output logic [ROW_COPIES-1:0]            copy_own_nonzero,
  output logic [ROW_COPIES-1:0][8*TAG_BITS-1:0] copy_tags,
  output logic [ROW_COPIES-1:0][15:0]      copy_states,
  output logic [ROW_COPIES-1:0][23:0]      copy_ranks,
  output logic [ROW_COPIES-1:0][39:0]      copy_starts,
  output logic [ROW_COPIES-1:0][31:0]      copy_lengths,
  output logic [ROW_COPIES-1:0][23:0]      copy_encodings,
  output logic [ROW_COPIES-1:0][31:0]      copy_bitmap
);

  // OWN SEGMENTS
  // A write hit frees its own segments in B3 and keeps only its start, so the
  // allocation sees the set as if the line were gone.
  logic [31:0] free_mask;

  llc_segment_mask u_free_mask (
    .start  (free_start),
    .length (free_length),
    .mask   (free_mask)
  );

  for (genvar c = 0; c < ROW_COPIES; c++) begin : g_slot
    logic load_here;
    logic free_here;
    logic update_here;
    logic gated_clk;

    assign load_here = load && load_slot == 2'(c);
    assign free_here = free && free_slot == 2'(c);
    assign update_here = update && update_slot == 2'(c);

    llc_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_here || free_here || update_here || reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic                  hit;
    logic [7:0]            hit_way;
    logic                  own_nonzero;
    logic [8*TAG_BITS-1:0] tags;
    logic [15:0]           states;
    logic [23:0]           ranks;
    logic [39:0]           starts;
    logic [31:0]           lengths;
    logic [23:0]           encodings;
    logic [31:0]           bitmap;

    always_ff @(posedge gated_clk) begin
      if (load_here) begin
        hit <= load_hit;
        hit_way <= load_hit_way;
        tags <= load_tags;
        states <= load_states;
        ranks <= load_ranks;
        starts <= load_starts;
        lengths <= load_lengths;
        encodings <= load_encodings;
        bitmap <= load_bitmap;
      end else if (free_here) begin
        own_nonzero <= free_length != 4'd0;
        bitmap <= bitmap | free_mask;
        for (int w = 0; w < 8; w++) begin
          if (hit_way[w]) begin
            lengths[4*w +: 4] <= 4'd0;
          end
        end
      end else if (update_here) begin
        states <= update_states;
        ranks <= update_ranks;
        starts <= update_starts;
        lengths <= update_lengths;
        encodings <= update_encodings;
        bitmap <= update_bitmap;
      end
    end

    assign copy_hit[c] = hit;
    assign copy_hit_way[c] = hit_way;
    assign copy_own_nonzero[c] = own_nonzero;
    assign copy_tags[c] = tags;
    assign copy_states[c] = states;
    assign copy_ranks[c] = ranks;
    assign copy_starts[c] = starts;
    assign copy_lengths[c] = lengths;
    assign copy_encodings[c] = encodings;
    assign copy_bitmap[c] = bitmap;
  end

endmodule
