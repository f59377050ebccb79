// Unit bench of the compressor and decompressor.
module llc_codec_tb;
  import llc_pkg::*;

  logic [511:0] line;
  logic         compress_en;
  logic [2:0]   encoding;
  logic [3:0]   length;
  logic [511:0] payload;
  logic [63:0]  base;
  logic [511:0] offsets;
  logic [511:0] rebuilt;

  llc_compress_select u_select (
    .line        (line),
    .compress_en (compress_en),
    .encoding    (encoding),
    .length      (length)
  );

  llc_compress_pack u_pack (
    .line     (line),
    .encoding (encoding),
    .payload  (payload)
  );

  llc_decompress_expand u_expand (
    .encoding (encoding),
    .payload  (payload),
    .base     (base),
    .offsets  (offsets)
  );

  llc_decompress_add u_add (
    .base    (base),
    .offsets (offsets),
    .line    (rebuilt)
  );

  // REFERENCE
  function automatic bit fits(logic [63:0] delta, int bytes);
    longint value;
    longint limit;

    value = longint'(delta);
    limit = longint'(64'd1 << (8 * bytes - 1));
    return (value >= -limit) && (value < limit);
  endfunction

  function automatic logic [2:0] expected_encoding(logic [511:0] data, bit enable);
    logic [63:0] word [8];
    bit zero;
    bit repeats;
    bit bd1;
    bit bd2;
    bit bd4;

    for (int i = 0; i < 8; i++) begin
      word[i] = data[64*i +: 64];
    end
    zero = 1;
    repeats = 1;
    bd1 = 1;
    bd2 = 1;
    bd4 = 1;
    for (int i = 0; i < 8; i++) begin
      zero &= word[i] == 64'd0;
      repeats &= word[i] == word[0];
      bd1 &= fits(word[i] - word[0], 1);
      bd2 &= fits(word[i] - word[0], 2);
      bd4 &= fits(word[i] - word[0], 4);
    end
    if (!enable) return ENC_RAW;
    if (zero) return ENC_ZERO;
    if (repeats) return ENC_REPEAT;
    if (bd1) return ENC_BD1;
    if (bd2) return ENC_BD2;
    if (bd4) return ENC_BD4;
    return ENC_RAW;
  endfunction

  function automatic logic [3:0] expected_length(logic [2:0] code);
    case (code)
      ENC_ZERO: return 4'd0;
      ENC_REPEAT: return 4'd1;
      ENC_BD1: return 4'd2;
      ENC_BD2: return 4'd3;
      ENC_BD4: return 4'd5;
      default: return 4'd8;
    endcase
  endfunction

  // Segments listed as in the encoding table, from the line's start.
  function automatic logic [511:0] expected_payload(logic [511:0] data, logic [2:0] code);
    logic [63:0] word [8];
    logic [63:0] delta [8];
    logic [511:0] result;

    for (int i = 0; i < 8; i++) begin
      word[i] = data[64*i +: 64];
      delta[i] = word[i] - word[0];
    end
    result = '0;
    case (code)
      ENC_REPEAT: begin
        result[63:0] = word[0];
      end
      ENC_BD1: begin
        result[63:0] = word[0];
        result[127:64] = {8'h0, delta[7][7:0], delta[6][7:0], delta[5][7:0], delta[4][7:0],
                          delta[3][7:0], delta[2][7:0], delta[1][7:0]};
      end
      ENC_BD2: begin
        result[63:0] = word[0];
        result[127:64] = {delta[4][15:0], delta[3][15:0], delta[2][15:0], delta[1][15:0]};
        result[191:128] = {16'h0, delta[7][15:0], delta[6][15:0], delta[5][15:0]};
      end
      ENC_BD4: begin
        result[63:0] = word[0];
        result[127:64] = {delta[2][31:0], delta[1][31:0]};
        result[191:128] = {delta[4][31:0], delta[3][31:0]};
        result[255:192] = {delta[6][31:0], delta[5][31:0]};
        result[319:256] = {32'h0, delta[7][31:0]};
      end
      ENC_RAW: begin
        result = data;
      end
      default: begin
        result = '0;
      end
    endcase
    return result;
  endfunction

  // STIMULUS
  int errors = 0;
  int checked = 0;
  int seen [8];

  task automatic check_line(logic [511:0] data, bit enable);
    logic [2:0] code;

    line = data;
    compress_en = enable;
    #1;
    code = expected_encoding(data, enable);
    checked++;
    seen[code]++;
    if (encoding !== code || length !== expected_length(code)) begin
      errors++;
      $display("FAIL encoding %0d length %0d, expected %0d for %h", encoding, length, code, data);
    end else if (payload !== expected_payload(data, code)) begin
      errors++;
      $display("FAIL payload of encoding %0d for %h", code, data);
    end else if (rebuilt !== data) begin
      errors++;
      $display("FAIL rebuilt line %h for %h", rebuilt, data);
    end
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // Deltas of n bytes, drawn near both ends of the signed range and in between.
  function automatic logic [63:0] random_delta(int bytes);
    logic [63:0] limit;

    limit = 64'd1 << (8 * bytes - 1);
    case ($urandom_range(3))
      0: return limit - 64'd1 - 64'($urandom_range(2));
      1: return -limit + 64'($urandom_range(2));
      2: return 64'($signed(32'($urandom()))) % limit;
      default: return 64'($urandom_range(3)) - 64'd1;
    endcase
  endfunction

  function automatic logic [511:0] delta_line(logic [63:0] first, int bytes);
    logic [511:0] data;

    data[63:0] = first;
    for (int i = 1; i < 8; i++) begin
      data[64*i +: 64] = first + random_delta(bytes);
    end
    return data;
  endfunction

  logic [511:0] data;
  logic [63:0]  first;
  logic [63:0]  bases [4] = '{64'd0, 64'hFFFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0000,
                              64'h7FFF_FFFF_FFFF_FFFF};
  logic [63:0]  edges [12] = '{64'd127, -64'd128, 64'd128, -64'd129, 64'd32767, -64'd32768,
                               64'd32768, -64'd32769, 64'h7FFF_FFFF, -64'h8000_0000,
                               64'h8000_0000, -64'h8000_0001};

  initial begin

    // Boundaries of every range, with bases at both ends so that deltas wrap
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 12; j++) begin
        for (int i = 1; i < 8; i++) begin
          data = {8{bases[k]}};
          data[64*i +: 64] = bases[k] + edges[j];
          check_line(data, 1'b1);
        end
      end
    end

    // Random lines of every class, with compression on and off
    for (int n = 0; n < 20000; n++) begin
      first = ($urandom_range(3) == 0) ? 64'd0 : random_word();
      case ($urandom_range(6))
        0: data = '0;
        1: data = {8{first}};
        2: data = delta_line(first, 1);
        3: data = delta_line(first, 2);
        4: data = delta_line(first, 4);
        5: data = {random_word(), random_word(), random_word(), random_word(),
                   random_word(), random_word(), random_word(), random_word()};
        default: begin
          data = delta_line(first, 1 << $urandom_range(2));
          data[64*$urandom_range(7) +: 64] ^= 64'd1 << $urandom_range(63);
        end
      endcase
      check_line(data, $urandom_range(7) != 0);
    end

    for (int code = 0; code < 6; code++) begin
      if (seen[code] < 100) begin
        errors++;
        $display("FAIL only %0d lines of encoding %0d", seen[code], code);
      end
    end
    $display("llc_codec_tb: %0d lines (ZERO %0d, REPEAT %0d, BD1 %0d, BD2 %0d, BD4 %0d, RAW %0d), %0d errors",
             checked, seen[0], seen[1], seen[2], seen[3], seen[4], seen[5], errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  end

endmodule
