// Reset synchronizer with asynchronous assertion and synchronous release.
module llc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // No scan bypass: the tester drives the pin and clock as in function, so the
  // raw reset reaches only these two flops, which stay out of the chains.
  assign reset_n_out = stage_2;

endmodule
