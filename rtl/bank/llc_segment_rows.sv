// Enable and row of each data macro for a line of a given start and length.
module llc_segment_rows (
  input  logic [4:0]  start,
  input  logic [3:0]  length,
  output logic [7:0]  enable,
  output logic [15:0] row
);

  // Macro m holds segment start + ((m - start) mod 8) of the line, if any.
  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic [2:0] offset;
    logic [4:0] segment;

    assign offset = 3'(m) - start[2:0];
    assign segment = start + {2'b0, offset};
    assign enable[m] = {1'b0, offset} < length;
    assign row[2*m +: 2] = segment[4:3];
  end

endmodule
