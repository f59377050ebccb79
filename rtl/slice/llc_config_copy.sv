// clk-side copy of CTRL and SLICE_ID, taken through a four-phase handshake.
module llc_config_copy
  import llc_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       config_request,      // pclk domain
  input  logic [8:0] config_hold,         // pclk domain, stable while requested
  output logic       config_acknowledge,
  input  logic       requests_idle,       // steering holds no request, every credit back
  input  logic       bist_mode,           // collars in BIST, cache being erased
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
    end else if (take) begin
      config_acknowledge <= 1'b1;
      config_valid <= 1'b1;
      compress_en <= config_hold[8];
    end else if (!request_sync) begin
      config_acknowledge <= 1'b0;
    end
  end

  // SLICE_ID IN FORCE
  // Lines keep no addr[22:15], so WRITEBACK addresses are rebuilt from slice_id, which must not
  // change while a line may be stored. A copy goes into force only while the steering has stayed
  // idle since rst_n or BIST, and a later one waits in slice_id_copy for the next BIST run.
  logic [7:0] slice_id_copy;
  logic       lines_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lines_held <= 1'b0;
    end else if (bist_mode) begin
      lines_held <= 1'b0;
    end else if (!requests_idle) begin
      lines_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_id_copy <= '0;
      slice_id <= '0;
    end else begin
      if (take) begin
        slice_id_copy <= config_hold[7:0];
      end
      if (take && !lines_held && requests_idle) begin
        slice_id <= config_hold[7:0];
      end else if (bist_mode) begin
        slice_id <= slice_id_copy;
      end
    end
  end

  // ASSERTIONS
  a_config_hold_settled: assert property (@(posedge clk) disable iff (!reset_n)
    take |-> $stable(config_hold));

endmodule
