// Tag and segment-map rows written when a write, fill or flush finishes.
module llc_row_write
  import llc_pkg::*;
(
  input  logic [8*TAG_BITS-1:0] tags,
  input  logic [15:0]           states,
  input  logic [23:0]           ranks,
  input  logic [39:0]           starts,
  input  logic [31:0]           lengths,
  input  logic [23:0]           encodings,
  input  logic [31:0]           bitmap,
  input  logic [7:0]            target,
  input  logic                  touch,
  input  logic                  set_tag,
  input  logic [TAG_BITS-1:0]   new_tag,
  input  logic                  keep_state,
  input  logic [1:0]            new_state,
  input  logic                  place,
  input  logic [4:0]            place_start,
  input  logic [3:0]            place_length,
  input  logic [2:0]            place_encoding,
  output logic [223:0]          tag_row,
  output logic [127:0]          map_row
);

  // TOUCH
  logic [2:0] target_rank;

  always_comb begin
    target_rank = '0;
    for (int w = 0; w < 8; w++) begin
      target_rank |= ranks[3*w +: 3] & {3{target[w]}};
    end
  end

  // TAG ROW
  for (genvar w = 0; w < 8; w++) begin : g_tag
    logic [TAG_BITS-1:0] tag;
    logic [1:0]          state;
    logic [2:0]          rank;
    logic [2:0]          old_rank;

    assign old_rank = ranks[3*w +: 3];
    assign tag = (target[w] && set_tag) ? new_tag : tags[TAG_BITS*w +: TAG_BITS];
    assign state = (target[w] && !keep_state) ? new_state : states[2*w +: 2];

    always_comb begin
      rank = old_rank;
      if (touch && target[w]) begin
        rank = 3'd0;
      end else if (touch && (old_rank < target_rank)) begin
        rank = old_rank + 3'd1;
      end
    end

    assign tag_row[28*w +: 28] = {tag, state, rank};
  end

  // MAP ROW
  logic [31:0] place_mask;

  llc_segment_mask u_place_mask (
    .start  (place_start),
    .length (place_length),
    .mask   (place_mask)
  );

  for (genvar w = 0; w < 8; w++) begin : g_map
    assign map_row[12*w +: 12] = (target[w] && place) ? {place_start, place_length, place_encoding}
                                                      : {starts[5*w +: 5], lengths[4*w +: 4], encodings[3*w +: 3]};
  end

  assign map_row[127:96] = place ? (bitmap & ~place_mask) : bitmap;

endmodule
