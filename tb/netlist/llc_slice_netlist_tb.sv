// Slice netlist from unknown registers: the MBIST pattern on the TAP pins, or the outputs after reset.
`timescale 1ns/1ps

module llc_slice_netlist_tb;

  localparam real CLK_HIGH = 0.471;
  localparam real CLK_LOW = 0.472;
  localparam int  MBIST_LIMIT_CYCLES = 4000;
  localparam int  READY_LIMIT_CYCLES = 1000;
  localparam int  MACROS = 80;
  localparam int  BANKS = 8;

  // PINS
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         trst_n;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  wire          jtag_tdo;
  wire          req_ready;
  wire          rsp_valid;
  wire  [2:0]   rsp_opcode;
  wire  [7:0]   rsp_id;
  wire  [39:0]  rsp_addr;
  wire  [511:0] rsp_data;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [31:0]  scan_out;

  llc_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (1'b0),
    .req_ready  (req_ready),
    .req_opcode (3'd0),
    .req_addr   (46'd0),
    .req_id     (8'd0),
    .req_wdata  (512'd0),
    .req_mask   (64'd0),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (1'b1),
    .rsp_opcode (rsp_opcode),
    .rsp_id     (rsp_id),
    .rsp_addr   (rsp_addr),
    .rsp_data   (rsp_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  (12'd0),
    .apb_pwdata (32'd0),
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
    .scan_in    (32'd0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  initial begin
    #0.217;
    forever begin
      #(CLK_LOW) clk = 1'b1;
      #(CLK_HIGH) clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    #7.9;
    forever #20.0 tck = ~tck;
  end

  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // RESETS
  // All three fall at time 0 and rise in the order TAP, APB, clk, each well past its minimum low
  // time. +never_assert=NAME drives that pin high from time 0 instead, and it must not start low
  // even for no time, because the reset synchronizers take such a pulse.
  string never_assert = "";

  task automatic apply_resets();
    void'($value$plusargs("never_assert=%s", never_assert));
    rst_n = never_assert == "rst_n";
    presetn = never_assert == "presetn";
    trst_n = never_assert == "trst_n";
    if (never_assert != "") $display("NETSIM %s is never asserted", never_assert);
    repeat (4) @(negedge tck);
    trst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(output longint taken);
    longint start = cycle;
    while (req_ready !== 1'b1 && cycle - start < READY_LIMIT_CYCLES) @(negedge clk);
    taken = cycle - start;
    if (req_ready !== 1'b1) fail($sformatf("req_ready is %b %0d cycles after rst_n rose", req_ready, taken));
    else $display("NETSIM req_ready rose %0d cycles after rst_n", taken);
  endtask

  // TAP
  // Pins change on falling tck, and jtag_tdo is read at the rising edge, as an IEEE 1149.1
  // master reads it.
  longint update_cycle;

  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
    update_cycle = cycle;
    @(negedge tck);
  endtask

  task automatic tap_to_idle();
    logic tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // MBIST
  longint ready_fall = -1;
  longint ready_rise = -1;
  bit     watching = 1'b0;

  always @(posedge clk) begin
    if (watching && req_ready === 1'b0 && ready_fall < 0) ready_fall = cycle;
    if (watching && req_ready === 1'b1 && ready_fall >= 0 && ready_rise < 0) ready_rise = cycle;
  end

  function automatic string macro_name(int m);
    int index = m % 10;
    string macro = index < 8 ? $sformatf("u_data_%0d", index) : (index == 8 ? "u_tag" : "u_map");
    return $sformatf("u_bank_%0d %s", m / 10, macro);
  endfunction

  // The pattern gives one tck cycle a line: jtag_tms, jtag_tdi, the expected jtag_tdo (x for
  // none) and a label. Labels done and fail_N mark the MBIST_STATUS bits, and start the cycle
  // that enters Update-DR with RUN = 1.
  task automatic run_mbist();
    logic [80:0] status;
    logic [80:0] expected;
    logic        tdo;
    logic        want;
    longint      start;
    longint      leave;
    longint      taken;
    int          expect_macro;
    int          file;
    int          line_number;
    int          vectors;
    int          strobes;
    int          tms;
    int          tdi;
    int          macro;
    bit          after_start;
    string       path;
    string       line;
    string       strobe;
    string       label;
    string       failing;
    string       row;

    expect_macro = -1;
    void'($value$plusargs("mbist_expect=%d", expect_macro));
    expected = 81'd1;
    if (expect_macro >= 0) expected[1 + expect_macro] = 1'b1;
    status = 'x;
    start = -1;
    leave = -1;
    after_start = 1'b0;
    vectors = 0;
    strobes = 0;
    line_number = 0;

    if (!$value$plusargs("mbist_pattern=%s", path)) begin
      fail("no +mbist_pattern file given");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read the pattern ", path});
      return;
    end

    // VECTORS
    while ($fgets(line, file)) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %s %s", tms, tdi, strobe, label) != 4) begin
        fail($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
        continue;
      end
      tap_step(tms[0], tdi[0], tdo);
      vectors++;
      if (after_start) begin
        leave = update_cycle;
        after_start = 1'b0;
      end
      if (label == "start") begin
        start = update_cycle;
        after_start = 1'b1;
        watching = 1'b1;
      end
      if (strobe == "x") continue;
      strobes++;

      // The fail bits are judged below against the expected faults, the rest here.
      if ($sscanf(label, "fail_%d", macro) == 1) begin
        status[1 + macro] = tdo;
        continue;
      end
      if (label == "done") status[0] = tdo;
      want = strobe == "1";
      if (tdo !== want) fail($sformatf("%s line %0d (%s): jtag_tdo %b, expected %b", path, line_number, label, tdo, want));
    end
    $fclose(file);
    $display("NETSIM MBIST pattern: %0d tck cycles, %0d strobes", vectors, strobes);
    if (start < 0) begin
      fail("the pattern has no start line");
      return;
    end
    $display("NETSIM MBIST started: Update-DR from cycle %0d to %0d", start, leave);

    // RUN LENGTH
    if (ready_fall < 0 || ready_fall > leave + 5) begin
      fail($sformatf("req_ready did not fall within 4 cycles of the start (fell in cycle %0d, Update-DR left in cycle %0d)",
                     ready_fall, leave));
    end
    if (ready_rise < 0) begin
      fail("req_ready did not rise again before the pattern ended");
      taken = cycle - start;
    end else begin
      taken = ready_rise - start;
    end
    $display("NETSIM MBIST cycles %0d (limit %0d)", taken, MBIST_LIMIT_CYCLES);
    if (taken > MBIST_LIMIT_CYCLES) fail($sformatf("BIST took %0d cycles, limit %0d", taken, MBIST_LIMIT_CYCLES));

    // RESULTS
    failing = "";
    for (int b = 0; b < BANKS; b++) begin
      row = $sformatf("NETSIM bank %0d", b);
      for (int k = 0; k < 10; k++) begin
        logic bit_read = status[1 + 10 * b + k];
        row = {row, bit_read === 1'b0 ? " pass" : (bit_read === 1'b1 ? " FAIL" : " x   ")};
        if (bit_read !== 1'b0) failing = {failing, $sformatf(" %0d", 10 * b + k)};
      end
      $display("%s", row);
    end
    $display("NETSIM MBIST failing macros:%s", failing == "" ? " none" : failing);
    for (int m = 0; m < MACROS; m++) begin
      if (status[1 + m] !== expected[1 + m]) begin
        fail($sformatf("macro %0d (%s) reads %b, expected %b", m, macro_name(m), status[1 + m], expected[1 + m]));
      end
    end
  endtask

  // OUTPUTS AFTER RESET
  // scan_out is left out: in function mode it shows the last flop of each chain, and most of
  // those hold data that no reset clears.
  localparam int CONTROL_BITS = 18;
  localparam string CONTROL_NAMES [8] = '{"rsp_valid", "wbuf_free", "init_done", "event_compaction", "event_miss",
                                          "event_read_hit", "event_write", "event_writeback"};

  wire [CONTROL_BITS-1:0] bank_control [BANKS];

`define BANK_CONTROL(n) \
  assign bank_control[n] = {dut.u_bank_``n.mbist_fail, dut.u_bank_``n.event_writeback, dut.u_bank_``n.event_write, \
                            dut.u_bank_``n.event_read_hit, dut.u_bank_``n.event_miss, dut.u_bank_``n.event_compaction, \
                            dut.u_bank_``n.init_done, dut.u_bank_``n.wbuf_free, dut.u_bank_``n.rsp_valid};
  `BANK_CONTROL(0)
  `BANK_CONTROL(1)
  `BANK_CONTROL(2)
  `BANK_CONTROL(3)
  `BANK_CONTROL(4)
  `BANK_CONTROL(5)
  `BANK_CONTROL(6)
  `BANK_CONTROL(7)
