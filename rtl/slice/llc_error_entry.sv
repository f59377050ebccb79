// One-entry holding register for requests answered ERROR by the top.
module llc_error_entry
  import llc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 load,
  input  logic [ADDR_BITS-1:6] load_addr,
  input  logic [ID_BITS-1:0]   load_id,
  input  logic                 pop,
  output logic                 valid,
  output logic [ADDR_BITS-1:6] addr,
  output logic [ID_BITS-1:0]   id,
  output logic                 ready
);

  logic entry_clk;

  // A new error may enter on the edge that pops the old one.
  assign ready = !valid | pop;

  llc_clock_gate u_entry_gate (
    .clk      (clk),
    .enable   (load),
    .scan_en  (scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    addr <= load_addr;
    id <= load_id;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else if (load) begin
      valid <= 1'b1;
    end else if (pop) begin
      valid <= 1'b0;
    end
  end

  // ASSERTIONS
  a_pop_valid: assert property (@(posedge clk) disable iff (!reset_n) pop |-> valid);
  a_load_free: assert property (@(posedge clk) disable iff (!reset_n) load |-> ready);

endmodule
