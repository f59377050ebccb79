// Unit bench of the two segment rotators.
module llc_rotate_tb;

  logic [511:0] macro_data;
  logic [511:0] line_data;
  logic [511:0] back;
  logic [4:0]   start;

  llc_rotate_to_line u_to_line (
    .macro_data (macro_data),
    .start      (start),
    .line_data  (line_data)
  );

  llc_rotate_to_macro u_to_macro (
    .line_data  (line_data),
    .start      (start),
    .macro_data (back)
  );

  int errors = 0;
  int checked = 0;

  task automatic check(logic [511:0] data, int shift);
    macro_data = data;
    start = 5'(shift);
    #1;
    checked++;

    // Segment j of the line comes from macro (start + j) mod 8
    for (int j = 0; j < 8; j++) begin
      if (line_data[64*j +: 64] !== data[64*((shift + j) % 8) +: 64]) begin
        errors++;
        $display("FAIL start %0d segment %0d", shift, j);
      end
    end

    // Macro m takes segment (m - start) mod 8, which undoes the first rotate
    if (back !== data) begin
      errors++;
      $display("FAIL start %0d: rotate to macro does not return the macro data", shift);
    end
  endtask

  initial begin
    logic [511:0] data;

    for (int n = 0; n < 200; n++) begin
      for (int s = 0; s < 32; s++) begin
        for (int m = 0; m < 16; m++) begin
          data[32*m +: 32] = $urandom();
        end
        check(data, s);
      end
    end
    $display("llc_rotate_tb: %0d cases, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  end

endmodule
