// Payload of a line in its chosen encoding.
module llc_compress_pack
  import llc_pkg::*;
(
  input  logic [511:0] line,
  input  logic [2:0]   encoding,
  output logic [511:0] payload
);

  // LOW DELTA BITS
  // Only the low 32 bits of each delta are stored, so the subtraction is
  // narrower than the one of the select stage.
  logic [31:0] delta [1:7];

  for (genvar i = 1; i < 8; i++) begin : g_delta
    assign delta[i] = line[64*i +: 32] - line[31:0];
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
