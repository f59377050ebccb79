// Unit bench of the MBIST sequencer, the SRAM collars and the TAP.
module llc_mbist_tb;
  import llc_pkg::*;

  localparam realtime CLK_HALF = 0.4715ns;
  localparam realtime TCK_HALF = 20ns;
  localparam int BIST_OPERATIONS = 2560;
  localparam logic [3:0] IR_IDCODE_CODE = 4'b0001;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b1;

  always #(CLK_HALF) clk = ~clk;

  // trst_n falls after time 0, since the asynchronous reset acts on its edge
  // and tck is still.
  initial begin
    #1ns;
    trst_n = 1'b0;
  end

  // TAP
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_tdo;
  logic        mbist_run;
  logic [79:0] fail_bits;
  logic        done;

  llc_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .jtag_tms   (jtag_tms),
    .jtag_tdi   (jtag_tdi),
    .jtag_tdo   (jtag_tdo),
    .mbist_done (done),
    .mbist_fail (fail_bits),
    .mbist_run  (mbist_run)
  );

  // RUN INTO THE CLK DOMAIN
  logic run_sync;
  logic run_last;
  logic start;

  llc_sync u_run_sync (
    .clk      (clk),
    .data_in  (mbist_run),
    .data_out (run_sync)
  );

  always_ff @(posedge clk) begin
    run_last <= run_sync;
  end

  assign start = run_sync & ~run_last;

  // SEQUENCER
  logic       idle = 1'b0;
  logic       close;
  logic       busy;
  logic       bist_mode;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_check;
  logic       bist_clear;

  llc_mbist_sequencer u_sequencer (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .idle        (idle),
    .close       (close),
    .mbist_mode  (bist_mode),
    .mbist_ce    (bist_ce),
    .mbist_we    (bist_we),
    .mbist_addr  (bist_addr),
    .mbist_data  (bist_data),
    .mbist_check (bist_check),
    .mbist_clear (bist_clear),
    .busy        (busy),
    .done        (done)
  );

  // SPINE REGISTERS
  logic       spine_mode;
  logic       spine_ce;
  logic       spine_we;
  logic [7:0] spine_addr;
  logic       spine_data;
  logic       spine_check;
  logic       spine_clear;

  always_ff @(posedge clk) begin
    spine_mode <= bist_mode;
    spine_ce <= bist_ce;
    spine_we <= bist_we;
    spine_addr <= bist_addr;
    spine_data <= bist_data;
    spine_check <= bist_check;
    spine_clear <= bist_clear;
  end

  // BANKS 0 AND 3
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [63:0]  wdata = '0;
  logic [511:0] data_rdata [2];
  logic [255:0] tag_rdata [2];
  logic [255:0] map_rdata [2];
  logic [9:0]   bank_fail [2];

  llc_unit_bank u_bank_0 (
    .clk         (clk),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .data_rdata  (data_rdata[0]),
    .tag_rdata   (tag_rdata[0]),
    .map_rdata   (map_rdata[0]),
    .mbist_mode  (spine_mode),
    .mbist_ce    (spine_ce),
    .mbist_we    (spine_we),
    .mbist_addr  (spine_addr),
    .mbist_data  (spine_data),
    .mbist_check (spine_check),
    .mbist_clear (spine_clear),
    .mbist_fail  (bank_fail[0])
  );

  llc_unit_bank u_bank_3 (
    .clk         (clk),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .data_rdata  (data_rdata[1]),
    .tag_rdata   (tag_rdata[1]),
    .map_rdata   (map_rdata[1]),
    .mbist_mode  (spine_mode),
    .mbist_ce    (spine_ce),
    .mbist_we    (spine_we),
    .mbist_addr  (spine_addr),
    .mbist_data  (spine_data),
    .mbist_check (spine_check),
    .mbist_clear (spine_clear),
    .mbist_fail  (bank_fail[1])
  );

  assign fail_bits = {40'd0, bank_fail[1], 20'd0, bank_fail[0]};

  // CHECKS
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("FAIL %0t: %s", $realtime, message);
  endtask

  // Macros whose model carries the injected fault, in TAP bit order
  logic [79:0] faulty;

  assign faulty = {40'd0,
                   u_bank_3.u_map.u_ram.fault_on, u_bank_3.u_tag.u_ram.fault_on,
                   u_bank_3.u_data_7.u_ram.fault_on, u_bank_3.u_data_6.u_ram.fault_on,
                   u_bank_3.u_data_5.u_ram.fault_on, u_bank_3.u_data_4.u_ram.fault_on,
                   u_bank_3.u_data_3.u_ram.fault_on, u_bank_3.u_data_2.u_ram.fault_on,
                   u_bank_3.u_data_1.u_ram.fault_on, u_bank_3.u_data_0.u_ram.fault_on,
                   20'd0,
                   u_bank_0.u_map.u_ram.fault_on, u_bank_0.u_tag.u_ram.fault_on,
                   u_bank_0.u_data_7.u_ram.fault_on, u_bank_0.u_data_6.u_ram.fault_on,
                   u_bank_0.u_data_5.u_ram.fault_on, u_bank_0.u_data_4.u_ram.fault_on,
                   u_bank_0.u_data_3.u_ram.fault_on, u_bank_0.u_data_2.u_ram.fault_on,
                   u_bank_0.u_data_1.u_ram.fault_on, u_bank_0.u_data_0.u_ram.fault_on};

  // MARCH C- REFERENCE
  // Operation k as {we, addr, data}, from the element table.
  logic [9:0] march [BIST_OPERATIONS];

  initial begin
    int k;

    k = 0;
    for (int a = 0; a < 256; a++) begin
      march[k++] = {1'b1, 8'(a), 1'b0};
    end
    for (int a = 0; a < 256; a++) begin
      march[k++] = {1'b0, 8'(a), 1'b0};
      march[k++] = {1'b1, 8'(a), 1'b1};
    end
    for (int a = 0; a < 256; a++) begin
      march[k++] = {1'b0, 8'(a), 1'b1};
      march[k++] = {1'b1, 8'(a), 1'b0};
    end
    for (int a = 255; a >= 0; a--) begin
      march[k++] = {1'b0, 8'(a), 1'b0};
      march[k++] = {1'b1, 8'(a), 1'b1};
    end
    for (int a = 255; a >= 0; a--) begin
      march[k++] = {1'b0, 8'(a), 1'b1};
      march[k++] = {1'b1, 8'(a), 1'b0};
    end
    for (int a = 0; a < 256; a++) begin
      march[k++] = {1'b0, 8'(a), 1'b0};
    end
  end

  // Every broadcast operation is compared with the reference, and the
  // operations reaching one data and one tag macro are counted.
  int operation = 0;
  int data_operations = 0;
  int row_operations = 0;
  int start_cycle = 0;
  int done_cycle = 0;
  int cycle = 0;
  logic done_last = 1'b0;

  always @(negedge clk) begin
    cycle++;
    if (start) begin
      start_cycle = cycle;
      operation = 0;
      data_operations = 0;
      row_operations = 0;
    end
    if (done && !done_last) begin
      done_cycle = cycle;
    end
    done_last = done;
    if (rst_n && bist_ce) begin
      if (!bist_mode) begin
        fail("BIST operation outside BIST mode");
      end else if (operation >= BIST_OPERATIONS) begin
        fail("more than 2,560 operations");
      end else if ({bist_we, bist_addr, bist_data} !== march[operation] || bist_check !== !bist_we) begin
        fail($sformatf("operation %0d is we %b addr %0d data %b check %b", operation, bist_we, bist_addr,
                       bist_data, bist_check));
      end
      operation++;
    end
    if (u_bank_0.u_data_3.ram_ce && u_bank_0.u_data_3.mbist_mode) begin
      data_operations++;
    end
    if (u_bank_0.u_tag.ram_ce && u_bank_0.u_tag.mbist_mode) begin
      row_operations++;
    end
  end

  // FUNCTIONAL ACCESS
  function automatic logic [63:0] pattern(int a);
    return {8'(a), ~8'(a), 8'(a * 3), 8'hC3, ~8'(a * 5), 8'(a + 17), 8'h5A, 8'(a * 7)};
  endfunction

  function automatic logic [63:0] rotated(logic [63:0] value, int bytes);
    return (value << (8 * bytes)) | (value >> (64 - 8 * bytes));
  endfunction

  task automatic write_row(int a, logic [63:0] value);
    @(negedge clk);
    ce = 1'b1;
    we = 1'b1;
    addr = 8'(a);
    wdata = value;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  // A read is followed by an idle cycle, so the output is only taken in the
  // cycle right after the access.
  task automatic check_row(int a, logic [63:0] value, logic [63:0] tag_value, logic [63:0] map_value);
    @(negedge clk);
    ce = 1'b1;
    we = 1'b0;
    addr = 8'(a);
    @(negedge clk);
    ce = 1'b0;
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < 8; m++) begin
        if (!faulty[10*3*b + m] && data_rdata[b][64*m +: 64] !== rotated(value, m)) begin
          fail($sformatf("bank %0d data macro %0d row %0d reads %h", 3 * b, m, a, data_rdata[b][64*m +: 64]));
        end
      end
      if (!faulty[10*3*b + 8] && tag_rdata[b] !== {4{tag_value}}) begin
        fail($sformatf("bank %0d tag row %0d reads %h", 3 * b, a % 64, tag_rdata[b]));
      end
      if (!faulty[10*3*b + 9] && map_rdata[b] !== {4{map_value}}) begin
        fail($sformatf("bank %0d map row %0d reads %h", 3 * b, a % 64, map_rdata[b]));
      end
    end
  endtask

  task automatic functional_test(bit after_bist);
    if (after_bist) begin
      // March C- ends with every row at zero
      for (int a = 0; a < 256; a += 37) begin
        check_row(a, 64'd0, 64'd0, 64'd0);
      end
    end
    for (int a = 0; a < 256; a++) begin
      write_row(a, pattern(a));
    end
    for (int a = 0; a < 256; a++) begin
      check_row(a, pattern(a), pattern(192 + a % 64), ~pattern(192 + a % 64));
    end
  endtask

  // TAP ACCESS
  // TDI and TMS change while tck is low. TDO is taken as tck falls, before that
  // edge moves it, which is the bit that a master takes on the rising edge.
  task automatic tap_cycle(bit tms, bit tdi, output bit tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF);
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
    tdo = jtag_tdo;
  endtask

  task automatic tap_idle(int cycles);
    bit tdo;

    for (int i = 0; i < cycles; i++) begin
      tap_cycle(1'b0, 1'b0, tdo);
    end
  endtask

  task automatic tap_reset_by_tms();
    bit tdo;

    for (int i = 0; i < 5; i++) begin
      tap_cycle(1'b1, 1'b0, tdo);
    end
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle through Shift to Update and back to Run-Test/Idle
  task automatic tap_shift(bit instruction, int bits, logic [80:0] data_in, output logic [80:0] data_out);
    bit tdo;

    data_out = '0;
    tap_cycle(1'b1, 1'b0, tdo);
    if (instruction) begin
      tap_cycle(1'b1, 1'b0, tdo);
    end
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < bits; i++) begin
      tap_cycle(i == bits - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic load_instruction(logic [3:0] code);
    logic [80:0] captured;

    tap_shift(1'b1, 4, 81'(code), captured);
    if (captured[3:0] !== 4'b0101) begin
      fail($sformatf("Capture-IR gave %b", captured[3:0]));
    end
  endtask

  task automatic check_idcode();
    logic [80:0] captured;

    tap_shift(1'b0, 32, '0, captured);
    if (captured[31:0] !== JTAG_IDCODE) begin
      fail($sformatf("IDCODE reads %h", captured[31:0]));
    end
  endtask

  // IDCODE in two halves with Pause-DR between them, after an instruction
  // load that also pauses
  task automatic check_idcode_with_pause();
    logic [31:0] captured;
    logic [3:0]  ir_captured;
    bit          tdo;

    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 1 || i == 3, IR_IDCODE_CODE[i], tdo);
      ir_captured[i] = tdo;
      if (i == 1) begin
        tap_cycle(1'b0, 1'b0, tdo);
        tap_cycle(1'b0, 1'b0, tdo);
        tap_cycle(1'b1, 1'b0, tdo);
        tap_cycle(1'b0, 1'b0, tdo);
      end
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    if (ir_captured !== 4'b0101) begin
      fail($sformatf("Capture-IR with a pause gave %b", ir_captured));
    end

    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < 32; i++) begin
      tap_cycle(i == 15 || i == 31, 1'b0, tdo);
      captured[i] = tdo;
      if (i == 15) begin
        tap_cycle(1'b0, 1'b0, tdo);
        tap_cycle(1'b0, 1'b0, tdo);
        tap_cycle(1'b1, 1'b0, tdo);
        tap_cycle(1'b0, 1'b0, tdo);
      end
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    if (captured !== JTAG_IDCODE) begin
      fail($sformatf("IDCODE with a pause reads %h", captured));
    end
  endtask

  task automatic check_bypass(logic [3:0] code);
    logic [80:0] captured;
    logic [80:0] sent;

    sent = 81'h1_2345_6789_ABCD_EF01_2345;
    load_instruction(code);
    tap_shift(1'b0, 81, sent, captured);
    if (captured !== {sent[79:0], 1'b0}) begin
      fail($sformatf("instruction %b does not select the one-bit bypass", code));
    end
  endtask

  task automatic write_run(bit value);
    logic [80:0] captured;
    logic        run_before;

    load_instruction(4'b1000);
    run_before = mbist_run;
    tap_shift(1'b0, 1, 81'(value), captured);
    if (captured[0] !== run_before) begin
      fail("MBIST_CTRL does not capture RUN");
    end
    if (mbist_run !== value) begin
      fail($sformatf("RUN is %b after writing %b", mbist_run, value));
    end
  endtask

  task automatic read_status(output logic [80:0] status);
    load_instruction(4'b1001);
    tap_shift(1'b0, 81, '1, status);
  endtask

  // A run from the RUN write to DONE, with requests still draining at first
  task automatic bist_run();
    logic [80:0] status;
    int waited;

    write_run(1'b0);
    write_run(1'b1);
    repeat (4) @(negedge clk);
    if (!close || !busy || done) begin
      fail("a start does not close the port");
    end
    repeat (40) @(negedge clk);
    if (bist_mode || spine_mode) begin
      fail("BIST begins before idle");
    end
    idle = 1'b1;

    // The first read of STATUS falls inside the run
    read_status(status);
    if (status !== '0) begin
      fail($sformatf("STATUS during the run reads %h", status));
    end
    waited = 0;
    while (status[0] !== 1'b1 && waited < 10) begin
      read_status(status);
      waited++;
    end
    idle = 1'b0;
    if (status !== {faulty, 1'b1}) begin
      fail($sformatf("STATUS reads %h, expected %h", status, {faulty, 1'b1}));
    end
    if (operation != BIST_OPERATIONS || data_operations != BIST_OPERATIONS || row_operations != BIST_OPERATIONS / 4) begin
      fail($sformatf("%0d operations, %0d at a data macro, %0d at a tag macro", operation, data_operations,
                     row_operations));
    end
    if (close || busy || bist_mode || !done) begin
      fail("the sequencer does not end the run");
    end
    $display("BIST run of %0d cycles from start to done", done_cycle - start_cycle);
    if (done_cycle - start_cycle > 2700) begin
      fail("the run takes more than 2,700 cycles");
    end
  endtask

  // WATCHDOG
  initial begin
    #1ms;
    $fatal(1, "BENCH FAIL: watchdog");
  end

  // SEQUENCE
  initial begin
    logic [80:0] status;
    int expected_faults;

    if (!$value$plusargs("expect_faults=%d", expected_faults)) begin
      expected_faults = 0;
    end

    // Resets, then every collar reads clean
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (4) @(negedge clk);
    if ($countones(faulty) != expected_faults) begin
      fail($sformatf("%0d faulty macros, expected %0d", $countones(faulty), expected_faults));
    end
    if (bank_fail[0] !== '0 || bank_fail[1] !== '0 || close !== 1'b0 || done !== 1'b0) begin
      fail("reset leaves a fail bit, close or done");
    end

    // TAP registers
    tap_idle(1);
    check_idcode();
    tap_reset_by_tms();
    check_idcode();
    check_bypass(4'b1111);
    check_idcode_with_pause();
    check_bypass(4'b0000);
    check_bypass(4'b0010);
    check_bypass(4'b0111);
    read_status(status);
    if (status !== '0) begin
      fail("STATUS before any run is not zero");
    end

    // Two runs between functional accesses
    functional_test(1'b0);
    bist_run();
    functional_test(1'b1);
    bist_run();

    // TAP reset clears RUN and keeps the result
    trst_n = 1'b0;
    #(TCK_HALF);
    trst_n = 1'b1;
    if (mbist_run !== 1'b0) begin
      fail("trst_n leaves RUN set");
    end
    tap_idle(1);
    check_idcode();
    read_status(status);
    if (status !== {faulty, 1'b1}) begin
      fail("trst_n loses the result");
    end

    // A reset in the middle of a run aborts it and clears the result
    write_run(1'b1);
    repeat (4) @(negedge clk);
    idle = 1'b1;
    repeat (500) @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    idle = 1'b0;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (bist_mode || spine_mode || busy || close || done || bank_fail[0] !== '0 || bank_fail[1] !== '0) begin
      fail("reset does not abort the run");
    end
    read_status(status);
    if (status !== '0) begin
      fail("STATUS after reset is not zero");
    end

    $display("llc_mbist_tb: %0d faulty macros, %0d errors", $countones(faulty), errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  end

endmodule
