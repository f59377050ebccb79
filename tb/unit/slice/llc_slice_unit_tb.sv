// Bring-up bench of the slice top: ports, registers, MBIST start and resets.
`timescale 1ns / 1ps

module llc_slice_unit_tb;
  import llc_pkg::*;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  always begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
  end

  always begin
    #5 pclk = 1'b1;
    #5 pclk = 1'b0;
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         trst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [2:0]   req_opcode = '0;
  logic [45:0]  req_addr = '0;
  logic [7:0]   req_id = '0;
  logic [511:0] req_wdata = '0;
  logic [63:0]  req_mask = '0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b0;
  logic [2:0]   rsp_opcode;
  logic [7:0]   rsp_id;
  logic [39:0]  rsp_addr;
  logic [511:0] rsp_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  logic         jtag_tdo;
  logic [31:0]  scan_out;

  llc_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_opcode (req_opcode),
    .req_addr   (req_addr),
    .req_id     (req_id),
    .req_wdata  (req_wdata),
    .req_mask   (req_mask),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_opcode (rsp_opcode),
    .rsp_id     (rsp_id),
    .rsp_addr   (rsp_addr),
    .rsp_data   (rsp_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .tck        (tck),
    .trst_n     (trst_n),
    .jtag_tms   (jtag_tms),
    .jtag_tdi   (jtag_tdi),
    .jtag_tdo   (jtag_tdo),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (32'b0),
    .scan_out   (scan_out)
  );

  // CHECKING
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  longint unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // REFERENCE
  // Lines are kept few enough per set that the bank never evicts, so every outcome follows from
  // the line alone and is fixed when the request is accepted.
  typedef struct {
    logic [2:0]   opcode;
    logic [39:0]  addr;
    logic [511:0] data;
  } response_t;

  typedef struct {
    logic [2:0]   opcode;
    logic [45:0]  addr;
    logic [7:0]   id;
    logic [511:0] wdata;
    logic [63:0]  mask;
  } request_t;

  logic [511:0] line_data [logic [39:0]];
  bit           line_dirty [logic [39:0]];
  response_t    expected [256][$];
  int           outstanding = 0;
  logic [7:0]   slice_number = 8'h00;

  int count_read_hits = 0;
  int count_misses = 0;
  int count_writes = 0;
  int count_writebacks = 0;
  int count_errors = 0;
  int count_responses = 0;
  int count_compactions = 0;

  // The bench cannot predict compactions, so it counts the banks' pulses.
  always @(posedge clk) begin
    if (rst_n) count_compactions <= count_compactions + $countones(dut.event_compaction);
  end

  function automatic logic [45:0] line_address(int bank, int set, logic [22:0] tag, logic [7:0] slice);
    logic [45:0] addr;
    addr = '0;
    addr[45:23] = tag;
    addr[14:9] = 6'(set);
    addr[22:15] = slice ^ tag[7:0] ^ tag[15:8] ^ {1'b0, tag[22:16]};
    addr[8:6] = 3'(bank) ^ addr[11:9] ^ addr[14:12];
    addr[5:0] = 6'($urandom);
    return addr;
  endfunction

  function automatic void expect_request(request_t request);
    response_t response;
    logic [39:0] key;
    logic [7:0] slice;
    bit hit;
    key = request.addr[45:6];
    slice = request.addr[22:15] ^ request.addr[30:23] ^ request.addr[38:31] ^ {1'b0, request.addr[45:39]};
    hit = line_data.exists(key);
    response.addr = key;
    response.data = '0;
    if (expected[request.id].size() != 0) begin
      fail($sformatf("id %0d reused while outstanding", request.id));
    end
    outstanding++;
    if (request.opcode[2] || slice != slice_number) begin
      response.opcode = RSP_ERROR;
      count_errors++;
    end else begin
      case (request.opcode)
        OP_READ: begin
          if (hit) begin
            response.opcode = RSP_DATA;
            response.data = line_data[key];
            count_read_hits++;
          end else begin
            response.opcode = RSP_MISS;
            count_misses++;
          end
        end
        OP_WRITE: begin
          if (hit || &request.mask) begin
            logic [511:0] merged;
            merged = hit ? line_data[key] : '0;
            for (int b = 0; b < 64; b++) begin
              if (request.mask[b]) merged[8*b +: 8] = request.wdata[8*b +: 8];
            end
            line_data[key] = merged;
            line_dirty[key] = 1'b1;
            response.opcode = RSP_ACK;
            count_writes++;
          end else begin
            response.opcode = RSP_MISS;
            count_misses++;
          end
        end
        OP_FILL: begin
          if (!hit) begin
            line_data[key] = request.wdata;
            line_dirty[key] = 1'b0;
          end
          response.opcode = RSP_ACK;
        end
        default: begin
          if (hit && line_dirty[key]) begin
            response_t writeback;
            writeback.opcode = RSP_WRITEBACK;
            writeback.addr = key;
            writeback.data = line_data[key];
            expected[request.id].push_back(writeback);
            count_writebacks++;
          end
          if (hit) begin
            line_data.delete(key);
            line_dirty.delete(key);
          end
          response.opcode = RSP_ACK;
        end
      endcase
    end
    expected[request.id].push_back(response);
  endfunction

  function automatic void forget_outstanding();
    for (int id = 0; id < 256; id++) expected[id].delete();
    outstanding = 0;
  endfunction

  // REQUEST DRIVER
  request_t  pending [$];
  longint    accept_cycle [256];
  bit        driver_enable = 1'b1;
  int        accepted = 0;
  longint    accepted_last = 0;
  logic [7:0] next_id = 0;

  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      request_t request;
      request = pending.pop_front();
      expect_request(request);
      accept_cycle[request.id] = cycle;
      accepted_last = cycle;
      accepted++;
    end
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if ((!req_valid || req_ready) && driver_enable && pending.size() != 0) begin
      req_valid <= 1'b1;
      req_opcode <= pending[0].opcode;
      req_addr <= pending[0].addr;
      req_id <= pending[0].id;
      req_wdata <= pending[0].wdata;
      req_mask <= pending[0].mask;
    end else if (req_valid && req_ready) begin
      req_valid <= 1'b0;
    end
  end

  function automatic void push_request(logic [2:0] opcode, logic [45:0] addr, logic [511:0] wdata, logic [63:0] mask);
    request_t request;
    request.opcode = opcode;
    request.addr = addr;
    request.id = next_id;
    request.wdata = wdata;
    request.mask = mask;
    next_id++;
    pending.push_back(request);
  endfunction

  // RESPONSE MONITOR
  int        ready_percent = 100;
  longint    last_latency = 0;
  int        data_responses = 0;

  always @(posedge clk) begin
    if (rsp_valid && rsp_ready) begin
      response_t want;
      count_responses++;
      if (expected[rsp_id].size() == 0) begin
        fail($sformatf("unexpected response id %0d opcode %0d", rsp_id, rsp_opcode));
      end else begin
        want = expected[rsp_id].pop_front();
        if (rsp_opcode != want.opcode || rsp_addr != want.addr || rsp_data != want.data) begin
          fail($sformatf("id %0d: got opcode %0d addr %h, want opcode %0d addr %h%s", rsp_id, rsp_opcode,
                         rsp_addr, want.opcode, want.addr, rsp_data != want.data ? " (data differs)" : ""));
        end
        if (rsp_opcode != RSP_WRITEBACK) begin
          outstanding--;
          last_latency = cycle - accept_cycle[rsp_id];
        end
        if (rsp_opcode == RSP_DATA) data_responses++;
      end
    end
    rsp_ready <= ($urandom_range(99) < ready_percent);
  end

  // Once rsp_valid is high the response must hold until it is taken.
  logic         held_valid = 1'b0;
  logic [562:0] held_response;
  always @(posedge clk) begin
    if (held_valid && rst_n && dut.u_reset_ctrl.port_enable) begin
      if (!rsp_valid || {rsp_opcode, rsp_id, rsp_addr, rsp_data} != held_response) begin
        fail("response changed before it was taken");
      end
    end
    held_valid <= rsp_valid && !rsp_ready;
    held_response <= {rsp_opcode, rsp_id, rsp_addr, rsp_data};
  end

  task automatic wait_drained(int limit);
    int waited = 0;
    while ((pending.size() != 0 || outstanding != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("traffic did not drain, %0d outstanding", outstanding));
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_ready(int limit, output int waited);
    waited = 0;
    while (!req_ready && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!req_ready) fail("req_ready did not rise");
  endtask

  // APB
  // Inputs change and outputs are sampled at the falling edge, away from the registers' edge.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (!apb_pready && waits < 100) begin
      @(negedge pclk);
      waits++;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (waits >= 100) fail("APB transfer did not end");
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_check(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                           input bit want_error, input logic [31:0] want_data, input int max_waits);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_transfer(write, addr, wdata, rdata, error, waits);
    if (error != want_error) fail($sformatf("APB %s %h: pslverr %0d", write ? "write" : "read", addr, error));
    if (!write && rdata != want_data) fail($sformatf("APB read %h: %h, want %h", addr, rdata, want_data));
    if (waits > max_waits) fail($sformatf("APB %h took %0d wait states", addr, waits));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit error;
    int waits;
    apb_transfer(1'b0, addr, '0, rdata, error, waits);
    if (error) fail($sformatf("APB read %h failed", addr));
  endtask

  // JTAG
  task automatic jtag_step(input bit tms, input bit tdi, output bit tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #20 tck = 1'b1;
    #20 tck = 1'b0;
    tdo = jtag_tdo;
  endtask

  task automatic jtag_idle();
    bit tdo;
    for (int i = 0; i < 5; i++) jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
  endtask

  task automatic jtag_instruction(input logic [3:0] code);
    bit tdo;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) jtag_step(i == 3, code[i], tdo);
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
  endtask

  task automatic jtag_data(input int length, input logic [127:0] tdi_bits, output logic [127:0] tdo_bits);
    bit tdo;
    tdo_bits = '0;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      jtag_step(i == length - 1, tdi_bits[i], tdo);
      tdo_bits[i] = tdo;
    end
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
  endtask

  // TRAFFIC
  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int w = 0; w < 16; w++) line[32*w +: 32] = $urandom;
    return line;
  endfunction

  logic [45:0] filled [$];

  task automatic fill_lines();
    filled.delete();
    for (int set = 0; set < 4; set++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [45:0] addr;
        addr = line_address(bank, set * 9, 23'($urandom), slice_number);
        filled.push_back(addr);
        push_request(OP_FILL, addr, random_line(), '0);
      end
    end
    wait_drained(2000);
  endtask

  task automatic test_registers();
    $display("registers");
    apb_check(1'b0, 12'h000, '0, 1'b0, DESIGN_ID, 0);
    apb_check(1'b0, 12'h004, '0, 1'b0, 32'h1, 0);
    apb_check(1'b0, 12'h008, '0, 1'b0, 32'h0, 0);
    fork
      begin
        longint written;
        @(posedge apb_pready);
        @(posedge pclk);
        written = cycle;
        while (dut.slice_id != 8'h5A) @(posedge clk);
        $display("SLICE_ID copied %0d clk cycles after the write", cycle - written);
        if (cycle - written > 20 + 4 * 11) fail("SLICE_ID copy too late");
      end
    join_none
    apb_check(1'b1, 12'h008, 32'hFFFF_FF5A, 1'b0, '0, 0);
    apb_check(1'b0, 12'h008, '0, 1'b0, 32'h5A, 0);
    apb_check(1'b1, 12'h000, 32'h1234, 1'b1, '0, 0);
    apb_check(1'b1, 12'h00C, 32'h1234, 1'b1, '0, 0);
    apb_check(1'b0, 12'h028, '0, 1'b1, '0, 0);
    apb_check(1'b0, 12'h100, '0, 1'b1, '0, 0);
    apb_check(1'b0, 12'h006, '0, 1'b0, 32'h1, 0);
    slice_number = 8'h5A;
    repeat (2) @(posedge pclk);
    apb_check(1'b0, 12'h00C, '0, 1'b0, 32'h1, 4);
    apb_check(1'b0, 12'h010, '0, 1'b0, 32'h0, 5);
  endtask

  task automatic test_latency();
    logic [45:0] addr;
    $display("latency");
    addr = filled[3];
    push_request(OP_READ, addr, '0, '0);
    wait_drained(100);
    $display("FIGURE hit_latency_cycles %0d", last_latency);
    if (last_latency > 12) fail($sformatf("hit latency %0d", last_latency));
  endtask

  task automatic test_stream();
    int hits_before;
    int accepted_before;
    $display("stream");
    for (int i = 0; i < 6000; i++) begin
      push_request(OP_READ, filled[i % filled.size()], '0, '0);
    end
    repeat (500) @(posedge clk);
    hits_before = data_responses;
    accepted_before = accepted;
    repeat (4096) @(posedge clk);
    $display("FIGURE read_hits_per_kcycle %0d", (data_responses - hits_before) * 1000 / 4096);
    $display("FIGURE requests_per_kcycle %0d", (accepted - accepted_before) * 1000 / 4096);
    if (data_responses - hits_before < 4090) fail("read hits fell below one a cycle");
    wait_drained(2000);
  endtask

  task automatic test_write_stream();
    int accepted_before;
    $display("write stream");
    for (int i = 0; i < 3000; i++) begin
      logic [511:0] line;
      line = random_line();
      push_request(OP_WRITE, filled[i % filled.size()], line, i % 3 == 0 ? '1 : {$urandom, $urandom});
    end
    repeat (300) @(posedge clk);
    accepted_before = accepted;
    repeat (2048) @(posedge clk);
    $display("FIGURE write_requests_per_kcycle %0d", (accepted - accepted_before) * 1000 / 2048);
    wait_drained(8000);
  endtask

  task automatic test_mixed(int count, int ready_chance);
    $display("mixed traffic, rsp_ready %0d%%", ready_chance);
    ready_percent = ready_chance;
    for (int i = 0; i < count; i++) begin
      logic [45:0] addr;
      logic [63:0] mask;
      int kind;
      kind = $urandom_range(99);
      addr = filled[$urandom_range(filled.size() - 1)];
      addr[5:0] = 6'($urandom);
      mask = {$urandom, $urandom};
      if (kind < 5) begin
        push_request(3'($urandom_range(7, 4)), addr, random_line(), mask);
      end else if (kind < 10) begin
        addr[22:15] = addr[22:15] ^ 8'(1 << $urandom_range(7));
        push_request(OP_READ, addr, '0, '0);
      end else if (kind < 45) begin
        push_request(OP_READ, addr, '0, '0);
      end else if (kind < 65) begin
        push_request(OP_WRITE, addr, random_line(), kind < 55 ? mask : '1);
      end else if (kind < 85) begin
        push_request(OP_FILL, addr, random_line(), '0);
      end else begin
        push_request(OP_FLUSH, addr, '0, '0);
      end
    end
    wait_drained(40000);
    ready_percent = 100;
  endtask

  task automatic test_counters();
    logic [31:0] rdata;
    bit error;
    int waits;
    $display("counters");
    apb_transfer(1'b0, 12'h014, '0, rdata, error, waits);
    $display("isolated clk register read: %0d wait states", waits);
    apb_transfer(1'b0, 12'h014, '0, rdata, error, waits);
    $display("back-to-back clk register read: %0d wait states", waits);
    apb_check(1'b0, 12'h010, '0, 1'b0, 32'(count_read_hits), 5);
    apb_check(1'b0, 12'h014, '0, 1'b0, 32'(count_misses), 5);
    apb_check(1'b0, 12'h018, '0, 1'b0, 32'(count_writes), 5);
    apb_check(1'b0, 12'h01C, '0, 1'b0, 32'(count_compactions), 5);
    apb_check(1'b0, 12'h020, '0, 1'b0, 32'(count_writebacks), 5);
    apb_check(1'b0, 12'h024, '0, 1'b0, 32'(count_errors), 5);
  endtask

  task automatic clear_counts();
    count_read_hits = 0;
    count_misses = 0;
    count_writes = 0;
    count_writebacks = 0;
    count_errors = 0;
    count_compactions = 0;
  endtask

  // With traffic, requests wait through the run. faulty_macro names the macro whose model has a
  // stuck bit (+mbist_fault), or is -1.
  task automatic test_mbist(bit traffic, int faulty_macro);
    logic [79:0] want_fail;
    logic [127:0] status;
    longint start_cycle;
    longint closed_cycle;
    longint open_cycle;
    int polls;
    int waited;
    $display("mbist");
    jtag_idle();
    jtag_instruction(4'b1000);
    jtag_data(1, 128'h0, status);
    want_fail = '0;
    if (faulty_macro >= 0) want_fail[faulty_macro] = 1'b1;
    if (traffic) begin
      for (int i = 0; i < 3000; i++) begin
        push_request(OP_READ, filled[i % filled.size()], '0, '0);
      end
    end
    start_cycle = 0;
    closed_cycle = 0;
    open_cycle = 0;
    fork
      begin
        @(posedge dut.mbist_run);
        @(posedge clk);
        start_cycle = cycle;
        while (req_ready) @(posedge clk);
        closed_cycle = cycle;
        $display("req_ready closed %0d cycles after RUN reached clk", closed_cycle - start_cycle);
        if (traffic && pending.size() == 0) fail("no request waited through the run");
        // BIST erases the cache. Requests accepted from here on see it empty.
        line_data.delete();
        line_dirty.delete();
        while (!req_ready) @(posedge clk);
        open_cycle = cycle;
      end
    join_none
    jtag_data(1, 128'h1, status);
    jtag_instruction(4'b1001);
    polls = 0;
    do begin
      jtag_data(81, '0, status);
      polls++;
    end while (!status[0] && polls < 100);
    if (!status[0]) fail("MBIST did not finish");
    if (status[80:1] != want_fail) fail($sformatf("MBIST fail bits %h, want %h", status[80:1], want_fail));
    if (closed_cycle == 0 || closed_cycle - start_cycle > 6) begin
      fail($sformatf("req_ready closed %0d cycles after RUN", closed_cycle - start_cycle));
    end
    if (open_cycle == 0) fail("req_ready did not rise after the run");
    $display("FIGURE mbist_cycles %0d", open_cycle - start_cycle);
    if (open_cycle - start_cycle > 4000) fail("MBIST took more than 4,000 cycles");
    apb_check(1'b0, 12'h00C, '0, 1'b0, faulty_macro >= 0 ? 32'hD : 32'h5, 5);
    wait_drained(8000);
    jtag_instruction(4'b1000);
    jtag_data(1, 128'h0, status);
  endtask

  task automatic test_clk_reset();
    logic [31:0] rdata;
    bit error;
    int waits;
    int waited;
    $display("rst_n in mid-traffic");
    for (int i = 0; i < 400; i++) push_request(OP_READ, filled[i % filled.size()], '0, '0);
    repeat (100) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    if (req_ready || rsp_valid) fail("ports still open in the first cycle of rst_n");
    pending.delete();
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready(400, waited);
    $display("req_ready %0d cycles after a one-cycle rst_n", waited);
    forget_outstanding();
    line_data.delete();
    line_dirty.delete();
    clear_counts();
    for (int i = 0; i < 400; i++) push_request(OP_READ, filled[i % filled.size()], '0, '0);
    repeat (100) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    pending.delete();
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    forget_outstanding();
    line_data.delete();
    line_dirty.delete();
    clear_counts();
    push_request(OP_READ, filled[0], '0, '0);
    wait_ready(400, waited);
    $display("req_ready %0d cycles after a two-cycle rst_n", waited);
    @(posedge clk);
    if (accepted_last != cycle - 1) fail("request waiting at the port not taken in the first cycle");
    apb_check(1'b0, 12'h00C, '0, 1'b0, 32'h1, 5);
    apb_check(1'b0, 12'h010, '0, 1'b0, 32'h0, 5);
    fill_lines();
    test_mixed(300, 100);
    test_counters();

    $display("register read cut by rst_n");
    fork
      apb_transfer(1'b0, 12'h014, '0, rdata, error, waits);
      begin
        @(posedge apb_psel);
        #4;
        rst_n = 1'b0;
      end
    join
    if (!error || rdata != '0) fail("read in flight at rst_n did not end with pslverr");
    repeat (40) @(posedge pclk);
    rst_n = 1'b1;
    line_data.delete();
    line_dirty.delete();
    clear_counts();
    wait_ready(400, waited);
    apb_check(1'b0, 12'h014, '0, 1'b0, 32'h0, 4);
    fill_lines();

    $display("register reads during rst_n");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (60) @(posedge pclk);
    apb_transfer(1'b0, 12'h010, '0, rdata, error, waits);
    if (!error || waits != 0 || rdata != '0) begin
      fail($sformatf("counter read in clk reset: pslverr %0d after %0d waits", error, waits));
    end
    apb_check(1'b0, 12'h008, '0, 1'b0, 32'h5A, 0);
    rst_n = 1'b1;
    line_data.delete();
    line_dirty.delete();
    clear_counts();
    wait_ready(400, waited);
    fill_lines();
  endtask

  task automatic test_apb_reset();
    $display("presetn alone");
    apb_check(1'b1, 12'h008, 32'h0, 1'b0, '0, 0);
    apb_check(1'b1, 12'h004, 32'h0, 1'b0, '0, 0);
    repeat (10) @(posedge pclk);
    if (dut.compress_en !== 1'b0 || dut.slice_id !== 8'h00) fail("configuration copy not taken");
    slice_number = 8'h00;
    fill_lines();
    for (int i = 0; i < 600; i++) push_request(OP_READ, filled[i % filled.size()], '0, '0);
    repeat (50) @(posedge clk);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (2) @(negedge pclk);
    if (apb_pready) fail("apb_pready high in reset");
    presetn = 1'b1;
    apb_check(1'b0, 12'h004, '0, 1'b0, 32'h1, 1);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (2) @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(negedge pclk);
    apb_check(1'b0, 12'h004, '0, 1'b0, 32'h1, 0);
    if (pending.size() == 0) fail("traffic ended before presetn");
    wait_drained(4000);
    if (dut.compress_en !== 1'b1) fail("reset value of CTRL not copied");
    test_mixed(300, 70);
    apb_check(1'b0, 12'h024, '0, 1'b0, 32'(count_errors), 5);
  endtask

  // SEQUENCE
  initial begin
    int waited;
    int seed;
    int faulty_macro;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("slice unit bench, WRITE_BUFFER_DEPTH %0d, seed %0d", WRITE_BUFFER_DEPTH, seed);
    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    trst_n = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait_ready(400, waited);
    $display("req_ready %0d cycles after reset", waited);
    test_registers();
    if ($value$plusargs("mbist_fault_macro=%d", faulty_macro)) begin
      test_mbist(1'b0, faulty_macro);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
    fill_lines();
    test_latency();
    test_stream();
    test_write_stream();
    test_mixed(1500, 100);
    test_mixed(1500, 30);
    test_mixed(300, 3);
    test_counters();
    test_mbist(1'b1, -1);
    fill_lines();
    test_clk_reset();
    test_apb_reset();
    repeat (20) @(posedge clk);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
