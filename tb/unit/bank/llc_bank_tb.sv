// Bring-up bench of one bank against a reference model of its sets.
`timescale 1ns / 1ps

module llc_bank_tb;
  import llc_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT
  logic                 compress_en = 1'b1;
  logic                 req_valid = 1'b0;
  logic [1:0]           req_opcode = '0;
  logic [TAG_BITS-1:0]  req_tag = '0;
  logic [SET_BITS-1:0]  req_set = '0;
  logic [ID_BITS-1:0]   req_id = '0;
  logic [MASK_BITS-1:0] req_mask = '0;
  logic [LINE_BITS-1:0] req_wdata = '0;
  logic                 wbuf_free;
  logic                 rsp_valid;
  logic [2:0]           rsp_opcode;
  logic [ID_BITS-1:0]   rsp_id;
  logic [TAG_BITS-1:0]  rsp_tag;
  logic [SET_BITS-1:0]  rsp_set;
  logic [LINE_BITS-1:0] rsp_data;
  logic                 rsp_pop = 1'b0;
  logic                 init_done;
  logic                 event_read_hit;
  logic                 event_miss;
  logic                 event_write;
  logic                 event_compaction;
  logic                 event_writeback;
  logic                 mbist_mode = 1'b0;
  logic                 mbist_ce = 1'b0;
  logic                 mbist_we = 1'b0;
  logic [7:0]           mbist_addr = '0;
  logic                 mbist_data = 1'b0;
  logic                 mbist_check = 1'b0;
  logic                 mbist_clear = 1'b0;
  logic [9:0]           mbist_fail;
  logic [3:0]           scan_out;

  llc_bank dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .compress_en      (compress_en),
    .req_valid        (req_valid),
    .req_opcode       (req_opcode),
    .req_tag          (req_tag),
    .req_set          (req_set),
    .req_id           (req_id),
    .req_mask         (req_mask),
    .req_wdata        (req_wdata),
    .wbuf_free        (wbuf_free),
    .rsp_valid        (rsp_valid),
    .rsp_opcode       (rsp_opcode),
    .rsp_id           (rsp_id),
    .rsp_tag          (rsp_tag),
    .rsp_set          (rsp_set),
    .rsp_data         (rsp_data),
    .rsp_pop          (rsp_pop),
    .init_done        (init_done),
    .event_read_hit   (event_read_hit),
    .event_miss       (event_miss),
    .event_write      (event_write),
    .event_compaction (event_compaction),
    .event_writeback  (event_writeback),
    .mbist_mode       (mbist_mode),
    .mbist_ce         (mbist_ce),
    .mbist_we         (mbist_we),
    .mbist_addr       (mbist_addr),
    .mbist_data       (mbist_data),
    .mbist_check      (mbist_check),
    .mbist_clear      (mbist_clear),
    .mbist_fail       (mbist_fail),
    .scan_en          (1'b0),
    .scan_in          (4'b0),
    .scan_out         (scan_out)
  );

  // REFERENCE MODEL
  // Every request takes effect in the model when it is sent, in arrival
  // order, and its expected responses are queued under its id.
  typedef struct packed {
    logic [2:0]           opcode;
    logic [TAG_BITS-1:0]  tag;
    logic [SET_BITS-1:0]  set;
    logic [LINE_BITS-1:0] data;
  } response_t;

  class bank_model;

    bit                   compress_en;
    logic [TAG_BITS-1:0]  m_tag [64][8];
    logic [1:0]           m_state [64][8];
    int                   m_rank [64][8];
    int                   m_start [64][8];
    int                   m_length [64][8];
    logic [LINE_BITS-1:0] m_line [64][8];
    response_t            expected [256][$];

    int expect_read_hits;
    int expect_misses;
    int expect_writes;
    int expect_compactions;
    int expect_writebacks;

    function void model_reset();
      for (int s = 0; s < 64; s++) begin
        for (int w = 0; w < 8; w++) begin
          m_tag[s][w] = '0;
          m_state[s][w] = STATE_INVALID;
          m_rank[s][w] = 7 - w;
          m_start[s][w] = 0;
          m_length[s][w] = 0;
          m_line[s][w] = '0;
        end
      end
      for (int i = 0; i < 256; i++) begin
        expected[i].delete();
      end
    endfunction

    function bit fits_signed(logic [63:0] delta, int bytes);
      logic [63:0] high;
      if (bytes == 8) begin
        return 1'b1;
      end
      high = delta >> (8 * bytes - 1);
      return (high == '0) || (high == ({64{1'b1}} >> (8 * bytes - 1)));
    endfunction

    function int line_length(logic [LINE_BITS-1:0] line);
      logic [63:0] w0;
      bit same;
      bit fit1;
      bit fit2;
      bit fit4;
      if (!compress_en) begin
        return 8;
      end
      if (line == '0) begin
        return 0;
      end
      w0 = line[63:0];
      same = 1'b1;
      fit1 = 1'b1;
      fit2 = 1'b1;
      fit4 = 1'b1;
      for (int i = 1; i < 8; i++) begin
        logic [63:0] delta;
        delta = line[64*i +: 64] - w0;
        same &= line[64*i +: 64] == w0;
        fit1 &= fits_signed(delta, 1);
        fit2 &= fits_signed(delta, 2);
        fit4 &= fits_signed(delta, 4);
      end
      if (same) begin
        return 1;
      end
      if (fit1) begin
        return 2;
      end
      if (fit2) begin
        return 3;
      end
      if (fit4) begin
        return 5;
      end
      return 8;
    endfunction

    function logic [31:0] free_map(int s);
      logic [31:0] map;
      map = '1;
      for (int w = 0; w < 8; w++) begin
        if (m_state[s][w] != STATE_INVALID) begin
          for (int i = m_start[s][w]; i < m_start[s][w] + m_length[s][w]; i++) begin
            map[i] = 1'b0;
          end
        end
      end
      return map;
    endfunction

    function int lowest_run(logic [31:0] map, int length);
      for (int s = 0; s + length <= 32; s++) begin
        bit free;
        free = 1'b1;
        for (int i = s; i < s + length; i++) begin
          free &= map[i];
        end
        if (free) begin
          return s;
        end
      end
      return -1;
    endfunction

    function void touch(int s, int w);
      for (int v = 0; v < 8; v++) begin
        if (m_rank[s][v] < m_rank[s][w]) begin
          m_rank[s][v]++;
        end
      end
      m_rank[s][w] = 0;
    endfunction

    function void evict(int s, int v, int id);
      if (m_state[s][v] == STATE_DIRTY) begin
        expected[id].push_back('{RSP_WRITEBACK, m_tag[s][v], 6'(s), m_line[s][v]});
        expect_writebacks++;
      end
      for (int u = 0; u < 8; u++) begin
        if (m_rank[s][u] > m_rank[s][v]) begin
          m_rank[s][u]--;
        end
      end
      m_rank[s][v] = 7;
      m_state[s][v] = STATE_INVALID;
      m_start[s][v] = 0;
      m_length[s][v] = 0;
    endfunction

    function int oldest(int s, bit need_segments);
      int best;
      best = -1;
      for (int w = 0; w < 8; w++) begin
        if (m_state[s][w] != STATE_INVALID && (!need_segments || m_length[s][w] > 0)) begin
          if (best < 0 || m_rank[s][w] > m_rank[s][best]) begin
            best = w;
          end
        end
      end
      return best;
    endfunction

    function void compact(int s);
      int cursor;
      bit done [8];
      cursor = 0;
      for (int w = 0; w < 8; w++) begin
        done[w] = 1'b0;
      end
      for (int n = 0; n < 8; n++) begin
        int next;
        next = -1;
        for (int w = 0; w < 8; w++) begin
          if (!done[w] && m_state[s][w] != STATE_INVALID && m_length[s][w] > 0) begin
            if (next < 0 || m_start[s][w] < m_start[s][next]) begin
              next = w;
            end
          end
        end
        if (next >= 0) begin
          m_start[s][next] = cursor;
          cursor += m_length[s][next];
          done[next] = 1'b1;
        end
      end
      expect_compactions++;
    endfunction

    // Place a line of the given length. The line being placed has length 0
    // while it is placed, so it is never a victim and never moves.
    function int place(int s, int length, bit new_line, int id);
      forever begin
        bit all_valid;
        int run;
        all_valid = 1'b1;
        for (int w = 0; w < 8; w++) begin
          all_valid &= m_state[s][w] != STATE_INVALID;
        end
        if (new_line && all_valid) begin
          evict(s, oldest(s, 1'b0), id);
          continue;
        end
        if (length == 0) begin
          return 0;
        end
        run = lowest_run(free_map(s), length);
        if (run >= 0) begin
          return run;
        end
        if ($countones(free_map(s)) >= length) begin
          compact(s);
          continue;
        end
        evict(s, oldest(s, 1'b1), id);
      end
    endfunction

    function int find(int s, logic [TAG_BITS-1:0] tag);
      for (int w = 0; w < 8; w++) begin
        if (m_state[s][w] != STATE_INVALID && m_tag[s][w] == tag) begin
          return w;
        end
      end
      return -1;
    endfunction

    function void model_request(logic [1:0] opcode, logic [TAG_BITS-1:0] tag, int s,
                                          logic [MASK_BITS-1:0] mask, logic [LINE_BITS-1:0] wdata, int id);
      int w;
      w = find(s, tag);
      case (opcode)
        OP_READ[1:0]: begin
          if (w >= 0) begin
            expected[id].push_back('{RSP_DATA, tag, 6'(s), m_line[s][w]});
            expect_read_hits++;
            touch(s, w);
          end else begin
            expected[id].push_back('{RSP_MISS, tag, 6'(s), '0});
            expect_misses++;
          end
        end
        OP_WRITE[1:0]: begin
          if (w >= 0) begin
            logic [LINE_BITS-1:0] line;
            int length;
            int old_start;
            int old_length;
            bit room;
            line = m_line[s][w];
            for (int k = 0; k < MASK_BITS; k++) begin
              if (mask[k]) begin
                line[8*k +: 8] = wdata[8*k +: 8];
              end
            end
            length = line_length(line);
            old_start = m_start[s][w];
            old_length = m_length[s][w];
            m_length[s][w] = 0;
            room = 1'b0;
            if (length <= old_length) begin
              room = 1'b1;
            end else if (old_length > 0 && old_start + length <= 32) begin
              room = 1'b1;
              for (int i = old_start + old_length; i < old_start + length; i++) begin
                room &= free_map(s)[i];
              end
            end
            if (room) begin
              m_start[s][w] = (length == 0) ? 0 : old_start;
            end else begin
              m_start[s][w] = 0;
              m_start[s][w] = place(s, length, 1'b0, id);
            end
            m_length[s][w] = length;
            m_line[s][w] = line;
            m_state[s][w] = STATE_DIRTY;
            touch(s, w);
            expected[id].push_back('{RSP_ACK, tag, 6'(s), '0});
            expect_writes++;
          end else if (&mask) begin
            int length;
            int start;
            length = line_length(wdata);
            start = place(s, length, 1'b1, id);
            for (int v = 0; v < 8; v++) begin
              if (m_rank[s][v] == 7) begin
                w = v;
              end
            end
            m_tag[s][w] = tag;
            m_state[s][w] = STATE_DIRTY;
            m_start[s][w] = start;
            m_length[s][w] = length;
            m_line[s][w] = wdata;
            touch(s, w);
            expected[id].push_back('{RSP_ACK, tag, 6'(s), '0});
            expect_writes++;
          end else begin
            expected[id].push_back('{RSP_MISS, tag, 6'(s), '0});
            expect_misses++;
          end
        end
        OP_FILL[1:0]: begin
          if (w >= 0) begin
            touch(s, w);
          end else begin
            int length;
            int start;
            length = line_length(wdata);
            start = place(s, length, 1'b1, id);
            for (int v = 0; v < 8; v++) begin
              if (m_rank[s][v] == 7) begin
                w = v;
              end
            end
            m_tag[s][w] = tag;
            m_state[s][w] = STATE_CLEAN;
            m_start[s][w] = start;
            m_length[s][w] = length;
            m_line[s][w] = wdata;
            touch(s, w);
          end
          expected[id].push_back('{RSP_ACK, tag, 6'(s), '0});
        end
        default: begin
          if (w >= 0) begin
            evict(s, w, id);
          end
          expected[id].push_back('{RSP_ACK, tag, 6'(s), '0});
        end
      endcase
    endfunction
  endclass

  bank_model model = new();
  int seen_read_hits;
  int seen_misses;
  int seen_writes;
  int seen_compactions;
  int seen_writebacks;
  int errors;
  int responses;

  // TOP MODEL: CREDITS AND POPS
  // Credits come back a few cycles after the pop, as through the top's grant
  // and steering registers.
  int  request_credits;
  int  write_credits;
  int  credit_delay = 3;
  int  pop_percent = 100;
  int  outstanding;
  bit  link_up;
  logic [7:0] credit_pipe;
  logic [7:0] next_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pipe <= '0;
    end else begin
      credit_pipe <= {credit_pipe[6:0], rsp_pop && (rsp_opcode != RSP_WRITEBACK)};
    end
  end

  always @(posedge clk) begin
    if (link_up) begin
      if (credit_pipe[credit_delay - 1]) begin
        request_credits++;
      end
      if (wbuf_free) begin
        write_credits++;
      end
    end
  end

  // A pop is a registered grant, so the head is never granted twice.
  always @(posedge clk) begin
    if (!rst_n || !link_up) begin
      rsp_pop <= 1'b0;
    end else begin
      rsp_pop <= rsp_valid && !rsp_pop && ($urandom_range(99) < pop_percent);
    end
  end

  // RESPONSE CHECK
  always @(posedge clk) begin
    if (link_up && rsp_pop) begin
      response_t want;
      responses++;
      if (!rsp_valid) begin
        $display("ERROR pop without a response");
        errors++;
      end else if (model.expected[rsp_id].size() == 0) begin
        $display("ERROR unexpected response opcode %0d id %0d tag %h", rsp_opcode, rsp_id, rsp_tag);
        errors++;
      end else begin
        want = model.expected[rsp_id].pop_front();
        if (rsp_opcode != want.opcode || rsp_tag != want.tag || rsp_set != want.set || rsp_data != want.data) begin
          $display("ERROR id %0d: got opcode %0d tag %h set %0d, expected opcode %0d tag %h set %0d%s",
                   rsp_id, rsp_opcode, rsp_tag, rsp_set, want.opcode, want.tag, want.set,
                   (rsp_data != want.data) ? ", data differs" : "");
          errors++;
        end
        if (rsp_opcode != RSP_WRITEBACK) begin
          outstanding--;
        end
      end
    end
  end

  // Control outputs are known from the first cycle after reset, and a
  // popped response is known whole.
  always @(posedge clk) begin
    if (rst_n && $isunknown({rsp_valid, init_done, wbuf_free, event_read_hit, event_miss, event_write,
                              event_compaction, event_writeback, scan_out})) begin
      $display("ERROR unknown control output");
      errors++;
    end
    if (link_up && rsp_pop && $isunknown({rsp_opcode, rsp_id, rsp_tag, rsp_set, rsp_data})) begin
      $display("ERROR unknown response field");
      errors++;
    end
  end

  always @(posedge clk) begin
    if (link_up) begin
      seen_read_hits += int'(event_read_hit);
      seen_misses += int'(event_miss);
      seen_writes += int'(event_write);
      seen_compactions += int'(event_compaction);
      seen_writebacks += int'(event_writeback);
    end
  end

  // DRIVER
  task automatic send(logic [1:0] opcode, logic [TAG_BITS-1:0] tag, int s, logic [MASK_BITS-1:0] mask,
                      logic [LINE_BITS-1:0] wdata);
    bit data;
    data = (opcode == OP_WRITE[1:0]) || (opcode == OP_FILL[1:0]);
    while (request_credits == 0 || (data && write_credits == 0)) begin
      @(negedge clk);
    end
    request_credits--;
    if (data) begin
      write_credits--;
    end
    model.compress_en = compress_en;
    model.model_request(opcode, tag, s, mask, wdata, int'(next_id));
    outstanding++;
    req_valid = 1'b1;
    req_opcode = opcode;
    req_tag = tag;
    req_set = 6'(s);
    req_id = next_id;
    req_mask = mask;
    req_wdata = wdata;
    next_id++;
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (outstanding != 0 || request_credits != 2 || write_credits != WRITE_BUFFER_DEPTH) begin
      @(negedge clk);
      guard++;
      if (guard > 20000) begin
        $display("ERROR drain timed out, %0d outstanding", outstanding);
        errors++;
        return;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    link_up = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (!init_done) begin
      @(negedge clk);
    end
    model.model_reset();
    request_credits = 2;
    write_credits = WRITE_BUFFER_DEPTH;
    outstanding = 0;
    link_up = 1'b1;
  endtask

  // LINE PATTERNS
  function automatic logic [LINE_BITS-1:0] make_line(int kind);
    logic [LINE_BITS-1:0] line;
    logic [63:0] base;
    base = {$urandom(), $urandom()};
    line = '0;
    for (int i = 0; i < 8; i++) begin
      logic [63:0] delta;
      case (kind)
        0: delta = '0;
        1: delta = '0;
        2: delta = 64'(signed'(8'($urandom())));
        3: delta = 64'(signed'(16'($urandom())));
        4: delta = 64'(signed'(32'($urandom())));
        default: delta = {$urandom(), $urandom()};
      endcase
      line[64*i +: 64] = (kind == 0) ? '0 : ((i == 0) ? base : base + delta);
    end
    return line;
  endfunction

  function automatic logic [MASK_BITS-1:0] make_mask();
    case ($urandom_range(3))
      0: return '1;
      1: return 64'hFF << (8 * $urandom_range(7));
      2: return {$urandom(), $urandom()};
      default: return 64'h1 << $urandom_range(63);
    endcase
  endfunction

  // TESTS
  string test;

  task automatic test_basic();
    logic [LINE_BITS-1:0] line;
    for (int k = 0; k < 6; k++) begin
      line = make_line(k);
      send(OP_FILL[1:0], 23'h100 + 23'(k), k, '0, line);
    end
    for (int k = 0; k < 6; k++) begin
      send(OP_READ[1:0], 23'h100 + 23'(k), k, '0, '0);
      send(OP_READ[1:0], 23'h200 + 23'(k), k, '0, '0);
    end
    for (int k = 0; k < 6; k++) begin
      send(OP_WRITE[1:0], 23'h100 + 23'(k), k, make_mask(), make_line(5 - k));
      send(OP_WRITE[1:0], 23'h300 + 23'(k), k, 64'hF0F0, make_line(k));
      send(OP_WRITE[1:0], 23'h300 + 23'(k), k, '1, make_line(k));
      send(OP_READ[1:0], 23'h100 + 23'(k), k, '0, '0);
      send(OP_READ[1:0], 23'h300 + 23'(k), k, '0, '0);
    end
    for (int k = 0; k < 6; k++) begin
      send(OP_FLUSH[1:0], 23'h100 + 23'(k), k, '0, '0);
      send(OP_FLUSH[1:0], 23'h100 + 23'(k), k, '0, '0);
      send(OP_FILL[1:0], 23'h300 + 23'(k), k, '0, make_line(3));
      send(OP_READ[1:0], 23'h300 + 23'(k), k, '0, '0);
      send(OP_READ[1:0], 23'h100 + 23'(k), k, '0, '0);
    end
  endtask

  // Lines that grow in steps, in one set, until they are evicted.
  task automatic test_grow();
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 8; k++) begin
        send(OP_FILL[1:0], 23'h40 + 23'(k), 9, '0, make_line(1));
      end
      for (int kind = 2; kind < 6; kind++) begin
        for (int k = 0; k < 8; k++) begin
          send(OP_WRITE[1:0], 23'h40 + 23'(k), 9, '1, make_line(kind));
        end
      end
      for (int k = 0; k < 8; k++) begin
        send(OP_READ[1:0], 23'h40 + 23'(k), 9, '0, '0);
      end
    end
  endtask

  // Five RAW fills to a set, then dirty lines and writes that grow the
  // least recently used line.
  task automatic test_evict();
    compress_en = 1'b0;
    for (int k = 0; k < 5; k++) begin
      send(OP_FILL[1:0], 23'h500 + 23'(k), 20, '0, make_line(5));
    end
    for (int k = 0; k < 5; k++) begin
      send(OP_READ[1:0], 23'h500 + 23'(k), 20, '0, '0);
    end
    drain();
    compress_en = 1'b1;
    for (int k = 0; k < 8; k++) begin
      send(OP_WRITE[1:0], 23'h600 + 23'(k), 21, '1, make_line(0));
    end
    send(OP_FILL[1:0], 23'h6FF, 21, '0, make_line(5));
    for (int k = 0; k < 8; k++) begin
      send(OP_WRITE[1:0], 23'h700 + 23'(k), 22, '1, make_line(k % 3 + 1));
    end
    for (int k = 0; k < 8; k++) begin
      send(OP_WRITE[1:0], 23'h700 + 23'(k), 22, '1, make_line(5));
    end
    for (int k = 0; k < 8; k++) begin
      send(OP_READ[1:0], 23'h700 + 23'(k), 22, '0, '0);
    end
  endtask

  // Random requests to a few sets, with random patterns and back pressure.
  task automatic test_random(int count, int sets);
    for (int n = 0; n < count; n++) begin
      int op;
      int s;
      logic [TAG_BITS-1:0] tag;
      s = 3 * $urandom_range(sets - 1);
      tag = 23'h1000 + 23'($urandom_range(11));
      op = $urandom_range(99);
      if (op < 35) begin
        send(OP_READ[1:0], tag, s, '0, '0);
      end else if (op < 65) begin
        send(OP_WRITE[1:0], tag, s, make_mask(), make_line($urandom_range(5)));
      end else if (op < 90) begin
        send(OP_FILL[1:0], tag, s, '0, make_line($urandom_range(5)));
      end else begin
        send(OP_FLUSH[1:0], tag, s, '0, '0);
      end
      if ($urandom_range(9) == 0) begin
        repeat ($urandom_range(20)) @(negedge clk);
      end
    end
  endtask

  // A BIST run erases the cache and the bank initializes again.
  task automatic test_mbist();
    test_random(200, 4);
    drain();
    link_up = 1'b0;
    @(negedge clk);
    mbist_mode = 1'b1;
    mbist_clear = 1'b1;
    @(negedge clk);
    mbist_clear = 1'b0;
    for (int a = 0; a < 256; a++) begin
      mbist_ce = 1'b1;
      mbist_we = 1'b1;
      mbist_addr = 8'(a);
      mbist_data = 1'b1;
      @(negedge clk);
    end
    for (int a = 0; a < 256; a++) begin
      mbist_ce = 1'b1;
      mbist_we = 1'b0;
      mbist_check = 1'b1;
      mbist_addr = 8'(a);
      @(negedge clk);
    end
    mbist_ce = 1'b0;
    mbist_check = 1'b0;
    repeat (4) @(negedge clk);
    if (mbist_fail != '0) begin
      $display("ERROR BIST fail bits %b", mbist_fail);
      errors++;
    end
    mbist_mode = 1'b0;
    repeat (3) @(negedge clk);
    if (init_done) begin
      $display("ERROR init_done did not fall after BIST");
      errors++;
    end
    while (!init_done) begin
      @(negedge clk);
    end
    model.model_reset();
    link_up = 1'b1;
    for (int set = 0; set < 64; set++) begin
      send(OP_READ[1:0], 23'h55, set, '0, '0);
      send(OP_FILL[1:0], 23'h55, set, '0, make_line(set % 6));
      send(OP_READ[1:0], 23'h55, set, '0, '0);
    end
    test_random(300, 4);
  endtask

  // Reset in the middle of traffic drops every request without an answer.
  task automatic test_reset();
    fork
      test_random(100000, 4);
    join_none
    repeat (700) @(negedge clk);
    disable fork;
    rst_n = 1'b0;
    link_up = 1'b0;
    req_valid = 1'b0;
    repeat (2) @(negedge clk);
    start_up();
    test_random(300, 4);
  endtask

  // Requests every eight cycles, as round robin over the banks sends them.
  task automatic test_rate();
    int start_time;
    int cycles;
    for (int k = 0; k < 16; k++) begin
      send(OP_FILL[1:0], 23'h800 + 23'(k), k, '0, make_line(5));
    end
    drain();

    // An isolated read hit, from the cycle the bank samples it to rsp_valid.
    start_time = $time;
    fork
      send(OP_READ[1:0], 23'h800, 0, '0, '0);
    join_none
    @(negedge clk);
    while (!rsp_valid) begin
      @(negedge clk);
    end
    cycles = $time - start_time;
    $display("FIGURE hit_latency_cycles %0d", cycles);
    if (cycles > 8) begin
      $display("ERROR read hit takes %0d cycles in the bank", cycles);
      errors++;
    end
    drain();
    for (int pass = 0; pass < 2; pass++) begin
      start_time = $time;
      for (int k = 0; k < 64; k++) begin
        int t;
        t = $time;
        if (pass == 0) begin
          send(OP_READ[1:0], 23'h800 + 23'(k % 16), k % 16, '0, '0);
        end else begin
          send(OP_WRITE[1:0], 23'h800 + 23'(k % 16), k % 16, make_mask(), make_line(5));
        end
        while ($time - t < 8) begin
          @(negedge clk);
        end
      end
      cycles = ($time - start_time);
      $display("FIGURE %s_cycles_per_request %0d.%02d", (pass == 0) ? "read" : "write", cycles / 64,
               (cycles % 64) * 100 / 64);
      if (cycles > 64 * 8 + 8) begin
        $display("ERROR %s rate below one in eight cycles", (pass == 0) ? "read" : "write");
        errors++;
      end
      drain();
    end
  endtask

  // WATCHDOG
  initial begin
    #2000000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("credit_delay=%d", credit_delay)) begin
      credit_delay = 3;
    end
    if (!$value$plusargs("pop=%d", pop_percent)) begin
      pop_percent = 100;
    end
    next_id = '0;
    errors = 0;
    responses = 0;
    model.expect_read_hits = 0;
    model.expect_misses = 0;
    model.expect_writes = 0;
    model.expect_compactions = 0;
    model.expect_writebacks = 0;
    seen_read_hits = 0;
    seen_misses = 0;
    seen_writes = 0;
    seen_compactions = 0;
    seen_writebacks = 0;
    start_up();

    case (test)
      "basic": test_basic();
      "grow": test_grow();
      "evict": test_evict();
      "random": test_random(3000, 3);
      "mbist": test_mbist();
      "reset": test_reset();
      "rate": test_rate();
      default: begin
        $display("ERROR unknown test %s", test);
        errors++;
      end
    endcase
    drain();

    for (int i = 0; i < 256; i++) begin
      if (model.expected[i].size() != 0) begin
        $display("ERROR id %0d still expects %0d responses", i, model.expected[i].size());
        errors++;
      end
    end
    if (test != "reset" && test != "mbist") begin
      if (seen_read_hits != model.expect_read_hits || seen_misses != model.expect_misses || seen_writes != model.expect_writes
          || seen_compactions != model.expect_compactions || seen_writebacks != model.expect_writebacks) begin
        $display("ERROR events: read hits %0d/%0d misses %0d/%0d writes %0d/%0d compactions %0d/%0d writebacks %0d/%0d",
                 seen_read_hits, model.expect_read_hits, seen_misses, model.expect_misses, seen_writes, model.expect_writes,
                 seen_compactions, model.expect_compactions, seen_writebacks, model.expect_writebacks);
        errors++;
      end
    end
    $display("test %s: %0d responses, %0d compactions, %0d writebacks", test, responses, model.expect_compactions,
             model.expect_writebacks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
