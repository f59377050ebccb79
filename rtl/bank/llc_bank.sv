// Bank of the Thelxinoe slice: 64 sets of compressed lines in ten single-port macros.
module llc_bank
  import llc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 compress_en,
  input  logic                 req_valid,
  input  logic [1:0]           req_opcode,
  input  logic [TAG_BITS-1:0]  req_tag,
  input  logic [SET_BITS-1:0]  req_set,
  input  logic [ID_BITS-1:0]   req_id,
  input  logic [MASK_BITS-1:0] req_mask,
  input  logic [LINE_BITS-1:0] req_wdata,
  output logic                 wbuf_free,
  output logic                 rsp_valid,
  output logic [2:0]           rsp_opcode,
  output logic [ID_BITS-1:0]   rsp_id,
  output logic [TAG_BITS-1:0]  rsp_tag,
  output logic [SET_BITS-1:0]  rsp_set,
  output logic [LINE_BITS-1:0] rsp_data,
  input  logic                 rsp_pop,
  output logic                 init_done,
  output logic                 event_read_hit,
  output logic                 event_miss,
  output logic                 event_write,
  output logic                 event_compaction,
  output logic                 event_writeback,
  input  logic                 mbist_mode,
  input  logic                 mbist_ce,
  input  logic                 mbist_we,
  input  logic [7:0]           mbist_addr,
  input  logic                 mbist_data,
  input  logic                 mbist_check,
  input  logic                 mbist_clear,
  output logic [9:0]           mbist_fail,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  // RESET
  logic reset_n_reg;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_reg <= rst_n;
  end

  assign reset = !reset_n_reg;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // BIST INPUT REGISTERS
  logic       bist_mode;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_check;
  logic       bist_clear;

  llc_bist_inputs u_bist_inputs (
    .clk         (clk),
    .reset       (reset),
    .mbist_mode  (mbist_mode),
    .mbist_ce    (mbist_ce),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_check (mbist_check),
    .mbist_clear (mbist_clear),
    .bist_mode   (bist_mode),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear)
  );

  // INITIALIZATION
  logic       init_write;
  logic [5:0] init_row;

  llc_bank_init u_init (
    .clk        (clk),
    .reset      (reset),
    .bist_mode  (bist_mode),
    .init_write (init_write),
    .init_row   (init_row),
    .init_done  (init_done)
  );

  // B0: REQUEST QUEUE AND WRITE-DATA BUFFER
  logic [REQUEST_CREDITS-1:0]                ctx_valid;
  logic [CONTEXT_SLOTS-1:0]  [1:0]           ctx_opcode;
  logic [CONTEXT_SLOTS-1:0]  [TAG_BITS-1:0]  ctx_tag;
  logic [CONTEXT_SLOTS-1:0]  [SET_BITS-1:0]  ctx_set;
  logic [CONTEXT_SLOTS-1:0]  [ID_BITS-1:0]   ctx_id;
  logic [CONTEXT_SLOTS-1:0]                  ctx_mask_full;
  logic                      head_ready;
  logic [CONTEXT_BITS-1:0]   head_ptr;
  logic [1:0]                head_opcode;
  logic [TAG_BITS-1:0]       lookup_tag;
  logic                      issue;
  logic                      retire;
  logic [CONTEXT_BITS-1:0]   retire_ptr;
  logic                      a_release;
  logic [CONTEXT_BITS-1:0]   a_ptr;
  logic                      b1_valid;
  logic [CONTEXT_BITS-1:0]   b1_ptr;
  logic [1:0]                b1_opcode;
  logic                      b2_valid;
  logic [CONTEXT_BITS-1:0]   b2_ptr;
  logic [1:0]                b2_opcode;
  logic                      b2_read;
  logic                      b2_data;
  logic [LINE_BITS-1:0]      holding;
  logic [MASK_BITS-1:0]      holding_mask;
  logic                      holding_empty;
  logic                      drop;
  logic                      dropping;
  logic                      merge_pop;
  logic                      pop_sure;
  logic                      pop_sure_next;
  logic                      copy_room;
  logic                      data_room;

  assign b2_read = b2_opcode == OP_READ[1:0];
  assign b2_data = (b2_opcode == OP_WRITE[1:0]) || (b2_opcode == OP_FILL[1:0]);

  llc_request_queue u_request_queue (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_opcode      (req_opcode),
    .req_tag         (req_tag),
    .req_set         (req_set),
    .req_id          (req_id),
    .req_mask_full   (&req_mask),
    .issue           (issue),
    .b1_valid        (b1_valid),
    .b1_ptr          (b1_ptr),
    .read_rows_done  (b2_valid && b2_read),
    .read_rows_ptr   (b2_ptr),
    .write_rows_done (a_release),
    .write_rows_ptr  (a_ptr),
    .drop            (drop),
    .drop_ptr        (b5b_ptr),
    .retire          (retire),
    .retire_ptr      (retire_ptr),
    .ctx_valid       (ctx_valid),
    .ctx_opcode      (ctx_opcode),
    .ctx_tag         (ctx_tag),
    .ctx_set         (ctx_set),
    .ctx_id          (ctx_id),
    .ctx_mask_full   (ctx_mask_full),
    .head_ready      (head_ready),
    .head_ptr        (head_ptr),
    .head_opcode     (head_opcode),
    .lookup_tag      (lookup_tag)
  );

  llc_write_buffer u_write_buffer (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (req_valid && ((req_opcode == OP_WRITE[1:0]) || (req_opcode == OP_FILL[1:0]))),
    .push_data     (req_wdata),
    .push_mask     (req_mask),
    .merge_pop     (merge_pop),
    .pop_sure      (pop_sure),
    .pop_sure_next (pop_sure_next),
    .holding       (holding),
    .holding_mask  (holding_mask),
    .holding_empty (holding_empty),
    .wbuf_free     (wbuf_free)
  );

  // SLOT SCHEDULER, B1 AND B2
  logic       b3_valid;
  logic       b3_request;
  logic [CONTEXT_BITS-1:0] b3_ptr;
  logic [1:0] b3_opcode;
  logic       b3_hit;
  logic [4:0] b3_start;
  logic [3:0] b3_length;
  logic       b4_valid;
  logic       c1_valid;
  logic       c2_valid;
  logic       a_valid;

  llc_slot_scheduler u_scheduler (
    .clk         (clk),
    .reset       (reset),
    .enable      (init_done),
    .head_ready  (head_ready),
    .head_ptr    (head_ptr),
    .head_opcode (head_opcode),
    .copy_room   (copy_room),
    .data_room   (data_room),
    .dropping    (dropping),
    .b3_valid    (b3_valid),
    .b3_request  (b3_request),
    .b3_opcode   (b3_opcode),
    .c1_valid    (c1_valid),
    .a_valid     (a_valid),
    .issue       (issue),
    .b1_valid    (b1_valid),
    .b1_ptr      (b1_ptr),
    .b1_opcode   (b1_opcode),
    .b2_valid    (b2_valid),
    .b2_ptr      (b2_ptr),
    .b2_opcode   (b2_opcode)
  );

  // B2: LOOKUP
  logic [255:0]          tag_rdata;
  logic [255:0]          map_rdata;
  logic                  hit;
  logic [7:0]            hit_way;
  logic [4:0]            hit_start;
  logic [3:0]            hit_length;
  logic [2:0]            hit_encoding;
  logic [7:0]            read_enable;
  logic [15:0]           read_row;
  logic [223:0]          touched_row;
  logic [8*TAG_BITS-1:0] row_tags;
  logic [15:0]           row_states;
  logic [23:0]           row_ranks;
  logic [39:0]           row_starts;
  logic [31:0]           row_lengths;
  logic [23:0]           row_encodings;
  logic [31:0]           row_bitmap;
  logic                  need_line;

  llc_tag_lookup u_lookup (
    .tag_rdata    (tag_rdata),
    .map_rdata    (map_rdata),
    .request_tag  (lookup_tag),
    .hit          (hit),
    .hit_way      (hit_way),
    .hit_start    (hit_start),
    .hit_length   (hit_length),
    .hit_encoding (hit_encoding),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .touched_row  (touched_row),
    .tags         (row_tags),
    .states       (row_states),
    .ranks        (row_ranks),
    .starts       (row_starts),
    .lengths      (row_lengths),
    .encodings    (row_encodings),
    .bitmap       (row_bitmap)
  );

  // Only a read and a write need the old line. A flush reads a dirty line
  // again on the stall path, which has a queue entry for its writeback.
  assign need_line = hit && (b2_read || (b2_opcode == OP_WRITE[1:0]));

  // WORKING COPIES
  logic [ROW_COPIES-1:0]                 copy_hit;
  logic [ROW_COPIES-1:0][7:0]            copy_hit_way;
  logic [ROW_COPIES-1:0]                 copy_own_nonzero;
  logic [ROW_COPIES-1:0][8*TAG_BITS-1:0] copy_tags;
  logic [ROW_COPIES-1:0][15:0]           copy_states;
  logic [ROW_COPIES-1:0][23:0]           copy_ranks;
  logic [ROW_COPIES-1:0][39:0]           copy_starts;
  logic [ROW_COPIES-1:0][31:0]           copy_lengths;
  logic [ROW_COPIES-1:0][23:0]           copy_encodings;
  logic [ROW_COPIES-1:0][31:0]           copy_bitmap;
  logic [ROW_COPIES-1:0]                 slot_busy;
  logic [REQUEST_CREDITS-1:0][1:0]       ctx_slot;     // row copy slot of each context
  logic [CONTEXT_SLOTS-1:0][1:0]         ctx_slot_at;  // the same, zero past the contexts
  logic                                  slot_load;
  logic [1:0]                            load_slot;
  logic                                  c2_step;
  logic [CONTEXT_BITS-1:0]               c2_ptr;
  logic [1:0]                            c2_slot;
  logic [1:0]                            a_slot;
  logic [1:0]                            b3_slot;
  logic [2:0]                            copy_users;
  logic                             update;
  logic [15:0]                      update_states;
  logic [23:0]                      update_ranks;
  logic [39:0]                      update_starts;
  logic [31:0]                      update_lengths;
  logic [23:0]                      update_encodings;
  logic [31:0]                      update_bitmap;

  llc_row_copy u_row_copy (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .load             (slot_load),
    .load_slot        (load_slot),
    .load_hit         (hit),
    .load_hit_way     (hit_way),
    .load_tags        (row_tags),
    .load_states      (row_states),
    .load_ranks       (row_ranks),
    .load_starts      (row_starts),
    .load_lengths     (row_lengths),
    .load_encodings   (row_encodings),
    .load_bitmap      (row_bitmap),
    .free             (b3_valid && b3_request && (b3_opcode == OP_WRITE[1:0]) && b3_hit),
    .free_slot        (b3_slot),
    .free_start       (b3_start),
    .free_length      (b3_length),
    .update           (update),
    .update_slot      (a_slot),
    .update_states    (update_states),
    .update_ranks     (update_ranks),
    .update_starts    (update_starts),
    .update_lengths   (update_lengths),
    .update_encodings (update_encodings),
    .update_bitmap    (update_bitmap),
    .copy_hit         (copy_hit),
    .copy_hit_way     (copy_hit_way),
    .copy_own_nonzero (copy_own_nonzero),
    .copy_tags        (copy_tags),
    .copy_states      (copy_states),
    .copy_ranks       (copy_ranks),
    .copy_starts      (copy_starts),
    .copy_lengths     (copy_lengths),
    .copy_encodings   (copy_encodings),
    .copy_bitmap      (copy_bitmap)
  );

  // ROW COPY SLOTS
  // A write, fill or flush takes the lowest free slot in B2 and gives it back
  // as it leaves A or is dropped in B5b.
  assign slot_load = b2_valid && !b2_read;

  always_comb begin
    load_slot = '0;
    for (int slot = ROW_COPIES - 1; slot >= 0; slot--) begin
      if (!slot_busy[slot]) begin
        load_slot = 2'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy <= '0;
    end else begin
      for (int slot = 0; slot < ROW_COPIES; slot++) begin
        if (slot_load && load_slot == 2'(slot)) begin
          slot_busy[slot] <= 1'b1;
        end else if ((a_release && a_slot == 2'(slot)) || (drop && ctx_slot_at[b5b_ptr] == 2'(slot))) begin
          slot_busy[slot] <= 1'b0;
        end
      end
    end
  end

  // The slot also follows the request down both pipelines, so that B3, C2
  // and A select their copy from a register.
  always_ff @(posedge clk) begin
    for (int c = 0; c < REQUEST_CREDITS; c++) begin
      if (slot_load && b2_ptr == CONTEXT_BITS'(c)) begin
        ctx_slot[c] <= load_slot;
      end
    end
    b3_slot <= load_slot;
  end

  assign ctx_slot_at = (2 * CONTEXT_SLOTS)'(ctx_slot);

  // Slots held or about to be loaded, less the one in C2 that leaves A in the
  // next cycle. A request in A blocks every issue.
  always_comb begin
    copy_users = 3'(b1_valid && b1_opcode != OP_READ[1:0]) + 3'(b2_valid && !b2_read);
    for (int slot = 0; slot < ROW_COPIES; slot++) begin
      copy_users = copy_users + 3'(slot_busy[slot]);
    end
    if (c2_valid && !c2_step) begin
      copy_users = copy_users - 3'd1;
    end
  end

  assign copy_room = copy_users < 3'(ROW_COPIES);

  // B3 TO B5B: READ PIPELINE
  logic                 stall_read;
  logic                 stall_move;
  logic [7:0]           stall_enable;
  logic [15:0]          stall_row;
  logic [4:0]           stall_start;
  logic [2:0]           stall_encoding;
  logic [LINE_BITS-1:0] data_rdata;
  logic                 b5a_valid;
  logic                 b5a_move;
  logic                 b5a_data;
  logic [LINE_BITS-1:0] b5a_line;
  logic                 b5b_valid;
  logic                 b5b_stall;
  logic [CONTEXT_BITS-1:0] b5b_ptr;
  logic [1:0]           b5b_opcode;
  logic                 b5b_hit;
  logic [LINE_BITS-1:0] b5b_line;

  llc_read_pipeline u_read_pipeline (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .load          (b2_valid || stall_read),
    .load_stall    (!b2_valid),
    .load_move     (stall_move),
    .load_ptr      (b2_valid ? b2_ptr : a_ptr),
    .load_opcode   (b2_opcode),
    .load_hit      (hit),
    .load_start    (b2_valid ? hit_start : stall_start),
    .load_length   (hit_length),
    .load_encoding (b2_valid ? (need_line ? hit_encoding : ENC_ZERO) : stall_encoding),
    .macro_rdata   (data_rdata),
    .b3_valid      (b3_valid),
    .b3_request    (b3_request),
    .b3_ptr        (b3_ptr),
    .b3_opcode     (b3_opcode),
    .b3_hit        (b3_hit),
    .b3_start      (b3_start),
    .b3_length     (b3_length),
    .b4_valid      (b4_valid),
    .b5a_valid     (b5a_valid),
    .b5a_move      (b5a_move),
    .b5a_data      (b5a_data),
    .b5a_line      (b5a_line),
    .b5b_valid     (b5b_valid),
    .b5b_stall     (b5b_stall),
    .b5b_ptr       (b5b_ptr),
    .b5b_opcode    (b5b_opcode),
    .b5b_hit       (b5b_hit),
    .b5b_line      (b5b_line)
  );

  // C1 TO A: WRITE PIPELINE
  logic [3:0]           c2_length;
  logic                 a_enter;
  logic [3:0]           a_length;
  logic [2:0]           a_encoding;
  logic [LINE_BITS-1:0] a_payload;
  logic                 old_request;
  logic                 old_data;
  logic                 old_valid;
  logic                 write_full;
  logic                 write_full_next;
  logic                 dropping_next;

  // DROP AND REPLAY
  // B5b cannot wait. A write, fill or flush that finds C1 blocked behind the
  // stall path is dropped and issues again later, and so is every one behind
  // it until B1 to B5b are empty, so that the holding entries stay in order.
  assign old_request = b5b_valid && !b5b_stall && (b5b_opcode != OP_READ[1:0]);
  assign old_data = old_request && (b5b_opcode != OP_FLUSH[1:0]);
  assign drop = old_request && (dropping || (write_full && !a_release));
  assign old_valid = old_request && !drop;
  assign merge_pop = old_data && !drop;
  assign dropping_next = drop || (dropping && !front_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      dropping <= 1'b0;
    end else begin
      dropping <= dropping_next;
    end
  end

  // The holding entry of the write in B5b frees for certain when nothing can
  // drop it, which the write credit may count on one cycle ahead.
  assign pop_sure = old_data && !dropping && !write_full;
  assign pop_sure_next = b5a_data && !dropping_next && !write_full_next;

  llc_write_pipeline u_write_pipeline (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .compress_en (compress_en),
    .old_valid   (old_valid),
    .old_ptr     (b5b_ptr),
    .old_slot    (ctx_slot_at[b5b_ptr]),
    .old_line    (b5b_line),
    .holding     (holding),
    .holding_mask(holding_mask),
    .ctx_opcode  (ctx_opcode),
    .a_release   (a_release),
    .c1_valid    (c1_valid),
    .c2_valid    (c2_valid),
    .c2_ptr      (c2_ptr),
    .c2_slot     (c2_slot),
    .c2_length   (c2_length),
    .a_valid     (a_valid),
    .a_ptr       (a_ptr),
    .a_slot      (a_slot),
    .full        (write_full),
    .full_next   (write_full_next),
    .a_enter     (a_enter),
    .a_length    (a_length),
    .a_encoding  (a_encoding),
    .a_payload   (a_payload)
  );

  // A: ALLOCATION AND STALL PATH
  logic                 front_empty;
  logic                 writeback_room;
  logic                 queue_full;
  logic                 final_push;
  logic                 final_miss;
  logic [TAG_BITS-1:0]  writeback_tag;
  logic                 data_write;
  logic [7:0]           write_enable;
  logic [15:0]          write_row;
  logic [LINE_BITS-1:0] write_data;
  logic                 row_write;
  logic [223:0]         tag_row;
  logic [127:0]         map_row;
  logic                 compaction;

  assign front_empty = !(b1_valid || b2_valid || b3_valid || b4_valid || b5a_valid || b5b_valid);

  llc_allocator u_allocator (
    .clk              (clk),
    .reset            (reset),
    .a_valid          (a_valid),
    .a_ptr            (a_ptr),
    .a_slot           (a_slot),
    .a_enter          (a_enter),
    .a_length         (a_length),
    .a_encoding       (a_encoding),
    .a_payload        (a_payload),
    .c2_ptr           (c2_ptr),
    .c2_slot          (c2_slot),
    .c2_length        (c2_length),
    .ctx_opcode       (ctx_opcode),
    .ctx_mask_full    (ctx_mask_full),
    .ctx_tag          (ctx_tag),
    .copy_hit         (copy_hit),
    .copy_hit_way     (copy_hit_way),
    .copy_own_nonzero (copy_own_nonzero),
    .copy_tags        (copy_tags),
    .copy_states      (copy_states),
    .copy_ranks       (copy_ranks),
    .copy_starts      (copy_starts),
    .copy_lengths     (copy_lengths),
    .copy_encodings   (copy_encodings),
    .copy_bitmap      (copy_bitmap),
    .front_empty      (front_empty),
    .writeback_room   (writeback_room),
    .move_valid       (b5a_move),
    .move_line        (b5a_line),
    .a_release        (a_release),
    .c2_step          (c2_step),
    .final_push       (final_push),
    .final_miss       (final_miss),
    .update           (update),
    .update_states    (update_states),
    .update_ranks     (update_ranks),
    .update_starts    (update_starts),
    .update_lengths   (update_lengths),
    .update_encodings (update_encodings),
    .update_bitmap    (update_bitmap),
    .stall_read       (stall_read),
    .stall_move       (stall_move),
    .stall_enable     (stall_enable),
    .stall_row        (stall_row),
    .stall_start      (stall_start),
    .stall_encoding   (stall_encoding),
    .writeback_tag    (writeback_tag),
    .data_write       (data_write),
    .write_enable     (write_enable),
    .write_row        (write_row),
    .write_data       (write_data),
    .row_write        (row_write),
    .tag_row          (tag_row),
    .map_row          (map_row),
    .compaction       (compaction)
  );

  // MACRO INPUT REGISTERS
  logic                 tag_ce;
  logic                 tag_we;
  logic [5:0]           tag_addr;
  logic [255:0]         tag_wdata;
  logic                 map_ce;
  logic                 map_we;
  logic [5:0]           map_addr;
  logic [255:0]         map_wdata;
  logic [7:0]           data_ce;
  logic                 data_we;
  logic [7:0][7:0]      data_addr;
  logic [LINE_BITS-1:0] data_wdata;
  logic                 rank_write;
  logic                 lookup_read;

  assign rank_write = b2_valid && b2_read && hit;
  assign lookup_read = b2_valid && need_line;

  llc_macro_inputs u_macro_inputs (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .init_write    (init_write),
    .init_row      (init_row),
    .issue         (issue),
    .issue_set     (ctx_set[head_ptr]),
    .rank_write    (rank_write),
    .rank_set      (ctx_set[b2_ptr]),
    .rank_row      (touched_row),
    .row_write     (row_write),
    .row_set       (ctx_set[a_ptr]),
    .tag_row       (tag_row),
    .map_row       (map_row),
    .lookup_read   (lookup_read),
    .lookup_set    (ctx_set[b2_ptr]),
    .lookup_enable (read_enable),
    .lookup_row    (read_row),
    .stall_read    (stall_read),
    .stall_set     (ctx_set[a_ptr]),
    .stall_enable  (stall_enable),
    .stall_row     (stall_row),
    .data_write    (data_write),
    .write_set     (ctx_set[a_ptr]),
    .write_enable  (write_enable),
    .write_row     (write_row),
    .write_data    (write_data),
    .tag_ce        (tag_ce),
    .tag_we        (tag_we),
    .tag_addr      (tag_addr),
    .tag_wdata     (tag_wdata),
    .map_ce        (map_ce),
    .map_we        (map_we),
    .map_addr      (map_addr),
    .map_wdata     (map_wdata),
    .data_ce       (data_ce),
    .data_we       (data_we),
    .data_addr     (data_addr),
    .data_wdata    (data_wdata)
  );

  // MACROS
  llc_sram_row u_tag (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (tag_ce),
    .we          (tag_we),
    .addr        (tag_addr),
    .wdata       (tag_wdata),
    .rdata       (tag_rdata),
    .mbist_mode  (bist_mode),
    .mbist_ce    (bist_ce),
    .mbist_we    (bist_we),
    .mbist_addr  (bist_addr),
    .mbist_data  (bist_data),
    .mbist_check (bist_check),
    .mbist_clear (bist_clear),
    .mbist_fail  (mbist_fail[8])
  );

  llc_sram_row u_map (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (map_ce),
    .we          (map_we),
    .addr        (map_addr),
    .wdata       (map_wdata),
    .rdata       (map_rdata),
    .mbist_mode  (bist_mode),
    .mbist_ce    (bist_ce),
    .mbist_we    (bist_we),
    .mbist_addr  (bist_addr),
    .mbist_data  (bist_data),
    .mbist_check (bist_check),
    .mbist_clear (bist_clear),
    .mbist_fail  (mbist_fail[9])
  );

  llc_sram_data u_data_0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (data_ce[0]),
    .we          (data_we),
    .addr        (data_addr[0]),
    .wdata       (data_wdata[63:0]),
    .rdata       (data_rdata[63:0]),
    .mbist_mode  (bist_mode),
    .mbist_ce    (bist_ce),
    .mbist_we    (bist_we),
    .mbist_addr  (bist_addr),
    .mbist_data  (bist_data),
    .mbist_check (bist_check),
    .mbist_clear (bist_clear),
    .mbist_fail  (mbist_fail[0])
  );

  llc_sram_data u_data_1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (data_ce[1]),
    .we          (data_we),
    .addr        (data_addr[1]),
    .wdata       (data_wdata[127:64]),
    .rdata       (data_rdata[127:64]),
    .mbist_mode  (bist_mode),
    .mbist_ce    (bist_ce),
    .mbist_we    (bist_we),
    .mbist_addr  (bist_addr),
    .mbist_data  (bist_data),
    .mbist_check (bist_check),
    .mbist_clear (bist_clear),
    .mbist_fail  (mbist_fail[1])
  );

  llc_sram_data u_data_2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (data_ce[2]),
    .we          (data_we),
    .addr        (data_addr[2]),
    .wdata       (data_wdata[191:128]),
    .rdata       (data_rdata[191:128]),
    .mbist_mode  (bist_mode),
    .mbist_ce    (bist_ce),
    .mbist_we    (bist_we),
    .mbist_addr  (bist_addr),
    .mbist_data  (bist_data),
    .mbist_check (bist_check),
    .mbist_clear (bist_clear),
    .mbist_fail  (mbist_fail[2])
  );

  llc_sram_data u_data_3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (data_ce[3]),
    .we          (data_we),
    .addr        (data_addr[3]),
    .wdata       (data_wdata[255:192]),
    .rdata       (data_rdata[255:192]),
    .mbist_mode  (bist_mode),
    .mbist_ce    (bist_ce),
    .mbist_we    (bist_we),
    .mbist_addr  (bist_addr),
    .mbist_data  (bist_data),
    .mbist_check (bist_check),
    .mbist_clear (bist_clear),
    .mbist_fail  (mbist_fail[3])
  );

  llc_sram_data u_data_4 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (data_ce[4]),
    .we          (data_we),
    .addr        (data_addr[4]),
    .wdata       (data_wdata[319:256]),
    .rdata       (data_rdata[319:256]),
    .mbist_mode  (bist_mode),
    .mbist_ce    (bist_ce),
    .mbist_we    (bist_we),
    .mbist_addr  (bist_addr),
    .mbist_data  (bist_data),
    .mbist_check (bist_check),
    .mbist_clear (bist_clear),
    .mbist_fail  (mbist_fail[4])
  );

  llc_sram_data u_data_5 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (data_ce[5]),
    .we          (data_we),
    .addr        (data_addr[5]),
    .wdata       (data_wdata[383:320]),
    .rdata       (data_rdata[383:320]),
    .mbist_mode  (bist_mode),
    .mbist_ce    (bist_ce),
    .mbist_we    (bist_we),
    .mbist_addr  (bist_addr),
    .mbist_data  (bist_data),
    .mbist_check (bist_check),
    .mbist_clear (bist_clear),
    .mbist_fail  (mbist_fail[5])
  );

  llc_sram_data u_data_6 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (data_ce[6]),
    .we          (data_we),
    .addr        (data_addr[6]),
    .wdata       (data_wdata[447:384]),
    .rdata       (data_rdata[447:384]),
    .mbist_mode  (bist_mode),
    .mbist_ce    (bist_ce),
    .mbist_we    (bist_we),
    .mbist_addr  (bist_addr),
    .mbist_data  (bist_data),
    .mbist_check (bist_check),
    .mbist_clear (bist_clear),
    .mbist_fail  (mbist_fail[6])
  );

  llc_sram_data u_data_7 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (data_ce[7]),
    .we          (data_we),
    .addr        (data_addr[7]),
    .wdata       (data_wdata[511:448]),
    .rdata       (data_rdata[511:448]),
    .mbist_mode  (bist_mode),
    .mbist_ce    (bist_ce),
    .mbist_we    (bist_we),
    .mbist_addr  (bist_addr),
    .mbist_data  (bist_data),
    .mbist_check (bist_check),
    .mbist_clear (bist_clear),
    .mbist_fail  (mbist_fail[7])
  );

  // B6: RESPONSE QUEUE
  logic                 read_push;
  logic                 push;
  logic [CONTEXT_BITS-1:0] push_ptr;
  logic [2:0]           push_opcode;
  logic [TAG_BITS-1:0]  push_tag;
  logic [LINE_BITS-1:0] push_data;

  assign read_push = b5b_valid && (b5b_stall || (b5b_opcode == OP_READ[1:0]));
  assign push = read_push || final_push;
  assign push_ptr = read_push ? b5b_ptr : a_ptr;

  always_comb begin
    if (read_push && b5b_stall) begin
      push_opcode = RSP_WRITEBACK;
    end else if (read_push) begin
      push_opcode = b5b_hit ? RSP_DATA : RSP_MISS;
    end else begin
      push_opcode = final_miss ? RSP_MISS : RSP_ACK;
    end
  end

  assign push_tag = (read_push && b5b_stall) ? writeback_tag : ctx_tag[push_ptr];
  assign push_data = b5b_line & {LINE_BITS{read_push}};
  assign retire = (read_push && !b5b_stall) || final_push;
  assign retire_ptr = push_ptr;

  llc_response_queue u_response_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push        (push),
    .push_opcode (push_opcode),
    .push_id     (ctx_id[push_ptr]),
    .push_tag    (push_tag),
    .push_set    (ctx_set[push_ptr]),
    .push_data   (push_data),
    .pop            (rsp_pop),
    .reserve        (issue && head_opcode == OP_READ[1:0]),
    .release_read   (read_push && !b5b_stall),
    .full           (queue_full),
    .data_room      (data_room),
    .writeback_room (writeback_room),
    .rsp_valid   (rsp_valid),
    .rsp_opcode  (rsp_opcode),
    .rsp_id      (rsp_id),
    .rsp_tag     (rsp_tag),
    .rsp_set     (rsp_set),
    .rsp_data    (rsp_data)
  );

  // EVENTS
  llc_bank_events u_events (
    .clk              (clk),
    .reset            (reset),
    .read_hit         (read_push && !b5b_stall && b5b_hit),
    .miss             ((read_push && !b5b_stall && !b5b_hit) || (final_push && final_miss)),
    .write            (final_push && !final_miss && (ctx_opcode[a_ptr] == OP_WRITE[1:0])),
    .compaction       (compaction),
    .writeback        (read_push && b5b_stall),
    .event_read_hit   (event_read_hit),
    .event_miss       (event_miss),
    .event_write      (event_write),
    .event_compaction (event_compaction),
    .event_writeback  (event_writeback)
  );

  // ASSERTIONS
  logic [3:0] tag_users;
  logic [2:0] map_users;
  logic [2:0] data_users;

  assign tag_users = {init_write, issue, rank_write, row_write};
  assign map_users = {init_write, issue, row_write};
  assign data_users = {lookup_read, stall_read, data_write};

  always_ff @(posedge clk) begin
    if (!reset) begin
      // Each macro has one user a cycle.
      assert ((tag_users & (tag_users - 4'd1)) == '0);
      assert ((map_users & (map_users - 3'd1)) == '0);
      assert ((data_users & (data_users - 3'd1)) == '0);
      assert (!(b2_valid && stall_read));

      // The response queue never overflows, and a writeback leaves an entry
      // for every final response still to come.
      assert (!(read_push && final_push));
      assert (!push || !queue_full || rsp_pop);
      assert (!slot_load || !(&slot_busy));
      assert (!old_data || !holding_empty);
      assert (!(read_push && b5b_stall) || writeback_room);

      // Requests come only with a free context, and never during BIST or
      // initialization.
      assert (!req_valid || (!(&ctx_valid) && init_done && !bist_mode));
    end
  end

endmodule
