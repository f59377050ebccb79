package llc_ref_pkg;

  import llc_pkg::*;

  typedef logic [LINE_BITS-1:0] line_t;
  typedef logic [MASK_BITS-1:0] mask_t;
  typedef logic [ADDR_BITS-1:0] addr_t;
  typedef logic [39:0] line_addr_t;

  typedef struct {
    logic [2:0]  opcode;
    logic [7:0]  id;
    line_addr_t  addr;
    line_t       data;
  } response_t;

  typedef response_t response_list_t[$];

  typedef struct {
    logic [TAG_BITS-1:0] tag;
    logic [1:0]          state;
    int                  rank;
    int                  start;
    int                  length;
    logic [2:0]          encoding;
    line_t               data;
    line_addr_t          addr;
  } way_t;

  // ADDRESS MAP
  function automatic int bank_of(addr_t addr);
    return int'(addr[8:6] ^ addr[11:9] ^ addr[14:12]);
  endfunction

  function automatic int set_of(addr_t addr);
    return int'(addr[14:9]);
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_of(addr_t addr);
    return addr[45:23];
  endfunction

  function automatic logic [7:0] slice_of(addr_t addr);
    return addr[22:15] ^ addr[30:23] ^ addr[38:31] ^ {1'b0, addr[45:39]};
  endfunction

  // Builds the line address of a tag, set and bank in a given slice.
  function automatic addr_t make_addr(logic [TAG_BITS-1:0] tag, int set, int bank, logic [7:0] slice_id);
    addr_t addr;
    logic [5:0] set_bits;

    set_bits = set[5:0];
    addr = '0;
    addr[45:23] = tag;
    addr[14:9] = set_bits;
    addr[22:15] = slice_id ^ addr[30:23] ^ addr[38:31] ^ {1'b0, addr[45:39]};
    addr[8:6] = bank[2:0] ^ addr[11:9] ^ addr[14:12];
    return addr;
  endfunction

  function automatic mask_t full_mask();
    return '1;
  endfunction

  function automatic line_t merge_line(line_t old_line, line_t new_line, mask_t mask);
    line_t merged;
    for (int k = 0; k < MASK_BITS; k++) begin
      merged[8*k +: 8] = mask[k] ? new_line[8*k +: 8] : old_line[8*k +: 8];
    end
    return merged;
  endfunction

  // LINE ENCODINGS
  function automatic bit delta_fits(logic [63:0] delta, int bytes);
    logic signed [63:0] value;
    logic signed [63:0] low;
    logic signed [63:0] high;

    value = delta;
    low = -(64'sd1 <<< (8 * bytes - 1));
    high = (64'sd1 <<< (8 * bytes - 1)) - 64'sd1;
    return value >= low && value <= high;
  endfunction

  function automatic void choose_encoding(line_t line, bit compress_en, output logic [2:0] encoding, output int length);
    logic [63:0] words [8];
    logic [63:0] delta;
    bit all_zero;
    bit all_same;
    bit fit1;
    bit fit2;
    bit fit4;

    for (int i = 0; i < 8; i++) begin
      words[i] = line[64*i +: 64];
    end
    all_zero = 1'b1;
    all_same = 1'b1;
    fit1 = 1'b1;
    fit2 = 1'b1;
    fit4 = 1'b1;
    for (int i = 0; i < 8; i++) begin
      delta = words[i] - words[0];
      if (words[i] != 64'd0) all_zero = 1'b0;
      if (words[i] != words[0]) all_same = 1'b0;
      if (!delta_fits(delta, 1)) fit1 = 1'b0;
      if (!delta_fits(delta, 2)) fit2 = 1'b0;
      if (!delta_fits(delta, 4)) fit4 = 1'b0;
    end

    if (!compress_en) begin
      encoding = ENC_RAW;
      length = 8;
    end else if (all_zero) begin
      encoding = ENC_ZERO;
      length = 0;
    end else if (all_same) begin
      encoding = ENC_REPEAT;
      length = 1;
    end else if (fit1) begin
      encoding = ENC_BD1;
      length = 2;
    end else if (fit2) begin
      encoding = ENC_BD2;
      length = 3;
    end else if (fit4) begin
      encoding = ENC_BD4;
      length = 5;
    end else begin
      encoding = ENC_RAW;
      length = 8;
    end
  endfunction

  // Line of a wanted encoding, drawn from seed. Kinds follow the encoding codes.
  function automatic line_t make_line(int kind, int unsigned seed);
    line_t line;
    logic [63:0] base;
    logic [63:0] value;
    logic [63:0] delta;
    int unsigned state;

    state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    base = {state, state ^ 32'hA5A5_0F0F};
    if (base == 64'd0) base = 64'h1;
    line = '0;
    for (int i = 0; i < 8; i++) begin
      state = state * 32'd1664525 + 32'd1013904223;
      value = {state ^ 32'h1234_5678, state * 32'd69069};
      case (kind)
        0: delta = 64'd0;
        1: delta = 64'd0;
        2: delta = {{56{value[7]}}, value[7:0]};
        3: delta = {{48{value[15]}}, value[15:0]};
        4: delta = {{32{value[31]}}, value[31:0]};
        default: delta = value;
      endcase
      // one delta at the edge of its range keeps the encoding exact
      if (i == 7 && kind == 2) delta = value[0] ? 64'hFFFF_FFFF_FFFF_FF80 : 64'h0000_0000_0000_007F;
      if (i == 7 && kind == 3) delta = value[0] ? 64'hFFFF_FFFF_FFFF_8000 : 64'h0000_0000_0000_7FFF;
      if (i == 7 && kind == 4) delta = value[0] ? 64'hFFFF_FFFF_8000_0000 : 64'h0000_0000_7FFF_FFFF;
      if (i == 6 && kind == 3) delta = 64'h0000_0000_0000_0080;
      if (i == 6 && kind == 4) delta = 64'hFFFF_FFFF_FFFF_7FFF;
      if (i == 6 && kind >= 5) delta = 64'h0000_0000_8000_0000;
      if (kind == 0) line[64*i +: 64] = 64'd0;
      else if (i == 0) line[63:0] = base;
      else line[64*i +: 64] = base + delta;
    end
    return line;
  endfunction

  // REFERENCE MODEL
  class llc_ref_model;

    way_t     ways [BANKS][SETS][WAYS];
    bit [31:0] free_map [BANKS][SETS];

    bit          compress_en;
    logic [7:0]  slice_id;            // in force: slice check and rebuilt addresses
    logic [7:0]  slice_id_register;   // APB SLICE_ID
    bit          lines_held;          // a request accepted since rst_n or BIST

    response_t   pending[$];   // responses of the request being applied

    int unsigned read_hits;
    int unsigned misses;
    int unsigned writes;
    int unsigned compactions;
    int unsigned writebacks;
    int unsigned errors;

    function new();
      compress_en = 1'b1;
      slice_id = 8'h00;
      slice_id_register = 8'h00;
      clear_counters();
      clear_cache();
    endfunction

    function void clear_counters();
      read_hits = 0;
      misses = 0;
      writes = 0;
      compactions = 0;
      writebacks = 0;
      errors = 0;
    endfunction

    // SLICE_ID
    // A new SLICE_ID goes into force only while the cache is empty, from rst_n or the end of a
    // BIST run until the first request is accepted.
    function void write_slice_id(logic [7:0] value);
      slice_id_register = value;
      if (!lines_held) slice_id = value;
    endfunction

    function void apb_reset();
      compress_en = 1'b1;
      write_slice_id(8'h00);
    endfunction

    function void clear_cache();
      lines_held = 1'b0;
      slice_id = slice_id_register;
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          free_map[b][s] = '1;
          for (int w = 0; w < WAYS; w++) begin
            ways[b][s][w].tag = '0;
            ways[b][s][w].state = STATE_INVALID;
            ways[b][s][w].rank = 7 - w;
            ways[b][s][w].start = 0;
            ways[b][s][w].length = 0;
            ways[b][s][w].encoding = ENC_ZERO;
            ways[b][s][w].data = '0;
            ways[b][s][w].addr = '0;
          end
        end
      end
    endfunction

    // LOOKUP
    function int find_way(int bank, int set, logic [TAG_BITS-1:0] tag);
      for (int w = 0; w < WAYS; w++) begin
        if (ways[bank][set][w].state != STATE_INVALID && ways[bank][set][w].tag == tag) return w;
      end
      return -1;
    endfunction

    function line_t line_data(addr_t addr);
      int w;
      w = find_way(bank_of(addr), set_of(addr), tag_of(addr));
      if (w < 0) return '0;
      return ways[bank_of(addr)][set_of(addr)][w].data;
    endfunction

    function int valid_ways(int bank, int set);
      int count;
      count = 0;
      for (int w = 0; w < WAYS; w++) begin
        if (ways[bank][set][w].state != STATE_INVALID) count++;
      end
      return count;
    endfunction

    // Tag of the valid way with the given rank, or -1.
    function longint tag_at_rank(int bank, int set, int rank);
      for (int w = 0; w < WAYS; w++) begin
        if (ways[bank][set][w].state != STATE_INVALID && ways[bank][set][w].rank == rank) return longint'(ways[bank][set][w].tag);
      end
      return -1;
    endfunction

    function int free_count(int bank, int set);
      return $countones(free_map[bank][set]);
    endfunction

    // Consistency of one set: ranks a permutation, invalid ways on top, segments owned once.
    function string check_set(int bank, int set);
      bit [7:0] seen;
      bit [31:0] used;
      int valid;
      seen = '0;
      used = '0;
      valid = valid_ways(bank, set);
      for (int w = 0; w < WAYS; w++) begin
        way_t way;
        way = ways[bank][set][w];
        if (way.rank < 0 || way.rank > 7) return $sformatf("bank %0d set %0d: rank %0d out of range", bank, set, way.rank);
        if (seen[way.rank]) return $sformatf("bank %0d set %0d: ranks not a permutation", bank, set);
        seen[way.rank] = 1'b1;
        if (way.state == STATE_INVALID && way.rank < valid) return $sformatf("bank %0d set %0d: invalid way below a valid one", bank, set);
        for (int i = way.start; i < way.start + way.length; i++) begin
          if (i > 31) return $sformatf("bank %0d set %0d: line runs past segment 31", bank, set);
          if (used[i]) return $sformatf("bank %0d set %0d: segment %0d owned twice", bank, set, i);
          used[i] = 1'b1;
        end
      end
      if (used != ~free_map[bank][set]) return $sformatf("bank %0d set %0d: free bitmap %h against owners %h", bank, set, free_map[bank][set], used);
      return "";
    endfunction

    // REPLACEMENT
    function void touch(int bank, int set, int way);
      int rank;
      rank = ways[bank][set][way].rank;
      for (int w = 0; w < WAYS; w++) begin
        if (ways[bank][set][w].rank < rank) ways[bank][set][w].rank++;
      end
      ways[bank][set][way].rank = 0;
    endfunction

    function void free_segments(int bank, int set, int first, int count);
      for (int i = first; i < first + count; i++) begin
        free_map[bank][set][i] = 1'b1;
      end
    endfunction

    function void take_segments(int bank, int set, int first, int count);
      for (int i = first; i < first + count; i++) begin
        free_map[bank][set][i] = 1'b0;
      end
    endfunction

    function void invalidate(int bank, int set, int way);
      int rank;
      rank = ways[bank][set][way].rank;
      for (int w = 0; w < WAYS; w++) begin
        if (ways[bank][set][w].rank > rank) ways[bank][set][w].rank--;
      end
      free_segments(bank, set, ways[bank][set][way].start, ways[bank][set][way].length);
      ways[bank][set][way].rank = 7;
      ways[bank][set][way].state = STATE_INVALID;
      ways[bank][set][way].start = 0;
      ways[bank][set][way].length = 0;
      ways[bank][set][way].encoding = ENC_ZERO;
      ways[bank][set][way].tag = '0;
    endfunction

    function line_addr_t victim_addr(int bank, int set, int way);
      return ways[bank][set][way].addr;
    endfunction

    function void evict(int bank, int set, int way, logic [7:0] id);
      if (ways[bank][set][way].state == STATE_DIRTY) begin
        response_t writeback;
        writeback.opcode = RSP_WRITEBACK;
        writeback.id = id;
        writeback.addr = victim_addr(bank, set, way);
        writeback.data = ways[bank][set][way].data;
        pending.push_back(writeback);
        writebacks++;
      end
      invalidate(bank, set, way);
    endfunction

    // ALLOCATION
    function int lowest_run(int bank, int set, int length);
      for (int s = 0; s + length <= SEGMENTS; s++) begin
        bit free;
        free = 1'b1;
        for (int i = s; i < s + length; i++) begin
          if (!free_map[bank][set][i]) free = 1'b0;
        end
        if (free) return s;
      end
      return -1;
    endfunction

    function int highest_valid(int bank, int set, int exclude, bit need_segments);
      int best;
      best = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (w == exclude) continue;
        if (ways[bank][set][w].state == STATE_INVALID) continue;
        if (need_segments && ways[bank][set][w].length == 0) continue;
        if (best < 0) best = w;
        else if (ways[bank][set][w].rank > ways[bank][set][best].rank) best = w;
      end
      return best;
    endfunction

    // Moves every line that holds segments down in order of start and returns the first free segment.
    function int compact(int bank, int set, int exclude);
      int order[$];
      int next;
      for (int w = 0; w < WAYS; w++) begin
        if (w == exclude) continue;
        if (ways[bank][set][w].state == STATE_INVALID || ways[bank][set][w].length == 0) continue;
        order.push_back(w);
      end
      for (int i = 1; i < order.size(); i++) begin
        for (int j = i; j > 0 && ways[bank][set][order[j]].start < ways[bank][set][order[j-1]].start; j--) begin
          int swap;
          swap = order[j];
          order[j] = order[j-1];
          order[j-1] = swap;
        end
      end
      next = 0;
      foreach (order[i]) begin
        ways[bank][set][order[i]].start = next;
        next += ways[bank][set][order[i]].length;
      end
      free_map[bank][set] = '1;
      for (int i = 0; i < next; i++) free_map[bank][set][i] = 1'b0;
      compactions++;
      return next;
    endfunction

    // Places a line of the given length; self is the way being placed again, or -1 for a new line.
    function int place(int bank, int set, int self, int length, logic [7:0] id);
      int start;
      int victim;
      int rounds;
      rounds = 0;
      forever begin
        if (self < 0 && valid_ways(bank, set) == WAYS) begin
          victim = highest_valid(bank, set, -1, 1'b0);
          evict(bank, set, victim, id);
        end
        if (length == 0) return 0;
        start = lowest_run(bank, set, length);
        if (start >= 0) return start;
        if (free_count(bank, set) >= length) return compact(bank, set, self);
        victim = highest_valid(bank, set, self, 1'b1);
        rounds++;
        if (victim < 0 || rounds > WAYS) begin
          $fatal(1, "reference model: no victim in bank %0d set %0d", bank, set);
        end
        evict(bank, set, victim, id);
      end
    endfunction

    function void allocate(int bank, int set, addr_t addr, line_t data, logic [1:0] state, logic [7:0] id);
      logic [2:0] encoding;
      int length;
      int start;
      int way;

      choose_encoding(data, compress_en, encoding, length);
      start = place(bank, set, -1, length, id);
      way = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (ways[bank][set][w].rank == 7) way = w;
      end
      if (way < 0 || ways[bank][set][way].state != STATE_INVALID) begin
        $fatal(1, "reference model: no invalid way of rank 7 in bank %0d set %0d", bank, set);
      end
      ways[bank][set][way].tag = tag_of(addr);
      ways[bank][set][way].state = state;
      ways[bank][set][way].start = start;
      ways[bank][set][way].length = length;
      ways[bank][set][way].encoding = encoding;
      ways[bank][set][way].data = data;
      ways[bank][set][way].addr = addr[45:6];
      take_segments(bank, set, start, length);
      touch(bank, set, way);
    endfunction

    function void rewrite(int bank, int set, int way, line_t merged, logic [7:0] id);
      logic [2:0] encoding;
      int length;
      int old_start;
      int old_length;
      bit room;

      choose_encoding(merged, compress_en, encoding, length);
      old_start = ways[bank][set][way].start;
      old_length = ways[bank][set][way].length;

      if (length <= old_length) begin
        free_segments(bank, set, old_start, old_length);
        if (length == 0) old_start = 0;
        ways[bank][set][way].start = old_start;
        take_segments(bank, set, old_start, length);
      end else begin
        room = old_length > 0 && old_start + length <= SEGMENTS;
        if (room) begin
          for (int i = old_start + old_length; i < old_start + length; i++) begin
            if (!free_map[bank][set][i]) room = 1'b0;
          end
        end
        if (room) begin
          take_segments(bank, set, old_start + old_length, length - old_length);
        end else begin
          int start;
          free_segments(bank, set, old_start, old_length);
          ways[bank][set][way].start = 0;
          ways[bank][set][way].length = 0;
          start = place(bank, set, way, length, id);
          ways[bank][set][way].start = start;
          take_segments(bank, set, start, length);
        end
      end
      ways[bank][set][way].length = length;
      ways[bank][set][way].encoding = encoding;
      ways[bank][set][way].data = merged;
      ways[bank][set][way].state = STATE_DIRTY;
      touch(bank, set, way);
    endfunction

    // REQUESTS
    function response_list_t apply(logic [2:0] opcode, addr_t addr, line_t wdata, mask_t mask, logic [7:0] id);
      response_t final_response;
      int bank;
      int set;
      int way;

      pending.delete();
      lines_held = 1'b1;
      bank = bank_of(addr);
      set = set_of(addr);
      final_response.id = id;
      final_response.addr = addr[45:6];
      final_response.data = '0;

      if (opcode > OP_FLUSH || slice_of(addr) != slice_id) begin
        final_response.opcode = RSP_ERROR;
        if (errors != 32'hFFFF_FFFF) errors++;
        pending.push_back(final_response);
        return pending;
      end

      way = find_way(bank, set, tag_of(addr));
      case (opcode)
        OP_READ: begin
          if (way >= 0) begin
            final_response.opcode = RSP_DATA;
            final_response.data = ways[bank][set][way].data;
            touch(bank, set, way);
            read_hits++;
          end else begin
            final_response.opcode = RSP_MISS;
            misses++;
          end
        end
        OP_WRITE: begin
          if (way >= 0) begin
            rewrite(bank, set, way, merge_line(ways[bank][set][way].data, wdata, mask), id);
            final_response.opcode = RSP_ACK;
            writes++;
          end else if (mask == full_mask()) begin
            allocate(bank, set, addr, wdata, STATE_DIRTY, id);
            final_response.opcode = RSP_ACK;
            writes++;
          end else begin
            final_response.opcode = RSP_MISS;
            misses++;
          end
        end
        OP_FILL: begin
          if (way >= 0) begin
            touch(bank, set, way);
          end else begin
            allocate(bank, set, addr, wdata, STATE_CLEAN, id);
          end
          final_response.opcode = RSP_ACK;
        end
        default: begin
          if (way >= 0) begin
            evict(bank, set, way, id);
          end
          final_response.opcode = RSP_ACK;
        end
      endcase
      pending.push_back(final_response);
      return pending;
    endfunction

  endclass

endpackage
