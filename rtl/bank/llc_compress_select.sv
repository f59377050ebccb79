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
  // A delta fits n bits when its bits 63 to n-1 are all zeros or all ones.
  // Bit j of w - w0 = w + ~w0 + 1 is tested against 0 (or 1) from the operand
  // bits j and j-1 alone, given that bit j-1 has that value too, so the upper
  // bits need no carry chain. Only bit n-1 takes the carry from below, which is
  // a compare of the low bits.
  logic [63:0] base_inv;
  logic [7:1]  repeats;
  logic [7:1]  fits_bd1;
  logic [7:1]  fits_bd2;
  logic [7:1]  fits_bd4;

  assign base_inv = ~line[63:0];

  for (genvar i = 1; i < 8; i++) begin : g_delta
    logic [63:0] word;
    logic [63:0] half_sum;
    logic [63:8] stays_zero;
    logic [63:8] stays_one;
    logic        zeros_32;
    logic        ones_32;
    logic        zeros_16;
    logic        ones_16;
    logic        zeros_8;
    logic        ones_8;
    logic        carry_7;
    logic        carry_15;
    logic        carry_31;
    logic        sign_8;
    logic        sign_16;
    logic        sign_32;

    assign word = line[64*i +: 64];
    assign half_sum = word ^ base_inv;

    for (genvar j = 8; j < 64; j++) begin : g_bit
      assign stays_zero[j] = half_sum[j] == (word[j-1] | base_inv[j-1]);
      assign stays_one[j] = half_sum[j] != (word[j-1] & base_inv[j-1]);
    end

    assign zeros_32 = &stays_zero[63:32];
    assign ones_32 = &stays_one[63:32];
    assign zeros_16 = zeros_32 && (&stays_zero[31:16]);
    assign ones_16 = ones_32 && (&stays_one[31:16]);
    assign zeros_8 = zeros_16 && (&stays_zero[15:8]);
    assign ones_8 = ones_16 && (&stays_one[15:8]);

    // Carry into bit n-1: no borrow from the bits below it.
    assign carry_7 = word[6:0] >= line[6:0];
    assign carry_15 = (word[14:7] > line[14:7]) || ((word[14:7] == line[14:7]) && carry_7);
    assign carry_31 = (word[30:15] > line[30:15]) || ((word[30:15] == line[30:15]) && carry_15);

    assign sign_8 = half_sum[7] ^ carry_7;
    assign sign_16 = half_sum[15] ^ carry_15;
    assign sign_32 = half_sum[31] ^ carry_31;

    assign repeats[i] = &half_sum;
    assign fits_bd1[i] = sign_8 ? ones_8 : zeros_8;
    assign fits_bd2[i] = sign_16 ? ones_16 : zeros_16;
    assign fits_bd4[i] = sign_32 ? ones_32 : zeros_32;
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
