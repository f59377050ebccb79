// Eight-way tag compare, hit way and segment-map field select of stage B2.
module llc_tag_lookup
  import llc_pkg::*;
(
  input  logic [255:0]         tag_rdata,
  input  logic [255:0]         map_rdata,
  input  logic [TAG_BITS-1:0]  request_tag,
  output logic                 hit,
  output logic [7:0]           hit_way,
  output logic [4:0]           hit_start,
  output logic [3:0]           hit_length,
  output logic [2:0]           hit_encoding,
  output logic [7:0]           read_enable,
  output logic [15:0]          read_row,
  output logic [223:0]         touched_row,
  output logic [8*TAG_BITS-1:0] tags,
  output logic [15:0]          states,
  output logic [23:0]          ranks,
  output logic [39:0]          starts,
  output logic [31:0]          lengths,
  output logic [23:0]          encodings,
  output logic [31:0]          bitmap
);

  // ROW FIELDS
  for (genvar w = 0; w < 8; w++) begin : g_field
    assign tags[TAG_BITS*w +: TAG_BITS] = tag_rdata[32*w+9 +: TAG_BITS];
    assign states[2*w +: 2] = tag_rdata[32*w+7 +: 2];
    assign ranks[3*w +: 3] = tag_rdata[32*w+4 +: 3];
    assign encodings[3*w +: 3] = map_rdata[12*w +: 3];
    assign lengths[4*w +: 4] = map_rdata[12*w+3 +: 4];
    assign starts[5*w +: 5] = map_rdata[12*w+7 +: 5];
  end

  assign bitmap = map_rdata[127:96];

  // COMPARE
  for (genvar w = 0; w < 8; w++) begin : g_compare
    assign hit_way[w] = (tags[TAG_BITS*w +: TAG_BITS] == request_tag) && (states[2*w +: 2] != STATE_INVALID);
  end

  assign hit = |hit_way;

  // DATA ROWS OF EVERY WAY
  // Rows and enables are formed for all ways from the map row alone, and the
  // hit way picks one set late.
  logic [7:0]  way_enable [8];
  logic [15:0] way_row [8];

  for (genvar w = 0; w < 8; w++) begin : g_rows
    llc_segment_rows u_rows (
      .start  (starts[5*w +: 5]),
      .length (lengths[4*w +: 4]),
      .enable (way_enable[w]),
      .row    (way_row[w])
    );
  end

  // FIELD SELECT
  always_comb begin
    hit_start = '0;
    hit_length = '0;
    hit_encoding = '0;
    read_enable = '0;
    read_row = '0;
    for (int w = 0; w < 8; w++) begin
      hit_start |= starts[5*w +: 5] & {5{hit_way[w]}};
      hit_length |= lengths[4*w +: 4] & {4{hit_way[w]}};
      hit_encoding |= encodings[3*w +: 3] & {3{hit_way[w]}};
      read_enable |= way_enable[w] & {8{hit_way[w]}};
      read_row |= way_row[w] & {16{hit_way[w]}};
    end
  end

  // RANKS AFTER A TOUCH
  // younger[v][w] is set when way v ranks below way w, so v moves up by one
  // if w is the hit.
  logic [7:0] younger [8];
  logic [7:0] moves_up;

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      for (int w = 0; w < 8; w++) begin
        younger[v][w] = ranks[3*v +: 3] < ranks[3*w +: 3];
      end
      moves_up[v] = |(younger[v] & hit_way);
    end
  end

  for (genvar v = 0; v < 8; v++) begin : g_touch
    logic [2:0] rank;

    assign rank = hit_way[v] ? 3'd0 : (moves_up[v] ? ranks[3*v +: 3] + 3'd1 : ranks[3*v +: 3]);
    assign touched_row[28*v +: 28] = {tags[TAG_BITS*v +: TAG_BITS], states[2*v +: 2], rank};
  end

endmodule