`undef BANK_CONTROL

  task automatic check_known(input string where);
    string unknown = "";

    if ($isunknown(req_ready)) unknown = {unknown, " req_ready"};
    if ($isunknown(rsp_valid)) unknown = {unknown, " rsp_valid"};
    if ($isunknown(apb_pready)) unknown = {unknown, " apb_pready"};
    if ($isunknown(apb_pslverr)) unknown = {unknown, " apb_pslverr"};
    if ($isunknown(jtag_tdo)) unknown = {unknown, " jtag_tdo"};
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < CONTROL_BITS; j++) begin
        if ($isunknown(bank_control[b][j])) begin
          unknown = {unknown, $sformatf(" u_bank_%0d.%s", b, j < 8 ? CONTROL_NAMES[j] : $sformatf("mbist_fail[%0d]", j - 8))};
        end
      end
    end
    if (unknown != "") fail($sformatf("unknown %s:%s", where, unknown));
    else $display("NETSIM control outputs known %s", where);
  endtask

  task automatic run_reset_check();
    longint taken;
    wait_ready(taken);
    repeat (20) @(negedge clk);
    check_known("after the resets");
    tap_to_idle();
    check_known("with the TAP in Run-Test/Idle");
  endtask

  // TEST
  initial begin
    static string test = "mbist";
    longint taken;

    void'($value$plusargs("test=%s", test));
    $display("NETSIM test %s", test);
    apply_resets();
    case (test)
      "mbist": begin
        wait_ready(taken);
        run_mbist();
      end
      "reset": run_reset_check();
      default: fail({"unknown test ", test});
    endcase
    $display("NETSIM %s %s, %0d errors", test, errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

  initial begin
    #200us;
    fail("time limit of 200 us reached");
    $display("NETSIM FAIL, time limit");
    $finish;
  end

endmodule
