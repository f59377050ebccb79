// Allocation control in stage A, with the stall path for evictions and compaction.
module llc_allocator
  import llc_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           a_valid,
  input  logic [CONTEXT_BITS-1:0]        a_ptr,
  input  logic [1:0]                     a_slot,
  input  logic                           a_enter,
  input  logic [3:0]                     a_length,
  input  logic [2:0]                     a_encoding,
  input  logic [LINE_BITS-1:0]           a_payload,
  input  logic [CONTEXT_BITS-1:0]        c2_ptr,
  input  logic [1:0]                     c2_slot,
  input  logic [3:0]                     c2_length,
  input  logic [CONTEXT_SLOTS-1:0][1:0]   ctx_opcode,
  input  logic [CONTEXT_SLOTS-1:0]       ctx_mask_full,
  input  logic [CONTEXT_SLOTS-1:0][TAG_BITS-1:0] ctx_tag,
  input  logic [ROW_COPIES-1:0] copy_hit,
  input  logic [ROW_COPIES-1:0][7:0] copy_hit_way,
  input  logic [ROW_COPIES-1:0] copy_own_nonzero,
  input  logic [ROW_COPIES-1:0][8*TAG_BITS-1:0] copy_tags,
  input  logic [ROW_COPIES-1:0][15:0] copy_states,
  input  logic [ROW_COPIES-1:0][23:0] copy_ranks,
  input  logic [ROW_COPIES-1:0][39:0] copy_starts,
  input  logic [ROW_COPIES-1:0][31:0] copy_lengths,
  input  logic [ROW_COPIES-1:0][23:0] copy_encodings,
  input  logic [ROW_COPIES-1:0][31:0] copy_bitmap,
  input  logic                           front_empty,
  input  logic                           writeback_room,
  input  logic                           move_valid,
  input  logic [LINE_BITS-1:0]           move_line,
  output logic                           a_release,
  output logic                           c2_step,        // the decision for C2 names a step
  output logic                           final_push,
  output logic                           final_miss,
  output logic                           update,
  output logic [15:0]                    update_states,
  output logic [23:0]                    update_ranks,
  output logic [39:0]                    update_starts,
  output logic [31:0]                    update_lengths,
  output logic [23:0]                    update_encodings,
  output logic [31:0]                    update_bitmap,
  output logic                           stall_read,
  output logic                           stall_move,
  output logic [7:0]                     stall_enable,
  output logic [15:0]                    stall_row,
  output logic [4:0]                     stall_start,
  output logic [2:0]                     stall_encoding,
  output logic [TAG_BITS-1:0]            writeback_tag,
  output logic                           data_write,
  output logic [7:0]                     write_enable,
  output logic [15:0]                    write_row,
  output logic [LINE_BITS-1:0]           write_data,
  output logic                           row_write,
  output logic [223:0]                   tag_row,
  output logic [127:0]                   map_row,
  output logic                           compaction
);

  // VICTIM CANDIDATES
  // Both contexts find their candidates from their own copies, and the
  // decision selects one context late, so that the copy select does not sit
  // in front of the rank search. The oldest holder is the one that no other
  // holder outranks.
  logic [ROW_COPIES-1:0]      all_valid;
  logic [ROW_COPIES-1:0][7:0] last_way;
  logic [ROW_COPIES-1:0][7:0] oldest_way;
  logic [ROW_COPIES-1:0]      last_dirty;
  logic [ROW_COPIES-1:0]      oldest_dirty;
  logic [ROW_COPIES-1:0]      hit_dirty;

  for (genvar c = 0; c < ROW_COPIES; c++) begin : g_candidates
    logic [7:0] valid;
    logic [7:0] dirty;
    logic [7:0] holds;

    for (genvar w = 0; w < 8; w++) begin : g_way
      logic [7:0] outranked;

      assign valid[w] = copy_states[c][2*w +: 2] != STATE_INVALID;
      assign dirty[w] = copy_states[c][2*w +: 2] == STATE_DIRTY;
      assign holds[w] = valid[w] && (copy_lengths[c][4*w +: 4] != 4'd0);
      assign last_way[c][w] = copy_ranks[c][3*w +: 3] == 3'd7;

      for (genvar v = 0; v < 8; v++) begin : g_other
        if (v == w) begin : g_self
          assign outranked[v] = 1'b0;
        end else begin : g_pair
          assign outranked[v] = holds[v] && (copy_ranks[c][3*v +: 3] > copy_ranks[c][3*w +: 3]);
        end
      end

      assign oldest_way[c][w] = holds[w] && !(|outranked);
    end

    assign all_valid[c] = &valid;
    assign last_dirty[c] = |(last_way[c] & dirty);
    assign oldest_dirty[c] = |(oldest_way[c] & dirty);
    assign hit_dirty[c] = |(copy_hit_way[c] & dirty);
  end

  // DECISION INPUTS
  // The first decision of a request is made in C2, so that A only acts on
  // it. A request held in A decides again after each step of the stall path.
  logic       decide_in_a;
  logic [CONTEXT_BITS-1:0] decide_ptr;
  logic [1:0] decide_slot;
  logic       decide_first;
  logic [3:0] decide_length;
  logic       stalled;
  logic       compacting;
  logic       dec_valid;
  logic       dec_load;
  logic       do_evict;
  logic       do_compact;
  logic       do_done;

  assign decide_ptr = decide_in_a ? a_ptr : c2_ptr;
  assign decide_slot = decide_in_a ? a_slot : c2_slot;
  assign decide_first = !(decide_in_a && stalled);
  assign decide_length = decide_in_a ? a_length : c2_length;

  logic       next_done;
  logic       next_evict;
  logic       next_compact;
  logic       next_write_rows;
  logic       next_place;
  logic [4:0] next_place_start;
  logic [7:0] next_target;
  logic       next_touch;
  logic       next_set_tag;
  logic       next_keep_state;
  logic [1:0] next_state;
  logic       next_miss;
  logic [7:0] next_victim;
  logic       next_victim_dirty;

  llc_alloc_decide u_decide (
    .opcode       (ctx_opcode[decide_ptr]),
    .hit          (copy_hit[decide_slot]),
    .hit_way      (copy_hit_way[decide_slot]),
    .mask_full    (ctx_mask_full[decide_ptr]),
    .first        (decide_first),
    .own_nonzero  (copy_own_nonzero[decide_slot]),
    .length       (decide_length),
    .all_valid    (all_valid[decide_slot]),
    .last_way     (last_way[decide_slot]),
    .oldest_way   (oldest_way[decide_slot]),
    .last_dirty   (last_dirty[decide_slot]),
    .oldest_dirty (oldest_dirty[decide_slot]),
    .hit_dirty    (hit_dirty[decide_slot]),
    .starts       (copy_starts[decide_slot]),
    .bitmap       (copy_bitmap[decide_slot]),
    .done         (next_done),
    .evict        (next_evict),
    .compact      (next_compact),
    .write_rows   (next_write_rows),
    .place        (next_place),
    .place_start  (next_place_start),
    .target       (next_target),
    .touch        (next_touch),
    .set_tag      (next_set_tag),
    .keep_state   (next_keep_state),
    .state        (next_state),
    .miss         (next_miss),
    .victim       (next_victim),
    .victim_dirty (next_victim_dirty)
  );

  assign c2_step = decide_in_a || !next_done;

  // DECISION REGISTER
  logic       dec_done;
  logic       dec_evict;
  logic       dec_compact;
  logic       dec_write_rows;
  logic       dec_place;
  logic [4:0] dec_place_start;
  logic [7:0] dec_target;
  logic       dec_touch;
  logic       dec_set_tag;
  logic       dec_keep_state;
  logic [1:0] dec_state;
  logic       dec_miss;
  logic [7:0] dec_victim;
  logic       dec_victim_dirty;

  assign dec_load = a_enter || (decide_in_a && !compacting);

  always_ff @(posedge clk) begin
    if (dec_load) begin
      dec_done <= next_done;
      dec_evict <= next_evict;
      dec_compact <= next_compact;
      dec_write_rows <= next_write_rows;
      dec_place <= next_place;
      dec_target <= next_target;
      dec_touch <= next_touch;
      dec_set_tag <= next_set_tag;
      dec_keep_state <= next_keep_state;
      dec_state <= next_state;
      dec_miss <= next_miss;
      dec_victim <= next_victim;
      dec_victim_dirty <= next_victim_dirty;
    end
  end

  // ACTIONS
  // The first decision finishes in its own slot. Every later step waits
  // until B1 to B5b are empty, because it uses the data macros and the
  // response queue outside the slot schedule. A writeback also waits for an
  // entry that no final response needs.
  logic can_act;

  assign can_act = a_valid
                && dec_valid
                && !compacting
                && (front_empty || (dec_done && !stalled))
                && !(dec_evict && dec_victim_dirty && !writeback_room);
  assign do_done = can_act && dec_done;
  assign do_evict = can_act && dec_evict;
  assign do_compact = can_act && dec_compact;

  assign a_release = do_done;
  assign final_push = do_done;
  assign final_miss = dec_miss;
  assign compaction = do_compact;

  // decide_in_a is a_valid && !dec_valid, kept in a register of its own
  // because it selects the copy at the decision's inputs.
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
      decide_in_a <= 1'b0;
      stalled <= 1'b0;
    end else if (a_enter) begin
      dec_valid <= 1'b1;
      decide_in_a <= 1'b0;
      stalled <= 1'b0;
    end else if (do_evict || do_compact) begin
      dec_valid <= 1'b0;
      decide_in_a <= 1'b1;
      stalled <= 1'b1;
    end else if (dec_load) begin
      dec_valid <= 1'b1;
      decide_in_a <= 1'b0;
    end else if (do_done) begin
      decide_in_a <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (decide_in_a == (a_valid && !dec_valid));
    end
  end

  // SELECTED COPY
  logic [8*TAG_BITS-1:0] tags;
  logic [15:0]           states;
  logic [23:0]           ranks;
  logic [39:0]           starts;
  logic [31:0]           lengths;
  logic [23:0]           encodings;
  logic [31:0]           bitmap;

  assign tags = copy_tags[a_slot];
  assign states = copy_states[a_slot];
  assign ranks = copy_ranks[a_slot];
  assign starts = copy_starts[a_slot];
  assign lengths = copy_lengths[a_slot];
  assign encodings = copy_encodings[a_slot];
  assign bitmap = copy_bitmap[a_slot];

  // VICTIM
  logic [TAG_BITS-1:0] victim_tag;
  logic [2:0]          victim_rank;
  logic [4:0]          victim_start;
  logic [3:0]          victim_length;
  logic [2:0]          victim_encoding;
  logic [31:0]         victim_mask;

  always_comb begin
    victim_tag = '0;
    victim_rank = '0;
    victim_start = '0;
    victim_length = '0;
    victim_encoding = '0;
    for (int w = 0; w < 8; w++) begin
      victim_tag |= tags[TAG_BITS*w +: TAG_BITS] & {TAG_BITS{dec_victim[w]}};
      victim_rank |= ranks[3*w +: 3] & {3{dec_victim[w]}};
      victim_start |= starts[5*w +: 5] & {5{dec_victim[w]}};
      victim_length |= lengths[4*w +: 4] & {4{dec_victim[w]}};
      victim_encoding |= encodings[3*w +: 3] & {3{dec_victim[w]}};
    end
  end

  llc_segment_mask u_victim_mask (
    .start  (victim_start),
    .length (victim_length),
    .mask   (victim_mask)
  );

  always_ff @(posedge clk) begin
    if (do_evict) begin
      writeback_tag <= victim_tag;
    end
  end

  // COMPACTION
  // Lines move down one at a time in start order. Each move reads the line,
  // rotates it to line order in B4 and writes it back from there at the
  // first segment after the line before it.
  logic       pick_phase;
  logic [5:0] cursor;
  logic [7:0] placed;
  logic [7:0] move_way;
  logic       move_none;
  logic [4:0] move_source;
  logic [3:0] move_length;
  logic [3:0] dest_length;
  logic [7:0] movable;
  logic [7:0] lowest;
  logic       act;
  logic       finish;
  logic       skip;
  logic       launch;

  for (genvar w = 0; w < 8; w++) begin : g_movable
    assign movable[w] = (states[2*w +: 2] != STATE_INVALID) && (lengths[4*w +: 4] != 4'd0) && !placed[w];
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      lowest[w] = movable[w];
      for (int v = 0; v < 8; v++) begin
        if (v != w && movable[v] && (starts[5*v +: 5] < starts[5*w +: 5])) begin
          lowest[w] = 1'b0;
        end
      end
    end
  end

  assign act = compacting && !pick_phase && front_empty;
  assign finish = act && move_none;
  assign skip = act && !move_none && (move_source == cursor[4:0]);
  assign launch = act && !move_none && (move_source != cursor[4:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      compacting <= 1'b0;
    end else if (do_compact) begin
      compacting <= 1'b1;
    end else if (finish) begin
      compacting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (do_compact) begin
      pick_phase <= 1'b1;
      cursor <= '0;
      placed <= '0;
    end else if (compacting && pick_phase) begin
      pick_phase <= 1'b0;
      move_way <= lowest;
      move_none <= !(|movable);
      move_source <= '0;
      move_length <= '0;
      for (int w = 0; w < 8; w++) begin
        if (lowest[w]) begin
          move_source <= starts[5*w +: 5];
          move_length <= lengths[4*w +: 4];
        end
      end
    end else if (skip || launch) begin
      pick_phase <= 1'b1;
      placed <= placed | move_way;
      cursor <= cursor + {2'b0, move_length};
    end
  end

  // The start of a placement and the destination of a move share one
  // register. No decision is taken while the set is compacted.
  always_ff @(posedge clk) begin
    if (dec_load) begin
      dec_place_start <= next_place_start;
    end else if (launch) begin
      dec_place_start <= cursor[4:0];
    end
    if (launch) begin
      dest_length <= move_length;
    end
  end

  // COPY UPDATE
  always_comb begin
    update_states = states;
    update_ranks = ranks;
    update_starts = starts;
    update_lengths = lengths;
    update_encodings = encodings;
    update_bitmap = bitmap;
    if (do_evict) begin
      for (int w = 0; w < 8; w++) begin
        if (dec_victim[w]) begin
          update_states[2*w +: 2] = STATE_INVALID;
          update_ranks[3*w +: 3] = 3'd7;
          update_starts[5*w +: 5] = '0;
          update_lengths[4*w +: 4] = '0;
          update_encodings[3*w +: 3] = '0;
        end else if (ranks[3*w +: 3] > victim_rank) begin
          update_ranks[3*w +: 3] = ranks[3*w +: 3] - 3'd1;
        end
      end
      update_bitmap = bitmap | victim_mask;
    end
    if (launch) begin
      for (int w = 0; w < 8; w++) begin
        if (move_way[w]) begin
          update_starts[5*w +: 5] = cursor[4:0];
        end
      end
    end
    if (finish) begin
      for (int i = 0; i < 32; i++) begin
        update_bitmap[i] = 6'(i) >= cursor;
      end
    end
  end

  assign update = do_evict || launch || finish;

  // STALL-PATH READS
  logic [4:0] read_start;
  logic [3:0] read_length;

  assign read_start = launch ? move_source : victim_start;
  assign read_length = launch ? move_length : victim_length;

  llc_segment_rows u_read_rows (
    .start  (read_start),
    .length (read_length),
    .enable (stall_enable),
    .row    (stall_row)
  );

  assign stall_read = launch || (do_evict && dec_victim_dirty);
  assign stall_move = launch;
  assign stall_start = read_start;
  assign stall_encoding = victim_encoding;

  // DATA WRITE
  logic [4:0]           write_start;
  logic [3:0]           write_length;
  logic [LINE_BITS-1:0] write_line;

  assign write_start = dec_place_start;
  assign write_length = move_valid ? dest_length : a_length;
  assign write_line = move_valid ? move_line : a_payload;

  llc_rotate_to_macro u_rotate (
    .line_data  (write_line),
    .start      (write_start),
    .macro_data (write_data)
  );

  llc_segment_rows u_write_rows (
    .start  (write_start),
    .length (write_length),
    .enable (write_enable),
    .row    (write_row)
  );

  assign data_write = move_valid || (do_done && dec_place);

  // ROW WRITE
  llc_row_write u_row_write (
    .tags           (tags),
    .states         (states),
    .ranks          (ranks),
    .starts         (starts),
    .lengths        (lengths),
    .encodings      (encodings),
    .bitmap         (bitmap),
    .target         (dec_target),
    .touch          (dec_touch),
    .set_tag        (dec_set_tag),
    .new_tag        (ctx_tag[a_ptr]),
    .keep_state     (dec_keep_state),
    .new_state      (dec_state),
    .place          (dec_place),
    .place_start    (dec_place_start),
    .place_length   (a_length),
    .place_encoding (a_encoding),
    .tag_row        (tag_row),
    .map_row        (map_row)
  );

  assign row_write = do_done && dec_write_rows;

endmodule
