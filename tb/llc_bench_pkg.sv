`timescale 1ns/1ps

package llc_bench_pkg;

  import llc_pkg::*;
  import llc_ref_pkg::*;
  import llc_pins_pkg::*;
  // REGISTER MAP
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_SLICE_ID    = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_READ_HITS   = 12'h010;
  localparam logic [11:0] REG_MISSES      = 12'h014;
  localparam logic [11:0] REG_WRITES      = 12'h018;
  localparam logic [11:0] REG_COMPACTIONS = 12'h01C;
  localparam logic [11:0] REG_WRITEBACKS  = 12'h020;
  localparam logic [11:0] REG_ERRORS      = 12'h024;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h028;

  localparam logic [31:0] STATUS_READY = 32'h1;
  localparam logic [31:0] STATUS_BUSY  = 32'h2;
  localparam logic [31:0] STATUS_DONE  = 32'h4;
  localparam logic [31:0] STATUS_FAIL  = 32'h8;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_EXTEST       = 4'b0000;
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_SAMPLE       = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  localparam int MBIST_LIMIT_CYCLES = 4000;
  localparam real PCLK_PERIOD = 10.0;
  localparam int LENGTHS [5] = '{1, 2, 3, 5, 8};
  localparam int HIT_LATENCY_LIMIT = 12;
  localparam int HELD_REQUEST_LIMIT = 32;

  typedef struct {
    logic [2:0] opcode;
    addr_t      addr;
    line_t      wdata;
    mask_t      mask;
    bit         mesh_fill;
    int         spacing;      // cycles after the previous acceptance
    longint     not_before;   // first cycle it may be driven
  } request_t;

  class outstanding_request;
    logic [7:0] id;
    request_t   request;
    int         set_key;
    longint     accept_cycle;
    real        accept_time;
    int unsigned events [6];   // counted events, in COUNTER_CLEAR bit order
    response_t  expected[$];
    bit         golden_known;
    line_t      golden;
  endclass

  typedef struct {
    real         accept_time;
    real         final_time;
    int unsigned events [6];
  } event_record_t;

  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  class llc_bench;

    // RUN SELECTION
    string       test_name;
    int unsigned seed;
    int          mbist_expect;
    real         clk_period;

    // BENCH STATE
    llc_ref_model       model;
    request_t           request_queue[$];
    outstanding_request outstanding[int];
    int                 set_order[BANKS*SETS][$];
    bit                 id_busy[256];
    int                 next_id;
    bit                 driving;
    logic [7:0]         driving_id;
    bit                 drop_requests;

    longint cycle;
    int     errors_seen;
    bit     checks_armed;
    bit     apb_checks_armed;
    longint last_progress_cycle;

    // traffic shaping
    int rsp_ready_percent;
    int rsp_hold_low;
    int rsp_burst_percent;
    int rsp_burst_length;
    bit rsp_force_low;
    int req_gap_percent;
    bit junk_when_idle;
    int rsp_period;         // rsp_ready high in one cycle of each period, 0 for off
    int rsp_phase;
    bit valid_when_ready;   // req_valid rises only with req_ready high, for one cycle
    bit random_offsets;

    // statistics
    longint accepted_requests;
    longint data_responses;
    longint final_responses;
    longint last_latency;
    longint last_accept_cycle;

    // port history
    bit          last_rsp_valid;
    bit          last_rsp_taken;
    logic [2:0]  last_rsp_opcode;
    logic [7:0]  last_rsp_id;
    logic [39:0] last_rsp_addr;
    line_t       last_rsp_data;
    bit          last_req_ready;
    bit          order_on;
    logic [7:0]  order_ids[$];      // accepted ids of a stream whose responses keep its order
    logic [7:0]  order_skipped[$];  // ids that a later response overtook
    longint      ready_rise_cycle;
    longint      ready_fall_cycle;
    longint      rst_fall_cycle;
    longint      rst_rise_cycle;
    int          reset_edges;
    bit          reset_seen;
    bit          mbist_clear_pending;

    // mesh stop
    bit          mesh_enabled;
    line_t       memory[line_addr_t];
    line_t       golden[line_addr_t];
    bit          untracked[line_addr_t];
    longint      last_write_cycle[line_addr_t];

    // replacement order
    bit          writeback_log_on;
    line_addr_t  writeback_log[int][$];
    int          recency[int][$];      // line indices of a set, most recent first

    // responses logged by the replay after rst_n
    bit          replay_on;
    longint      replay_start;
    string       replay_log[$];

    // +trace_line=HEX prints every request and response of one line
    bit          trace_on;
    line_addr_t  trace_line;
    request_t    mesh_pending[$];
    longint      mesh_due[$];
    int          mesh_dropped;
    int          mesh_fills;
    int          mesh_delay_min;

    // TAP bookkeeping
    logic       tap_boot_tdo;
    bit         tap_run;
    bit         mbist_watch;
    longint     mbist_close_cycle;
    longint     mbist_end_cycle;
    longint     taken_dummy;
    int         runs_after_reset;
    bit         reset_figure_shown;
    int         reset_after_update;   // rst_n this many cycles after the next Update-DR
    longint     reset_at_cycle;
    longint     reset_release_cycle;
    logic [3:0] bypass_codes [9] = '{IR_BYPASS, IR_EXTEST, IR_SAMPLE, 4'b0011, 4'b0100, 4'b0111, 4'b1010, 4'b1110, 4'b1100};
    bit         tms_path_capture_dr [5] = '{1, 0, 1, 1, 0};      // Idle, Capture-DR, Exit1-DR, Update-DR, Idle
    bit         tms_path_capture_ir [6] = '{1, 1, 0, 1, 1, 0};   // Idle, Capture-IR, Exit1-IR, Update-IR, Idle
    bit         tms_path_select_ir [4] = '{1, 1, 1, 0};          // Idle, Select-IR, Test-Logic-Reset, Idle

    // counter clear
    real           clk_last_edge;
    bit            event_log_on;
    event_record_t event_log[$];
    string         counter_names [6] = '{"READ_HITS", "MISSES", "WRITES", "COMPACTIONS", "WRITEBACKS", "ERRORS"};
    int            clear_round;
    int            clear_max_waits;
    int            clear_last_waits;
    int            prepared_sets[$];
    int            prepared_base;

    // REPORTING
    function string now_text();
      return $sformatf("%0.3f ns cycle %0d", $realtime, cycle);
    endfunction

    function void fail(string message);
      errors_seen++;
      if (errors_seen <= 25) $display("BENCH FAIL: %s: %s", now_text(), message);
      if (errors_seen == 25) $display("BENCH FAIL: further failures not shown");
    endfunction

    function string opcode_name(logic [2:0] opcode);
      case (opcode)
        RSP_DATA: return "DATA";
        RSP_ACK: return "ACK";
        RSP_MISS: return "MISS";
        RSP_WRITEBACK: return "WRITEBACK";
        RSP_ERROR: return "ERROR";
        default: return $sformatf("opcode %0d", opcode);
      endcase
    endfunction

    task finish_run();
      $display("FIGURE cycles %0d", cycle);
      $display("test=%s ends with %0d failures", test_name, errors_seen);
      if (errors_seen == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // REQUEST SIDE
    function int allocate_id();
      for (int i = 0; i < 256; i++) begin
        int id;
        id = (next_id + i) % 256;
        if (!id_busy[id]) begin
          id_busy[id] = 1'b1;
          next_id = (id + 1) % 256;
          return id;
        end
      end
      return -1;
    endfunction

    function void send(logic [2:0] opcode, addr_t addr, line_t wdata = '0, mask_t mask = '1, int spacing = 0,
                       longint not_before = 0);
      request_t request;
      request.opcode = opcode;
      request.addr = addr;
      if (random_offsets) request.addr[5:0] = 6'($urandom_range(63));
      request.wdata = wdata;
      request.mask = mask;
      request.mesh_fill = 1'b0;
      request.spacing = spacing;
      request.not_before = not_before;
      request_queue.push_back(request);
    endfunction

    function void drive_ports();
      if (rst_n !== 1'b1) begin
        if (driving) id_busy[driving_id] = 1'b0;
        driving = 1'b0;
        req_valid = 1'b0;
        -> pins_written;
      end

      if (drop_requests) begin
        if (driving) begin
          request_t head;
          head = request_queue[0];
          request_queue.delete();
          request_queue.push_back(head);
        end else begin
          request_queue.delete();
        end
        drop_requests = 1'b0;
      end

      if (rst_n === 1'b1 && !driving) begin
        if (request_queue.size() > 0 && may_drive(request_queue[0]) && $urandom_range(99) >= req_gap_percent
            && (!valid_when_ready || req_ready === 1'b1)) begin
          int id;
          id = allocate_id();
          if (id >= 0) begin
            driving = 1'b1;
            driving_id = 8'(id);
            req_valid = 1'b1;
            req_opcode = request_queue[0].opcode;
            req_addr = request_queue[0].addr;
            req_wdata = request_queue[0].wdata;
            req_mask = request_queue[0].mask;
            req_id = 8'(id);
            -> pins_written;
          end
        end
        if (!driving) begin
          req_valid = 1'b0;
          -> pins_written;
          if (junk_when_idle) begin
            req_opcode = 3'($urandom);
            req_addr = {14'($urandom), $urandom};
            req_id = 8'($urandom);
            req_mask = {$urandom, $urandom};
            req_wdata = {16{$urandom}};
            -> pins_written;
          end
        end
      end

      if (rsp_hold_low == 0 && rsp_burst_percent > 0 && $urandom_range(999) < rsp_burst_percent) begin
        rsp_hold_low = $urandom_range(rsp_burst_length, 1);
      end
      if (rsp_force_low || rsp_hold_low > 0) begin
        rsp_ready = 1'b0;
        -> pins_written;
        if (rsp_hold_low > 0) rsp_hold_low--;
      end else if (rsp_period > 0) begin
        rsp_ready = cycle % rsp_period == rsp_phase;
        -> pins_written;
      end else begin
        rsp_ready = $urandom_range(99) < rsp_ready_percent;
        -> pins_written;
      end
    endfunction

    function int unsigned model_counter(int index);
      case (index)
        0: return model.read_hits;
        1: return model.misses;
        2: return model.writes;
        3: return model.compactions;
        4: return model.writebacks;
        default: return model.errors;
      endcase
    endfunction

    function void set_model_counter(int index, int unsigned value);
      case (index)
        0: model.read_hits = value;
        1: model.misses = value;
        2: model.writes = value;
        3: model.compactions = value;
        4: model.writebacks = value;
        default: model.errors = value;
      endcase
    endfunction

    function bit may_drive(request_t request);
      return cycle >= request.not_before && cycle - last_accept_cycle >= request.spacing;
    endfunction

    function int set_key_of(addr_t addr);
      return bank_of(addr) * SETS + set_of(addr);
    endfunction

    function void flush_outstanding();
      foreach (outstanding[id]) id_busy[id] = 1'b0;
      outstanding.delete();
      for (int i = 0; i < BANKS * SETS; i++) set_order[i].delete();
      mesh_pending.delete();
      mesh_due.delete();
    endfunction

    // MESH STOP
    // A fill fetched before a later WRITE to its line is dropped, because the
    // line may be written back and evicted before the fill arrives.
    function line_t memory_value(line_addr_t line);
      if (!memory.exists(line)) memory[line] = make_line(int'(line[8:6]) % 6, int'(line[31:0]) ^ 32'h5EED);
      return memory[line];
    endfunction

    function void mesh_fetch(line_addr_t line);
      request_t fill;
      addr_t addr;
      addr = {line, 6'd0};
      fill.opcode = OP_FILL;
      fill.addr = addr;
      fill.wdata = memory_value(line);
      fill.mask = '1;
      fill.mesh_fill = 1'b1;
      fill.spacing = 0;
      fill.not_before = 0;
      mesh_pending.push_back(fill);
      mesh_due.push_back(cycle + $urandom_range(80 + mesh_delay_min, 2 + mesh_delay_min));
      if (trace_on && line == trace_line) $display("trace %s: fetch %h", now_text(), fill.wdata[63:0]);
    endfunction

    function void mesh_drop(line_addr_t line);
      for (int i = mesh_pending.size() - 1; i >= 0; i--) begin
        if (mesh_pending[i].addr[45:6] == line) begin
          mesh_pending.delete(i);
          mesh_due.delete(i);
          mesh_dropped++;
        end
      end
      for (int i = request_queue.size() - 1; i >= 0; i--) begin
        if (i == 0 && driving) continue;
        if (request_queue[i].mesh_fill && request_queue[i].addr[45:6] == line) begin
          request_queue.delete(i);
          mesh_dropped++;
        end
      end
    endfunction

    function void mesh_release();
      for (int i = mesh_pending.size() - 1; i >= 0; i--) begin
        if (mesh_due[i] <= cycle) begin
          request_queue.push_back(mesh_pending[i]);
          mesh_pending.delete(i);
          mesh_due.delete(i);
          mesh_fills++;
        end
      end
    endfunction

    // ACCEPT AND CHECK
    function void accept_request();
      request_t request;
      outstanding_request record;
      response_list_t expected;
      string problem;

      request = request_queue.pop_front();
      record = new;
      record.id = driving_id;
      record.request = request;
      record.accept_cycle = cycle;
      record.accept_time = clk_last_edge;
      for (int k = 0; k < 6; k++) record.events[k] = model_counter(k);
      expected = model.apply(request.opcode, request.addr, request.wdata, request.mask, driving_id);
      for (int k = 0; k < 6; k++) record.events[k] = model_counter(k) - record.events[k];
      record.expected = expected;
      if (expected[expected.size() - 1].opcode == RSP_ERROR) begin
        record.set_key = -1;
      end else begin
        record.set_key = set_key_of(request.addr);
        set_order[record.set_key].push_back(int'(driving_id));
        problem = model.check_set(bank_of(request.addr), set_of(request.addr));
        if (problem != "") fail({"reference model: ", problem});
      end
      outstanding[int'(driving_id)] = record;
      if (order_on) order_ids.push_back(driving_id);
      driving = 1'b0;
      if (trace_on && request.addr[45:6] == trace_line) begin
        $display("trace %s: accept id %0d opcode %0d mask %h data %h fill %0d, expect %0d responses, last %s",
                 now_text(), driving_id, request.opcode, request.mask, request.wdata[63:0], request.mesh_fill,
                 expected.size(), opcode_name(expected[expected.size() - 1].opcode));
      end
      accepted_requests++;
      last_accept_cycle = cycle;
      last_progress_cycle = cycle;

      if (mesh_enabled && record.set_key >= 0) begin
        line_addr_t line;
        line = request.addr[45:6];
        if (request.opcode == OP_WRITE) begin
          mesh_drop(line);
          last_write_cycle[line] = cycle;
          if (expected[expected.size() - 1].opcode == RSP_ACK) golden[line] = model.line_data(request.addr);
        end
        if (request.opcode == OP_FILL && !request.mesh_fill) untracked[line] = 1'b1;
        // a READ must return the value of the last WRITE accepted before it
        if (request.opcode == OP_READ && golden.exists(line) && !untracked.exists(line)) begin
          record.golden_known = 1'b1;
          record.golden = golden[line];
        end
      end
    endfunction

    function void retire(outstanding_request record);
      int id;
      id = int'(record.id);
      outstanding.delete(id);
      id_busy[id] = 1'b0;
      if (record.set_key >= 0) begin
        for (int i = 0; i < set_order[record.set_key].size(); i++) begin
          if (set_order[record.set_key][i] == id) begin
            set_order[record.set_key].delete(i);
            break;
          end
        end
      end
      last_latency = cycle - record.accept_cycle;
    endfunction

    function void check_response();
      outstanding_request record;
      response_t expected;
      bit is_final;
      int id;

      last_progress_cycle = cycle;
      id = int'(rsp_id);
      if (!outstanding.exists(id)) begin
        fail($sformatf("%s with id %0d addr %h matches no outstanding request", opcode_name(rsp_opcode), rsp_id, rsp_addr));
        return;
      end
      record = outstanding[id];
      if (record.set_key >= 0) begin
        if (set_order[record.set_key][0] != id) begin
          fail($sformatf("%s for id %0d (addr %h) overtakes id %0d of the same set", opcode_name(rsp_opcode), rsp_id,
                         record.request.addr[45:6], set_order[record.set_key][0]));
        end
      end
      if (record.expected.size() == 0) begin
        fail($sformatf("id %0d has no response left", id));
        return;
      end
      expected = record.expected[0];
      is_final = rsp_opcode != RSP_WRITEBACK;
      if (rsp_opcode !== expected.opcode || rsp_addr !== expected.addr || rsp_data !== expected.data) begin
        string detail;
        detail = $sformatf("id %0d request %0d addr %h: got %s addr %h, expected %s addr %h",
                           id, record.request.opcode, record.request.addr, opcode_name(rsp_opcode), rsp_addr,
                           opcode_name(expected.opcode), expected.addr);
        if (rsp_data !== expected.data) begin
          for (int w = 0; w < 8; w++) begin
            if (rsp_data[64*w +: 64] !== expected.data[64*w +: 64]) begin
              detail = {detail, $sformatf(", word %0d %h against %h", w, rsp_data[64*w +: 64], expected.data[64*w +: 64])};
              break;
            end
          end
        end
        fail(detail);
      end
      if (trace_on && (rsp_addr == trace_line || record.request.addr[45:6] == trace_line)) begin
        $display("trace %s: response id %0d %s addr %h data %h", now_text(), rsp_id, opcode_name(rsp_opcode), rsp_addr, rsp_data[63:0]);
      end
      if (rsp_opcode == RSP_DATA) data_responses++;
      if (writeback_log_on && rsp_opcode == RSP_WRITEBACK) writeback_log[record.set_key].push_back(rsp_addr);
      if (replay_on) replay_log.push_back($sformatf("cycle %0d %s %h", cycle - replay_start, opcode_name(rsp_opcode), rsp_addr));

      if (is_final) begin
        if (record.expected.size() > 1) fail($sformatf("id %0d: final response before %0d WRITEBACKs", id, record.expected.size() - 1));
        final_responses++;
        if (event_log_on) begin
          event_record_t entry;
          entry.accept_time = record.accept_time;
          entry.final_time = clk_last_edge;
          entry.events = record.events;
          event_log.push_back(entry);
        end
        if (order_on) check_order(rsp_id);
        retire(record);
      end else begin
        if (expected.opcode == RSP_WRITEBACK) void'(record.expected.pop_front());
      end

      if (mesh_enabled) begin
        if (rsp_opcode == RSP_WRITEBACK) memory[rsp_addr] = rsp_data;
        // a miss that a later WRITE to its line overtook fetches nothing
        if (is_final && record.set_key >= 0 && rsp_opcode == RSP_MISS) begin
          line_addr_t line;
          line = record.request.addr[45:6];
          if (!last_write_cycle.exists(line)) begin
            mesh_fetch(line);
          end else if (last_write_cycle[line] < record.accept_cycle) begin
            mesh_fetch(line);
          end
        end
        if (rsp_opcode == RSP_DATA && record.golden_known && rsp_data !== record.golden) begin
          fail($sformatf("READ of %h returned data %h older than the last write %h", rsp_addr, rsp_data[63:0], record.golden[63:0]));
        end
      end
    endfunction

    // The requests that a response overtakes are set aside: one that comes later was
    // overtaken, and one that never comes was lost, which the end of the stream reports.
    function void check_order(logic [7:0] id);
      int position;
      position = -1;
      foreach (order_ids[i]) begin
        if (order_ids[i] == id) begin
          position = i;
          break;
        end
      end
      if (position >= 0) begin
        for (int i = 0; i < position; i++) order_skipped.push_back(order_ids[i]);
        order_ids = order_ids[position + 1:$];
        return;
      end
      foreach (order_skipped[i]) begin
        if (order_skipped[i] == id) begin
          position = i;
          break;
        end
      end
      if (position >= 0) begin
        fail($sformatf("response order: id %0d answered after requests accepted behind it", id));
        order_skipped.delete(position);
      end else begin
        fail($sformatf("response order: id %0d answered twice, or never sent in this stream", id));
      end
    endfunction

    function void sample_ports();
      bit req_fire;
      bit rsp_fire;

      if (rst_n !== 1'b1) begin
        if (!reset_seen) begin
          reset_seen = 1'b1;
          reset_edges = 0;
          rst_fall_cycle = cycle;
          flush_outstanding();
          model.clear_cache();
          model.clear_counters();
          mbist_clear_pending = 1'b0;
          mbist_close_cycle = -1;
          mbist_watch = 1'b0;
        end else begin
          reset_edges++;
        end
        if (checks_armed && reset_edges >= 1) begin
          if (req_ready !== 1'b0) fail("req_ready is not low during rst_n");
          if (rsp_valid !== 1'b0) fail("rsp_valid is not low during rst_n");
        end
        last_rsp_valid = 1'b0;
        last_rsp_taken = 1'b0;
        last_req_ready = 1'b0;
        return;
      end
      if (reset_seen) begin
        reset_seen = 1'b0;
        rst_rise_cycle = cycle;
      end

      if (checks_armed) begin
        if ($isunknown({req_ready, rsp_valid})) fail("req_ready or rsp_valid unknown");
        if (rsp_valid === 1'b1 && $isunknown({rsp_opcode, rsp_id, rsp_addr, rsp_data})) fail("response fields unknown");
      end
      if (last_rsp_valid && !last_rsp_taken) begin
        if (rsp_valid !== 1'b1) begin
          fail($sformatf("rsp_valid fell before %s id %0d was taken", opcode_name(last_rsp_opcode), last_rsp_id));
        end else if (rsp_opcode !== last_rsp_opcode || rsp_id !== last_rsp_id || rsp_addr !== last_rsp_addr || rsp_data !== last_rsp_data) begin
          fail($sformatf("response id %0d changed while rsp_ready was low", last_rsp_id));
        end
      end

      if (req_ready === 1'b1 && !last_req_ready) begin
        ready_rise_cycle = cycle;
        if (mbist_clear_pending && mbist_close_cycle >= 0 && cycle > mbist_close_cycle) begin
          if (outstanding.size() != 0) fail($sformatf("%0d requests still outstanding when BIST ended", outstanding.size()));
          model.clear_cache();
          mbist_clear_pending = 1'b0;
          mbist_end_cycle = cycle;
        end
      end
      if (req_ready !== 1'b1 && last_req_ready) ready_fall_cycle = cycle;

      req_fire = driving && req_valid && req_ready === 1'b1;
      rsp_fire = rsp_valid === 1'b1 && rsp_ready;
      if (req_fire && mbist_clear_pending && mbist_close_cycle >= 0 && cycle > mbist_close_cycle) begin
        fail("request accepted after the MBIST start should have closed req_ready");
      end
      if (req_fire) begin
        accept_request();
        if (outstanding.size() == HELD_REQUEST_LIMIT + 1) begin
          fail($sformatf("%0d requests held, limit %0d", outstanding.size(), HELD_REQUEST_LIMIT));
        end
      end
      if (rsp_fire) check_response();

      last_rsp_valid = rsp_valid === 1'b1;
      last_rsp_taken = rsp_fire;
      last_rsp_opcode = rsp_opcode;
      last_rsp_id = rsp_id;
      last_rsp_addr = rsp_addr;
      last_rsp_data = rsp_data;
      last_req_ready = req_ready === 1'b1;
    endfunction

    // CLOCK DOMAIN DRIVER
    task driver_loop();
      logic reset_before;
      logic ready_before;
      forever begin
        @(negedge clk);
        cycle++;
        reset_before = rst_n;
        if (reset_at_cycle >= 0 && cycle >= reset_at_cycle) begin
          rst_n = 1'b0;
          -> pins_written;
          reset_release_cycle = cycle + 2;
          reset_at_cycle = -1;
        end else if (reset_release_cycle >= 0 && cycle >= reset_release_cycle) begin
          rst_n = 1'b1;
          -> pins_written;
          reset_release_cycle = -1;
        end
        if (mesh_enabled) mesh_release();
        ready_before = req_ready;
        drive_ports();
        #0.010;
        // req_ready comes from a register, so no change of the request inputs may move it
        if (checks_armed && reset_before === 1'b1 && rst_n === 1'b1 && req_ready !== ready_before) begin
          fail($sformatf("req_ready went from %b to %b with the request inputs (req_valid %b)", ready_before, req_ready, req_valid));
        end
        sample_ports();
      end
    endtask

    // WATCHDOG
    longint stall_limit;

    task watchdog();
      real limit_ns;
      limit_ns = 400000.0;
      if (!$value$plusargs("watchdog_ns=%f", limit_ns)) limit_ns = 400000.0;
      #(limit_ns);
      fail($sformatf("watchdog: run still going after %0.0f ns", limit_ns));
      finish_run();
    endtask

    task stall_watch();
      forever begin
        repeat (1000) @(negedge clk);
        if ((outstanding.size() > 0 || request_queue.size() > 0) && cycle - last_progress_cycle > stall_limit) begin
          fail($sformatf("no request or response for %0d cycles with %0d outstanding and %0d queued",
                         cycle - last_progress_cycle, outstanding.size(), request_queue.size()));
          foreach (outstanding[id]) begin
            $display("  outstanding id %0d opcode %0d addr %h accepted in cycle %0d, %0d responses left", id,
                     outstanding[id].request.opcode, outstanding[id].request.addr, outstanding[id].accept_cycle,
                     outstanding[id].expected.size());
          end
          finish_run();
        end
        if (errors_seen > 25) finish_run();
      end
    endtask

    // WAITING
    task wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    task wait_drain(int limit = 30000);
      longint start;
      start = cycle;
      while (request_queue.size() > 0 || driving || outstanding.size() > 0 || mesh_pending.size() > 0) begin
        @(negedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("traffic did not drain in %0d cycles: %0d queued, %0d outstanding", limit, request_queue.size(), outstanding.size()));
          foreach (outstanding[id]) begin
            $display("  outstanding id %0d opcode %0d addr %h accepted in cycle %0d, %0d responses left", id,
                     outstanding[id].request.opcode, outstanding[id].request.addr, outstanding[id].accept_cycle,
                     outstanding[id].expected.size());
          end
          finish_run();
        end
      end
      @(negedge clk);
    endtask

    // Waits for req_ready after rst_n rises and returns the cycles taken.
    task wait_ready(output longint taken, input int limit = 1000);
      longint start;
      start = cycle;
      while (!(rst_n === 1'b1 && last_req_ready)) begin
        @(negedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("req_ready did not rise within %0d cycles", limit));
          finish_run();
        end
      end
      taken = ready_rise_cycle - rst_rise_cycle;
    endtask

    // APB MASTER
    real pclk_last_edge;
    int  presetn_edges;

    task clk_edges();
      forever begin
        @(posedge clk);
        clk_last_edge = $realtime;
      end
    endtask

    task pclk_edges();
      forever begin
        @(posedge pclk);
        pclk_last_edge = $realtime;
        if (presetn !== 1'b1) presetn_edges = 0;
        else if (presetn_edges < 1000) presetn_edges++;
      end
    endtask

    task apb_monitor();
      forever begin
        @(negedge pclk);
        #0.010;
        if (apb_checks_armed) begin
          if ((presetn !== 1'b1 || presetn_edges < 2) && apb_pready !== 1'b0) fail("apb_pready is not low during presetn or the two cycles after it");
          if (presetn === 1'b1 && presetn_edges >= 2 && $isunknown({apb_pready, apb_pslverr})) fail("apb_pready or apb_pslverr unknown");
        end
      end
    endtask

    real apb_answer_time;
    real apb_start_time;

    // One transfer; starts at the next falling pclk edge unless now is set.
    task apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit error, output int waits, output bit abandoned,
                                input bit now = 1'b0);
      if (!now) @(negedge pclk);
      apb_psel = 1'b1;
      apb_start_time = $realtime;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = wdata;
      -> pins_written;
      rdata = '0;
      error = 1'b0;
      waits = 0;
      abandoned = 1'b0;
      @(negedge pclk);
      apb_penable = 1'b1;
      -> pins_written;
      forever begin
        #0.010;
        if (presetn !== 1'b1) begin
          abandoned = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          apb_answer_time = pclk_last_edge;
          if ($isunknown({apb_prdata, apb_pslverr})) fail($sformatf("APB %s of %h ends with unknown data or error", write ? "write" : "read", address));
          break;
        end
        waits++;
        if (waits > 200) begin
          fail($sformatf("APB %s of %h never ends", write ? "write" : "read", address));
          break;
        end
        @(negedge pclk);
      end
      if (!abandoned) begin
        @(negedge pclk);
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      -> pins_written;
    endtask

    task apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit error, output int waits);
      bit abandoned;
      apb_transfer(1'b0, address, '0, rdata, error, waits, abandoned);
      if (abandoned) fail($sformatf("APB read of %h abandoned", address));
    endtask

    task apb_write(input logic [11:0] address, input logic [31:0] wdata, output bit error, output int waits);
      bit abandoned;
      logic [31:0] rdata;
      apb_transfer(1'b1, address, wdata, rdata, error, waits, abandoned);
      if (abandoned) fail($sformatf("APB write of %h abandoned", address));
    endtask

    function bit is_clk_register(logic [11:0] address);
      return address[11:2] >= 10'd3 && address[11:2] <= 10'd9;
    endfunction

    int apb_max_waits;

    // Read with its expected outcome; registers held on pclk answer with no wait state.
    task check_read(input logic [11:0] address, input logic [31:0] expected, input bit expect_error = 1'b0,
                              input string what = "");
      logic [31:0] rdata;
      bit error;
      int waits;
      apb_read(address, rdata, error, waits);
      if (error !== expect_error) fail($sformatf("APB read of %h %s: pslverr %0d, expected %0d", address, what, error, expect_error));
      if (rdata !== expected) fail($sformatf("APB read of %h %s: %h, expected %h", address, what, rdata, expected));
      if ((expect_error || !is_clk_register(address)) && waits != 0) begin
        fail($sformatf("APB read of %h took %0d wait states, expected none", address, waits));
      end
      if (!expect_error && is_clk_register(address)) begin
        if (waits > 4) fail($sformatf("APB read of clk register %h took %0d wait states", address, waits));
        if (waits > apb_max_waits) apb_max_waits = waits;
      end
    endtask

    task check_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 1'b0);
      bit error;
      int waits;
      apb_write(address, value, error, waits);
      if (error !== expect_error) fail($sformatf("APB write of %h to %h: pslverr %0d, expected %0d", value, address, error, expect_error));
      if (waits != 0) fail($sformatf("APB write of %h took %0d wait states, expected none", address, waits));
    endtask

    // Writes CTRL or SLICE_ID with no traffic in flight, then waits for the clk-side copy. A new
    // SLICE_ID goes into force only with the cache empty.
    task write_config(input logic [11:0] address, input logic [31:0] value);
      if (outstanding.size() != 0 || driving || request_queue.size() != 0) fail("bench: configuration written with traffic in flight");
      check_write(address, value);
      repeat (4) @(posedge pclk);
      repeat (20) @(posedge clk);
      @(negedge clk);
      if (address == REG_CTRL) model.compress_en = value[0];
      if (address == REG_SLICE_ID) model.write_slice_id(value[7:0]);
    endtask

    task check_counters(input string where);
      wait_drain();
      check_read(REG_READ_HITS, model.read_hits, 1'b0, {"READ_HITS ", where});
      check_read(REG_MISSES, model.misses, 1'b0, {"MISSES ", where});
      check_read(REG_WRITES, model.writes, 1'b0, {"WRITES ", where});
      check_read(REG_COMPACTIONS, model.compactions, 1'b0, {"COMPACTIONS ", where});
      check_read(REG_WRITEBACKS, model.writebacks, 1'b0, {"WRITEBACKS ", where});
      check_read(REG_ERRORS, model.errors, 1'b0, {"ERRORS ", where});
    endtask

    // TAP MASTER
    tap_state_t tap_state;
    longint     tap_update_enter_cycle;
    longint     tap_update_leave_cycle;
    real        tck_rise_ns;
    real        tck_period_ns;
    int         tdo_falling_changes;
    real        reset_lead_ns;    // rst_n falls this long before the rising edge that leaves the next Update-DR
    real        reset_low_ns;
    bit         reset_armed;
    bit         reset_pulsing;

    function tap_state_t tap_next(tap_state_t state, bit tms);
      case (state)
        TAP_RESET: return tms ? TAP_RESET : TAP_IDLE;
        TAP_IDLE: return tms ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_DR: return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
        TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_SHIFT_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_EXIT1_DR: return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
        TAP_PAUSE_DR: return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
        TAP_EXIT2_DR: return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
        TAP_UPDATE_DR: return tms ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_IR: return tms ? TAP_RESET : TAP_CAPTURE_IR;
        TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_SHIFT_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_EXIT1_IR: return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
        TAP_PAUSE_IR: return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
        TAP_EXIT2_IR: return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
        default: return tms ? TAP_SELECT_DR : TAP_IDLE;
      endcase
    endfunction

    // Called at a falling tck edge. Returns jtag_tdo as the rising edge finds it, where an
    // IEEE 1149.1 master samples it, and checks that it is 0 outside Shift-IR and Shift-DR.
    task tap_step(input bit tms, input bit tdi, output logic tdo);
      jtag_tms = tms;
      jtag_tdi = tdi;
      -> pins_written;
      @(posedge tck);
      tdo = jtag_tdo;
      tck_period_ns = $realtime - tck_rise_ns;
      tck_rise_ns = $realtime;
      if (trst_n === 1'b1 && tap_state != TAP_SHIFT_IR && tap_state != TAP_SHIFT_DR && tdo !== 1'b0) begin
        fail($sformatf("jtag_tdo %b at a rising tck edge in TAP state %s, outside the Shift states", tdo, tap_state.name()));
      end
      if (tap_state == TAP_EXIT1_DR && tms) begin
        tap_update_enter_cycle = cycle;
        if (reset_after_update >= 0) begin
          reset_at_cycle = cycle + reset_after_update;
          reset_after_update = -1;
        end
        if (reset_armed) begin
          reset_armed = 1'b0;
          reset_pulsing = 1'b1;
          fork
            begin
              #(tck_period_ns - reset_lead_ns);
              rst_n = 1'b0;
              -> pins_written;
              #(reset_low_ns);
              rst_n = 1'b1;
              -> pins_written;
              reset_pulsing = 1'b0;
            end
          join_none
        end
      end
      if (tap_state == TAP_UPDATE_DR) begin
        tap_update_leave_cycle = cycle;
        if (mbist_watch) begin
          mbist_close_cycle = cycle + 5;
          mbist_watch = 1'b0;
        end
      end
      tap_state = trst_n === 1'b1 ? tap_next(tap_state, tms) : TAP_RESET;
      @(negedge tck);
    endtask

    // TDO EDGE
    // jtag_tdo may change only after a falling tck edge, never with a rising one.
    task tdo_watch();
      forever begin
        @(jtag_tdo);
        if (tck === 1'b0) tdo_falling_changes++;
        else fail($sformatf("jtag_tdo changed to %b while tck was %b", jtag_tdo, tck));
      end
    endtask

    task tap_idle(input int count);
      logic tdo;
      repeat (count) tap_step(1'b0, 1'b0, tdo);
    endtask

    task tap_reset();
      logic tdo;
      repeat (5) tap_step(1'b1, 1'b0, tdo);
      if (tap_state != TAP_RESET) fail("bench: TAP model not in Test-Logic-Reset");
      tap_step(1'b0, 1'b0, tdo);
    endtask

    task shift_ir(input logic [3:0] code, output logic [3:0] captured);
      logic tdo;
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      for (int i = 0; i < 4; i++) begin
        tap_step(i == 3, code[i], tdo);
        captured[i] = tdo;
      end
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      if ($isunknown(captured)) fail($sformatf("jtag_tdo unknown while shifting IR %b", code));
    endtask

    task shift_dr(input int length, input logic [127:0] bits_in, output logic [127:0] bits_out);
      logic tdo;
      bits_out = '0;
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      for (int i = 0; i < length; i++) begin
        tap_step(i == length - 1, bits_in[i], tdo);
        bits_out[i] = tdo;
      end
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      if ($isunknown(bits_out)) fail($sformatf("jtag_tdo unknown while shifting %0d DR bits", length));
    endtask

    // Shifts IR (ir = 1) or DR through Pause after bit pause_after and after the last bit, then
    // leaves Exit2 for Update-IR or Update-DR.
    task shift_paused(input bit ir, input int length, input int pause_after, input logic [127:0] bits_in,
                      output logic [127:0] bits_out);
      logic tdo;
      bits_out = '0;
      tap_step(1'b1, 1'b0, tdo);
      if (ir) tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      for (int i = 0; i < length; i++) begin
        bit leave;
        leave = i == pause_after || i == length - 1;
        tap_step(leave, bits_in[i], tdo);
        bits_out[i] = tdo;
        if (leave) begin
          tap_step(1'b0, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
          tap_step(1'b1, 1'b0, tdo);
          tap_step(i == length - 1, 1'b0, tdo);
        end
      end
      tap_step(1'b0, 1'b0, tdo);
      if (tap_state != TAP_IDLE) fail("bench: TAP model not in Run-Test/Idle after a paused shift");
      if ($isunknown(bits_out)) fail($sformatf("jtag_tdo unknown in a paused shift of %0d bits", length));
    endtask

    task load_ir(input logic [3:0] code);
      logic [3:0] captured;
      shift_ir(code, captured);
      if (captured !== 4'b0101) fail($sformatf("Capture-IR gave %b, expected 0101", captured));
    endtask

    task tap_trst();
      @(negedge tck);
      trst_n = 1'b0;
      -> pins_written;
      tap_state = TAP_RESET;
      tap_run = 1'b0;
      @(negedge tck);
      trst_n = 1'b1;
      -> pins_written;
    endtask

    // The next Update-DR of RUN = 1 sets the cycle after which req_ready must stay low.
    function void arm_mbist();
      mbist_clear_pending = 1'b1;
      mbist_close_cycle = -1;
    endfunction

    // Writes RUN through MBIST_CTRL (IR already MBIST_CTRL) and checks the captured value.
    task write_run(input bit run);
      logic [127:0] bits_out;
      mbist_watch = run && !tap_run;
      if (mbist_watch) mbist_close_cycle = -1;
      shift_dr(1, {127'd0, run}, bits_out);
      if (bits_out[0] !== tap_run) fail($sformatf("MBIST_CTRL captured RUN %b, expected %b", bits_out[0], tap_run));
      tap_run = run;
    endtask

    task read_mbist_status(output logic [80:0] status);
      logic [127:0] bits_out;
      shift_dr(81, {$urandom, $urandom, $urandom, $urandom}, bits_out);
      status = bits_out[80:0];
    endtask

    // Starts BIST from Run-Test/Idle with IR loaded; returns after the Update-DR of RUN = 1.
    task start_mbist();
      load_ir(IR_MBIST_CTRL);
      write_run(1'b0);
      write_run(1'b1);
    endtask

    // Polls MBIST_STATUS until DONE; fail bits must read 0 before it.
    task wait_mbist_done(output logic [80:0] status, input int limit_polls = 40);
      int polls;
      load_ir(IR_MBIST_STATUS);
      polls = 0;
      forever begin
        read_mbist_status(status);
        if (status[0] === 1'b1) break;
        if (status[80:1] !== '0) fail($sformatf("fail bits %h read before DONE", status[80:1]));
        polls++;
        if (polls > limit_polls) begin
          fail("MBIST DONE never read 1");
          break;
        end
      end
    endtask

    // ADDRESSES AND DATA
    function logic [TAG_BITS-1:0] tag_number(int index);
      logic [31:0] mixed;
      mixed = 32'(index) * 32'h0019_660D + 32'h3C6E_F35F;
      return {mixed[31:24] ^ 8'(index), mixed[14:0]} ^ 23'(index << 3);
    endfunction

    function addr_t line_addr(int bank, int set, int index);
      return make_addr(tag_number(index), set, bank, model.slice_id);
    endfunction

    function addr_t slice_addr(int bank, int set, int index, logic [7:0] slice);
      return make_addr(tag_number(index), set, bank, slice);
    endfunction

    function mask_t random_mask();
      mask_t mask;
      case ($urandom_range(5))
        0: mask = '0;
        1: mask = mask_t'(1) << $urandom_range(63);
        2: mask = {32'h0, 32'hFFFF_FFFF};
        3: mask = ~(mask_t'(1) << $urandom_range(63));
        default: mask = {$urandom, $urandom};
      endcase
      return mask;
    endfunction

    function line_t random_line();
      return make_line($urandom_range(5), $urandom);
    endfunction

    function void set_traffic(int ready_percent, int burst_percent = 0, int burst_length = 1, int gap_percent = 0);
      rsp_ready_percent = ready_percent;
      rsp_burst_percent = burst_percent;
      rsp_burst_length = burst_length;
      req_gap_percent = gap_percent;
    endfunction

    task hold_rsp_low(input int count);
      rsp_force_low = 1'b1;
      wait_cycles(count);
      rsp_force_low = 1'b0;
    endtask

    function int round_per_kcycle(longint count, longint window);
      return int'((count * 1000 + window / 2) / window);
    endfunction

    // BOOT
    task boot();
      longint taken;
      repeat (3) @(negedge tck);
      trst_n = 1'b1;
      -> pins_written;
      @(negedge pclk);
      presetn = 1'b1;
      -> pins_written;
      @(negedge clk);
      rst_n = 1'b1;
      -> pins_written;
      apb_checks_armed = 1'b1;
      wait_ready(taken);
      checks_armed = 1'b1;
      if (taken < 64) fail($sformatf("req_ready rose %0d cycles after rst_n, before the 64-cycle initialization", taken));
      @(negedge tck);
      tap_state = TAP_RESET;
      tap_step(1'b0, 1'b0, tap_boot_tdo);
    endtask

    //==========================================================================
    // TESTS
    //==========================================================================

    // WORKLOAD
    task test_workload();
      localparam int LINES = 16;
      localparam int WINDOW = 4096;
      longint accepted_start;
      longint data_start;
      longint accepted_in_window;
      longint data_in_window;
      longint worst;
      real grow_start;
      real grow_end;
      int grow_writes;
      int parity [BANKS][16][8];
      int cursor [BANKS];
      int reads_per_kcycle;
      int requests_per_kcycle;

      set_traffic(100);
      for (int j = 0; j < LINES; j++) begin
        for (int b = 0; b < BANKS; b++) send(OP_FILL, line_addr(b, j * 4, j), make_line((b + j) % 6, seed * 977 + j * 8 + b));
      end
      wait_drain();

      for (int i = 0; i < WINDOW + 1536; i++) send(OP_READ, line_addr(i % BANKS, ((i / BANKS) % LINES) * 4, (i / BANKS) % LINES));
      while (accepted_requests < LINES * BANKS + 512) @(negedge clk);
      accepted_start = accepted_requests;
      data_start = data_responses;
      wait_cycles(WINDOW);
      accepted_in_window = accepted_requests - accepted_start;
      data_in_window = data_responses - data_start;
      if (request_queue.size() == 0) fail("bench: read queue ran dry inside the window");
      wait_drain();
      reads_per_kcycle = round_per_kcycle(data_in_window, WINDOW);
      requests_per_kcycle = round_per_kcycle(accepted_in_window, WINDOW);
      $display("FIGURE read_hits_per_kcycle %0d", reads_per_kcycle);
      $display("FIGURE requests_per_kcycle %0d", requests_per_kcycle);
      if (data_in_window < WINDOW - 8) fail($sformatf("%0d read hits in %0d cycles, expected one per cycle", data_in_window, WINDOW));
      if (accepted_in_window < WINDOW - 8) fail($sformatf("%0d requests in %0d cycles, expected one per cycle", accepted_in_window, WINDOW));

      // isolated hits
      worst = 0;
      for (int b = 0; b < BANKS; b++) begin
        wait_cycles(30);
        send(OP_READ, line_addr(b, 4 * b, b));
        wait_drain();
        if (last_latency > worst) worst = last_latency;
      end
      $display("FIGURE hit_latency_cycles %0d", worst);
      if (worst > HIT_LATENCY_LIMIT) fail($sformatf("isolated read hit took %0d cycles, limit %0d", worst, HIT_LATENCY_LIMIT));

      // growing writes
      for (int s = 0; s < 16; s++) begin
        for (int w = 0; w < 8; w++) begin
          for (int b = 0; b < BANKS; b++) begin
            send(OP_FILL, line_addr(b, 32 + s, 100 + w), make_line(2, seed + s * 64 + w * 8 + b));
            parity[b][s][w] = 0;
          end
        end
      end
      wait_drain();
      for (int b = 0; b < BANKS; b++) cursor[b] = b * 5;
      grow_writes = 0;
      grow_start = $realtime;
      $display("FIGURE grow_start_ns %0.1f", grow_start);
      while ($realtime - grow_start < 3000.0) begin
        if (request_queue.size() < 24) begin
          for (int b = 0; b < BANKS; b++) begin
            int s;
            int w;
            s = cursor[b] % 16;
            w = (cursor[b] / 16) % 8;
            cursor[b] = cursor[b] + 7;
            send(OP_WRITE, line_addr(b, 32 + s, 100 + w), make_line(parity[b][s][w] == 0 ? 5 : 2, $urandom));
            parity[b][s][w] = 1 - parity[b][s][w];
            grow_writes++;
          end
        end
        @(negedge clk);
      end
      wait_drain();
      grow_end = $realtime;
      $display("FIGURE grow_end_ns %0.1f", grow_end);
      $display("FIGURE grow_writes %0d", grow_writes);
      $display("FIGURE grow_compactions %0d", model.compactions);
      check_counters("after the workload");
    endtask

    // WRITES
    task test_writes();
      localparam int WINDOW = 1024;
      longint accepted_start;
      longint accepted_in_window;
      int rate;

      $display("FIGURE write_buffer_depth %0d", WRITE_BUFFER_DEPTH);
      set_traffic(100);
      for (int j = 0; j < 16; j++) begin
        for (int b = 0; b < BANKS; b++) send(OP_FILL, line_addr(b, j * 4 + 1, j), make_line(j % 2 == 0 ? 5 : 4, seed * 31 + j * 8 + b));
      end
      wait_drain();

      // round-robin writes that keep their length
      for (int i = 0; i < WINDOW + 512; i++) begin
        int b;
        int j;
        b = i % BANKS;
        j = (i / BANKS) % 16;
        if (i % 3 == 2) send(OP_WRITE, line_addr(b, j * 4 + 1, j), make_line(j % 2 == 0 ? 5 : 4, $urandom), {$urandom, $urandom} | 64'h0101_0101_0101_0101);
        else send(OP_WRITE, line_addr(b, j * 4 + 1, j), make_line(j % 2 == 0 ? 5 : 4, $urandom));
      end
      while (accepted_requests < 128 + 128) @(negedge clk);
      accepted_start = accepted_requests;
      wait_cycles(WINDOW);
      accepted_in_window = accepted_requests - accepted_start;
      if (request_queue.size() == 0) fail("bench: write queue ran dry inside the window");
      wait_drain();
      rate = round_per_kcycle(accepted_in_window, WINDOW);
      $display("FIGURE write_requests_per_kcycle %0d", rate);
      if (accepted_in_window < WINDOW - 8) fail($sformatf("%0d round-robin writes in %0d cycles, expected one per cycle", accepted_in_window, WINDOW));

      // one bank alone, writes that keep their length, each to the next of 16 sets
      accepted_start = accepted_requests;
      for (int i = 0; i < WINDOW + 512; i++) begin
        int j;
        j = i % 16;
        send(OP_WRITE, line_addr(0, j * 4 + 1, j), make_line(j % 2 == 0 ? 5 : 4, $urandom));
      end
      while (accepted_requests < accepted_start + 128) @(negedge clk);
      accepted_start = accepted_requests;
      wait_cycles(WINDOW);
      accepted_in_window = accepted_requests - accepted_start;
      if (request_queue.size() == 0) fail("bench: one-bank write queue ran dry inside the window");
      wait_drain();
      rate = round_per_kcycle(accepted_in_window, WINDOW);
      $display("FIGURE bank_writes_per_kcycle %0d", rate);
      if (2 * accepted_in_window < WINDOW) fail($sformatf("%0d writes to one bank in %0d cycles, expected one every other cycle", accepted_in_window, WINDOW));

      // the same rate in every other bank, over a shorter window
      for (int b = 1; b < BANKS; b++) begin
        accepted_start = accepted_requests;
        for (int i = 0; i < 384; i++) send(OP_WRITE, line_addr(b, (i % 16) * 4 + 1, i % 16), make_line((i % 16) % 2 == 0 ? 5 : 4, $urandom));
        while (accepted_requests < accepted_start + 64) @(negedge clk);
        accepted_start = accepted_requests;
        wait_cycles(256);
        accepted_in_window = accepted_requests - accepted_start;
        wait_drain();
        if (2 * accepted_in_window < 256) fail($sformatf("%0d writes to bank %0d alone in 256 cycles, expected one every other cycle", accepted_in_window, b));
      end

      // round-robin fills of new lines, then writes and reads mixed
      for (int i = 0; i < 256; i++) send(OP_FILL, line_addr(i % BANKS, (i / BANKS) % 64, 40 + i / 512), random_line());
      for (int i = 0; i < 512; i++) begin
        int b;
        b = i % BANKS;
        case (i % 4)
          0: send(OP_WRITE, line_addr(b, (i / BANKS) % 64, 40), random_line());
          1: send(OP_READ, line_addr(b, (i / BANKS) % 64, 40));
          2: send(OP_WRITE, line_addr(b, (i / BANKS) % 64, 40), random_line(), random_mask());
          default: send(OP_FILL, line_addr(b, (i / BANKS) % 64, 41), random_line());
        endcase
      end
      wait_drain();

      // one bank alone, so its write buffer fills
      for (int i = 0; i < 96; i++) begin
        if (i % 4 == 3) send(OP_READ, line_addr(1 + i % 7, 1, 0));
        else send(OP_WRITE, line_addr(0, (i * 5) % 64, 50 + i % 3), random_line());
      end
      wait_drain();
      for (int i = 0; i < 64; i++) send(OP_WRITE, line_addr(5, 9, 60 + i % 4), random_line(), i % 2 ? random_mask() : '1);
      wait_drain();
      set_traffic(60, 20, 40);
      for (int i = 0; i < 256; i++) send(OP_WRITE, line_addr(i % BANKS, 1 + 4 * ((i / 8) % 4), (i / 8) % 4), random_line(), i % 3 == 0 ? random_mask() : '1);
      wait_drain();
      set_traffic(100);
      for (int a = 1; a <= 4; a++) begin
        for (int b = 1; b <= 4; b++) begin
          for (int c = 1; c <= 4; c++) full_pipeline_credit(0, a, b, c);
        end
      end
      check_counters("after the writes");
    endtask

    // FULL WRITE PIPELINE
    // A WRITE that evicts a DIRTY line holds A, two FLUSHes fill C2 and C1 behind it, and WRITEs
    // follow into the holding entries. A WRITE that arrives with all three holding entries full
    // must not get its write credit back while the one in B5a is about to be dropped, or the next
    // WRITE lands on its data. The gaps before the last WRITEs move their arrival over that cycle.
    task full_pipeline_credit(input int bank, input int gap_a, input int gap_b, input int gap_c);
      for (int w = 0; w < 4; w++) send(OP_WRITE, line_addr(bank, 40, 200 + w), make_line(5, w));
      wait_drain();
      send(OP_WRITE, line_addr(bank, 40, 204), make_line(5, 4));
      send(OP_FLUSH, line_addr(bank, 41, 200));
      send(OP_FLUSH, line_addr(bank, 42, 200));
      send(OP_WRITE, line_addr(bank, 43, 200), make_line(5, 10));
      send(OP_WRITE, line_addr(bank, 44, 200), make_line(5, 11), '1, gap_a);
      send(OP_WRITE, line_addr(bank, 45, 200), make_line(5, 12), '1, gap_b);
      send(OP_WRITE, line_addr(bank, 46, 200), make_line(5, 13), '1, gap_c);
      send(OP_WRITE, line_addr(bank, 47, 200), make_line(5, 14));
      wait_drain();
      for (int s = 43; s < 48; s++) send(OP_READ, line_addr(bank, s, 200));

      // the next try starts from empty sets
      for (int w = 1; w < 5; w++) send(OP_FLUSH, line_addr(bank, 40, 200 + w));
      for (int s = 43; s < 48; s++) send(OP_FLUSH, line_addr(bank, s, 200));
      wait_drain();
    endtask

    // WRITES AFTER ONE DISTURBANCE
    // One bank's stream of writes that keep their length, as in the writes run,
    // with one disturbance after the first window. From outside the bank:
    // rsp_ready low for some cycles (+disturb=ready +disturb_cycles=N), one READ in
    // the stream (read) or one write that grows its line in place (grow). Inside
    // the bank, each in set 2 beside the stream's sets: a write that grows its line
    // and compacts the set (compact), a write that grows its line and evicts a DIRTY
    // line (evict), a fill of a new line (fill), a fill into eight valid ways that
    // evicts a DIRTY line (fill_evict) and a FLUSH of a DIRTY line (flush). The bank
    // must take a write every other cycle both before and after.
    task test_writes_disturbed();
      localparam int WINDOW = 1024;
      localparam int SET = 2;
      string kind;
      int hold;
      longint accepted_start;
      longint window_start;
      longint count_before;
      longint count_after;
      longint seen;
      longint previous_accept;
      longint longest_gap;
      int compactions_start;
      int writebacks_start;

      if (!$value$plusargs("disturb=%s", kind)) kind = "ready";
      if (!$value$plusargs("disturb_cycles=%d", hold)) hold = 3;
      if (!(kind inside {"ready", "read", "grow", "compact", "evict", "fill", "fill_evict", "flush"})) begin
        fail({"unknown disturbance ", kind});
        return;
      end
      $display("FIGURE write_buffer_depth %0d", WRITE_BUFFER_DEPTH);
      set_traffic(100);
      for (int j = 0; j < 16; j++) begin
        for (int b = 0; b < BANKS; b++) send(OP_FILL, line_addr(b, j * 4 + 1, j), make_line(j % 2 == 0 ? 5 : 4, seed * 31 + j * 8 + b));
      end

      // set 2 of bank 0
      case (kind)
        "compact": begin
          // lengths 2, 8, 2, 8, 2, 8, 2 fill all 32 segments, and the flushes leave
          // four runs of two
          for (int w = 0; w < 7; w++) send(OP_FILL, line_addr(0, SET, 100 + w), make_line(w % 2 == 0 ? 2 : 5, seed + w));
          for (int w = 0; w < 6; w += 2) send(OP_FLUSH, line_addr(0, SET, 100 + w));
        end
        "evict": begin
          // lengths 5, 8, 8, 8, 2 leave one segment free
          send(OP_WRITE, line_addr(0, SET, 100), make_line(4, seed));
          for (int w = 1; w < 4; w++) send(OP_WRITE, line_addr(0, SET, 100 + w), make_line(5, seed + w));
          send(OP_WRITE, line_addr(0, SET, 104), make_line(2, seed + 4));
        end
        "fill_evict": begin
          for (int w = 0; w < 8; w++) send(OP_WRITE, line_addr(0, SET, 100 + w), make_line(2, seed + w));
        end
        "flush": send(OP_WRITE, line_addr(0, SET, 100), make_line(5, seed));
        default: ;
      endcase
      wait_drain();
      compactions_start = model.compactions;
      writebacks_start = model.writebacks;

      accepted_start = accepted_requests;
      for (int i = 0; i < 2 * WINDOW + 512; i++) begin
        int j;
        j = i % 16;
        if (kind == "read" && i == 256) send(OP_READ, line_addr(0, j * 4 + 1, j));
        else if (kind == "grow" && i == 257) send(OP_WRITE, line_addr(0, j * 4 + 1, j), make_line(5, $urandom));
        else if (kind == "compact" && i == 256) send(OP_WRITE, line_addr(0, SET, 106), make_line(5, $urandom));
        else if (kind == "evict" && i == 256) send(OP_WRITE, line_addr(0, SET, 100), make_line(5, $urandom));
        else if (kind == "fill" && i == 256) send(OP_FILL, line_addr(0, SET, 100), make_line(5, $urandom));
        else if (kind == "fill_evict" && i == 256) send(OP_FILL, line_addr(0, SET, 108), make_line(5, $urandom));
        else if (kind == "flush" && i == 256) send(OP_FLUSH, line_addr(0, SET, 100));
        else send(OP_WRITE, line_addr(0, j * 4 + 1, j), make_line(j % 2 == 0 ? 5 : 4, $urandom));
      end
      while (accepted_requests < accepted_start + 128) @(negedge clk);
      window_start = accepted_requests;
      wait_cycles(WINDOW / 4);
      count_before = accepted_requests - window_start;

      // disturbance, and the longest wait between two requests until the next window
      if (kind == "ready") begin
        fork
          hold_rsp_low(hold);
        join_none
      end
      seen = accepted_requests;
      previous_accept = last_accept_cycle;
      longest_gap = 0;
      while (accepted_requests < accepted_start + 300) begin
        @(negedge clk);
        if (accepted_requests != seen) begin
          if (last_accept_cycle - previous_accept > longest_gap) longest_gap = last_accept_cycle - previous_accept;
          seen = accepted_requests;
          previous_accept = last_accept_cycle;
        end
      end

      window_start = accepted_requests;
      wait_cycles(WINDOW);
      count_after = accepted_requests - window_start;
      if (request_queue.size() == 0) fail("bench: disturbed write queue ran dry inside the window");
      wait_drain();
      $display("FIGURE disturbed_writes_before_per_kcycle %0d", round_per_kcycle(count_before, WINDOW / 4));
      $display("FIGURE disturbed_writes_after_per_kcycle %0d", round_per_kcycle(count_after, WINDOW));
      $display("FIGURE disturbed_longest_gap_cycles %0d", longest_gap);
      if (2 * count_before < WINDOW / 4) fail($sformatf("%0d writes to one bank in %0d cycles before the disturbance, expected one every other cycle", count_before, WINDOW / 4));
      if (2 * count_after < WINDOW) fail($sformatf("%0d writes to one bank in %0d cycles after %s, expected one every other cycle", count_after, WINDOW, kind));

      // the disturbance did what it was meant to
      if (kind == "compact" && model.compactions - compactions_start != 1) fail($sformatf("bench: %0d compactions, expected 1", model.compactions - compactions_start));
      if ((kind == "evict" || kind == "fill_evict" || kind == "flush") && model.writebacks - writebacks_start != 1) fail($sformatf("bench: %0d writebacks, expected 1", model.writebacks - writebacks_start));
      check_counters("after the disturbed writes");
    endtask

    // HAZARDS
    task test_hazards();
      addr_t a;
      addr_t b_line;
      addr_t c_line;

      set_traffic(100);
      // one line, every opcode, back to back
      for (int round = 0; round < 2; round++) begin
        for (int b = 0; b < BANKS; b++) begin
          a = line_addr(b, (b * 7 + round) % 64, 3);
          send(OP_FILL, a, make_line(3, b));
          send(OP_READ, a);
          send(OP_WRITE, a, make_line(5, b + 1), random_mask());
          send(OP_READ, a);
          send(OP_WRITE, a, make_line(5, b + 2));
          send(OP_READ, a);
          send(OP_FILL, a, make_line(1, b + 3));
          send(OP_READ, a);
          send(OP_FLUSH, a);
          send(OP_READ, a);
          send(OP_WRITE, a, make_line(2, b + 4), 64'h00FF_00FF_00FF_00FF);
          send(OP_WRITE, a, make_line(0, 0));
          send(OP_READ, a);
          send(OP_WRITE, a, make_line(2, b + 5), 64'hF0F0_0000_0000_0000);
          send(OP_READ, a);
          send(OP_WRITE, a, make_line(1, b + 6), 64'h0000_0000_0000_00FF);
          send(OP_READ, a);
          send(OP_FLUSH, a);
          send(OP_FLUSH, a);
          send(OP_READ, a);
        end
        if (round == 0) wait_drain();
      end
      wait_drain();

      // interleaved over banks, one request per cycle
      for (int step = 0; step < 12; step++) begin
        for (int b = 0; b < BANKS; b++) begin
          a = line_addr(b, 20 + b, 7);
          case (step)
            0: send(OP_WRITE, a, make_line(4, step * 8 + b));
            1: send(OP_READ, a);
            2: send(OP_WRITE, a, make_line(5, step * 8 + b), random_mask());
            3: send(OP_FILL, a, make_line(1, b));
            4: send(OP_READ, a);
            5: send(OP_WRITE, a, make_line(1, step * 8 + b));
            6: send(OP_READ, a);
            7: send(OP_FLUSH, a);
            8: send(OP_FILL, a, make_line(2, b));
            9: send(OP_READ, a);
            10: send(OP_WRITE, a, make_line(5, b));
            default: send(OP_READ, a);
          endcase
        end
      end
      wait_drain();

      // lines of one set back to back
      for (int b = 0; b < BANKS; b += 3) begin
        a = line_addr(b, 40, 1);
        b_line = line_addr(b, 40, 2);
        c_line = line_addr(b, 40, 3);
        send(OP_FILL, a, make_line(4, 1));
        send(OP_FILL, b_line, make_line(3, 2));
        send(OP_READ, a);
        send(OP_WRITE, b_line, make_line(5, 3));
        send(OP_READ, a);
        send(OP_READ, b_line);
        send(OP_WRITE, a, make_line(5, 4));
        send(OP_FILL, c_line, make_line(5, 5));
        send(OP_READ, c_line);
        send(OP_FLUSH, a);
        send(OP_READ, b_line);
        send(OP_WRITE, c_line, make_line(2, 6), 64'hFFFF_FFFF_0000_0000);
        send(OP_READ, c_line);
        send(OP_READ, a);
      end
      wait_drain();

      // one bank, several sets, every cycle
      for (int i = 0; i < 192; i++) begin
        int set;
        set = (i * 3) % 5;
        a = line_addr(3, set, i % 3);
        case ($urandom_range(4))
          0: send(OP_READ, a);
          1: send(OP_FILL, a, random_line());
          2: send(OP_WRITE, a, random_line(), random_mask());
          3: send(OP_WRITE, a, random_line());
          default: send(OP_READ, line_addr(3, set, 0));
        endcase
      end
      wait_drain();

      // two banks alternating with backpressure
      set_traffic(50, 10, 30);
      for (int i = 0; i < 320; i++) begin
        int b;
        b = (i % 2) * 5;
        a = line_addr(b, i % 3, (i / 2) % 4);
        case ($urandom_range(5))
          0, 1: send(OP_READ, a);
          2: send(OP_FILL, a, random_line());
          3: send(OP_WRITE, a, random_line(), random_mask());
          4: send(OP_WRITE, a, random_line());
          default: send(OP_FLUSH, a);
        endcase
      end
      wait_drain();
      set_traffic(100);
      request_pairs(1'b0);
      request_pairs(1'b1);
      check_counters("after the hazards");
    endtask

    // REQUEST PAIRS
    // Two requests to one bank, the second sent 1 to 13 cycles after the first, so that
    // it issues beside each stage of the first. The second goes to another set, to
    // another line of the same set or to the same line. Each round sends one pair to
    // every bank, one bank after the other.
    task request_pairs(input bit hold_responses);
      int round;

      round = 0;
      for (int spacing = 1; spacing <= 13; spacing++) begin
        for (int first = 0; first < 5; first++) begin
          for (int second = 0; second < 4; second++) begin
            for (int place = 0; place < (hold_responses ? 1 : 3); place++) begin
              longint start;

              start = accepted_requests;
              if (hold_responses) rsp_force_low = 1'b1;
              for (int bank = 0; bank < BANKS; bank++) begin
                int index;
                addr_t older;
                addr_t younger;

                index = (round + bank) % 4;
                older = line_addr(bank, 56, index);
                case (place)
                  0: younger = line_addr(bank, 57, index);
                  1: younger = line_addr(bank, 56, (index + 1) % 4);
                  default: younger = older;
                endcase
                case (first)
                  0: send(OP_READ, older);
                  1: send(OP_WRITE, older, random_line());
                  2: send(OP_WRITE, older, random_line(), random_mask());
                  3: send(OP_FILL, older, random_line());
                  default: send(OP_FLUSH, older);
                endcase
                case (second)
                  0: send(OP_READ, younger, '0, '1, spacing);
                  1: send(OP_WRITE, younger, random_line(), (round + bank) % 2 ? random_mask() : '1, spacing);
                  2: send(OP_FILL, younger, random_line(), '1, spacing);
                  default: send(OP_FLUSH, younger, '0, '1, spacing);
                endcase
              end
              if (hold_responses) begin
                while (accepted_requests < start + 2 * BANKS) @(negedge clk);
                wait_cycles(24);
                rsp_force_low = 1'b0;
              end
              wait_drain();
              round++;
            end
          end
        end
      end
    endtask

    // EVICT
    task test_evict();
      int bank;
      int set;

      set_traffic(100);
      // dirty RAW set, evicting fill and a read hit right behind it, rsp_ready low
      send(OP_FILL, line_addr(2, 6, 9), make_line(3, 9));
      for (int w = 0; w < 4; w++) send(OP_WRITE, line_addr(2, 5, w), make_line(5, w));
      wait_drain();
      rsp_force_low = 1'b1;
      send(OP_FILL, line_addr(2, 5, 10), make_line(5, 10));
      send(OP_READ, line_addr(2, 6, 9));
      send(OP_FILL, line_addr(2, 5, 11), make_line(5, 11));
      send(OP_READ, line_addr(2, 5, 10));
      wait_cycles(200);
      rsp_force_low = 1'b0;
      wait_drain();

      // dirty ZERO lines at the top ranks, then RAW fills
      bank = 4;
      set = 9;
      for (int w = 0; w < 4; w++) send(OP_WRITE, line_addr(bank, set, w), make_line(0, 0));
      for (int w = 4; w < 8; w++) send(OP_WRITE, line_addr(bank, set, w), make_line(5, w));
      wait_drain();
      rsp_force_low = 1'b1;
      send(OP_FILL, line_addr(bank, set, 20), make_line(5, 20));
      send(OP_FILL, line_addr(bank, set, 21), make_line(5, 21));
      send(OP_WRITE, line_addr(bank, set, 22), make_line(5, 22));
      send(OP_READ, line_addr(bank, set, 0));
      wait_cycles(150);
      rsp_force_low = 1'b0;
      wait_drain();

      // eviction chain: small dirty lines on top, one RAW line placed
      bank = 6;
      set = 17;
      send(OP_WRITE, line_addr(bank, set, 0), make_line(1, 1));
      send(OP_WRITE, line_addr(bank, set, 1), make_line(1, 2));
      send(OP_WRITE, line_addr(bank, set, 2), make_line(2, 3));
      for (int w = 3; w < 8; w++) send(OP_WRITE, line_addr(bank, set, w), make_line(4, w));
      wait_drain();
      rsp_force_low = 1'b1;
      send(OP_WRITE, line_addr(bank, set, 30), make_line(5, 30));
      send(OP_WRITE, line_addr(bank, set, 31), make_line(5, 31));
      send(OP_FILL, line_addr(bank, set, 32), make_line(5, 32));
      wait_cycles(300);
      rsp_force_low = 1'b0;
      wait_drain();

      // five RAW fills to one set with COMPRESS_EN 0
      write_config(REG_CTRL, 32'h0);
      for (int w = 0; w < 5; w++) send(OP_FILL, line_addr(1, 33, w), make_line(w % 3, w));
      for (int w = 0; w < 5; w++) send(OP_READ, line_addr(1, 33, w));
      send(OP_WRITE, line_addr(1, 33, 1), make_line(0, 0));
      send(OP_READ, line_addr(1, 33, 1));
      wait_drain();
      write_config(REG_CTRL, 32'h1);

      // growing writes to the least recently used line
      bank = 1;
      set = 36;
      send(OP_FILL, line_addr(bank, set, 0), make_line(1, 40));
      for (int w = 1; w < 7; w++) send(OP_WRITE, line_addr(bank, set, w), make_line(4, 40 + w));
      wait_drain();
      send(OP_WRITE, line_addr(bank, set, 0), make_line(5, 50));
      send(OP_READ, line_addr(bank, set, 0));
      send(OP_READ, line_addr(bank, set, 1));
      send(OP_READ, line_addr(bank, set, 2));
      wait_drain();
      set = 37;
      send(OP_FILL, line_addr(bank, set, 0), make_line(2, 60));
      for (int w = 1; w < 8; w++) send(OP_FILL, line_addr(bank, set, w), make_line(w < 4 ? 4 : 1, 60 + w));
      wait_drain();
      for (int round = 0; round < 6; round++) begin
        longint tag;
        tag = model.tag_at_rank(bank, set, model.valid_ways(bank, set) - 1);
        if (tag >= 0) begin
          addr_t lru;
          lru = make_addr(23'(tag), set, bank, model.slice_id);
          send(OP_WRITE, lru, make_line(5, 70 + round), round % 2 ? '1 : 64'hFFFF_FFFF_FFFF_FF00);
          wait_drain();
        end
      end

      // grow in place, shrink to ZERO, grow again from nothing
      set = 38;
      send(OP_FILL, line_addr(bank, set, 0), make_line(1, 80));
      send(OP_WRITE, line_addr(bank, set, 0), make_line(4, 81));
      send(OP_WRITE, line_addr(bank, set, 0), make_line(5, 82));
      send(OP_FILL, line_addr(bank, set, 1), make_line(3, 83));
      send(OP_WRITE, line_addr(bank, set, 0), make_line(0, 0));
      send(OP_WRITE, line_addr(bank, set, 0), make_line(2, 84), 64'h0000_0000_0000_FFFF);
      send(OP_READ, line_addr(bank, set, 0));
      send(OP_WRITE, line_addr(bank, set, 1), make_line(5, 85));
      send(OP_READ, line_addr(bank, set, 1));
      wait_drain();

      // chains in every bank with rsp_ready low
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < 8; w++) send(OP_WRITE, line_addr(b, 50, w), make_line(w % 5, b * 8 + w));
      end
      wait_drain();
      rsp_force_low = 1'b1;
      for (int i = 0; i < 4; i++) begin
        for (int b = 0; b < BANKS; b++) begin
          send(i % 2 ? OP_FILL : OP_WRITE, line_addr(b, 50, 10 + i), make_line(5, i));
          send(OP_FLUSH, line_addr(b, 50, 7 - i));
        end
      end
      wait_cycles(400);
      rsp_force_low = 1'b0;
      wait_drain();

      // random chains with backpressure
      set_traffic(40, 30, 60);
      for (int i = 0; i < 400; i++) begin
        addr_t a;
        a = line_addr(i % 3, 60 + (i / 3) % 2, $urandom_range(11));
        case ($urandom_range(5))
          0: send(OP_FILL, a, random_line());
          1: send(OP_WRITE, a, random_line());
          2: send(OP_WRITE, a, make_line(5, $urandom));
          3: send(OP_WRITE, a, random_line(), random_mask());
          4: send(OP_READ, a);
          default: send(OP_FLUSH, a);
        endcase
      end
      wait_drain();
      set_traffic(100);

      // way 0 placed after its neighbour, then another way evicted around it
      for (int b = 0; b < BANKS; b++) begin
        int lengths [3];
        int kinds [3];
        set = 24 + b;
        case (b)
          0: lengths = '{1, 2, 3};
          1: lengths = '{2, 3, 3};
          2: lengths = '{2, 5, 3};
          3: lengths = '{1, 8, 2};
          4: lengths = '{3, 8, 5};
          5: lengths = '{5, 8, 8};
          6: lengths = '{3, 2, 5};
          default: lengths = '{1, 5, 2};
        endcase
        foreach (lengths[i]) kinds[i] = lengths[i] == 8 ? 5 : (lengths[i] == 5 ? 4 : lengths[i]);
        send(OP_FILL, line_addr(b, set, 0), make_line(kinds[0], 300 + b));
        send(b % 2 ? OP_WRITE : OP_FILL, line_addr(b, set, 1), make_line(kinds[1], 310 + b));
        send(OP_FLUSH, line_addr(b, set, 0));
        send(OP_WRITE, line_addr(b, set, 2), make_line(kinds[2], 320 + b));
        for (int w = 3; w < 9; w++) send(OP_FILL, line_addr(b, set, w), make_line(1, 330 + w));
        send(OP_READ, line_addr(b, set, 2));
        send(OP_FILL, line_addr(b, set, 9), make_line(b % 3 + 1, 340 + b));
        send(OP_READ, line_addr(b, set, 2));
        send(OP_WRITE, line_addr(b, set, 10), make_line(5, 350 + b));
        for (int w = 2; w < 11; w++) send(OP_READ, line_addr(b, set, w));
      end
      wait_drain();
      free_runs(62);
      encoding_edges(63);
      check_counters("after the evictions");
    endtask

    // REPLACEMENT ORDER AFTER A ROW-WRITE TOUCH
    // Way 4 of a full set of dirty lines is brought to each rank by READ hits, touched by
    // a WRITE or FILL hit, and the set is then emptied by eight new lines. The WRITEBACKs
    // must leave in the recency order that the test keeps for itself, apart from the model.
    function void promote(int key, int index);
      foreach (recency[key][i]) begin
        if (recency[key][i] == index) begin
          recency[key].delete(i);
          break;
        end
      end
      recency[key].push_front(index);
    endfunction

    task test_replacement();
      localparam int FIRST_SET = 40;
      localparam int TOUCHED_WAY = 4;
      int sets;

      set_traffic(100);
      recency.delete();
      writeback_log.delete();

      // one dirty line a way: line i lands in way i
      for (int rank = 0; rank < WAYS; rank++) begin
        for (int b = 0; b < BANKS; b++) begin
          for (int i = 0; i < WAYS; i++) begin
            send(OP_WRITE, line_addr(b, FIRST_SET + rank, i), make_line(1 + i % 2, b * 64 + rank * 8 + i));
            promote(b * SETS + FIRST_SET + rank, i);
          end
        end
      end
      wait_drain();

      // way 4 to the rank under test, through the lookup's touch
      for (int rank = 0; rank < WAYS; rank++) begin
        for (int b = 0; b < BANKS; b++) begin
          int key;
          int others;
          key = b * SETS + FIRST_SET + rank;
          send(OP_READ, line_addr(b, FIRST_SET + rank, TOUCHED_WAY));
          promote(key, TOUCHED_WAY);
          others = 0;
          for (int i = WAYS - 1; i >= 0 && others < rank; i--) begin
            if (i == TOUCHED_WAY) continue;
            send(OP_READ, line_addr(b, FIRST_SET + rank, i));
            promote(key, i);
            others++;
          end
        end
      end
      wait_drain();

      for (int rank = 0; rank < WAYS; rank++) begin
        for (int b = 0; b < BANKS; b++) begin
          way_t way;
          way = model.ways[b][FIRST_SET + rank][TOUCHED_WAY];
          if (way.rank != rank || way.tag != tag_number(TOUCHED_WAY)) begin
            fail($sformatf("bench: bank %0d set %0d way %0d at rank %0d, expected %0d", b, FIRST_SET + rank, TOUCHED_WAY,
                           way.rank, rank));
          end
        end
      end

      // the row-write touch, then eight new lines
      writeback_log_on = 1'b1;
      for (int rank = 0; rank < WAYS; rank++) begin
        for (int b = 0; b < BANKS; b++) begin
          addr_t touched;
          touched = line_addr(b, FIRST_SET + rank, TOUCHED_WAY);
          if (rank % 2) send(OP_FILL, touched, make_line(1, 999));
          else send(OP_WRITE, touched, make_line(1, 1000 + b * 8 + rank));
          promote(b * SETS + FIRST_SET + rank, TOUCHED_WAY);
          for (int i = WAYS; i < 2 * WAYS; i++) send(OP_FILL, line_addr(b, FIRST_SET + rank, i), make_line(1, 2000 + i));
        end
      end
      wait_drain();
      writeback_log_on = 1'b0;

      // eviction order at the pins, least recent first
      sets = 0;
      for (int rank = 0; rank < WAYS; rank++) begin
        for (int b = 0; b < BANKS; b++) begin
          int key;
          string seen;
          string expected;
          bit match;
          key = b * SETS + FIRST_SET + rank;
          seen = "";
          expected = "";
          match = writeback_log[key].size() == WAYS;
          for (int i = 0; i < WAYS; i++) begin
            int index;
            index = recency[key][WAYS - 1 - i];
            expected = {expected, $sformatf(" %0d", index)};
            if (match && writeback_log[key][i] != line_addr(b, FIRST_SET + rank, index)[45:6]) match = 1'b0;
          end
          foreach (writeback_log[key][i]) begin
            int index;
            index = -1;
            for (int j = 0; j < WAYS; j++) if (line_addr(b, FIRST_SET + rank, j)[45:6] == writeback_log[key][i]) index = j;
            seen = {seen, index < 0 ? $sformatf(" %h", writeback_log[key][i]) : $sformatf(" %0d", index)};
          end
          if (!match) begin
            fail($sformatf("bank %0d set %0d, way %0d touched at rank %0d: lines written back%s, expected%s",
                           b, FIRST_SET + rank, TOUCHED_WAY, rank, seen, expected));
          end
          sets++;
        end
      end
      $display("replacement: %0d sets emptied after a touch of way %0d", sets, TOUCHED_WAY);
      check_counters("after the replacement sets");
    endtask

    function int kind_of_length(int length);
      case (length)
        0: return 0;
        1: return 1;
        2: return 2;
        3: return 3;
        5: return 4;
        default: return 5;
      endcase
    endfunction

    // Lengths of lines, longest first, that add up to the given number of segments.
    function void split_segments(int count, ref int lengths[$]);
      lengths.delete();
      while (count > 0) begin
        int length;
        length = count >= 8 ? 8 : (count >= 5 ? 5 : (count >= 3 ? 3 : count));
        lengths.push_back(length);
        count -= length;
      end
    endfunction

    // FREE RUNS
    // Lines fill segments 0 to s-1 of a set in every bank, then a line of each length
    // goes in at s and more lines fill the segments above it exactly. A line placed
    // anywhere but at s splits the free segments, and a compaction follows.
    task free_runs(input int set);
      int prefix[$];
      int rest[$];

      for (int start = 0; start < 32; start++) begin
        split_segments(start, prefix);
        foreach (prefix[i]) begin
          for (int b = 0; b < BANKS; b++) send(OP_FILL, line_addr(b, set, i), make_line(kind_of_length(prefix[i]), start * 64 + i * 8 + b));
        end
        foreach (LENGTHS[n]) begin
          if (start + LENGTHS[n] > 32) continue;
          split_segments(32 - start - LENGTHS[n], rest);
          for (int b = 0; b < BANKS; b++) send(OP_FILL, line_addr(b, set, 10), make_line(kind_of_length(LENGTHS[n]), start * 8 + n + b));
          foreach (rest[i]) begin
            for (int b = 0; b < BANKS; b++) send(OP_FILL, line_addr(b, set, 11 + i), make_line(kind_of_length(rest[i]), start * 16 + i + b));
          end
          for (int b = 0; b < BANKS; b++) send(OP_READ, line_addr(b, set, 10));
          for (int i = 0; i <= rest.size(); i++) begin
            for (int b = 0; b < BANKS; b++) send(OP_FLUSH, line_addr(b, set, 10 + i));
          end
        end
        foreach (prefix[i]) begin
          for (int b = 0; b < BANKS; b++) send(OP_READ, line_addr(b, set, i));
        end
        foreach (prefix[i]) begin
          for (int b = 0; b < BANKS; b++) send(OP_FLUSH, line_addr(b, set, i));
        end
      end
      wait_drain();
    endtask

    // ENCODING EDGES
    // Lines whose deltas carry or borrow across whole words or sit at the edge of an
    // encoding. Each goes first into an empty set and is followed by lines that fill
    // the set exactly, so an encoding that is too long evicts it and its READ misses.
    task encoding_edges(input int set);
      line_t lines[$];
      line_t line;
      logic [63:0] base;
      longint deltas [12] = '{127, 128, -128, -129, 32767, 32768, -32768, -32769, 64'h7FFF_FFFF, 64'h8000_0000,
                              -64'sh8000_0000, -64'sh8000_0001};
      int widths [7] = '{7, 8, 15, 16, 31, 32, 63};

      // whole-word carries and borrows
      foreach (widths[k]) begin
        base = 64'd1 << widths[k];
        for (int i = 0; i < 8; i++) line[64*i +: 64] = i == 0 ? base : base - 64'd1;
        lines.push_back(line);
        for (int i = 0; i < 8; i++) line[64*i +: 64] = i == 0 ? base - 64'd1 : base;
        lines.push_back(line);
      end
      for (int i = 0; i < 8; i++) line[64*i +: 64] = i == 0 ? 64'd0 : '1;
      lines.push_back(line);
      for (int i = 0; i < 8; i++) line[64*i +: 64] = i == 0 ? '1 : 64'd0;
      lines.push_back(line);

      // each delta at and past an edge, one word at a time, the other words one apart
      foreach (deltas[d]) begin
        for (int k = 1; k < 8; k++) begin
          base = {1'b1, 63'd0} - 64'(k);
          for (int i = 0; i < 8; i++) line[64*i +: 64] = i == 0 ? base : base - 64'd1;
          line[64*k +: 64] = base + 64'(deltas[d]);
          lines.push_back(line);
        end
      end

      foreach (lines[n]) begin
        logic [2:0] encoding;
        int length;
        int fillers[$];

        choose_encoding(lines[n], 1'b1, encoding, length);
        split_segments(32 - length, fillers);
        for (int b = 0; b < BANKS; b++) send(OP_FILL, line_addr(b, set, 0), lines[n]);
        foreach (fillers[i]) begin
          for (int b = 0; b < BANKS; b++) send(OP_FILL, line_addr(b, set, 1 + i), make_line(kind_of_length(fillers[i]), n * 8 + i + b));
        end
        for (int b = 0; b < BANKS; b++) send(OP_READ, line_addr(b, set, 0));
        for (int i = 0; i <= fillers.size(); i++) begin
          for (int b = 0; b < BANKS; b++) send(OP_FLUSH, line_addr(b, set, i));
        end
      end
      wait_drain();
    endtask

    // ERRORS
    task test_errors();
      logic [7:0] other;

      set_traffic(100);
      write_config(REG_SLICE_ID, 32'h5A);
      other = 8'h00;
      for (int b = 0; b < BANKS; b++) begin
        send(OP_WRITE, line_addr(b, 3, 0), make_line(4, b));
        send(OP_FILL, line_addr(b, 3, 1), make_line(5, b));
      end
      wait_drain();

      rsp_force_low = 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        send(3'd4 + 3'(b % 4), line_addr(b, 3, 0), make_line(5, 100 + b));
        send(3'd5, line_addr(b, 3, 1), make_line(5, 200 + b));
        send(3'd6, line_addr(b, 3, 2), make_line(5, 300 + b));
        send(3'd7, line_addr(b, 3, 0));
        send(OP_WRITE, slice_addr(b, 3, 0, other), make_line(5, 400 + b));
        send(OP_FLUSH, slice_addr(b, 3, 0, 8'h5B));
        send(OP_READ, line_addr(b, 3, 1));
        send(OP_FILL, slice_addr(b, 4, 5, 8'hA5), make_line(5, 500 + b));
      end
      wait_cycles(300);
      rsp_force_low = 1'b0;
      wait_drain();
      for (int b = 0; b < BANKS; b++) begin
        send(OP_READ, line_addr(b, 3, 0));
        send(OP_READ, line_addr(b, 3, 1));
        send(OP_READ, line_addr(b, 3, 2));
        send(OP_READ, line_addr(b, 4, 5));
        send(OP_FLUSH, line_addr(b, 3, 0));
      end
      wait_drain();

      // the reserved opcodes leave the replacement order alone
      for (int w = 0; w < 8; w++) send(OP_FILL, line_addr(7, 12, w), make_line(4, w));
      wait_drain();
      send(3'd4, line_addr(7, 12, 0));
      send(3'd6, line_addr(7, 12, 1), make_line(4, 1));
      send(OP_READ, slice_addr(7, 12, 2, 8'h00));
      send(OP_FILL, line_addr(7, 12, 8), make_line(4, 8));
      send(OP_FILL, line_addr(7, 12, 9), make_line(4, 9));
      send(OP_READ, line_addr(7, 12, 0));
      send(OP_READ, line_addr(7, 12, 1));
      send(OP_READ, line_addr(7, 12, 2));
      wait_drain();

      // a long run of errors with rsp_ready low
      rsp_force_low = 1'b1;
      for (int i = 0; i < 24; i++) begin
        if (i % 3 == 0) send(3'(4 + i % 4), line_addr(i % BANKS, i, 0));
        else if (i % 3 == 1) send(3'(i % 4), slice_addr(i % BANKS, i, 1, 8'(i)), random_line(), random_mask());
        else send(OP_READ, line_addr(i % BANKS, 3, 1));
      end
      wait_cycles(200);
      rsp_force_low = 1'b0;
      wait_drain();
      set_traffic(50, 20, 20);
      for (int i = 0; i < 200; i++) begin
        case ($urandom_range(3))
          0: send(3'($urandom_range(7, 4)), {14'($urandom), $urandom});
          1: send(3'($urandom_range(3)), {14'($urandom), $urandom}, random_line(), random_mask());
          default: send(3'($urandom_range(3)), line_addr($urandom_range(7), 3, $urandom_range(2)), random_line(), random_mask());
        endcase
      end
      wait_drain();
      set_traffic(100);
      check_counters("after the errors");
      write_config(REG_SLICE_ID, 32'h0);
      send(OP_READ, line_addr(0, 3, 1));
      send(OP_READ, slice_addr(0, 3, 1, 8'h5A));
      wait_drain();
      check_counters("after SLICE_ID returned to 0");
    endtask

    // REQUEST LIMIT
    // Every line of the limit streams is written DIRTY first, so a FLUSH of it is answered
    // WRITEBACK and then ACK.
    function addr_t limit_line(int index);
      int row;
      row = index / BANKS;
      return line_addr(index % BANKS, 40 + row % 4, row / 4);
    endfunction

    task expect_full(input string where);
      if (outstanding.size() != HELD_REQUEST_LIMIT) begin
        fail($sformatf("%0d requests held %s, expected %0d", outstanding.size(), where, HELD_REQUEST_LIMIT));
      end
      if (req_ready === 1'b1) fail($sformatf("req_ready high with %0d requests held %s", outstanding.size(), where));
    endtask

    // The checks fall in the middle of each period, after the slice has had time to fill the
    // room that a take left and before the next take.
    task single_takes(input int takes, input int period);
      longint accepted_before;
      longint finals_before;
      accepted_before = accepted_requests;
      finals_before = final_responses;
      rsp_period = period;
      rsp_phase = 0;
      rsp_force_low = 1'b0;
      for (int take = 0; take < takes; take++) begin
        wait_cycles(1);
        while (cycle % period != period / 2) @(negedge clk);
        #0.020;
        if (request_queue.size() == 0) fail("bench: limit stream ran dry during the single takes");
        expect_full($sformatf("after take %0d", take));
      end
      rsp_force_low = 1'b1;
      rsp_period = 0;
      $display("request limit: %0d takes let in %0d requests for %0d final responses", takes,
               accepted_requests - accepted_before, final_responses - finals_before);
    endtask

    task test_request_limit();
      localparam int TAKE_PERIOD = 16;
      longint taken;

      set_traffic(100);
      for (int i = 0; i < 16 * BANKS; i++) send(OP_WRITE, limit_line(i), make_line(i % 6, 900 + i));
      wait_drain();

      // READs round robin with rsp_ready low
      rsp_force_low = 1'b1;
      for (int i = 0; i < 64; i++) send(OP_READ, limit_line(i));
      wait_cycles(300);
      $display("request limit: %0d requests held with rsp_ready low", outstanding.size());
      expect_full("with rsp_ready low");

      // one response taken at a time, among them the WRITEBACKs of FLUSHes
      for (int i = 0; i < 96; i++) send(OP_FLUSH, limit_line(i));
      single_takes(112, TAKE_PERIOD);

      // every opcode under random rsp_ready, judged by the limit in sample_ports
      set_traffic(30, 10, 40);
      rsp_force_low = 1'b0;
      for (int i = 0; i < 256; i++) begin
        case ($urandom_range(4))
          0: send(OP_READ, limit_line($urandom_range(127)));
          1: send(OP_WRITE, limit_line($urandom_range(127)), random_line(), random_mask());
          2: send(OP_FILL, limit_line($urandom_range(127)), random_line());
          3: send(OP_FLUSH, limit_line($urandom_range(127)));
          default: send(3'($urandom_range(7, 4)), limit_line($urandom_range(127)));
        endcase
      end
      wait_drain();
      set_traffic(100);

      // rst_n with the slice full leaves room for the limit again
      rsp_force_low = 1'b1;
      for (int i = 0; i < 40; i++) send(OP_READ, limit_line(i));
      wait_cycles(200);
      expect_full("before rst_n");
      // The requests left waiting carry the SLICE_ID in force before rst_n, so they are dropped.
      rst_pulse(2);
      wait_ready(taken);
      drop_requests = 1'b1;
      wait_cycles(2);
      for (int i = 0; i < 40; i++) send(OP_READ, limit_line(i));
      wait_cycles(200);
      $display("request limit: %0d requests held after rst_n", outstanding.size());
      expect_full("after rst_n");
      rsp_force_low = 1'b0;
      wait_drain();
      check_counters("after the request limit");
    endtask

    // RANDOM
    task test_random();
      int hot_banks [3];
      int sets [4];
      int count;

      hot_banks[0] = $urandom_range(7);
      hot_banks[1] = (hot_banks[0] + 1 + $urandom_range(6)) % 8;
      hot_banks[2] = $urandom_range(7);
      sets[0] = 0;
      sets[1] = 63;
      sets[2] = $urandom_range(62, 1);
      sets[3] = $urandom_range(62, 1);
      write_config(REG_SLICE_ID, 32'($urandom_range(255, 1)));
      mesh_enabled = 1'b1;

      // a fill fetched for a miss must not land after a later WRITE to its line was written back
      mesh_delay_min = 100;
      for (int b = 0; b < BANKS; b += 2) send(OP_READ, line_addr(b, 44, 3));
      wait_cycles(30);
      for (int b = 0; b < BANKS; b++) begin
        if (b % 2 == 1) send(OP_READ, line_addr(b, 44, 3));
        send(OP_WRITE, line_addr(b, 44, 3), make_line(5, 900 + b));
        for (int w = 0; w < 4; w++) send(OP_FILL, line_addr(b, 44, 8 + w), make_line(5, 910 + w));
      end
      wait_cycles(300);
      for (int b = 0; b < BANKS; b++) send(OP_READ, line_addr(b, 44, 3));
      wait_drain();
      mesh_delay_min = 0;

      junk_when_idle = 1'b1;
      set_traffic(75, 8, 120, 10);
      count = 2400;
      for (int i = 0; i < count; i++) begin
        int bank;
        int set;
        int tag;
        int roll;
        addr_t a;
        addr_t scratch;

        while (request_queue.size() > 6) @(negedge clk);
        bank = $urandom_range(99) < 80 ? hot_banks[$urandom_range(2)] : $urandom_range(7);
        set = sets[$urandom_range(3)];
        tag = $urandom_range(7);
        a = line_addr(bank, set, tag);
        scratch = line_addr(bank, set, 8 + $urandom_range(3));
        roll = $urandom_range(99);
        if (roll < 32) send(OP_READ, $urandom_range(3) == 0 ? scratch : a);
        else if (roll < 50) send(OP_WRITE, a, random_line());
        else if (roll < 62) send(OP_WRITE, a, random_line(), random_mask());
        else if (roll < 74) send(OP_FILL, scratch, random_line());
        else if (roll < 79) send(OP_WRITE, scratch, random_line(), $urandom_range(1) ? random_mask() : '1);
        else if (roll < 89) send(OP_FLUSH, $urandom_range(1) ? scratch : a);
        else if (roll < 95) send(3'($urandom_range(7, 4)), a, random_line(), random_mask());
        else send(3'($urandom_range(3)), slice_addr(bank, set, tag, model.slice_id ^ 8'($urandom_range(255, 1))), random_line());

        if (i == count / 2) begin
          wait_drain();
          write_config(REG_CTRL, 32'h0);
        end
        if (i == count / 2 + 300) begin
          wait_drain();
          write_config(REG_CTRL, 32'h1);
        end
      end
      wait_drain();
      $display("FIGURE mesh_fills %0d", mesh_fills);
      $display("FIGURE mesh_fills_dropped %0d", mesh_dropped);
      mesh_enabled = 1'b0;
      junk_when_idle = 1'b0;
      set_traffic(100);
      port_handshakes();
      check_counters("after random traffic");
    endtask

    // PORT HANDSHAKES
    // Read hits spread round robin over the banks come back in the order they were accepted,
    // since every bank answers in order, the grant is round robin and the skid is first in,
    // first out. A stream is sent under one pattern of rsp_ready and req_valid, and every
    // request of it must be answered once, in order. Each read of a stream goes to a set of its
    // own, so that only these checks, and not the order within a set, see a lost response.
    task hit_stream(input string name, input int count, input int spacing);
      longint accepted_before;
      longint finals_before;
      accepted_before = accepted_requests;
      finals_before = final_responses;
      order_ids.delete();
      order_skipped.delete();
      order_on = 1'b1;
      for (int i = 0; i < count; i++) begin
        send(OP_READ, line_addr(i % BANKS, 8 + (i / BANKS) % 32, 24), '0, '1, spacing);
      end
      end_stream(name, count, accepted_before, finals_before);
      order_on = 1'b0;
    endtask

    // Every request of a stream is answered within STREAM_LIMIT cycles of the last one sent, or
    // the run ends here.
    task end_stream(input string name, input int count, input longint accepted_before, input longint finals_before);
      localparam int STREAM_LIMIT = 4000;
      longint accepted;
      longint finals;
      longint start;
      while (request_queue.size() > 0 || driving) @(negedge clk);
      start = cycle;
      while (outstanding.size() > 0 && cycle - start < STREAM_LIMIT) @(negedge clk);
      accepted = accepted_requests - accepted_before;
      finals = final_responses - finals_before;
      $display("stream %s: %0d requests accepted, %0d final responses", name, accepted, finals);
      if (accepted != count) fail($sformatf("stream %s: %0d of %0d requests accepted", name, accepted, count));
      if (finals != accepted || outstanding.size() > 0) begin
        fail($sformatf("stream %s: %0d final responses for %0d requests, %0d unanswered after %0d cycles",
                       name, finals, accepted, outstanding.size(), STREAM_LIMIT));
        foreach (outstanding[id]) begin
          $display("  unanswered id %0d opcode %0d addr %h accepted in cycle %0d", id, outstanding[id].request.opcode,
                   outstanding[id].request.addr, outstanding[id].accept_cycle);
        end
        finish_run();
      end
      @(negedge clk);
    endtask

    task port_handshakes();
      localparam int HELD_REQUESTS = 96;
      longint accepted_before;
      longint finals_before;

      for (int set = 8; set < 40; set++) begin
        for (int b = 0; b < BANKS; b++) send(OP_FILL, line_addr(b, set, 24), make_line((b + set) % 5, 700 + set * 8 + b));
      end
      wait_drain();

      // rsp_ready at random, then every other cycle in both phases
      set_traffic(50);
      hit_stream("ready_random", 256, 0);
      set_traffic(100);
      rsp_period = 2;
      rsp_phase = 0;
      hit_stream("ready_even", 256, 0);
      rsp_phase = 1;
      hit_stream("ready_odd", 256, 0);

      // req_valid high for one cycle with req_ready high, dropped for a cycle between requests
      // or at random, with other values on the request inputs while it is low
      junk_when_idle = 1'b1;
      valid_when_ready = 1'b1;
      hit_stream("valid_pulse_ready_odd", 256, 2);
      rsp_period = 0;
      hit_stream("valid_pulse", 256, 0);
      set_traffic(50, 0, 1, 50);
      hit_stream("valid_random_ready_random", 256, 0);

      // the head held by a bank without credits, so that the spill register captures the inputs
      // while req_valid is low, and takes a request between them
      accepted_before = accepted_requests;
      finals_before = final_responses;
      set_traffic(100, 0, 1, 50);
      rsp_force_low = 1'b1;
      for (int i = 0; i < HELD_REQUESTS; i++) begin
        int bank;
        bank = i % 3 == 0 ? $urandom_range(7) : 3;
        case ($urandom_range(5))
          0, 1: send(OP_READ, line_addr(bank, 8 + i % 4, 24));
          2: send(OP_WRITE, line_addr(bank, 8 + i % 4, 24), make_line(i % 5, 800 + i));
          3: send(OP_FILL, line_addr(bank, 52 + i % 2, 30 + i % 3), random_line());
          4: send(3'($urandom_range(7, 4)), line_addr(bank, 8, 24), random_line(), random_mask());
          default: send(OP_FLUSH, line_addr(bank, 52 + i % 2, 30 + i % 3));
        endcase
      end
      wait_cycles(300);
      rsp_force_low = 1'b0;
      rsp_period = 2;
      rsp_phase = 1;
      end_stream("head_held", HELD_REQUESTS, accepted_before, finals_before);

      rsp_period = 0;
      valid_when_ready = 1'b0;
      junk_when_idle = 1'b0;
      set_traffic(100);
    endtask

    // REGISTERS
    task test_registers();
      logic [127:0] bits_out;
      logic [127:0] pattern;
      logic [80:0] status;
      logic [3:0] captured;
      logic [11:0] bad_addresses [8];

      // APB reset values and fields
      check_read(REG_ID, DESIGN_ID, 1'b0, "ID");
      check_read(REG_ID | 12'h3, DESIGN_ID, 1'b0, "ID with byte offset");
      check_read(REG_CTRL, 32'h1, 1'b0, "CTRL reset value");
      check_read(REG_SLICE_ID, 32'h0, 1'b0, "SLICE_ID reset value");
      check_read(REG_STATUS, STATUS_READY, 1'b0, "STATUS after reset");
      check_read(REG_STATUS | 12'h2, STATUS_READY, 1'b0, "STATUS with byte offset");
      for (logic [11:0] address = REG_READ_HITS; address <= REG_ERRORS; address += 4) check_read(address, 32'h0, 1'b0, "counter after reset");

      check_write(REG_CTRL, 32'hFFFF_FFFE);
      check_read(REG_CTRL, 32'h0, 1'b0, "CTRL bits 31:1");
      check_write(REG_CTRL | 12'h1, 32'hFFFF_FFFF);
      check_read(REG_CTRL, 32'h1, 1'b0, "CTRL written with all ones");
      check_write(REG_SLICE_ID, 32'hFFFF_FFA5);
      check_read(REG_SLICE_ID, 32'hA5, 1'b0, "SLICE_ID bits 31:8");
      check_write(REG_SLICE_ID, 32'h0000_015A);
      check_read(REG_SLICE_ID | 12'h2, 32'h5A, 1'b0, "SLICE_ID");
      check_write(REG_SLICE_ID, 32'h0);
      check_read(REG_SLICE_ID, 32'h0, 1'b0, "SLICE_ID cleared");

      // read-only registers and unmapped addresses
      check_write(REG_ID, 32'h1234_5678, 1'b1);
      check_read(REG_ID, DESIGN_ID, 1'b0, "ID after a write");
      check_write(REG_STATUS, 32'hF, 1'b1);
      check_write(REG_READ_HITS, 32'h55, 1'b1);
      check_write(REG_ERRORS, 32'h55, 1'b1);
      bad_addresses[0] = 12'h030;
      bad_addresses[1] = 12'h02C;
      bad_addresses[2] = 12'h040;
      bad_addresses[3] = 12'h100;
      bad_addresses[4] = 12'h404;
      bad_addresses[5] = 12'h80C;
      bad_addresses[6] = 12'hFFC;
      bad_addresses[7] = 12'h03C;
      foreach (bad_addresses[i]) begin
        check_read(bad_addresses[i], 32'h0, 1'b1, "unmapped");
        check_write(bad_addresses[i], 32'hFFFF_FFFF, 1'b1);
      end
      check_read(REG_CTRL, 32'h1, 1'b0, "CTRL after unmapped writes");
      check_read(REG_SLICE_ID, 32'h0, 1'b0, "SLICE_ID after unmapped writes");
      check_read(REG_READ_HITS, 32'h0, 1'b0, "READ_HITS after a refused write");

      // counters after traffic, each event kind in its own proportion
      set_traffic(100);
      for (int b = 0; b < BANKS; b++) begin
        send(OP_FILL, line_addr(b, 1, 0), make_line(1, b));
        send(OP_FILL, line_addr(b, 1, 1), make_line(5, b));
      end
      for (int i = 0; i < 3; i++) send(OP_READ, line_addr(i, 1, 0));
      for (int i = 0; i < 5; i++) send(OP_READ, line_addr(i, 2, 0));
      for (int i = 0; i < 7; i++) send(OP_WRITE, line_addr(i, 1, 0), make_line(5, i));
      for (int i = 0; i < 2; i++) send(OP_WRITE, line_addr(i, 9, 0), make_line(5, i), 64'hFF);
      for (int i = 0; i < 4; i++) send(3'd5, line_addr(i, 1, 0));
      for (int i = 0; i < 6; i++) send(OP_FLUSH, line_addr(i, 1, 0));
      wait_drain();
      for (int w = 0; w < 8; w++) send(OP_FILL, line_addr(3, 30, w), make_line(w < 6 ? 4 : 2, w));
      send(OP_WRITE, line_addr(3, 30, 0), make_line(5, 99));
      wait_drain();
      check_counters("after directed traffic");
      $display("FIGURE apb_counter_read_waits %0d", apb_max_waits);

      // TAP: IDCODE after trst_n and after five TMS ones
      tap_trst();
      tap_step(1'b0, 1'b0, tap_boot_tdo);
      shift_dr(32, {$urandom, $urandom, $urandom, $urandom}, bits_out);
      if (bits_out[31:0] !== JTAG_IDCODE) fail($sformatf("IDCODE after trst_n: %h, expected %h", bits_out[31:0], JTAG_IDCODE));
      load_ir(IR_BYPASS);
      tap_reset();
      shift_dr(32, '0, bits_out);
      if (bits_out[31:0] !== JTAG_IDCODE) fail($sformatf("IDCODE after Test-Logic-Reset: %h", bits_out[31:0]));
      load_ir(IR_IDCODE);
      shift_dr(40, {88'd0, 40'hA5_0F0F_3C3C}, bits_out);
      if (bits_out[31:0] !== JTAG_IDCODE) fail($sformatf("IDCODE instruction: %h", bits_out[31:0]));
      if (bits_out[39:32] !== 8'h3C) fail($sformatf("IDCODE register does not pass TDI through: %h", bits_out[39:32]));

      // BYPASS and its aliases
      foreach (bypass_codes[i]) begin
        pattern = {$urandom, $urandom, $urandom, $urandom};
        load_ir(bypass_codes[i]);
        shift_dr(24, pattern, bits_out);
        if (bits_out[0] !== 1'b0) fail($sformatf("IR %b: bypass captured %b, expected 0", bypass_codes[i], bits_out[0]));
        if (bits_out[23:1] !== pattern[22:0]) fail($sformatf("IR %b: bypass shifted %h, expected %h", bypass_codes[i], bits_out[23:1], pattern[22:0]));
      end

      // MBIST registers before any run
      load_ir(IR_MBIST_CTRL);
      shift_dr(1, '0, bits_out);
      if (bits_out[0] !== 1'b0) fail("RUN is not 0 after reset");
      shift_dr(3, 3'b011, bits_out);
      if (bits_out[2:0] !== 3'b110) fail($sformatf("MBIST_CTRL is not one bit long: %b", bits_out[2:0]));
      load_ir(IR_MBIST_STATUS);
      read_mbist_status(status);
      if (status !== '0) fail($sformatf("MBIST_STATUS before any run: %h", status));
      shift_dr(90, '1, bits_out);
      if (bits_out[80:0] !== '0 || bits_out[89:81] !== '1) fail($sformatf("MBIST_STATUS is not 81 bits long: %h", bits_out[89:0]));

      // Pause states: IR and DR shifts stopped in Pause go on from Exit2
      load_ir(IR_BYPASS);
      shift_paused(1'b1, 4, 1, {124'd0, IR_IDCODE}, bits_out);
      if (bits_out[3:0] !== 4'b0101) fail($sformatf("Capture-IR through Pause-IR gave %b, expected 0101", bits_out[3:0]));
      pattern = {$urandom, $urandom, $urandom, $urandom};
      shift_paused(1'b0, 40, 12, pattern, bits_out);
      if (bits_out[31:0] !== JTAG_IDCODE) fail($sformatf("IDCODE through Pause-DR: %h", bits_out[31:0]));
      if (bits_out[39:32] !== pattern[7:0]) fail($sformatf("IDCODE through Pause-DR passed %h, expected %h", bits_out[39:32], pattern[7:0]));

      // Capture-DR straight to Exit1-DR leaves IDCODE selected
      foreach (tms_path_capture_dr[i]) tap_step(tms_path_capture_dr[i], 1'b0, tap_boot_tdo);
      shift_dr(32, '0, bits_out);
      if (bits_out[31:0] !== JTAG_IDCODE) fail($sformatf("IDCODE after Capture-DR to Exit1-DR: %h", bits_out[31:0]));

      // Update-IR straight from Capture-IR loads 0101, which selects BYPASS
      foreach (tms_path_capture_ir[i]) tap_step(tms_path_capture_ir[i], 1'b0, tap_boot_tdo);
      pattern = {$urandom, $urandom, $urandom, $urandom};
      shift_dr(24, pattern, bits_out);
      if (bits_out[0] !== 1'b0 || bits_out[23:1] !== pattern[22:0]) fail($sformatf("IR 0101 from Capture-IR: shifted %h", bits_out[23:0]));

      // Select-IR with TMS 1 enters Test-Logic-Reset, which selects IDCODE again
      foreach (tms_path_select_ir[i]) tap_step(tms_path_select_ir[i], 1'b0, tap_boot_tdo);
      if (tap_state != TAP_IDLE) fail("bench: TAP model not in Run-Test/Idle after Select-IR to Test-Logic-Reset");
      shift_dr(32, '0, bits_out);
      if (bits_out[31:0] !== JTAG_IDCODE) fail($sformatf("IDCODE after Select-IR to Test-Logic-Reset: %h", bits_out[31:0]));

      shift_ir(IR_IDCODE, captured);
      tap_reset();
      check_read(REG_STATUS, STATUS_READY, 1'b0, "STATUS after TAP use");

      // SLICE_ID written at every phase of the copy handshake, each time into an empty cache
      for (int delay = 0; delay < 12; delay++) begin
        rst_pulse(2);
        wait_ready(taken_dummy);
        slice_id_deadline(delay, delay % 2 ? 8'hC3 : 8'h3C);
      end
      rst_pulse(2);
      wait_ready(taken_dummy);
      write_config(REG_SLICE_ID, 32'h0);
      check_counters("after the SLICE_ID copies");
    endtask

    // The request accepted at the first clk edge 4 pclk and 20 clk cycles after the
    // write's end must already see the new SLICE_ID, and one of the old slice then fails.
    task slice_id_deadline(input int delay, input logic [7:0] value);
      logic [7:0] previous;
      real deadline;
      int cycles;
      longint target;

      previous = model.slice_id;
      repeat (delay) @(negedge pclk);
      check_write(REG_SLICE_ID, {24'h0, value});
      deadline = apb_answer_time + 5 * PCLK_PERIOD + 20 * clk_period;
      @(posedge clk);
      cycles = int'($ceil((deadline - $realtime) / clk_period));
      if ($realtime + cycles * clk_period < deadline + 0.001) cycles++;
      target = cycle + cycles;
      model.write_slice_id(value);
      send(OP_READ, slice_addr(3, 20 + delay, 1, value), '0, '1, 0, target);
      send(OP_READ, slice_addr(3, 20 + delay, 1, previous));
      wait_drain();
    endtask

    // COUNTER CLEAR
    function logic [11:0] counter_address(int index);
      return REG_READ_HITS + 12'(4 * index);
    endfunction

    function void clear_model(logic [5:0] selected);
      for (int k = 0; k < 6; k++) begin
        if (selected[k]) set_model_counter(k, 0);
      end
    endfunction

    // With now set, the write follows the previous transfer at once and apb_psel stays high.
    task clear_write(input logic [31:0] value, input string where, input bit now = 1'b0,
                     input logic [11:0] address = REG_COUNTER_CLEAR);
      logic [31:0] rdata;
      bit error;
      int waits;
      bit abandoned;

      apb_transfer(1'b1, address, value, rdata, error, waits, abandoned, now);
      clear_last_waits = waits;
      if (abandoned) fail($sformatf("COUNTER_CLEAR write of %h %s abandoned", value, where));
      if (error) fail($sformatf("COUNTER_CLEAR write of %h %s ended with pslverr", value, where));
      // the handshake with the clk side adds at least one wait state
      if (waits < 1 || waits > 4) fail($sformatf("COUNTER_CLEAR write of %h %s took %0d wait states, expected 1 to 4", value, where, waits));
      if (waits > clear_max_waits) clear_max_waits = waits;
    endtask

    task clear_refused(input logic [31:0] value, input string where, input bit now = 1'b0);
      logic [31:0] rdata;
      bit error;
      int waits;
      bit abandoned;

      apb_transfer(1'b1, REG_COUNTER_CLEAR, value, rdata, error, waits, abandoned, now);
      if (abandoned || error !== 1'b1 || waits != 0) begin
        fail($sformatf("COUNTER_CLEAR write %s: pslverr %0d after %0d wait states, expected pslverr at once", where, error, waits));
      end
    endtask

    // apb_pwdata carries ones, which a read must ignore.
    task read_counter(input int index, input logic [31:0] expected, input string where, input bit now = 1'b0);
      logic [31:0] rdata;
      bit error;
      int waits;
      bit abandoned;

      apb_transfer(1'b0, counter_address(index), '1, rdata, error, waits, abandoned, now);
      if (abandoned || error || rdata !== expected) begin
        fail($sformatf("%s %s: %h pslverr %0d, expected %h", counter_names[index], where, rdata, error, expected));
      end
      if (waits > 4) fail($sformatf("read of %s %s took %0d wait states", counter_names[index], where, waits));
    endtask

    // Call only right after another transfer, since the first read keeps apb_psel high.
    task read_counters_now(input string where);
      for (int k = 0; k < 6; k++) read_counter(k, model_counter(k), where, 1'b1);
    endtask

    function void expect_counts(string where);
      for (int k = 0; k < 6; k++) begin
        if (model_counter(k) == 0) fail($sformatf("bench: %s is 0 %s", counter_names[k], where));
      end
    endfunction

    // Sets one write away from a compaction, several at once, since each takes ten requests in
    // a row. Lengths 2, 8, 2, 8, 2, 8, 2 fill the set and the flushes leave runs of two.
    task prepare_compactions(input int count);
      int base;

      prepared_sets.delete();
      for (int i = 0; i < count; i++) prepared_sets.push_back(2 + (clear_round + i) % 32);
      base = 100 + 16 * clear_round;
      for (int w = 0; w < 7; w++) begin
        foreach (prepared_sets[i]) begin
          for (int b = 0; b < BANKS; b++) send(OP_FILL, line_addr(b, prepared_sets[i], base + w), make_line(w % 2 == 0 ? 2 : 5, base * 8 + b * 8 + w));
        end
      end
      for (int w = 0; w < 6; w += 2) begin
        foreach (prepared_sets[i]) begin
          for (int b = 0; b < BANKS; b++) send(OP_FLUSH, line_addr(b, prepared_sets[i], base + w));
        end
      end
      prepared_base = base;
      wait_drain();
    endtask

    // Each event kind in its own proportion, with one compaction in each bank as the last line
    // of a prepared set grows to 8 segments. Resets and BIST empty the prepared sets.
    task counter_traffic();
      int set;
      int base;

      if (prepared_sets.size() == 0 || model.valid_ways(0, prepared_sets[0]) != 4) prepare_compactions(8);
      set = prepared_sets.pop_front();
      base = prepared_base;
      clear_round++;
      for (int b = 0; b < BANKS; b++) begin
        send(OP_WRITE, line_addr(b, set, base + 6), make_line(5, clear_round * 8 + b));
        send(OP_READ, line_addr(b, set, base + 6));
        if (b < 3) send(OP_READ, line_addr(b, set, base + 1));
        send(OP_READ, line_addr(b, set + 20, base + 9));
        if (b % 2) send(OP_WRITE, line_addr(b, set + 20, base + 10), random_line(), 64'h00FF);
        if (b < 5) send(OP_FLUSH, line_addr(b, set, base + 6));
        if (b < 4) send(3'd4 + 3'(b), line_addr(b, set, base + 11));
      end
      send(OP_READ, slice_addr(6, set, base, model.slice_id + 8'd1));
      wait_drain();
    endtask

    // A READ miss goes first, so that events follow the first accepted request at once.
    task counter_burst(input int set);
      send(OP_READ, line_addr(1, set, 2));
      send(3'd5, line_addr(4, set, 1));
      send(OP_FILL, line_addr(0, set, 1), make_line(2, set));
      send(OP_WRITE, line_addr(2, set, 3), make_line(3, set));
      send(OP_READ, line_addr(0, set, 1));
      send(OP_WRITE, line_addr(3, set, 4), random_line(), 64'h0F0F);
      send(OP_FLUSH, line_addr(2, set, 3));
    endtask

    function request_t stream_request(logic [2:0] opcode, addr_t addr, line_t wdata = '0, mask_t mask = '1);
      request_t request;
      request.opcode = opcode;
      request.addr = addr;
      request.wdata = wdata;
      request.mask = mask;
      return request;
    endfunction

    // One request a cycle over all banks. Each bank takes groups of a WRITE, its READ hit, a
    // READ miss, a FLUSH of the DIRTY line and a reserved opcode, and a compaction halfway.
    task counter_stream(input int groups);
      request_t lanes [BANKS][$];
      int round;
      int set;
      int base;
      bit more;

      round = clear_round;
      clear_round++;
      for (int b = 0; b < BANKS; b++) begin
        for (int g = 0; g < groups; g++) begin
          set = 48 + (round * groups + g) % 16;
          lanes[b].push_back(stream_request(OP_WRITE, line_addr(b, set, 600 + g), make_line(3, round * 64 + g)));
          lanes[b].push_back(stream_request(OP_READ, line_addr(b, set, 600 + g)));
          lanes[b].push_back(stream_request(OP_READ, line_addr(b, set, 700 + g)));
          lanes[b].push_back(stream_request(OP_FLUSH, line_addr(b, set, 600 + g)));
          lanes[b].push_back(stream_request(3'd4 + 3'(g % 4), line_addr(b, set, 800)));
          if (g == groups / 2) begin
            set = 40 + round % 8;
            base = 900 + 8 * round;
            for (int w = 0; w < 7; w++) lanes[b].push_back(stream_request(OP_FILL, line_addr(b, set, base + w), make_line(w % 2 == 0 ? 2 : 5, base + w)));
            for (int w = 0; w < 6; w += 2) lanes[b].push_back(stream_request(OP_FLUSH, line_addr(b, set, base + w)));
            lanes[b].push_back(stream_request(OP_WRITE, line_addr(b, set, base + 6), make_line(5, base + b)));
            lanes[b].push_back(stream_request(OP_FLUSH, line_addr(b, set, base + 6)));
          end
        end
      end
      do begin
        more = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          if (lanes[b].size() > 0) begin
            request_t request;
            request = lanes[b].pop_front();
            send(request.opcode, request.addr, request.wdata, request.mask);
            more = 1'b1;
          end
        end
      end while (more);
    endtask

    // A clear with the stream running across it. The events of requests answered more than
    // three cycles before the transfer are lost, those of requests accepted after its last
    // cycle began are counted, and the others may go either way.
    task clear_in_traffic(input logic [5:0] selected, inout int counted, inout int lost);
      longint start;
      real first;
      real last;
      logic [31:0] rdata;
      bit error;
      int waits;

      wait_drain();
      event_log.delete();
      event_log_on = 1'b1;
      start = accepted_requests;
      counter_stream(6);
      while (accepted_requests < start + 120) @(negedge clk);
      clear_write({26'h0, selected}, "with traffic running");
      first = apb_start_time;
      last = apb_answer_time;
      if (request_queue.size() == 0) fail("bench: the stream ran dry before the clear ended");
      wait_drain();
      event_log_on = 1'b0;

      for (int k = 0; k < 6; k++) begin
        int unsigned sure;
        int unsigned open;

        apb_read(counter_address(k), rdata, error, waits);
        if (error) fail($sformatf("%s after a clear in traffic: pslverr", counter_names[k]));
        if (!selected[k]) begin
          if (rdata !== model_counter(k)) fail($sformatf("%s not selected, with traffic across a clear: %0d, expected %0d", counter_names[k], rdata, model_counter(k)));
          continue;
        end
        sure = 0;
        open = 0;
        foreach (event_log[i]) begin
          if (event_log[i].accept_time > last) sure += event_log[i].events[k];
          else if (event_log[i].final_time >= first - 3.0 * clk_period) open += event_log[i].events[k];
        end
        if (sure == 0) fail($sformatf("bench: no %s event after the clear", counter_names[k]));
        if (rdata < sure || rdata > sure + open) begin
          fail($sformatf("%s cleared in traffic: %0d, expected %0d to %0d", counter_names[k], rdata, sure, sure + open));
        end else begin
          counted += rdata - sure;
          lost += sure + open - rdata;
        end
        set_model_counter(k, rdata);
      end
    endtask

    // rst_n for its minimum length at an offset in clk cycles from the start of the transfer.
    // Requests wait through the reset, so the first is accepted as req_ready rises.
    task clear_with_rst_n(input int offset, input logic [5:0] selected, inout int refused, inout int served,
                          inout int longest);
      logic [31:0] rdata;
      bit error;
      int waits;
      bit abandoned;

      fork
        apb_transfer(1'b1, REG_COUNTER_CLEAR, {26'h3FF_FFFF, selected}, rdata, error, waits, abandoned);
        begin
          @(negedge pclk);
          repeat (offset) @(negedge clk);
          rst_n = 1'b0;
          -> pins_written;
          counter_burst(offset % SETS);
          repeat (2) @(negedge clk);
          rst_n = 1'b1;
          -> pins_written;
        end
      join
      if (abandoned) fail($sformatf("COUNTER_CLEAR write abandoned at rst_n %0d cycles in", offset));
      if (error) refused++;
      else served++;
      if (waits > longest) longest = waits;
      wait_ready(taken_dummy);
      check_counters($sformatf("after rst_n %0d cycles into a clear", offset));
    endtask

    // presetn for its minimum length at an offset in clk cycles from the start of the transfer.
    // The clear takes effect or not, within 4 pclk and 3 clk cycles of the fall, and requests
    // from then on are counted on top of either outcome.
    task clear_with_presetn(input int offset, input logic [5:0] selected, inout int taken, inout int kept,
                            inout int ended);
      int unsigned previous [6];
      logic [31:0] rdata;
      bit error;
      int waits;
      bit abandoned;
      real fall_time;
      bit kept_seen;
      bit taken_seen;

      for (int k = 0; k < 6; k++) previous[k] = model_counter(k);
      fork
        apb_transfer(1'b1, REG_COUNTER_CLEAR, {26'h0, selected}, rdata, error, waits, abandoned);
        begin
          @(negedge pclk);
          repeat (offset) @(negedge clk);
          fall_time = $realtime;
          presetn = 1'b0;
          -> pins_written;
          repeat (2) @(negedge pclk);
          presetn = 1'b1;
          -> pins_written;
        end
      join
      model.apb_reset();
      fork
        begin
          while ($realtime < fall_time + 4 * PCLK_PERIOD + 3 * clk_period) @(negedge clk);
          counter_burst(40 + offset % 8);
        end
        begin
          @(posedge pclk);
          @(posedge pclk);
          clear_write(32'h0, $sformatf("of zero right after presetn %0d cycles into a clear", offset));
        end
      join
      wait_drain();

      // a counter that was 0 before tells neither outcome
      kept_seen = 1'b0;
      taken_seen = 1'b0;
      for (int k = 0; k < 6; k++) begin
        int unsigned later;
        later = model_counter(k) - previous[k];
        apb_read(counter_address(k), rdata, error, waits);
        if (error) begin
          fail($sformatf("%s after presetn %0d cycles into a clear: pslverr", counter_names[k], offset));
        end else if (!selected[k] || !abandoned) begin
          if (rdata !== (selected[k] ? later : model_counter(k))) begin
            fail($sformatf("%s after presetn %0d cycles into a clear (abandoned %0d): %0d, expected %0d", counter_names[k], offset,
                           abandoned, rdata, selected[k] ? later : model_counter(k)));
          end
        end else if (rdata !== model_counter(k) && rdata !== later) begin
          fail($sformatf("%s after presetn %0d cycles into a clear: %0d, expected %0d kept or %0d cleared", counter_names[k],
                         offset, rdata, model_counter(k), later));
        end else if (previous[k] != 0) begin
          if (rdata === later) taken_seen = 1'b1;
          else kept_seen = 1'b1;
        end
        set_model_counter(k, rdata);
      end
      if (kept_seen && taken_seen) fail($sformatf("presetn %0d cycles into a clear: some selected counters cleared and others kept", offset));
      if (!abandoned) ended++;
      else if (taken_seen) taken++;
      else if (kept_seen) kept++;
    endtask

    task test_counter_clear();
      logic [31:0] rdata;
      bit error;
      int waits;
      bit abandoned;
      logic [5:0] several [4] = '{6'h15, 6'h2A, 6'h0C, 6'h33};
      logic [5:0] in_traffic [6] = '{6'h3F, 6'h01, 6'h3E, 6'h15, 6'h2A, 6'h24};
      int after_read_waits;
      int counted;
      int lost;
      int refused;
      int served;
      int longest;
      int taken;
      int kept;
      int ended;
      int span;
      int plain_waits;

      set_traffic(100);
      rst_pulse(2);
      wait_ready(taken_dummy);
      counter_traffic();
      if (model.compactions == 0) fail("bench: counter traffic gave no compaction");
      check_counters("before any clear");

      // each counter alone, read back at once
      for (int k = 0; k < 6; k++) begin
        counter_traffic();
        expect_counts("before a single clear");
        clear_write(32'h1 << k, $sformatf("of %s", counter_names[k]));
        clear_model(6'(1 << k));
        read_counter(k, 32'h0, "right after its clear", 1'b1);
        read_counters_now($sformatf("after a clear of %s", counter_names[k]));
      end

      // several, all six, none, and bits 31:6 set
      foreach (several[i]) begin
        counter_traffic();
        clear_write({26'h0, several[i]}, "of several counters");
        clear_model(several[i]);
        read_counters_now($sformatf("after a clear of %h", several[i]));
      end
      counter_traffic();
      clear_write(32'h3F, "of all six");
      clear_model(6'h3F);
      read_counters_now("after a clear of all six");
      counter_traffic();
      clear_write(32'h0, "of no counter");
      read_counters_now("after a clear of no counter");
      clear_write(32'hFFFF_FFC0, "with bits 31:6 alone", 1'b1);
      read_counters_now("after a clear with bits 31:6 alone");
      clear_write(32'hA5A5_A5E2, "of MISSES and ERRORS with bits 31:6 set", 1'b1);
      clear_model(6'h22);
      read_counters_now("after a clear with bits 31:6 set");
      clear_write(32'h0000_0008, "of COMPACTIONS at a byte offset", 1'b1, REG_COUNTER_CLEAR | 12'h3);
      clear_model(6'h08);
      read_counters_now("after a clear at a byte offset");
      counter_traffic();
      check_counters("counting again after the clears");

      // reads of COUNTER_CLEAR, with write data on the bus, clear nothing
      for (int offset = 0; offset < 4; offset += 2) begin
        apb_transfer(1'b0, REG_COUNTER_CLEAR | 12'(offset), 32'hFFFF_FFFF, rdata, error, waits, abandoned);
        if (abandoned || error !== 1'b1 || rdata !== 32'h0 || waits != 0) begin
          fail($sformatf("read of COUNTER_CLEAR at %h: %h pslverr %0d after %0d wait states, expected 0 with pslverr at once",
                         REG_COUNTER_CLEAR | 12'(offset), rdata, error, waits));
        end
      end
      read_counters_now("after reads of COUNTER_CLEAR");

      // a clear right behind a counter read, at once or one idle cycle later
      after_read_waits = 0;
      counter_traffic();
      for (int k = 0; k < 6; k++) begin
        read_counter(k, model_counter(k), "before a clear right behind it");
        clear_write(32'h1 << k, $sformatf("right after a read of %s", counter_names[k]), k % 2 == 0);
        if (clear_last_waits > after_read_waits) after_read_waits = clear_last_waits;
        clear_model(6'(1 << k));
        read_counter(k, 32'h0, "cleared right after its read", 1'b1);
      end
      for (int i = 0; i < 12; i++) begin
        read_counter(i % 6, model_counter(i % 6), "before a clear of none right behind it");
        clear_write(32'h0, "of none right after a read", 1'b1);
        if (clear_last_waits > after_read_waits) after_read_waits = clear_last_waits;
      end
      counter_traffic();
      read_counter(2, model.writes, "before a clear of another counter");
      clear_write(32'h01, "right after a read of WRITES", 1'b1);
      if (clear_last_waits > after_read_waits) after_read_waits = clear_last_waits;
      clear_model(6'h01);
      read_counters_now("after a clear behind a read of another counter");

      // back to back, and a read at once behind a clear
      counter_traffic();
      clear_write(32'h01, "first of two back to back");
      clear_write(32'h02, "second of two back to back", 1'b1);
      clear_model(6'h03);
      read_counters_now("after two clears back to back");
      counter_traffic();
      clear_write(32'h00, "of none before two more", 1'b1);
      clear_write(32'h30, "second of three back to back", 1'b1);
      clear_write(32'h0C, "third of three back to back", 1'b1);
      clear_model(6'h3C);
      read_counters_now("after three clears back to back");
      counter_traffic();
      check_counters("after the clears back to back");

      // traffic running across the transfer
      counted = 0;
      lost = 0;
      foreach (in_traffic[i]) clear_in_traffic(in_traffic[i], counted, lost);
      check_counters("after the clears in traffic");

      // during a BIST run, which neither counts nor clears
      counter_traffic();
      check_counters("before BIST");
      arm_mbist();
      start_mbist();
      check_read(REG_STATUS, STATUS_BUSY, 1'b0, "before a clear in BIST");
      clear_write(32'h0B, "during BIST");
      clear_model(6'h0B);
      read_counters_now("right after a clear in BIST");
      check_read(REG_STATUS, STATUS_BUSY, 1'b0, "after a clear in BIST");
      while (mbist_clear_pending) begin
        @(negedge clk);
        if (cycle - tap_update_enter_cycle > 3 * MBIST_LIMIT_CYCLES) begin
          fail("req_ready never rose after BIST");
          break;
        end
      end
      check_read(REG_STATUS, STATUS_READY | STATUS_DONE, 1'b0, "after BIST with a clear in it");
      check_counters("after BIST with a clear in it");
      counter_traffic();
      check_counters("after traffic following BIST");

      // while the clk domain is in reset, and just after rst_n rises
      counter_traffic();
      @(negedge clk);
      rst_n = 1'b0;
      -> pins_written;
      repeat (4) @(negedge pclk);
      clear_refused(32'h3F, "during rst_n");
      check_read(REG_READ_HITS, 32'h0, 1'b1, "during rst_n");
      clear_refused(32'h0, "of zero during rst_n");
      @(negedge clk);
      rst_n = 1'b1;
      -> pins_written;
      clear_refused(32'h3F, "right after rst_n rises");
      counter_burst(5);
      wait_ready(taken_dummy);
      check_counters("after clears refused in reset");

      // back to back from a short rst_n until req_ready rises, starting 0 to 5 pclk cycles after
      // it; a write that starts before the pclk side has seen the reset may end with pslverr late
      refused = 0;
      served = 0;
      for (int delay = 0; delay < 6; delay++) begin
        rst_pulse(2);
        repeat (delay) @(negedge pclk);
        for (bit first = 1'b1; first || !last_req_ready; first = 1'b0) begin
          apb_transfer(1'b1, REG_COUNTER_CLEAR, 32'h3F, rdata, error, waits, abandoned, !first);
          if (abandoned || waits > 4) fail($sformatf("COUNTER_CLEAR write while the clk domain starts: pslverr %0d after %0d wait states", error, waits));
          else if (error) refused++;
          else served++;
        end
      end
      $display("FIGURE clear_startup_refused %0d", refused);
      $display("FIGURE clear_startup_served %0d", served);
      wait_ready(taken_dummy);
      check_counters("after clears while the clk domain starts");
      counter_burst(6);
      check_counters("after traffic behind the start");

      // rst_n every other clk cycle through the transfer, then presetn every fourth
      clear_write(32'h0, "to time the transfer");
      plain_waits = clear_last_waits;
      span = int'($ceil((2 + plain_waits) * PCLK_PERIOD / clk_period));
      refused = 0;
      served = 0;
      longest = 0;
      for (int offset = 0; offset <= span; offset += 2) begin
        logic [5:0] selected;
        case ((offset / 2) % 4)
          0: selected = 6'h3F;
          1: selected = 6'h15;
          2: selected = 6'h2A;
          default: selected = 6'h00;
        endcase
        clear_with_rst_n(offset, selected, refused, served, longest);
      end

      taken = 0;
      kept = 0;
      ended = 0;
      for (int offset = 0; offset <= span; offset += 4) begin
        clear_with_presetn(offset, (offset / 4) % 2 ? 6'h3F : 6'h2D, taken, kept, ended);
      end
      counter_traffic();
      clear_write(32'h3F, "after the presetn pulses");
      clear_model(6'h3F);
      read_counters_now("after the presetn pulses");

      $display("FIGURE clear_waits %0d", plain_waits);
      $display("FIGURE clear_waits_max %0d", clear_max_waits);
      $display("FIGURE clear_after_read_waits %0d", after_read_waits);
      $display("FIGURE clear_window_events_counted %0d", counted);
      $display("FIGURE clear_window_events_lost %0d", lost);
      $display("FIGURE clear_rst_n_refused %0d", refused);
      $display("FIGURE clear_rst_n_served %0d", served);
      $display("FIGURE clear_rst_n_waits %0d", longest);
      $display("FIGURE clear_presetn_taken %0d", taken);
      $display("FIGURE clear_presetn_kept %0d", kept);
      $display("FIGURE clear_presetn_ended_before %0d", ended);
    endtask

    // ERRORS SATURATION
    // A counter is brought near its top by a load of its registers across one clk edge, which a
    // module bound into the testbench makes for the runs that ask for it. No run without that
    // module can reach the top, so an unanswered load fails the run. The module refuses a load
    // while error_full or error_pulse is 1, since the forced value would then sit beside a flag
    // or a pulse that does not belong to it.
    task load_counter(input int index, input logic [31:0] value);
      int done;

      wait_drain();
      wait_cycles(4);
      done = loads_done;
      load_refused = "";
      load_index = index;
      load_value = value;
      -> load_written;
      for (int i = 0; i < 8 && loads_done == done && load_refused == ""; i++) @(negedge clk);
      if (load_refused != "") begin
        fail($sformatf("load of %s with %h refused: %s", counter_names[index], value, load_refused));
        finish_run();
      end else if (loads_done == done) begin
        fail($sformatf("load of %s not answered: the run needs the counter load module bound into the testbench", counter_names[index]));
        finish_run();
      end
      @(negedge clk);
      set_model_counter(index, value);
    endtask

    // Every load of ERRORS follows a clear of it.
    task load_errors(input logic [31:0] value, input string where);
      clear_write(32'h20, {"before a load of ERRORS ", where});
      clear_model(6'h20);
      load_counter(5, value);
    endtask

    // The ERROR register loads at most every other clk cycle, so no request makes an error meet
    // the pulse that takes ERRORS to the top. The module adds that pulse instead: in the first
    // cycle with error_pulse 1 and ERRORS at value, it holds the pulse register at 1 across the
    // edge, and the error that follows two cycles behind the last one arrives beside it.
    task arm_extra_pulse(input logic [31:0] value);
      load_refused = "";
      load_index = LOAD_EXTRA_PULSE;
      load_value = value;
      -> load_written;
    endtask

    function void send_error(int index);
      send(3'd4 + 3'(index % 4), line_addr(index % BANKS, 5 + index % 7, 30 + index % 5));
    endfunction

    // One error at a time, each read back.
    task single_errors(input int count, input string where);
      for (int i = 0; i < count; i++) begin
        send_error(i);
        wait_drain();
        read_counter(5, model.errors, $sformatf("after error %0d of %0d %s", i + 1, count, where));
      end
    endtask

    task burst_errors(input int count, input string where);
      for (int i = 0; i < count; i++) send_error(i);
      wait_drain();
      read_counter(5, model.errors, $sformatf("after %0d errors back to back %s", count, where));
    endtask

    // ERRORS at 0xFFFFFFFE (full 0) or at 0xFFFFFFFF (full 1), reached by real errors, and one
    // error sent offset clk cycles after a falling pclk edge, against a clear of ERRORS that
    // starts on the next one. From 0xFFFFFFFE the error is counted before the clearing cycle
    // and cleared with the rest, lost in it, or counted after it. From the top it is dropped
    // before the clearing cycle and counted from it on. The probe marks the round whose count
    // lands in the clearing cycle, from 0xFFFFFFFE, or whose error does, from the top.
    task clear_against_top(input int offset, input bit full, inout int cleared, inout int counted, inout int hits);
      logic [31:0] top;
      logic [31:0] expected;
      logic [31:0] rdata;
      bit error;
      int waits;
      int edges;
      bit hit;

      top = full ? 32'hFFFF_FFFF : 32'hFFFF_FFFE;
      expected = full ? 32'h1 : 32'h0;
      load_errors(32'hFFFF_FFFC, $sformatf("for the clear at %h, offset %0d", top, offset));
      for (int i = 0; i < 2 + int'(full); i++) send_error(i);
      wait_drain();
      read_counter(5, top, $sformatf("before the clear at offset %0d", offset));
      edges = full ? clear_full_edges : clear_pulse_edges;

      // Every round starts on a falling pclk edge at the same place in a clk cycle, 0.2 to 0.35
      // of it after a rising edge, so that the request crosses in the same number of clk edges
      // each time and the sweep steps over no clk cycle. At the runs' period of 0.943 ns this
      // keeps the rising pclk edge that raises the request 0.1 ns or more from a rising clk edge.
      do @(negedge pclk);
      while ($realtime - clk_last_edge < 0.2 * clk_period || $realtime - clk_last_edge > 0.35 * clk_period);
      fork
        begin
          @(negedge pclk);
          clear_write(32'h20, $sformatf("at %h against an error at offset %0d", top, offset), 1'b1);
        end
        begin
          repeat (offset) @(negedge clk);
          send_error(offset);
        end
      join
      wait_drain();
      hit = (full ? clear_full_edges : clear_pulse_edges) != edges;
      apb_read(REG_ERRORS, rdata, error, waits);
      if (error || (rdata !== 32'h0 && rdata !== 32'h1)) begin
        fail($sformatf("ERRORS after a clear at %h against an error at offset %0d: %h pslverr %0d, expected 0 or 1", top, offset, rdata, error));
        rdata = 32'h1;
      end else if (hit && rdata !== expected) begin
        fail($sformatf("ERRORS after a clear at %h with an error in its clearing cycle, offset %0d: %h, expected %h", top, offset, rdata, expected));
      end
      if (hit) hits++;
      else if (rdata == 32'h0) cleared++;
      else counted++;
      set_model_counter(5, rdata);
      send_error(offset + 1);
      wait_drain();
      read_counter(5, model.errors, $sformatf("after one more error behind the clear at %h, offset %0d", top, offset));
    endtask

    task clear_sweep(input bit full, input int span);
      string top;
      string figure;
      int cleared;
      int counted;
      int hits;

      top = full ? "0xFFFFFFFF" : "0xFFFFFFFE";
      figure = full ? "saturate_clear_top" : "saturate_clear";
      cleared = 0;
      counted = 0;
      hits = 0;
      for (int offset = 0; offset <= span; offset++) clear_against_top(offset, full, cleared, counted, hits);
      if (hits == 0) fail($sformatf("no round of the clear at %s had an error in its clearing cycle", top));
      if (cleared == 0 || counted == 0) fail($sformatf("bench: the errors did not span the clear at %s, %0d cleared and %0d counted", top, cleared, counted));
      $display("FIGURE %s_rounds %0d", figure, span + 1);
      $display("FIGURE %s_hits %0d", figure, hits);
      $display("FIGURE %s_cleared %0d", figure, cleared);
      $display("FIGURE %s_counted %0d", figure, counted);
    endtask

    task test_errors_saturate();
      int burst_kinds [4] = '{0, 1, 2, 4};   // the counters that a burst moves, compactions aside
      logic [5:0] other_clears [6] = '{6'h1F, 6'h01, 6'h02, 6'h04, 6'h08, 6'h10};
      logic [31:0] start;
      int done;
      int edges;
      int span;
      longint taken;

      set_traffic(100);
      check_counters("before the loads");

      // step to the top, and the hold there
      load_errors(32'hFFFF_FFF0, "for the step to the top");
      single_errors(14, "from 0xFFFFFFF0");
      if (model.errors != 32'hFFFF_FFFE) fail("bench: 14 errors did not take the model to 0xFFFFFFFE");
      single_errors(1, "from 0xFFFFFFFE");
      if (model.errors != 32'hFFFF_FFFF) fail("bench: the model did not stop at 0xFFFFFFFF");
      single_errors(3, "at the top");
      burst_errors(12, "at the top");

      // every other bit of COUNTER_CLEAR leaves a full ERRORS full
      foreach (other_clears[i]) begin
        counter_burst(7 + i);
        wait_drain();
        foreach (burst_kinds[k]) begin
          if (other_clears[i][burst_kinds[k]] && model_counter(burst_kinds[k]) == 0) begin
            fail($sformatf("bench: %s is 0 before the clear of %h at the top", counter_names[burst_kinds[k]], other_clears[i]));
          end
        end
        clear_write(32'(other_clears[i]), $sformatf("of %h at the top", other_clears[i]));
        clear_model(other_clears[i]);
        read_counters_now($sformatf("after a clear of %h at the top", other_clears[i]));
        single_errors(1, $sformatf("after a clear of %h at the top", other_clears[i]));
        burst_errors(6, $sformatf("after a clear of %h at the top", other_clears[i]));
      end

      // cleared from the top
      clear_write(32'h20, "of ERRORS at the top");
      clear_model(6'h20);
      read_counter(5, 32'h0, "cleared from the top", 1'b1);
      single_errors(1, "behind a clear from the top");

      // errors close behind the one that reaches the top are dropped at the pulse register
      load_errors(32'hFFFF_FFF0, "for a burst over the top");
      burst_errors(20, "from 0xFFFFFFF0");
      check_counters("after a burst over the top");

      // an error beside the pulse that takes ERRORS to the top, with the bench's added pulse
      load_errors(32'hFFFF_FFF0, "for an error in the saturating cycle");
      done = loads_done;
      edges = top_error_edges;
      arm_extra_pulse(32'hFFFF_FFFD);
      for (int i = 0; i < 20; i++) send_error(i);
      wait_drain();
      for (int i = 0; i < 2100 && loads_done == done && load_refused == ""; i++) @(negedge clk);
      if (loads_done == done) begin
        fail($sformatf("the pulse added at 0xFFFFFFFD was not made: %s", load_refused == "" ? "no answer" : load_refused));
        finish_run();
      end else begin
        if (model.errors != 32'hFFFF_FFFF) model.errors++;
        if (top_error_edges == edges) fail("no error arrived in the cycle whose pulse takes ERRORS to the top");
        read_counter(5, model.errors, "after an error in the cycle that takes it to the top");
        single_errors(2, "after an error in the cycle that takes it to the top");
      end

      // rst_n from the top
      rst_pulse(2);
      wait_ready(taken);
      check_counters("after rst_n from the top");
      single_errors(1, "behind rst_n from the top");

      // each bit of the compare: one 0 bit below the top, where two errors must both count
      for (int k = 1; k < 32; k++) begin
        start = 32'hFFFF_FFFE & ~(32'h1 << k);
        load_errors(start, $sformatf("with bit %0d clear", k));
        send_error(k);
        send_error(k + 1);
        wait_drain();
        read_counter(5, start + 32'h2, $sformatf("after two errors from %h", start));
      end

      // a clear of ERRORS from before its transfer starts to after it ends, against the error
      // that takes ERRORS to the top, and against an error at the top
      clear_write(32'h0, "to time the transfer");
      span = int'($ceil((4 + clear_last_waits) * PCLK_PERIOD / clk_period));
      clear_sweep(1'b0, span);
      clear_sweep(1'b1, span);

      // a bank counter still wraps
      load_counter(1, 32'hFFFF_FFF0);
      for (int i = 0; i < 20; i++) send(OP_READ, line_addr(i % BANKS, 50 + i / BANKS, 60 + i));
      wait_drain();
      if (model.misses != 32'h4) fail($sformatf("bench: 20 READ misses took the model's MISSES to %h", model.misses));
      read_counter(1, 32'h4, "after 20 misses from 0xFFFFFFF0");
      check_counters("after the counters' tops");
      $display("FIGURE saturate_top_error_edges %0d", top_error_edges);
      $display("FIGURE saturate_error_gap_min %0d", error_gap_min);
    endtask

    // MBIST
    task run_mbist_and_check(input int expected_macro, input bit with_traffic);
      logic [80:0] status;
      logic [80:0] expected;
      longint start;
      longint taken;
      logic [31:0] rdata;
      bit error;
      int waits;

      arm_mbist();
      start_mbist();
      start = tap_update_enter_cycle;
      if (!with_traffic && (ready_fall_cycle < start || ready_fall_cycle > mbist_close_cycle || last_req_ready)) begin
        fail($sformatf("req_ready did not fall within 4 cycles of the MBIST start (fell in cycle %0d, Update-DR in cycles %0d to %0d)",
                       ready_fall_cycle, tap_update_enter_cycle, tap_update_leave_cycle));
      end
      apb_read(REG_STATUS, rdata, error, waits);
      if (error || (rdata & (STATUS_READY | STATUS_BUSY | STATUS_DONE)) !== STATUS_BUSY) begin
        fail($sformatf("STATUS during BIST: %h error %0d, expected MBIST_BUSY alone", rdata, error));
      end
      wait_mbist_done(status);
      while (mbist_clear_pending) begin
        @(negedge clk);
        if (cycle - start > 3 * MBIST_LIMIT_CYCLES) begin
          fail("req_ready never rose after BIST");
          break;
        end
      end
      taken = mbist_end_cycle - start;
      $display("FIGURE mbist_cycles %0d", taken);
      if (taken > MBIST_LIMIT_CYCLES) fail($sformatf("BIST took %0d cycles from Update-DR to req_ready, limit %0d", taken, MBIST_LIMIT_CYCLES));

      expected = 81'd1;
      if (expected_macro >= 0) expected[1 + expected_macro] = 1'b1;
      read_mbist_status(status);
      if (status !== expected) fail($sformatf("MBIST_STATUS %h, expected %h", status, expected));
      check_read(REG_STATUS, STATUS_READY | STATUS_DONE | (expected_macro >= 0 ? STATUS_FAIL : 32'h0), 1'b0, "STATUS after BIST");
      read_mbist_status(status);
      if (status !== expected) fail($sformatf("MBIST_STATUS read again %h, expected %h", status, expected));
    endtask

    task test_mbist();
      set_traffic(100);
      check_read(REG_STATUS, STATUS_READY, 1'b0, "STATUS before BIST");
      for (int b = 0; b < BANKS; b++) begin
        send(OP_WRITE, line_addr(b, 0, 0), make_line(5, b));
        send(OP_FILL, line_addr(b, 63, 1), make_line(2, b));
      end
      wait_drain();
      if (mbist_expect < 0) slice_id_write_held(8'h77);
      run_mbist_and_check(mbist_expect, 1'b0);
      if (mbist_expect < 0) begin
        // BIST erased the cache and put the written SLICE_ID into force, a write before the
        // first request still takes effect, and the rewritten maps take new lines
        check_read(REG_SLICE_ID, 32'h77, 1'b0, "SLICE_ID register after BIST");
        write_config(REG_SLICE_ID, 32'h78);
        check_slice_in_force(8'h78, 8'h77, "after BIST");
        for (int b = 0; b < BANKS; b++) begin
          send(OP_READ, line_addr(b, 0, 0));
          send(OP_READ, line_addr(b, 63, 1));
          for (int w = 0; w < 5; w++) send(OP_FILL, line_addr(b, 63, 10 + w), make_line(5, w));
          send(OP_READ, line_addr(b, 63, 10));
          send(OP_READ, line_addr(b, 63, 14));
        end
        wait_drain();
        check_counters("after BIST");
      end
    endtask

    // MBIST WITH TRAFFIC
    task test_mbist_traffic();
      logic [80:0] status;
      logic [80:0] expected;
      logic [127:0] bits_out;

      // A stuck bit that function never sees (+mbist_fault) fails every run in its one macro.
      expected = 81'd1;
      if (mbist_expect >= 0) expected[1 + mbist_expect] = 1'b1;

      set_traffic(70, 10, 30);
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < 4; w++) send(w % 2 ? OP_FILL : OP_WRITE, line_addr(b, 5, w), make_line(w + 2, b * 4 + w));
      end
      wait_drain();
      for (int i = 0; i < 400; i++) begin
        addr_t a;
        a = line_addr(i % BANKS, 5, $urandom_range(5));
        case ($urandom_range(3))
          0: send(OP_READ, a);
          1: send(OP_WRITE, a, random_line());
          2: send(OP_FILL, a, random_line());
          default: send(OP_WRITE, a, random_line(), random_mask());
        endcase
      end
      wait_cycles(40);
      run_mbist_and_check(mbist_expect, 1'b1);
      wait_drain();

      // trst_n in the middle of a run: BIST goes on and the result stays readable
      for (int i = 0; i < 200; i++) send(i % 2 ? OP_READ : OP_FILL, line_addr(i % BANKS, 8, (i / 8) % 3), random_line());
      wait_cycles(20);
      arm_mbist();
      start_mbist();
      tap_idle(8);
      tap_trst();
      tap_step(1'b0, 1'b0, tap_boot_tdo);
      load_ir(IR_MBIST_CTRL);
      write_run(1'b0);
      wait_mbist_done(status);
      if (status !== expected) fail($sformatf("MBIST_STATUS after trst_n in the run: %h, expected %h", status, expected));
      while (mbist_clear_pending) @(negedge clk);
      wait_drain();
      check_read(REG_STATUS, STATUS_READY | STATUS_DONE | (mbist_expect >= 0 ? STATUS_FAIL : 32'h0), 1'b0,
                 "STATUS after BIST with trst_n");

      // the run started with RUN going 0 to 1 again, with presetn in its middle
      for (int i = 0; i < 100; i++) send(OP_WRITE, line_addr(i % BANKS, 9, i % 2), random_line());
      arm_mbist();
      load_ir(IR_MBIST_CTRL);
      write_run(1'b1);
      wait_cycles(300);
      presetn_pulse(2);
      wait_mbist_done(status);
      if (status !== expected) fail($sformatf("MBIST_STATUS after presetn in the run: %h, expected %h", status, expected));
      while (mbist_clear_pending) @(negedge clk);
      wait_drain();
      for (int b = 0; b < BANKS; b++) begin
        send(OP_READ, line_addr(b, 9, 0));
        for (int w = 0; w < 5; w++) send(OP_WRITE, line_addr(b, 9, w), make_line(5, w));
        send(OP_READ, line_addr(b, 9, 0));
        send(OP_READ, line_addr(b, 9, 4));
      end
      wait_drain();
      set_traffic(100);
      check_counters("after BIST with traffic");
    endtask

    // TDO EDGE
    // trst_n, then TMS 0, 1, 0, 0 into Shift-DR and 32 shifts with TMS 1 on the last. TDO is
    // taken at every rising edge in Shift-DR, as an IEEE 1149.1 master does.
    task test_tdo_edge();
      logic [31:0] idcode;
      logic        tdo;
      int          changes_before;

      changes_before = tdo_falling_changes;
      tap_trst();
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      for (int i = 0; i < 32; i++) begin
        tap_step(i == 31, 1'b0, tdo);
        idcode[i] = tdo;
      end
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      $display("TDO: IDCODE %h on rising tck edges, %0d changes after falling edges", idcode,
               tdo_falling_changes - changes_before);
      if (idcode !== JTAG_IDCODE) fail($sformatf("IDCODE read on rising tck edges: %h, expected %h", idcode, JTAG_IDCODE));
      if (tdo_falling_changes == changes_before) fail("jtag_tdo did not change after any falling tck edge in the IDCODE shift");
    endtask

    // RUN NEXT TO RST_N
    // RUN goes 0 to 1 through MBIST_CTRL with rst_n placed against the rising tck edge that
    // leaves the Update-DR of RUN = 1 (lead_ns before it, or after it when negative). The clk side
    // has not taken the rise when rst_n asserts, so a whole run must follow the reset.
    task run_beside_reset(input string name, input real lead_ns, input real low_cycles, input bit read_status);
      logic [80:0] status;
      logic [31:0] rdata;
      bit          error;
      int          waits;
      longint      taken;

      write_run(1'b0);
      wait_cycles(4);
      reset_lead_ns = lead_ns;
      reset_low_ns = low_cycles * clk_period;
      reset_armed = 1'b1;
      write_run(1'b1);
      while (reset_pulsing || rst_n !== 1'b1) @(negedge clk);
      @(negedge clk);
      wait_ready(taken, 3 * MBIST_LIMIT_CYCLES);
      apb_read(REG_STATUS, rdata, error, waits);
      $display("RUN next to rst_n, %s: req_ready %0d cycles after the pin rose, STATUS %h", name, taken, rdata);
      if (taken < 2560 || taken > MBIST_LIMIT_CYCLES) begin
        fail($sformatf("RUN next to rst_n, %s: req_ready rose %0d cycles after the pin, so no BIST run followed the reset",
                       name, taken));
      end
      if (error || rdata !== (STATUS_READY | STATUS_DONE)) begin
        fail($sformatf("RUN next to rst_n, %s: STATUS %h error %0d, expected %h", name, rdata, error, STATUS_READY | STATUS_DONE));
      end
      if (read_status) begin
        load_ir(IR_MBIST_STATUS);
        read_mbist_status(status);
        if (status !== 81'd1) fail($sformatf("RUN next to rst_n, %s: MBIST_STATUS %h, expected DONE alone", name, status));
        load_ir(IR_MBIST_CTRL);
      end
    endtask

    task test_run_next_to_reset();
      logic [31:0] rdata;
      bit          error;
      int          waits;
      longint      taken;
      real         hold_ns;

      load_ir(IR_MBIST_CTRL);

      // rst_n within half a clk period after the edge that sets RUN, held 2 to 12 cycles
      run_beside_reset("0.10 ns after the edge, 2 cycles", -0.10, 2, 1'b1);
      run_beside_reset("0.25 ns after the edge, 7 cycles", -0.25, 7, 1'b0);
      run_beside_reset("0.40 ns after the edge, 12 cycles", -0.40, 12, 1'b0);

      // rst_n of 3 cycles that rises 0 to 17 cycles before the edge that sets RUN
      for (int lead = 0; lead < 18; lead += 3) begin
        run_beside_reset($sformatf("pin rising %0d cycles before the edge", lead), (lead + 3) * clk_period, 3,
                         lead == 0);
      end
      run_beside_reset("pin rising 17 cycles before the edge", 20 * clk_period, 3, 1'b0);

      // RUN falls and rises again during one long rst_n, after a run that left RUN at 1
      hold_ns = 16.0 * tck_period_ns;
      fork
        begin
          rst_n = 1'b0;
          -> pins_written;
          #(hold_ns);
          @(negedge clk);
          rst_n = 1'b1;
          -> pins_written;
        end
        begin
          tap_idle(2);
          write_run(1'b0);
          write_run(1'b1);
        end
      join
      @(negedge clk);
      wait_ready(taken, 3 * MBIST_LIMIT_CYCLES);
      apb_read(REG_STATUS, rdata, error, waits);
      $display("RUN next to rst_n, 0 and 1 within one rst_n: req_ready %0d cycles after the pin rose, STATUS %h", taken, rdata);
      if (taken < 2560 || taken > MBIST_LIMIT_CYCLES || error || rdata !== (STATUS_READY | STATUS_DONE)) begin
        fail($sformatf("RUN 0 then 1 within one rst_n: req_ready rose %0d cycles after the pin, STATUS %h, so no BIST run followed",
                       taken, rdata));
      end
      write_run(1'b0);
    endtask

    // RESETS
    task presetn_pulse(input int cycles);
      @(negedge pclk);
      presetn = 1'b0;
      -> pins_written;
      repeat (cycles) @(negedge pclk);
      presetn = 1'b1;
      -> pins_written;
      model.apb_reset();
      // the port is ready again two cycles after the pin rises
      @(posedge pclk);
      @(posedge pclk);
    endtask

    task rst_pulse(input int cycles);
      @(negedge clk);
      rst_n = 1'b0;
      -> pins_written;
      repeat (cycles) @(negedge clk);
      rst_n = 1'b1;
      -> pins_written;
    endtask

    task expect_empty_after_reset(input string where);
      longint taken;
      wait_ready(taken);
      if (!reset_figure_shown) $display("FIGURE reset_ready_cycles %0d", taken);
      reset_figure_shown = 1'b1;
      if (taken < 64) fail($sformatf("req_ready rose %0d cycles after rst_n %s", taken, where));
      if (taken > 400) fail($sformatf("req_ready took %0d cycles after rst_n %s", taken, where));
    endtask

    task traffic_burst(input int count, input int set);
      for (int i = 0; i < count; i++) begin
        addr_t a;
        a = line_addr(i % BANKS, set, $urandom_range(3));
        case ($urandom_range(3))
          0: send(OP_READ, a);
          1: send(OP_WRITE, a, random_line());
          2: send(OP_FILL, a, random_line());
          default: send(OP_FLUSH, a);
        endcase
      end
    endtask

    // Four ZERO lines fit one set only when they are compressed.
    task probe_compress(input int bank, input int set);
      for (int w = 0; w < 5; w++) send(OP_FILL, line_addr(bank, set, 20 + w), make_line(0, 0));
      send(OP_READ, line_addr(bank, set, 20));
      wait_drain();
    endtask

    // SLICE_ID WITH LINES HELD
    // Four RAW lines fill a set, so four more FILLs to it evict all of them.
    task fill_dirty(input int set);
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < 4; w++) send(OP_WRITE, line_addr(b, set, w), make_line(5, 16 * b + w));
      end
      wait_drain();
    endtask

    task evict_dirty(input int set, input string where);
      int unsigned writebacks_before;
      writebacks_before = model.writebacks;
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 4; w < 8; w++) send(OP_FILL, line_addr(b, set, w), make_line(5, 16 * b + w));
      end
      wait_drain();
      if (model.writebacks - writebacks_before != BANKS * 4) begin
        fail($sformatf("bench: %0d WRITEBACKs %s, expected %0d", model.writebacks - writebacks_before, where, BANKS * 4));
      end
    endtask

    // DIRTY lines stored under SLICE_ID 5, then presetn alone while they are read and FILLs of
    // slice 0 press on their sets. The register returns to 0, slice 5 stays in force, and every
    // WRITEBACK keeps its own address. rst_n at the end empties the cache again.
    task slice_id_over_presetn();
      longint start;

      rst_pulse(2);
      wait_ready(taken_dummy);
      write_config(REG_SLICE_ID, 32'h5);
      fill_dirty(44);
      for (int i = 0; i < 192; i++) begin
        if (i % 2) send(OP_FILL, slice_addr((i / 2) % BANKS, 44, 4 + (i / 16) % 4, 8'h00), make_line(5, i));
        else send(OP_READ, line_addr((i / 2) % BANKS, 44, (i / 16) % 4));
      end
      start = accepted_requests;
      while (accepted_requests < start + 40) @(negedge clk);
      presetn_pulse(2);
      wait_drain();
      if (model.slice_id != 8'h05) fail("bench: SLICE_ID in force left 5 at presetn");
      check_read(REG_SLICE_ID, 32'h0, 1'b0, "SLICE_ID register after presetn with lines held");
      evict_dirty(44, "after presetn");
      check_slice_in_force(8'h05, 8'h00, "after presetn with lines held");
      check_counters("after presetn with DIRTY lines");
      rst_pulse(2);
      wait_ready(taken_dummy);
    endtask

    // A SLICE_ID write with lines held changes the register alone until the cache is erased.
    task slice_id_write_held(input logic [7:0] value);
      logic [7:0] in_force;

      in_force = model.slice_id;
      fill_dirty(44);
      write_config(REG_SLICE_ID, {24'h0, value});
      if (model.slice_id != in_force) fail("bench: SLICE_ID in force changed with lines held");
      check_read(REG_SLICE_ID, {24'h0, value}, 1'b0, "SLICE_ID register written with lines held");
      evict_dirty(44, "after a SLICE_ID write");
      check_slice_in_force(in_force, value, "after a SLICE_ID write with lines held");
    endtask

    // REPLAY AFTER RST_N
    // rst_n clears all clk-domain state, so requests sent a fixed number of cycles after
    // req_ready rises come back in the same order and cycles whatever ran before the reset.
    // A READ miss and an ERROR are timed to reach the response crossbar together, so that its
    // first grant after the reset has two sources to choose from. Before one reset the last
    // grant went to bank 7, before the other to the ERROR register.
    task replay_after_reset(input int history, input int spacing, output string log[$]);
      if (history == 0) send(OP_READ, line_addr(7, 50, 1));
      else send(3'd5, line_addr(7, 50, 1));
      wait_drain();
      rst_pulse(2);
      wait_ready(taken_dummy);
      replay_start = cycle;
      replay_log.delete();
      replay_on = 1'b1;
      send(OP_READ, line_addr(2, 51, 1), '0, '1, 0, replay_start + 4);
      send(3'd6, line_addr(5, 52, 1), '0, '1, spacing, replay_start + 4 + spacing);
      wait_drain();
      replay_on = 1'b0;
      log = replay_log;
    endtask

    task reset_replay();
      longint read_latency;
      longint error_latency;
      int spacing;
      string first_log[$];
      string second_log[$];

      // latencies of the two requests alone
      send(OP_READ, line_addr(2, 51, 1));
      wait_drain();
      read_latency = last_latency;
      send(3'd6, line_addr(5, 52, 1));
      wait_drain();
      error_latency = last_latency;
      spacing = int'(read_latency - error_latency);
      if (spacing < 1) begin
        fail($sformatf("bench: READ miss takes %0d cycles and ERROR %0d, no spacing meets them", read_latency, error_latency));
        return;
      end

      replay_after_reset(0, spacing, first_log);
      replay_after_reset(1, spacing, second_log);
      if (first_log.size() != 2) fail($sformatf("replay after rst_n gave %0d responses, expected 2", first_log.size()));
      if (first_log != second_log) begin
        fail("the same requests after two rst_n pulses came back differently");
        foreach (first_log[i]) $display("  after bank 7: %s", first_log[i]);
        foreach (second_log[i]) $display("  after ERROR: %s", second_log[i]);
      end
    endtask

    task test_resets();
      logic [31:0] rdata;
      bit error;
      int waits;
      bit abandoned;
      longint taken;
      logic [127:0] bits_out;
      logic [3:0] captured;

      set_traffic(80, 5, 20);
      slice_id_over_presetn();

      // rst_n alone in mid-traffic at its minimum length keeps SLICE_ID and CTRL
      write_config(REG_SLICE_ID, 32'h5A);
      write_config(REG_CTRL, 32'h0);
      for (int b = 0; b < BANKS; b++) send(OP_WRITE, line_addr(b, 2, 0), make_line(5, b));
      wait_drain();
      traffic_burst(300, 2);
      begin
        longint start;
        start = accepted_requests;
        while (accepted_requests < start + 60) @(negedge clk);
      end
      rst_pulse(2);
      expect_empty_after_reset("alone");
      if (last_accept_cycle != ready_rise_cycle) fail("the request waiting at reset release was not taken in the first cycle");
      drop_requests = 1'b1;
      wait_cycles(2);
      wait_drain();
      check_counters("right after rst_n");
      check_read(REG_STATUS, STATUS_READY, 1'b0, "STATUS after rst_n");
      check_read(REG_SLICE_ID, 32'h5A, 1'b0, "SLICE_ID after rst_n");
      check_read(REG_CTRL, 32'h0, 1'b0, "CTRL after rst_n");
      for (int b = 0; b < BANKS; b++) send(OP_READ, line_addr(b, 2, 0));
      send(OP_READ, slice_addr(1, 2, 0, 8'h00));
      probe_compress(3, 11);
      write_config(REG_CTRL, 32'h1);
      probe_compress(4, 11);
      check_counters("after traffic following rst_n");

      // presetn alone in mid-traffic; requests go on and the cache is kept
      write_config(REG_SLICE_ID, 32'h0);
      for (int b = 0; b < BANKS; b++) send(OP_FILL, line_addr(b, 7, 0), make_line(3, b));
      wait_drain();
      traffic_burst(300, 7);
      wait_cycles(40);
      fork
        begin
          logic [31:0] value;
          bit err;
          int w;
          apb_transfer(1'b0, REG_MISSES, '0, value, err, w, abandoned);
        end
        begin
          @(posedge pclk);
          @(negedge pclk);
          #1.0;
          presetn = 1'b0;
          -> pins_written;
          #20.0;
          @(negedge pclk);
          presetn = 1'b1;
          -> pins_written;
        end
      join
      if (!abandoned) fail("APB read in progress during presetn was not abandoned");
      @(posedge pclk);
      @(posedge pclk);
      apb_transfer(1'b0, REG_ID, '0, rdata, error, waits, abandoned);
      if (rdata !== DESIGN_ID || error || waits != 0) fail($sformatf("first transfer after presetn: %h error %0d waits %0d", rdata, error, waits));
      wait_drain();
      check_counters("after presetn");
      for (int b = 0; b < BANKS; b++) send(OP_READ, line_addr(b, 7, 0));
      wait_drain();

      // presetn restores CTRL on both sides and the SLICE_ID register, while the SLICE_ID in
      // force stays with the lines held
      write_config(REG_SLICE_ID, 32'hC3);
      write_config(REG_CTRL, 32'h0);
      presetn_pulse(2);
      repeat (4) @(posedge pclk);
      repeat (20) @(posedge clk);
      check_read(REG_CTRL, 32'h1, 1'b0, "CTRL after presetn");
      check_read(REG_SLICE_ID, 32'h0, 1'b0, "SLICE_ID after presetn");
      send(OP_READ, slice_addr(2, 7, 0, 8'h00));
      send(OP_READ, slice_addr(2, 7, 0, 8'hC3));
      send(OP_READ, slice_addr(2, 7, 0, model.slice_id));
      probe_compress(5, 12);
      check_counters("after presetn with traffic");

      // trst_n alone in mid-traffic and in mid-shift
      traffic_burst(200, 13);
      load_ir(IR_MBIST_STATUS);
      tap_step(1'b1, 1'b0, tap_boot_tdo);
      tap_step(1'b0, 1'b0, tap_boot_tdo);
      tap_step(1'b0, 1'b0, tap_boot_tdo);
      tap_step(1'b0, 1'b1, tap_boot_tdo);
      tap_trst();
      tap_step(1'b0, 1'b0, tap_boot_tdo);
      shift_dr(32, '0, bits_out);
      if (bits_out[31:0] !== JTAG_IDCODE) fail($sformatf("IDCODE after trst_n in a shift: %h", bits_out[31:0]));
      load_ir(IR_MBIST_CTRL);
      shift_dr(1, '0, bits_out);
      if (bits_out[0] !== 1'b0) fail("RUN is not 0 after trst_n");
      tap_run = 1'b0;
      wait_drain();
      check_counters("after trst_n");

      // all three together at their minimum lengths, each port used in its first cycle
      traffic_burst(300, 14);
      wait_cycles(60);
      model.apb_reset();
      fork
        begin
          rst_n = 1'b0;
          -> pins_written;
          repeat (2) @(negedge clk);
          rst_n = 1'b1;
          -> pins_written;
          expect_empty_after_reset("with presetn and trst_n");
          if (last_accept_cycle != ready_rise_cycle) fail("the request waiting after all resets was not taken in the first cycle");
        end
        begin
          presetn = 1'b0;
          -> pins_written;
          #20.0;
          @(negedge pclk);
          presetn = 1'b1;
          -> pins_written;
          @(posedge pclk);
          @(posedge pclk);
          apb_transfer(1'b0, REG_SLICE_ID, '0, rdata, error, waits, abandoned);
          if (rdata !== 32'h0 || error || waits != 0) fail($sformatf("first transfer after all resets: %h error %0d waits %0d", rdata, error, waits));
        end
        begin
          trst_n = 1'b0;
          -> pins_written;
          tap_state = TAP_RESET;
          tap_run = 1'b0;
          #40.0;
          @(negedge tck);
          trst_n = 1'b1;
          -> pins_written;
          tap_step(1'b0, 1'b0, tap_boot_tdo);
          shift_dr(32, '0, bits_out);
          if (bits_out[31:0] !== JTAG_IDCODE) fail($sformatf("IDCODE in the first cycle after all resets: %h", bits_out[31:0]));
        end
      join
      drop_requests = 1'b1;
      wait_cycles(2);
      wait_drain();
      check_counters("after all resets");
      check_read(REG_CTRL, 32'h1, 1'b0, "CTRL after all resets");
      probe_compress(6, 15);
      for (int b = 0; b < BANKS; b++) send(OP_READ, line_addr(b, 14, 0));
      wait_drain();
      check_counters("after traffic following all resets");
      set_traffic(100);
      reset_replay();
    endtask

    // RESETS ACROSS CLOCK CROSSINGS
    task crossing_counter_read(input int offset, input bit use_presetn);
      logic [31:0] rdata;
      bit error;
      int waits;
      bit abandoned;
      real reset_time;
      logic [31:0] expected;

      for (int i = 0; i < 3; i++) send(OP_READ, line_addr(i, 30, 9));
      wait_drain();
      expected = model.misses;
      reset_time = 0.0;
      fork
        apb_transfer(1'b0, REG_MISSES, '0, rdata, error, waits, abandoned);
        begin
          @(negedge pclk);
          if (use_presetn) begin
            repeat (offset) @(negedge pclk);
            reset_time = $realtime;
            presetn = 1'b0;
            -> pins_written;
            repeat (2) @(negedge pclk);
            presetn = 1'b1;
            -> pins_written;
          end else begin
            repeat (offset) @(negedge clk);
            reset_time = $realtime;
            rst_n = 1'b0;
            -> pins_written;
            repeat (2) @(negedge clk);
            rst_n = 1'b1;
            -> pins_written;
          end
        end
      join
      if (use_presetn) begin
        if (!abandoned && apb_answer_time >= reset_time) fail($sformatf("read answered after presetn at offset %0d", offset));
        if (!abandoned && (error || rdata !== expected)) fail($sformatf("read before presetn at offset %0d: %h error %0d", offset, rdata, error));
        @(posedge pclk);
        @(posedge pclk);
        apb_transfer(1'b0, REG_MISSES, '0, rdata, error, waits, abandoned);
        if (error || rdata !== expected || abandoned) fail($sformatf("counter read after presetn at offset %0d: %h error %0d", offset, rdata, error));
      end else begin
        if (abandoned) fail("read abandoned by rst_n");
        if (apb_answer_time > reset_time) begin
          // In flight at the reset: PSLVERR, or the value from before the reset, or the
          // cleared counter once the clk side has left reset.
          if (error && rdata !== 32'h0) fail($sformatf("read in flight at rst_n (offset %0d) ended with PSLVERR and data %h", offset, rdata));
          if (!error && rdata !== expected && rdata !== 32'h0) fail($sformatf("read in flight at rst_n (offset %0d) ended with %h, expected %h, zero or PSLVERR", offset, rdata, expected));
        end else begin
          if (error || rdata !== expected) fail($sformatf("read answered before rst_n (offset %0d): %h error %0d", offset, rdata, error));
        end
        wait_ready(taken_dummy);
        check_read(REG_MISSES, 32'h0, 1'b0, "MISSES after rst_n");
      end
    endtask

    // Checks that a request of the given slice is served and one of another slice is refused.
    task check_slice_in_force(input logic [7:0] slice, input logic [7:0] other, input string where);
      if (model.slice_id != slice) fail({"bench: model SLICE_ID differs ", where});
      send(OP_READ, slice_addr(3, 20, 1, slice));
      send(OP_READ, slice_addr(3, 20, 1, other));
      wait_drain();
    endtask

    task crossing_config_write(input int offset, input bit use_presetn, input logic [7:0] value);
      logic [7:0] previous;
      logic [31:0] rdata;
      bit error;
      int waits;
      bit abandoned;

      previous = model.slice_id;
      if (use_presetn) begin
        fork
          apb_transfer(1'b1, REG_SLICE_ID, {24'h0, value}, rdata, error, waits, abandoned);
          begin
            @(negedge pclk);
            @(negedge pclk);
            repeat (offset) @(negedge pclk);
            presetn = 1'b0;
            -> pins_written;
            repeat (2) @(negedge pclk);
            presetn = 1'b1;
            -> pins_written;
          end
        join
        @(posedge pclk);
        @(posedge pclk);
        repeat (4) @(posedge pclk);
        repeat (20) @(posedge clk);
        model.apb_reset();
        check_read(REG_SLICE_ID, 32'h0, 1'b0, "SLICE_ID after presetn during its copy");
        check_slice_in_force(previous, value, $sformatf("after presetn %0d cycles into a copy", offset));
      end else begin
        fork
          apb_transfer(1'b1, REG_SLICE_ID, {24'h0, value}, rdata, error, waits, abandoned);
          begin
            @(negedge pclk);
            @(negedge pclk);
            repeat (offset) @(negedge clk);
            rst_n = 1'b0;
            -> pins_written;
            repeat (2) @(negedge clk);
            rst_n = 1'b1;
            -> pins_written;
          end
        join
        if (error || abandoned) fail("SLICE_ID write refused during rst_n");
        wait_ready(taken_dummy);
        model.write_slice_id(value);
        check_read(REG_SLICE_ID, {24'h0, value}, 1'b0, "SLICE_ID after rst_n during its copy");
        check_slice_in_force(value, previous, $sformatf("after rst_n %0d cycles into a copy", offset));
      end
    endtask

    // CTRL copy with rst_n; five ZERO fills of one set show whether lines are compressed.
    task crossing_ctrl_write(input int offset);
      logic [31:0] rdata;
      bit error;
      int waits;
      bit abandoned;
      bit value;

      value = !model.compress_en;
      fork
        apb_transfer(1'b1, REG_CTRL, {31'h0, value}, rdata, error, waits, abandoned);
        begin
          @(negedge pclk);
          @(negedge pclk);
          repeat (offset) @(negedge clk);
          rst_n = 1'b0;
          -> pins_written;
          repeat (2) @(negedge clk);
          rst_n = 1'b1;
          -> pins_written;
        end
      join
      if (error || abandoned) fail("CTRL write refused during rst_n");
      wait_ready(taken_dummy);
      model.compress_en = value;
      probe_compress(3, 40 + offset % 20);
    endtask

    // rst_n at an offset in clk cycles from the rising tck edge that enters Update-DR with RUN = 1.
    task crossing_mbist_start(input int offset);
      logic [80:0] status;
      logic [31:0] rdata;
      bit error;
      int waits;
      bit started;
      longint reset_cycle;
      longint taken;

      load_ir(IR_MBIST_CTRL);
      if (tap_run) write_run(1'b0);
      arm_mbist();
      reset_after_update = offset;
      write_run(1'b1);
      while (reset_after_update >= 0 || reset_at_cycle >= 0 || reset_release_cycle >= 0) @(negedge clk);
      reset_cycle = rst_fall_cycle;
      started = ready_fall_cycle > tap_update_enter_cycle && ready_fall_cycle < reset_cycle;
      wait_ready(taken, 3 * MBIST_LIMIT_CYCLES);
      wait_cycles(60);
      if (taken > 400 || !last_req_ready) begin
        // only a start that the clk side had not yet seen may run after the reset
        if (started) fail($sformatf("BIST ran again after rst_n %0d cycles after Update-DR aborted it", offset));
        while (!last_req_ready && cycle - reset_cycle < 3 * MBIST_LIMIT_CYCLES) @(negedge clk);
        apb_read(REG_STATUS, rdata, error, waits);
        if (error || rdata !== (STATUS_READY | STATUS_DONE)) fail($sformatf("STATUS after BIST: %h error %0d", rdata, error));
        load_ir(IR_MBIST_STATUS);
        read_mbist_status(status);
        if (status !== 81'd1) fail($sformatf("MBIST_STATUS after a run started behind rst_n at offset %0d: %h", offset, status));
        runs_after_reset++;
        $display("note: BIST ran after rst_n %0d cycles after Update-DR (port closed before the reset: %0d)", offset, started);
      end else begin
        apb_read(REG_STATUS, rdata, error, waits);
        if (error || rdata !== STATUS_READY) fail($sformatf("STATUS after rst_n aborted BIST at offset %0d: %h error %0d", offset, rdata, error));
        load_ir(IR_MBIST_STATUS);
        read_mbist_status(status);
        if (status !== '0) fail($sformatf("MBIST_STATUS after a run aborted at offset %0d: %h", offset, status));
      end
      for (int b = 0; b < BANKS; b++) begin
        send(OP_FILL, line_addr(b, 21, 7), make_line(5, b));
        send(OP_READ, line_addr(b, 21, 7));
      end
      wait_drain();
    endtask

    // CONFIGURATION COPY TIMING
    // A CTRL or SLICE_ID write is in force for every request accepted 20 clk and 4 pclk cycles
    // after it ends. Each case starts with rst_n, so the cache is empty and the SLICE_ID in force
    // still follows the register.
    real pclk_period;

    task set_pclk_period(input real period);
      @(posedge pclk);
      pclk_half_ns = period / 2.0;
      pclk_period = period;
      repeat (2) @(posedge pclk);
    endtask

    function real copy_bound();
      return 20 * clk_period + 4 * pclk_period;
    endfunction

    // Returns the time of the pclk edge that ends the write.
    task config_write_at(input logic [11:0] address, input logic [31:0] value, input bit now, output real written);
      logic [31:0] rdata;
      bit error;
      int waits;
      bit abandoned;

      apb_transfer(1'b1, address, value, rdata, error, waits, abandoned, now);
      if (abandoned || error || waits != 0) fail($sformatf("write of %h to %h: pslverr %0d after %0d wait states", value, address, error, waits));
      written = apb_answer_time + pclk_period;
      if (address == REG_CTRL) model.compress_en = value[0];
      if (address == REG_SLICE_ID) model.write_slice_id(value[7:0]);
    endtask

    // A READ of slice value is planned for the clk edge late edges after the first one at least
    // early ns after the write and must MISS. A READ of slice other follows and must fail. The
    // first READ may be taken after its edge only while req_ready is still low after rst_n.
    task read_in_force(input real written, input real early, input real limit, input int late,
                       input logic [7:0] value, input logic [7:0] other, input int set, input string where);
      int edges;
      longint target;

      @(posedge clk);
      edges = int'($ceil((written + early - $realtime) / clk_period));
      if ($realtime + edges * clk_period < written + early - 0.001) edges++;
      edges += late;
      if ($realtime + edges * clk_period > written + limit + 0.001) begin
        fail($sformatf("bench: no clk edge %0d edges into %0.1f to %0.1f ns after the write %s", late, early, limit, where));
        return;
      end
      target = cycle + edges;
      send(OP_READ, slice_addr(3, set, 1, value), '0, '1, 0, target);
      wait_drain();
      if (last_accept_cycle != target && ready_rise_cycle <= target) begin
        fail($sformatf("bench: READ %s taken in cycle %0d, planned for %0d", where, last_accept_cycle, target));
      end
      send(OP_READ, slice_addr(3, set, 1, other));
      wait_drain();
    endtask

    // SLICE_ID written twice back to back, then once more after 3 idle pclk cycles, so that the
    // third write ends on the edge where the copy of the second may leave.
    task slice_id_triple(input int phase, input int late);
      logic [7:0] values [3];
      real written;

      values = '{8'h31 + 8'(phase), 8'h62 + 8'(phase), 8'hC4 + 8'(phase)};
      rst_pulse(2);
      wait_ready(taken_dummy);
      wait_cycles(300 + phase);
      config_write_at(REG_SLICE_ID, {24'h0, values[0]}, 1'b0, written);
      config_write_at(REG_SLICE_ID, {24'h0, values[1]}, 1'b1, written);
      repeat (3) @(negedge pclk);
      config_write_at(REG_SLICE_ID, {24'h0, values[2]}, 1'b1, written);
      read_in_force(written, 59.6, 61.6, late, values[2], values[1], 20 + phase % 8,
                    $sformatf("after three writes, phase %0d", phase));
    endtask

    // rst_n rises release_edges clk cycles after a pclk edge and the writes start 6 pclk cycles
    // after it, so the sweep moves them across the clk side's own fetch of CTRL and SLICE_ID.
    // With ctrl set, CTRL = 0 goes just before SLICE_ID, back to back.
    task copy_after_rst_n(input int release_edges, input bit ctrl, input real early, input real limit,
                          input logic [7:0] value);
      logic [7:0] previous;
      real released;
      real written;

      previous = model.slice_id;
      @(negedge clk);
      rst_n = 1'b0;
      -> pins_written;
      repeat (2) @(negedge clk);
      @(negedge pclk);
      fork
        begin
          repeat (release_edges) @(negedge clk);
          rst_n = 1'b1;
          -> pins_written;
          released = $realtime;
        end
        begin
          repeat (6) @(negedge pclk);
          if (ctrl) config_write_at(REG_CTRL, 32'h0, 1'b1, written);
          config_write_at(REG_SLICE_ID, {24'h0, value}, 1'b1, written);
        end
      join
      read_in_force(written, early, limit, 0, value, previous, 24 + release_edges % 8,
                    $sformatf("ending %0.1f clk cycles after rst_n rises", (written - released) / clk_period));
      if (ctrl) begin
        probe_compress(4, 40 + release_edges % 16);
        write_config(REG_CTRL, 32'h1);
      end
    endtask

    task test_copy_after_pair();
      set_traffic(100);
      for (int phase = 0; phase < 11; phase++) begin
        for (int late = 0; late < 2; late++) slice_id_triple(phase, late);
      end
    endtask

    task test_copy_in_fetch();
      set_traffic(100);
      for (int release_edges = 28; release_edges <= 76; release_edges += 3) begin
        copy_after_rst_n(release_edges, 1'b0, 1.03 * copy_bound(), 1.05 * copy_bound(), 8'h90 + 8'(release_edges));
      end
    endtask

    // pclk is slowed so that clk runs 16, 18 and 20 times as fast, and is 10 ns again after.
    task test_copy_fast_clk();
      real ratio;

      set_traffic(100);
      for (int step = 0; step < 3; step++) begin
        ratio = 16.0 + 2.0 * step;
        set_pclk_period(ratio * clk_period);
        for (int release_edges = 0; release_edges < 9 * int'(ratio); release_edges += int'(ratio) / 2) begin
          copy_after_rst_n(release_edges, 1'b1, copy_bound(), 1.05 * copy_bound(), 8'h4B + 8'(release_edges));
        end
      end
      set_pclk_period(PCLK_PERIOD);
      rst_pulse(2);
      wait_ready(taken_dummy);
      write_config(REG_SLICE_ID, 32'h0);
    endtask

    // HELD READ DATA
    // READ_HITS holds 0x87 and rst_n falls fall_ns after the pclk edge that takes the setup
    // phase, where a master clocked on rising edges raises apb_penable. That is just before the
    // edge that takes the answer. The read must end with pslverr, with 0x87, or with 0 once the
    // clk side is out of reset again.
    task counter_read_at_rst_n(input real fall_ns);
      logic [31:0] rdata;
      logic [31:0] expected;
      bit error;
      int waits;
      bit abandoned;
      real released;

      rst_pulse(2);
      wait_ready(taken_dummy);
      for (int b = 0; b < BANKS; b++) send(OP_FILL, line_addr(b, 33, 0), make_line(2, b));
      for (int i = 0; i < 135; i++) send(OP_READ, line_addr(i % BANKS, 33, 0));
      wait_drain();
      expected = model.read_hits;
      if (expected != 32'h87) fail($sformatf("bench: READ_HITS is %h before the read, expected 87", expected));
      fork
        apb_transfer(1'b0, REG_READ_HITS, '0, rdata, error, waits, abandoned);
        begin
          @(negedge pclk);
          @(posedge pclk);
          #(fall_ns);
          rst_n = 1'b0;
          -> pins_written;
          repeat (2) @(negedge clk);
          rst_n = 1'b1;
          -> pins_written;
          released = $realtime;
        end
      join
      if (abandoned) fail("READ_HITS read abandoned by rst_n");
      if (error && rdata !== 32'h0) fail($sformatf("READ_HITS read with rst_n %0.1f ns in: pslverr with %h", fall_ns, rdata));
      if (!error && rdata !== expected && !(rdata === 32'h0 && apb_answer_time > released + 16 * clk_period)) begin
        fail($sformatf("READ_HITS read with rst_n %0.1f ns in: %h while the clk side is in reset, expected %h or pslverr",
                       fall_ns, rdata, expected));
      end
      wait_ready(taken_dummy);
      check_read(REG_READ_HITS, 32'h0, 1'b0, "READ_HITS after rst_n");
    endtask

    task test_held_read();
      set_traffic(100);
      for (int step = 0; step < 5; step++) counter_read_at_rst_n(24.1 + 0.2 * step);
    endtask

    // HELD READ DATA AT SLOWER PCLK
    // The shortest clk reset lasts about 22 clk cycles. Where two pclk periods are longer, the
    // pclk side may still end a read on its view of the acknowledge from before the reset, at
    // an edge just after the clk side is out of reset. rst_n falls at every clk cycle across a
    // counter read, at pclk periods of 10.45, 11.0 and 11.7 ns and of 20 clk periods. Each read
    // must end in one of the interface's three ways, and read_data must not change in the pclk
    // cycle that ends the read (the RTL's a_read_data_settled).
    task test_held_read_slow();
      real periods[4];

      periods = '{10.45, 11.0, 11.7, 20.0 * clk_period};
      foreach (periods[p]) begin
        set_pclk_period(periods[p]);
        for (int offset = 0; offset < int'($ceil(4.0 * periods[p] / clk_period)); offset++) begin
          crossing_counter_read(offset, 1'b0);
        end
      end
      set_pclk_period(PCLK_PERIOD);
    endtask

    task test_crossings();
      set_traffic(100);
      $display("counter reads with rst_n");
      for (int offset = 0; offset < 48; offset++) crossing_counter_read(offset, 1'b0);
      $display("counter reads with rst_n just before the answer is taken");
      test_held_read();
      $display("counter reads with rst_n, pclk slower than 96 MHz");
      test_held_read_slow();
      $display("counter reads with presetn");
      for (int offset = 0; offset < 6; offset++) crossing_counter_read(offset, 1'b1);
      $display("SLICE_ID copies with rst_n");
      for (int offset = 0; offset < 64; offset++) crossing_config_write(offset, 1'b0, offset % 2 ? 8'h5A : 8'hA5);
      $display("CTRL copies with rst_n");
      for (int offset = 0; offset < 64; offset += 3) crossing_ctrl_write(offset);
      if (model.compress_en == 1'b0) write_config(REG_CTRL, 32'h1);
      $display("SLICE_ID copies with presetn");
      for (int offset = 0; offset < 8; offset++) crossing_config_write(offset, 1'b1, 8'h3C);
      $display("MBIST starts with rst_n");
      for (int offset = 0; offset < 60; offset += 4) crossing_mbist_start(offset);
      for (int offset = 41; offset < 50; offset += 2) crossing_mbist_start(offset);
      crossing_mbist_start(60);
      crossing_mbist_start(1500);
      $display("FIGURE mbist_runs_after_reset %0d", runs_after_reset);
      $display("SLICE_ID after two writes back to back");
      test_copy_after_pair();
      $display("SLICE_ID while the clk side fetches its copy");
      test_copy_in_fetch();
      $display("CTRL and SLICE_ID after rst_n, clk 16 to 20 times pclk");
      test_copy_fast_clk();
      check_counters("after the crossing resets");
    endtask

    // MODEL CREDIT CASES
    // Replays of the pipeline model's traces for the write credit, the row copy slots, the
    // drop, the data entries and the WRITEBACK rule. Each runs on one bank with the rule in
    // place. A staller is a WRITE that evicts one or two DIRTY lines, so that it holds A
    // while the writes behind it fill C2, C1 and the holding entries.
    int model_set [BANKS];

    function int next_model_set(int bank);
      int set;
      set = model_set[bank];
      model_set[bank] = (model_set[bank] + 1) % SETS;
      return set;
    endfunction

    // A set whose next WRITE keeps its length (0 evictions) or evicts one or two DIRTY lines.
    // For two, the least recent line (3 segments) leaves no run of 8, so the next one (5
    // segments, right above it) is evicted too.
    task prepare_set(input int bank, input int set, input int evictions);
      int kinds [8];
      kinds = '{3, 4, 3, 3, 3, 4, 4, 4};
      case (evictions)
        0: send(OP_WRITE, line_addr(bank, set, 0), make_line(4, set));
        1: for (int w = 0; w < 4; w++) send(OP_WRITE, line_addr(bank, set, w), make_line(5, set * 8 + w));
        default: for (int w = 0; w < 8; w++) send(OP_WRITE, line_addr(bank, set, w), make_line(kinds[w], set * 8 + w));
      endcase
    endtask

    function void send_prepared(int bank, int set, int evictions, int spacing);
      if (evictions == 0) send(OP_WRITE, line_addr(bank, set, 0), make_line(4, set + 77), '1, spacing);
      else send(OP_WRITE, line_addr(bank, set, 8), make_line(5, set + 77), '1, spacing);
    endfunction

    // Writes sent back to back with one staller among them (traces of the copy slots, the
    // drop and the early write credit with C1 to A full).
    task staller_stream(input int bank, input int position, input int evictions, input int writes);
      int sets [8];
      int unsigned writebacks_before;

      for (int i = 0; i < writes; i++) begin
        sets[i] = next_model_set(bank);
        prepare_set(bank, sets[i], i == position ? evictions : 0);
      end
      wait_drain();
      writebacks_before = model.writebacks;
      for (int i = 0; i < writes; i++) send_prepared(bank, sets[i], i == position ? evictions : 0, 0);
      wait_drain();
      if (model.writebacks - writebacks_before != evictions) begin
        fail($sformatf("bench: staller stream gave %0d WRITEBACKs, expected %0d", model.writebacks - writebacks_before, evictions));
      end
    endtask

    // One write, then six back to back after a gap, so that the holding entries fill while
    // no write is in B5a (trace of the early write credit without a merge behind it). The
    // writes after the fifth land on its buffer entry if its credit came back too early.
    task late_stream(input int bank, input int gap);
      int sets [7];

      for (int i = 0; i < 7; i++) begin
        sets[i] = next_model_set(bank);
        prepare_set(bank, sets[i], 0);
      end
      wait_drain();
      for (int i = 0; i < 7; i++) send_prepared(bank, sets[i], 0, i == 1 ? gap : 0);
      wait_drain();
    endtask

    // READ hits with reserved opcodes between them and rsp_ready low, so that the data
    // entries fill with DATA (trace of the data entry reservation).
    task read_stream(input int bank, input int errors);
      int sets [6];

      for (int i = 0; i < 6; i++) begin
        sets[i] = next_model_set(bank);
        send(OP_FILL, line_addr(bank, sets[i], 0), make_line(2, sets[i]));
      end
      wait_drain();
      rsp_force_low = 1'b1;
      for (int i = 0; i < 6; i++) begin
        send(OP_READ, line_addr(bank, sets[i], 0));
        if (i >= 1 && i <= errors) send(3'd4 + 3'(i % 4), line_addr(bank, sets[i], 1));
      end
      wait_cycles(80);
      rsp_force_low = 1'b0;
      wait_drain();
    endtask

    // Writes that evict two, one and two DIRTY lines among writes that keep their length,
    // with rsp_ready low until the bank has stopped (trace of the WRITEBACK rule).
    task writeback_stream(input int bank, input int hold);
      int evictions [7];
      int sets [7];

      evictions = '{0, 2, 1, 2, 0, 0, 0};
      for (int i = 0; i < 7; i++) begin
        sets[i] = next_model_set(bank);
        prepare_set(bank, sets[i], evictions[i]);
      end
      wait_drain();
      rsp_force_low = 1'b1;
      for (int i = 0; i < 7; i++) send_prepared(bank, sets[i], evictions[i], 0);
      wait_cycles(hold);
      rsp_force_low = 1'b0;
      wait_drain();
    endtask

    // A WRITE that evicts one DIRTY line, a READ hit behind it and a reserved opcode, with
    // rsp_ready falling some cycles in (trace of the skid and its grant rule). Each call
    // writes a new line into the same set of four DIRTY RAW lines, so each evicts one.
    task skid_stream(input int bank, input int evicting, input int read, input int line, input int spacing,
                     input int delay);
      send(OP_WRITE, line_addr(bank, evicting, line), make_line(5, line), '1, 0);
      send(OP_READ, line_addr(bank, read, 0));
      send(3'd5, line_addr(bank, read, 1), '0, '1, spacing);
      wait_cycles(delay);
      rsp_force_low = 1'b1;
      wait_cycles(40);
      rsp_force_low = 1'b0;
      wait_drain();
    endtask

    task test_model_credits();
      set_traffic(100);
      for (int evictions = 1; evictions <= 2; evictions++) begin
        for (int position = 0; position < 2; position++) staller_stream(evictions - 1, position, evictions, 8);
      end
      for (int gap = 1; gap <= 12; gap++) late_stream(2, gap);
      for (int errors = 0; errors <= 3; errors++) read_stream(3, errors);
      writeback_stream(4, 60);
      writeback_stream(4, 250);
      prepare_set(5, 0, 1);
      send(OP_FILL, line_addr(5, 1, 0), make_line(2, 1));
      wait_drain();
      for (int spacing = 10; spacing <= 16; spacing++) begin
        for (int delay = 4; delay <= 16; delay++) skid_stream(5, 0, 1, 8 + (spacing - 10) * 13 + delay - 4, spacing, delay);
      end

      // single requests alone (trace of the grant mask)
      send(3'd4, line_addr(6, 0, 0));
      wait_drain();
      send(OP_READ, line_addr(6, 0, 0));
      wait_drain();
      check_counters("after the model cases");
    endtask

    // FOUR-STATE RESET CHECK
    task check_outputs_known(input string where);
      if ($isunknown({req_ready, rsp_valid})) fail({"req_ready or rsp_valid unknown ", where});
      if ($isunknown({apb_pready, apb_pslverr})) fail({"apb_pready or apb_pslverr unknown ", where});
      if (rsp_valid === 1'b1 && $isunknown({rsp_opcode, rsp_id, rsp_addr, rsp_data})) fail({"response fields unknown ", where});
    endtask

    task test_reset_check();
      logic [127:0] bits_out;

      check_outputs_known("after the first reset");
      set_traffic(100);
      for (int b = 0; b < BANKS; b++) send(OP_FILL, line_addr(b, b, 0), make_line(b % 6, b));
      for (int b = 0; b < BANKS; b++) send(OP_READ, line_addr(b, b, 0));
      wait_drain();
      check_read(REG_ID, DESIGN_ID, 1'b0, "ID");
      check_read(REG_STATUS, STATUS_READY, 1'b0, "STATUS");
      load_ir(IR_IDCODE);
      shift_dr(32, '0, bits_out);
      if (bits_out[31:0] !== JTAG_IDCODE) fail($sformatf("IDCODE %h", bits_out[31:0]));

      traffic_burst(64, 3);
      wait_cycles(20);
      fork
        begin
          rst_n = 1'b0;
          -> pins_written;
          repeat (2) @(negedge clk);
          rst_n = 1'b1;
          -> pins_written;
        end
        begin
          presetn = 1'b0;
          -> pins_written;
          #20.0;
          @(negedge pclk);
          presetn = 1'b1;
          -> pins_written;
        end
        begin
          trst_n = 1'b0;
          -> pins_written;
          tap_state = TAP_RESET;
          tap_run = 1'b0;
          #40.0;
          @(negedge tck);
          trst_n = 1'b1;
          -> pins_written;
        end
      join
      wait_ready(taken_dummy);
      drop_requests = 1'b1;
      wait_cycles(2);
      wait_drain();
      check_outputs_known("after all resets");
      tap_step(1'b0, 1'b0, tap_boot_tdo);
      shift_dr(32, '0, bits_out);
      if (bits_out[31:0] !== JTAG_IDCODE) fail($sformatf("IDCODE after trst_n %h", bits_out[31:0]));
      for (int b = 0; b < BANKS; b++) send(OP_READ, line_addr(b, b, 0));
      for (int b = 0; b < BANKS; b++) send(OP_WRITE, line_addr(b, b, 1), make_line(5, b));
      wait_drain();
      check_counters("after all resets");
    endtask

    function new();
      clk_period = 0.943;
      if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.943;
      pclk_period = PCLK_PERIOD;
      test_name = "registers";
      if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
      seed = 1;
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      mbist_expect = -1;
      if (!$value$plusargs("mbist_expect=%d", mbist_expect)) mbist_expect = -1;
      trace_line = '0;
      trace_on = $value$plusargs("trace_line=%h", trace_line);
      model = new();
      cycle = 0;
      errors_seen = 0;
      checks_armed = 1'b0;
      apb_checks_armed = 1'b0;
      driving = 1'b0;
      drop_requests = 1'b0;
      next_id = 0;
      foreach (id_busy[i]) id_busy[i] = 1'b0;
      rsp_ready_percent = 100;
      rsp_hold_low = 0;
      rsp_burst_percent = 0;
      rsp_burst_length = 1;
      rsp_force_low = 1'b0;
      req_gap_percent = 0;
      junk_when_idle = 1'b0;
      rsp_period = 0;
      rsp_phase = 0;
      valid_when_ready = 1'b0;
      order_on = 1'b0;
      random_offsets = 1'b1;
      accepted_requests = 0;
      data_responses = 0;
      final_responses = 0;
      last_latency = 0;
      last_accept_cycle = -1;
      last_rsp_valid = 1'b0;
      last_rsp_taken = 1'b0;
      last_req_ready = 1'b0;
      ready_rise_cycle = 0;
      ready_fall_cycle = 0;
      rst_fall_cycle = 0;
      rst_rise_cycle = 0;
      reset_edges = 0;
      reset_seen = 1'b0;
      mbist_clear_pending = 1'b0;
      mesh_enabled = 1'b0;
      mesh_dropped = 0;
      mesh_fills = 0;
      mesh_delay_min = 0;
      last_progress_cycle = 0;
      stall_limit = 20000;
      apb_max_waits = 0;
      apb_answer_time = 0.0;
      pclk_last_edge = 0.0;
      presetn_edges = 0;
      tap_state = TAP_RESET;
      tap_update_enter_cycle = 0;
      tap_update_leave_cycle = 0;
      tap_run = 1'b0;
      mbist_watch = 1'b0;
      mbist_close_cycle = -1;
      mbist_end_cycle = 0;
      runs_after_reset = 0;
      reset_figure_shown = 1'b0;
      reset_after_update = -1;
      reset_at_cycle = -1;
      reset_release_cycle = -1;
      tck_rise_ns = 0.0;
      tck_period_ns = 0.0;
      tdo_falling_changes = 0;
      reset_lead_ns = 0.0;
      reset_low_ns = 0.0;
      reset_armed = 1'b0;
      reset_pulsing = 1'b0;
      clk_last_edge = 0.0;
      event_log_on = 1'b0;
      clear_round = 0;
      clear_max_waits = 0;
      clear_last_waits = 0;
      apb_start_time = 0.0;

      // ports
      rst_n = 1'b0;
      presetn = 1'b0;
      trst_n = 1'b0;
      req_valid = 1'b0;
      req_opcode = '0;
      req_addr = '0;
      req_id = '0;
      req_wdata = '0;
      req_mask = '0;
      rsp_ready = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = '0;
      apb_pwdata = '0;
      jtag_tms = 1'b1;
      jtag_tdi = 1'b0;
      scan_mode = 1'b0;
      scan_en = 1'b0;
      scan_in = '0;
      -> pins_written;

    endfunction

    task run();
      void'($urandom(seed));
      fork
        driver_loop();
        watchdog();
        stall_watch();
        clk_edges();
        pclk_edges();
        apb_monitor();
        tdo_watch();
      join_none
      // the top module copies the inputs to the slice on this event
      #0.002;
      -> pins_written;
      $display("test=%s seed=%0d period_ns=%0.3f", test_name, seed, clk_period);
      boot();

      case (test_name)
        "workload": test_workload();
        "writes": test_writes();
        "writes_disturbed": test_writes_disturbed();
        "hazards": test_hazards();
        // The replacement sets close the evict run, since the bench takes twelve runs at most.
        "evict": begin
          test_evict();
          wait_drain();
          test_replacement();
        end
        "replacement": test_replacement();
        // The request limit follows in the errors run, since sign-off takes twelve runs at most.
        "errors": begin
          test_errors();
          test_request_limit();
        end
        "request_limit": test_request_limit();
        // The model's replays open the random run, since the bench takes twelve runs at most.
        "random": begin
          test_model_credits();
          wait_drain();
          test_random();
        end
        // COUNTER_CLEAR follows in the registers run, since sign-off takes twelve runs at most.
        "registers": begin
          test_tdo_edge();
          test_registers();
          test_counter_clear();
        end
        "tdo_edge": test_tdo_edge();
        "counter_clear": test_counter_clear();
        // Not among sign-off's runs: its counter loads need the load module in the testbench.
        "errors_saturate": test_errors_saturate();
        "mbist": test_mbist();
        "mbist_fault": test_mbist();
        "mbist_traffic": test_mbist_traffic();
        // The RUN rises next to rst_n close the resets run, since sign-off takes twelve runs at most.
        "resets": begin
          test_resets();
          wait_drain();
          test_run_next_to_reset();
        end
        "run_next_to_reset": test_run_next_to_reset();
        "crossings": test_crossings();
        "copy_after_pair": test_copy_after_pair();
        "copy_in_fetch": test_copy_in_fetch();
        "copy_fast_clk": test_copy_fast_clk();
        "held_read": test_held_read();
        "model_credits": test_model_credits();
        "reset_check": test_reset_check();
        "ports": port_handshakes();
        default: fail({"unknown test ", test_name});
      endcase
      wait_drain();
      finish_run();
    endtask

  endclass

endpackage
