// Bank netlist from unknown registers: control outputs after rst_n.
`timescale 1ns/1ps

module llc_bank_reset_tb;

  localparam real CLK_HIGH = 0.471;
  localparam real CLK_LOW = 0.472;
  localparam int  RESET_CYCLES = 20;     // the slice stretches every reset to at least 16
  localparam int  INIT_LIMIT_CYCLES = 200;
  localparam int  CONTROL_BITS = 18;
  localparam string CONTROL_NAMES [8] = '{"rsp_valid", "wbuf_free", "init_done", "event_compaction", "event_miss",
                                          "event_read_hit", "event_write", "event_writeback"};

  logic clk = 1'b0;
  logic rst_n;
  wire  wbuf_free;
  wire  rsp_valid;
  wire  init_done;
  wire  event_read_hit;
  wire  event_miss;
  wire  event_write;
  wire  event_compaction;
  wire  event_writeback;
  wire  [9:0] mbist_fail;
  wire  [CONTROL_BITS-1:0] control = {mbist_fail, event_writeback, event_write, event_read_hit, event_miss,
                                      event_compaction, init_done, wbuf_free, rsp_valid};

  // mbist_clear is high, as the slice holds it through reset and until a BIST result is kept: the
  // fail flags have no reset of their own.
  llc_bank dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .compress_en     (1'b1),
    .req_valid       (1'b0),
    .req_opcode      (2'd0),
    .req_tag         (23'd0),
    .req_set         (6'd0),
    .req_id          (8'd0),
    .req_mask        (64'd0),
    .req_wdata       (512'd0),
    .wbuf_free       (wbuf_free),
    .rsp_valid       (rsp_valid),
    .rsp_opcode      (),
    .rsp_id          (),
    .rsp_tag         (),
    .rsp_set         (),
    .rsp_data        (),
    .rsp_pop         (1'b0),
    .init_done       (init_done),
    .event_read_hit  (event_read_hit),
    .event_miss      (event_miss),
    .event_write     (event_write),
    .event_compaction(event_compaction),
    .event_writeback (event_writeback),
    .mbist_mode      (1'b0),
    .mbist_ce        (1'b0),
    .mbist_we        (1'b0),
    .mbist_addr      (8'd0),
    .mbist_data      (1'b0),
    .mbist_check     (1'b0),
    .mbist_clear     (1'b1),
    .mbist_fail      (mbist_fail),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        ()
  );

  initial begin
    #0.217;
    forever begin
      #(CLK_LOW) clk = 1'b1;
      #(CLK_HIGH) clk = 1'b0;
    end
  end

  int errors = 0;

  task automatic check_known(input string where);
    string unknown = "";
    for (int j = 0; j < CONTROL_BITS; j++) begin
      if ($isunknown(control[j])) begin
        unknown = {unknown, " ", j < 8 ? CONTROL_NAMES[j] : $sformatf("mbist_fail[%0d]", j - 8)};
      end
    end
    if (unknown != "") begin
      errors++;
      $error("unknown %s:%s", where, unknown);
    end else begin
      $display("NETSIM control outputs known %s", where);
    end
  endtask

  // +never_assert=rst_n holds the pin high from time 0, the failing case of this check.
  initial begin
    static string never_assert = "";
    int waited;

    void'($value$plusargs("never_assert=%s", never_assert));
    rst_n = never_assert == "rst_n";
    if (never_assert != "") $display("NETSIM %s is never asserted", never_assert);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    waited = 0;
    while (init_done !== 1'b1 && waited < INIT_LIMIT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (init_done === 1'b1) begin
      $display("NETSIM init_done rose %0d cycles after rst_n", waited);
    end else begin
      errors++;
      $error("init_done is %b %0d cycles after rst_n rose", init_done, waited);
    end
    repeat (20) @(negedge clk);
    check_known("after rst_n");
    $display("NETSIM bank reset %s, %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule
