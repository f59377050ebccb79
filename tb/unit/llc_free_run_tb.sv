// Unit bench of the free segment run search.
module llc_free_run_tb;

  logic [31:0] bitmap;
  logic [3:0]  length;
  logic        found;
  logic [4:0]  start;
  logic [5:0]  free_count;

  llc_free_run u_free_run (
    .bitmap     (bitmap),
    .length     (length),
    .found      (found),
    .start      (start),
    .free_count (free_count)
  );

  // REFERENCE
  function automatic int lowest_run(logic [31:0] free, int size);
    for (int s = 0; s + size <= 32; s++) begin
      bit all_free;

      all_free = 1;
      for (int k = 0; k < size; k++) begin
        all_free &= free[s + k];
      end
      if (all_free) begin
        return s;
      end
    end
    return -1;
  endfunction

  int errors = 0;
  int checked = 0;
  int hits = 0;

  task automatic check(logic [31:0] free, int size);
    int expected;

    bitmap = free;
    length = 4'(size);
    #1;
    expected = lowest_run(free, size);
    checked++;
    if (expected >= 0) begin
      hits++;
    end
    if (free_count !== 6'($countones(free))) begin
      errors++;
      $display("FAIL free count %0d for %h", free_count, free);
    end
    if (expected < 0 ? found !== 1'b0 : (found !== 1'b1 || start !== 5'(expected))) begin
      errors++;
      $display("FAIL bitmap %h length %0d: found %0d start %0d, expected %0d", free, size, found, start,
               expected);
    end
  endtask

  // Bitmaps of mixed density, and runs placed against the top end
  initial begin
    logic [31:0] free;

    for (int size = 0; size <= 8; size++) begin
      check(32'h0, size);
      check(32'hFFFF_FFFF, size);
      for (int s = 0; s < 32; s++) begin
        check(32'hFFFF_FFFF << s, size);
        check(~(32'h1 << s), size);
      end
    end
    for (int n = 0; n < 20000; n++) begin
      case ($urandom_range(3))
        0: free = $urandom();
        1: free = $urandom() | $urandom();
        2: free = $urandom() | $urandom() | $urandom();
        default: free = $urandom() & $urandom();
      endcase
      check(free, $urandom_range(8));
    end
    $display("llc_free_run_tb: %0d cases, %0d with a run, %0d errors", checked, hits, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  end

endmodule
