// Lowest run of free segments for a line of a given length.
module llc_free_run (
  input  logic [31:0] bitmap,
  input  logic [3:0]  length,
  output logic        found,
  output logic [4:0]  start,
  output logic [5:0]  free_count
);

  // RUN TABLES
  // run[n][s] is set when segments s to s+n-1 are free and s+n <= 32. Each
  // table is one AND of two shorter ones, which keeps the depth at three
  // gates. Lengths above 8 find no run.
  logic [31:0] run [16];

  always_comb begin
    run[0] = '1;
    run[1] = bitmap;
    run[2] = bitmap & (bitmap >> 1);
    run[3] = run[2] & (bitmap >> 2);
    run[4] = run[2] & (run[2] >> 2);
    run[5] = run[4] & (bitmap >> 4);
    run[6] = run[4] & (run[2] >> 4);
    run[7] = run[4] & (run[3] >> 4);
    run[8] = run[4] & (run[4] >> 4);
    for (int n = 9; n < 16; n++) begin
      run[n] = '0;
    end
  end

  // FIRST RUN
  // Binary tree over the candidate starts, so the lowest one is found in
  // five mux levels.
  logic [31:0] candidate;
  logic [15:0] valid_2;
  logic [7:0]  valid_4;
  logic [3:0]  valid_8;
  logic [1:0]  valid_16;
  logic        index_2 [16];
  logic [1:0]  index_4 [8];
  logic [2:0]  index_8 [4];
  logic [3:0]  index_16 [2];

  assign candidate = run[length];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      valid_2[k] = candidate[2*k] | candidate[2*k+1];
      index_2[k] = ~candidate[2*k];
    end
    for (int k = 0; k < 8; k++) begin
      valid_4[k] = valid_2[2*k] | valid_2[2*k+1];
      index_4[k] = valid_2[2*k] ? {1'b0, index_2[2*k]} : {1'b1, index_2[2*k+1]};
    end
    for (int k = 0; k < 4; k++) begin
      valid_8[k] = valid_4[2*k] | valid_4[2*k+1];
      index_8[k] = valid_4[2*k] ? {1'b0, index_4[2*k]} : {1'b1, index_4[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      valid_16[k] = valid_8[2*k] | valid_8[2*k+1];
      index_16[k] = valid_8[2*k] ? {1'b0, index_8[2*k]} : {1'b1, index_8[2*k+1]};
    end
  end

  assign found = valid_16[0] | valid_16[1];
  assign start = valid_16[0] ? {1'b0, index_16[0]} : {1'b1, index_16[1]};

  // FREE SEGMENT COUNT
  // Adder tree rather than a running sum, to keep it five adders deep.
  logic [1:0] count_2 [16];
  logic [2:0] count_4 [8];
  logic [3:0] count_8 [4];
  logic [4:0] count_16 [2];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      count_2[k] = {1'b0, bitmap[2*k]} + {1'b0, bitmap[2*k+1]};
    end
    for (int k = 0; k < 8; k++) begin
      count_4[k] = {1'b0, count_2[2*k]} + {1'b0, count_2[2*k+1]};
    end
    for (int k = 0; k < 4; k++) begin
      count_8[k] = {1'b0, count_4[2*k]} + {1'b0, count_4[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      count_16[k] = {1'b0, count_8[2*k]} + {1'b0, count_8[2*k+1]};
    end
  end

  assign free_count = {1'b0, count_16[0]} + {1'b0, count_16[1]};

endmodule
