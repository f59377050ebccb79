// Word adders that rebuild a line from its base and offsets.
module llc_decompress_add (
  input  logic [63:0]  base,
  input  logic [511:0] offsets,
  output logic [511:0] line
);

  // The sums are written as prefix trees, because synthesis builds a plain
  // `+` as small as the clock allows and these adders sit in front of the
  // merge and the response queue in one cycle.
  function automatic logic [32:0] sum(logic [31:0] a, logic [31:0] b);
    logic [31:0] g;
    logic [31:0] p;
    logic [31:0] half;

    half = a ^ b;
    g = a & b;
    p = half;
    for (int level = 0; level < 5; level++) begin
      for (int j = 0; j < 32; j++) begin
        if (j[level]) begin
          g[j] = g[j] | (p[j] & g[((j >> level) << level) - 1]);
          p[j] = p[j] & p[((j >> level) << level) - 1];
        end
      end
    end
    return {g[31], half ^ {g[30:0], 1'b0}};
  endfunction

  // UPPER HALVES
  // The expander gives either a base of zero (RAW, ZERO), where each word is
  // its offset, or offsets sign-extended from at most 32 bits. The upper half
  // of a word is then the base's upper half, one more or one less, picked by
  // the carry and sign of the low half.
  logic        base_zero;
  logic [31:0] upper;
  logic [31:0] upper_up;
  logic [31:0] upper_down;

  assign base_zero = base == '0;
  assign upper = base[63:32];

  for (genvar j = 0; j < 32; j++) begin : g_step
    if (j == 0) begin : g_low
      assign upper_up[j] = !upper[j];
      assign upper_down[j] = !upper[j];
    end else begin : g_high
      assign upper_up[j] = upper[j] ^ (&upper[j-1:0]);
      assign upper_down[j] = upper[j] ^ !(|upper[j-1:0]);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_word
    logic [32:0] low;
    logic        sign;

    assign low = sum(base[31:0], offsets[64*i +: 32]);
    assign sign = offsets[64*i + 31];

    always_comb begin
      line[64*i +: 32] = low[31:0];
      if (base_zero) begin
        line[64*i + 32 +: 32] = offsets[64*i + 32 +: 32];
      end else if (low[32] && !sign) begin
        line[64*i + 32 +: 32] = upper_up;
      end else if (!low[32] && sign) begin
        line[64*i + 32 +: 32] = upper_down;
      end else begin
        line[64*i + 32 +: 32] = upper;
      end
    end
  end

endmodule
