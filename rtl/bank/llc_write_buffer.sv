// Write-data buffer and the register that takes a write's data into the write pipeline.
module llc_write_buffer
  import llc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [LINE_BITS-1:0] push_data,
  input  logic                 take,
  output logic [LINE_BITS-1:0] holding,
  output logic                 wbuf_free
);

  localparam int DEPTH = WRITE_BUFFER_DEPTH;

  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [LINE_BITS-1:0] entry_data [DEPTH];

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      wbuf_free <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
      end
      if (take) begin
        read_ptr <= (read_ptr == 2'(DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
      end
      wbuf_free <= take;
    end
  end

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic gated_clk;

    llc_clock_gate u_gate (
      .clk       (clk),
      .enable    ((push && write_ptr == 2'(e)) || reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [LINE_BITS-1:0] data;

    always_ff @(posedge gated_clk) begin
      data <= push_data;
    end

    assign entry_data[e] = data;
  end

  // HOLDING REGISTER
  logic holding_clk;

  llc_clock_gate u_holding_gate (
    .clk       (clk),
    .enable    (take || reset),
    .scan_en   (scan_en),
    .gated_clk (holding_clk)
  );

  logic [LINE_BITS-1:0] head_data;

  always_comb begin
    head_data = entry_data[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_ptr == 2'(e)) begin
        head_data = entry_data[e];
      end
    end
  end

  always_ff @(posedge holding_clk) begin
    holding <= head_data;
  end

endmodule
