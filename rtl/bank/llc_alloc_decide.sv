// Next step of a write, fill or flush in A: finish, evict one way, or compact the set.
module llc_alloc_decide
  import llc_pkg::*;
(
  input  logic [1:0]  opcode,
  input  logic        hit,
  input  logic [7:0]  hit_way,
  input  logic        mask_full,
  input  logic        first,
  input  logic        own_nonzero,
  input  logic [3:0]  length,
  input  logic        all_valid,
  input  logic [7:0]  last_way,
  input  logic [7:0]  oldest_way,
  input  logic        last_dirty,
  input  logic        oldest_dirty,
  input  logic        hit_dirty,
  input  logic [39:0] starts,
  input  logic [31:0] bitmap,
  output logic        done,
  output logic        evict,
  output logic        compact,
  output logic        write_rows,
  output logic        place,
  output logic [4:0]  place_start,
  output logic [7:0]  target,
  output logic        touch,
  output logic        set_tag,
  output logic        keep_state,
  output logic [1:0]  state,
  output logic        miss,
  output logic [7:0]  victim,
  output logic        victim_dirty
);

  // REQUEST CLASS
  logic is_write;
  logic is_fill;
  logic is_flush;
  logic unchanged;
  logic fill_hit;
  logic flush_hit;
  logic write_hit;
  logic new_line;

  assign is_write = opcode == OP_WRITE[1:0];
  assign is_fill = opcode == OP_FILL[1:0];
  assign is_flush = opcode == OP_FLUSH[1:0];
  assign unchanged = (is_write && !hit && !mask_full) || (is_flush && !hit);
  assign fill_hit = is_fill && hit;
  assign flush_hit = is_flush && hit;
  assign write_hit = is_write && hit;
  assign new_line = (is_write && !hit && mask_full) || (is_fill && !hit);

  // FREE RUN
  logic       run_found;
  logic [4:0] run_start;
  logic [5:0] free_count;

  llc_free_run u_free_run (
    .bitmap     (bitmap),
    .length     (length),
    .found      (run_found),
    .start      (run_start),
    .free_count (free_count)
  );

  // IN PLACE
  // The own segments are already free in the copy, so a write hit stays when
  // the run from its old start is free.
  logic [4:0]  own_start;
  logic [31:0] own_window;
  logic        own_fits;
  logic        in_place;

  always_comb begin
    own_start = '0;
    for (int w = 0; w < 8; w++) begin
      own_start |= starts[5*w +: 5] & {5{hit_way[w]}};
    end
  end

  llc_segment_mask u_own_window (
    .start  (own_start),
    .length (length),
    .mask   (own_window)
  );

  assign own_fits = ({1'b0, own_start} + {2'b0, length} <= 6'd32) && ((own_window & ~bitmap) == '0);
  assign in_place = (length == 4'd0) || (own_nonzero && own_fits);

  // PLACEMENT STEP
  logic need_way;
  logic fits;
  logic packs;

  assign need_way = new_line && all_valid;
  assign fits = !need_way && ((length == 4'd0) || run_found);
  assign packs = !need_way && !fits && (free_count >= {2'b0, length});

  // OUTCOME
  always_comb begin
    done = 1'b0;
    evict = 1'b0;
    compact = 1'b0;
    write_rows = 1'b0;
    place = 1'b0;
    place_start = (length == 4'd0) ? 5'd0 : run_start;
    target = new_line ? last_way : hit_way;
    touch = 1'b0;
    set_tag = new_line;
    keep_state = fill_hit;
    state = is_fill ? STATE_CLEAN : STATE_DIRTY;
    miss = is_write && !hit && !mask_full;
    victim = need_way ? last_way : oldest_way;
    victim_dirty = need_way ? last_dirty : oldest_dirty;

    if (unchanged) begin
      done = 1'b1;
    end else if (fill_hit) begin
      done = 1'b1;
      write_rows = 1'b1;
      touch = 1'b1;
    end else if (flush_hit) begin
      target = '0;
      victim = hit_way;
      victim_dirty = hit_dirty;
      if (first) begin
        evict = 1'b1;
      end else begin
        done = 1'b1;
        write_rows = 1'b1;
      end
    end else if (write_hit && first && in_place) begin
      done = 1'b1;
      write_rows = 1'b1;
      place = 1'b1;
      place_start = (length == 4'd0) ? 5'd0 : own_start;
      touch = 1'b1;
    end else if (fits) begin
      done = 1'b1;
      write_rows = 1'b1;
      place = 1'b1;
      touch = 1'b1;
    end else if (packs) begin
      compact = 1'b1;
    end else begin
      evict = 1'b1;
    end
  end

endmodule
