// Bank copy of the MBIST broadcast for all ten collars.
module llc_bist_inputs (
  input  logic       clk,
  input  logic       reset,
  input  logic       mbist_mode,
  input  logic       mbist_ce,
  input  logic       mbist_we,
  input  logic [7:0] mbist_addr,
  input  logic       mbist_data,
  input  logic       mbist_check,
  input  logic       mbist_clear,
  output logic       bist_mode,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_check,
  output logic       bist_clear
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_mode <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_mode <= mbist_mode;
      bist_ce <= mbist_ce;
      bist_we <= mbist_we;
      bist_check <= mbist_check;
      bist_clear <= mbist_clear;
    end
  end

  // ADDRESS AND BACKGROUND
  always_ff @(posedge clk) begin
    bist_addr <= mbist_addr;
    bist_data <= mbist_data;
  end

endmodule
