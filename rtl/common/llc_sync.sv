// Synchronizer of one bit into the clk domain.
module llc_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // FIRST TWO STAGES
  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= data_in;
    stage_2 <= stage_1;
  end

  // FURTHER STAGES
  if (STAGES > 2) begin : g_extra
    logic [STAGES-3:0] stage_extra;

    always_ff @(posedge clk) begin
      stage_extra[0] <= stage_2;
      for (int k = 1; k < STAGES - 2; k++) begin
        stage_extra[k] <= stage_extra[k-1];
      end
    end

    assign data_out = stage_extra[STAGES-3];
  end else begin : g_two
    assign data_out = stage_2;
  end

endmodule
