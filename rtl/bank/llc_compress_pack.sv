// Payload of a line in its chosen encoding.
module llc_compress_pack
  import llc_pkg::*;
(
  input  logic [511:0] line,
  input  logic [2:0]   encoding,
  output logic [511:0] payload
);

  // The difference is written as a prefix tree, because synthesis builds a
  // plain `-` as small as the clock allows and the pack has one cycle with
  // the payload mux behind it.
  function automatic logic [31:0] difference(logic [31:0] a, logic [31:0] b);
    logic [31:0] b_inv;
    logic [31:0] g;
    logic [31:0] p;
    logic [31:0] half;

    // a + ~b + 1, with the carry in folded into bit 0
    b_inv = ~b;
    half = a ^ b_inv;
    g = a & b_inv;
    g[0] = g[0] | half[0];
    p = half;
    for (int level = 0; level < 5; level++) begin
      for (int j = 0; j < 32; j++) begin
        if (j[level]) begin
          g[j] = g[j] | (p[j] & g[((j >> level) << level) - 1]);
          p[j] = p[j] & p[((j >> level) << level) - 1];
        end
      end
    end
    return half ^ {g[30:0], 1'b1};
  endfunction

  // LOW DELTA BITS
  // Only the low 32 bits of each delta are stored.
  logic [31:0] delta [1:7];

  for (genvar i = 1; i < 8; i++) begin : g_delta
    assign delta[i] = difference(line[64*i +: 32], line[31:0]);
  end

  // SEGMENTS
  always_comb begin
    payload = '0;
    case (encoding)
      ENC_REPEAT: begin
        payload[63:0] = line[63:0];
      end
      ENC_BD1: begin
        payload[63:0] = line[63:0];
        for (int i = 1; i < 8; i++) begin
          payload[64 + 8*(i-1) +: 8] = delta[i][7:0];
        end
      end
      ENC_BD2: begin
        payload[63:0] = line[63:0];
        for (int i = 1; i < 8; i++) begin
          payload[64 + 16*(i-1) +: 16] = delta[i][15:0];
        end
      end
      ENC_BD4: begin
        payload[63:0] = line[63:0];
        for (int i = 1; i < 8; i++) begin
          payload[64 + 32*(i-1) +: 32] = delta[i];
        end
      end
      ENC_RAW: begin
        payload = line;
      end
      default: ;  // ZERO and the unused codes
    endcase
  end

endmodule
