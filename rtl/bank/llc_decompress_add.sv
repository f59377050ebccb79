// Word adders that rebuild a line from its base and offsets.
module llc_decompress_add (
  input  logic [63:0]  base,
  input  logic [511:0] offsets,
  output logic [511:0] line
);

  for (genvar i = 0; i < 8; i++) begin : g_word
    assign line[64*i +: 64] = base + offsets[64*i +: 64];
  end

endmodule
