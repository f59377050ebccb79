// Encoding choice for a line about to be stored.
module llc_compress_select
  import llc_pkg::*;
(
  input  logic [511:0] line,
  input  logic         compress_en,
  output logic [2:0]   encoding,
  output logic [3:0]   length
);

  // DELTA RANGE CHECKS
  logic [7:1] repeats;
  logic [7:1] fits_bd1;
  logic [7:1] fits_bd2;
  logic [7:1] fits_bd4;

  // Each range check looks at the bits above the signed field of the delta,
  // which must be all zeros or all ones.
  for (genvar i = 1; i < 8; i++) begin : g_delta
    logic [63:0] delta;

    assign delta = line[64*i +: 64] - line[63:0];
    assign repeats[i] = line[64*i +: 64] == line[63:0];
    assign fits_bd1[i] = (&delta[63:7]) | ~(|delta[63:7]);
    assign fits_bd2[i] = (&delta[63:15]) | ~(|delta[63:15]);
    assign fits_bd4[i] = (&delta[63:31]) | ~(|delta[63:31]);
  end

  // PRIORITY SELECT
  always_comb begin
    if (!compress_en) begin
      encoding = ENC_RAW;
      length = 4'd8;
    end else if (line == '0) begin
      encoding = ENC_ZERO;
      length = 4'd0;
    end else if (&repeats) begin
      encoding = ENC_REPEAT;
      length = 4'd1;
    end else if (&fits_bd1) begin
      encoding = ENC_BD1;
      length = 4'd2;
    end else if (&fits_bd2) begin
      encoding = ENC_BD2;
      length = 4'd3;
    end else if (&fits_bd4) begin
      encoding = ENC_BD4;
      length = 4'd5;
    end else begin
      encoding = ENC_RAW;
      length = 4'd8;
    end
  end

endmodule
