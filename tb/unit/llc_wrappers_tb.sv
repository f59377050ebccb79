// Unit bench of the clock gate, synchronizer and reset synchronizer wrappers.
module llc_wrappers_tb;

  localparam realtime CLK_HALF = 0.5ns;

  logic clk = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("FAIL %0t: %s", $realtime, message);
  endtask

  // SYNCHRONIZERS
  logic sync_in = 1'b0;
  logic sync_out_2;
  logic sync_out_3;

  llc_sync u_sync_2 (
    .clk      (clk),
    .data_in  (sync_in),
    .data_out (sync_out_2)
  );

  llc_sync #(
    .STAGES (3)
  ) u_sync_3 (
    .clk      (clk),
    .data_in  (sync_in),
    .data_out (sync_out_3)
  );

  // The input history, taken at each rising edge
  logic [7:0] history = '0;

  always @(posedge clk) begin
    history <= {history[6:0], sync_in};
  end

  // RESET SYNCHRONIZER
  logic reset_n_in = 1'b1;
  logic reset_n_out;

  llc_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (reset_n_in),
    .reset_n_out (reset_n_out)
  );

  // CLOCK GATE
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  llc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic count_gated(logic enable_value, logic scan_value, int expected);
    int edges_before;

    @(negedge clk);
    enable = enable_value;
    scan_en = scan_value;
    edges_before = gated_edges;
    repeat (10) @(negedge clk);
    if (gated_edges - edges_before != expected) begin
      fail($sformatf("clock gate with enable %b scan_en %b gives %0d edges", enable_value, scan_value,
                     gated_edges - edges_before));
    end
  endtask

  initial begin
    #100ns;
    $fatal(1, "BENCH FAIL: watchdog");
  end

  initial begin
    // Reset assertion at once, release on the second rising edge
    #(CLK_HALF / 2);
    reset_n_in = 1'b0;
    #(CLK_HALF / 4);
    if (reset_n_out !== 1'b0) begin
      fail("reset is not asserted at once");
    end
    repeat (3) @(negedge clk);
    #(CLK_HALF / 2);
    reset_n_in = 1'b1;
    @(posedge clk);
    #(CLK_HALF / 4);
    if (reset_n_out !== 1'b0) begin
      fail("reset releases on the first edge");
    end
    @(posedge clk);
    #(CLK_HALF / 4);
    if (reset_n_out !== 1'b1) begin
      fail("reset does not release on the second edge");
    end

    // Synchronizer delays, on a random input
    for (int n = 0; n < 40; n++) begin
      @(negedge clk);
      sync_in = 1'($urandom());
      if (sync_out_2 !== history[1] || sync_out_3 !== history[2]) begin
        fail("synchronizer delay is wrong");
      end
    end

    // Clock gate
    count_gated(1'b0, 1'b0, 0);
    count_gated(1'b1, 1'b0, 10);
    count_gated(1'b0, 1'b1, 10);
    count_gated(1'b0, 1'b0, 0);

    // An enable that drops while clk is high cuts no pulse short
    @(posedge clk);
    enable = 1'b1;
    @(negedge clk);
    @(posedge clk);
    #(CLK_HALF / 2);
    enable = 1'b0;
    if (gated_clk !== 1'b1) begin
      fail("enable falling while clk is high cuts the pulse");
    end
    @(negedge clk);
    @(posedge clk);
    #(CLK_HALF / 2);
    if (gated_clk !== 1'b0) begin
      fail("gated clock runs after the enable fell");
    end

    $display("llc_wrappers_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  end

endmodule
