// Base and sign-extended offsets of a stored line.
module llc_decompress_expand
  import llc_pkg::*;
(
  input  logic [2:0]   encoding,
  input  logic [511:0] payload,
  output logic [63:0]  base,
  output logic [511:0] offsets
);

  // Delta i sits at bit 64 + n*(i-1) for every delta width n, because the
  // deltas follow the base segment without gaps.
  always_comb begin
    base = '0;
    offsets = '0;
    case (encoding)
      ENC_REPEAT: begin
        base = payload[63:0];
      end
      ENC_BD1: begin
        base = payload[63:0];
        for (int i = 1; i < 8; i++) begin
          offsets[64*i +: 64] = {{56{payload[64 + 8*(i-1) + 7]}}, payload[64 + 8*(i-1) +: 8]};
        end
      end
      ENC_BD2: begin
        base = payload[63:0];
        for (int i = 1; i < 8; i++) begin
          offsets[64*i +: 64] = {{48{payload[64 + 16*(i-1) + 15]}}, payload[64 + 16*(i-1) +: 16]};
        end
      end
      ENC_BD4: begin
        base = payload[63:0];
        for (int i = 1; i < 8; i++) begin
          offsets[64*i +: 64] = {{32{payload[64 + 32*(i-1) + 31]}}, payload[64 + 32*(i-1) +: 32]};
        end
      end
      ENC_RAW: begin
        offsets = payload;
      end
      default: ;  // ZERO and the unused codes
    endcase
  end

endmodule
