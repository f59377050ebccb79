// Scan test control of the top: collar select held functional and scan outputs until stitching.
module llc_test_control (
  input  logic        scan_mode,
  input  logic        bist_mode_in,
  output logic        bist_mode_out,
  output logic [31:0] scan_out
);

  // Scan shift and capture run with the collars in function, whatever the sequencer's flops hold.
  assign bist_mode_out = bist_mode_in & !scan_mode;

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
