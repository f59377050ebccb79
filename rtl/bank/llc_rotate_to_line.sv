// Rotate from macro order to line order.
module llc_rotate_to_line (
  input  logic [511:0] macro_data,
  input  logic [4:0]   start,
  output logic [511:0] line_data
);

  // Three mux levels by one, two and four segments.
  logic [511:0] by_one;
  logic [511:0] by_two;

  assign by_one = start[0] ? {macro_data[63:0], macro_data[511:64]} : macro_data;
  assign by_two = start[1] ? {by_one[127:0], by_one[511:128]} : by_one;
  assign line_data = start[2] ? {by_two[255:0], by_two[511:256]} : by_two;

endmodule
