// Behavioural model of the 64 x 256 tag and segment-map SRAM macro.
module fakeram7_64x256 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [5:0]     addr_in,
  input  logic [255:0]   wd_in,
  output logic [255:0]   rd_out
);

  logic [255:0] memory [64];

  // FAULT INJECTION
  // +mbist_fault=PATTERN picks every instance whose path holds the dot-separated parts of
  // PATTERN in order, +mbist_fault_bit=N the stuck bit and +mbist_fault_value=V its value.
  // Parts rather than the whole text, since a flattened netlist renames the levels between
  // them (u_bank_3.u_u_data_5.u_ram for u_bank_3.u_data_5.u_ram).
  bit          fault_on;
  int unsigned fault_bit;
  bit          fault_value;

  function automatic int find_from(string path, string part, int start);
    for (int i = start; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return i + part.len();
      end
    end
    return -1;
  endfunction

  function automatic bit path_contains(string path, string pattern);
    int at;
    int first;
    at = 0;
    first = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == ".") begin
        if (i > first) begin
          at = find_from(path, pattern.substr(first, i - 1), at);
          if (at < 0) begin
            return 1'b0;
          end
        end
        first = i + 1;
      end
    end
    return 1'b1;
  endfunction

  initial begin : fault_setup
    string pattern;
    int value;

    fault_on = 1'b0;
    fault_bit = 0;
    fault_value = 1'b0;
    if ($value$plusargs("mbist_fault=%s", pattern)) begin
      fault_on = path_contains($sformatf("%m"), pattern);
    end
    if ($value$plusargs("mbist_fault_bit=%d", value)) begin
      fault_bit = value % 256;
    end
    if ($value$plusargs("mbist_fault_value=%d", value)) begin
      fault_value = value[0];
    end
    if (fault_on) begin
      $display("%m: bit %0d stuck at %0d", fault_bit, fault_value);
    end
  end

  function automatic logic [255:0] with_fault(logic [255:0] value);
    if (fault_on) begin
      value[fault_bit] = fault_value;
    end
    return value;
  endfunction

  // ACCESS
  // Writes replace the row. An unknown enable, write enable or address
  // corrupts the whole array, and a cycle with ce_in low leaves rd_out
  // unknown, so a design that relies on a held output fails here.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if ($isunknown({ce_in, we_in, addr_in})) begin
      for (int i = 0; i < 64; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
    end else begin
      if (we_in) begin
        memory[addr_in] <= with_fault(wd_in);
      end
      rd_out <= with_fault(memory[addr_in]);
    end
  end

endmodule
