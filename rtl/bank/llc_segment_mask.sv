// Segments covered by a line of a given start and length.
module llc_segment_mask (
  input  logic [4:0]  start,
  input  logic [3:0]  length,
  output logic [31:0] mask
);

  logic [5:0]  stop;
  logic [31:0] from_start;
  logic [31:0] below_stop;

  assign stop = {1'b0, start} + {2'b0, length};
  assign from_start = 32'hFFFF_FFFF << start;
  assign below_stop = stop[5] ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF << stop[4:0]);
  assign mask = from_start & below_stop;

endmodule
