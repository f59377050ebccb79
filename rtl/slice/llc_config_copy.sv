// clk-side copy of CTRL and SLICE_ID, taken through a four-phase handshake.
module llc_config_copy
  import llc_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       config_request,      // pclk domain
  input  logic [8:0] config_hold,         // pclk domain, stable while requested
  output logic       config_acknowledge,
  output logic       compress_en,
  output logic [7:0] slice_id,
  output logic       config_valid         // a copy was taken since the last reset
);

  logic request_sync;
  logic take;

  llc_sync u_config_request_sync (
    .clk     (clk),
    .data_in (config_request),
    .data_out(request_sync)
  );

  assign take = request_sync & !config_acknowledge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_acknowledge <= 1'b0;
      config_valid <= 1'b0;
      compress_en <= 1'b1;
      slice_id <= '0;
    end else if (take) begin
      config_acknowledge <= 1'b1;
      config_valid <= 1'b1;
      compress_en <= config_hold[8];
      slice_id <= config_hold[7:0];
    end else if (!request_sync) begin
      config_acknowledge <= 1'b0;
    end
  end

endmodule
