// Tag and segment-map initialization after reset and after every BIST run.
module llc_bank_init (
  input  logic       clk,
  input  logic       reset,
  input  logic       bist_mode,
  output logic       init_write,
  output logic [5:0] init_row,
  output logic       init_done
);

  // One row of each macro is written a cycle, starting when the collars give
  // the macros back.
  assign init_write = !init_done && !bist_mode;

  always_ff @(posedge clk) begin
    if (reset || bist_mode) begin
      init_row <= '0;
      init_done <= 1'b0;
    end else if (init_write) begin
      init_row <= init_row + 6'd1;
      init_done <= init_row == 6'd63;
    end
  end

endmodule
