// Rotate from line order to macro order.
module llc_rotate_to_macro (
  input  logic [511:0] line_data,
  input  logic [4:0]   start,
  output logic [511:0] macro_data
);

  // Three mux levels by one, two and four segments.
  logic [511:0] by_one;
  logic [511:0] by_two;

  assign by_one = start[0] ? {line_data[447:0], line_data[511:448]} : line_data;
  assign by_two = start[1] ? {by_one[383:0], by_one[511:384]} : by_one;
  assign macro_data = start[2] ? {by_two[255:0], by_two[511:256]} : by_two;

endmodule
