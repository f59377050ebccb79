// Registered event pulses for the counters of the top.
module llc_bank_events (
  input  logic clk,
  input  logic reset,
  input  logic read_hit,
  input  logic miss,
  input  logic write,
  input  logic compaction,
  input  logic writeback,
  output logic event_read_hit,
  output logic event_miss,
  output logic event_write,
  output logic event_compaction,
  output logic event_writeback
);

  always_ff @(posedge clk) begin
    if (reset) begin
      event_read_hit <= 1'b0;
      event_miss <= 1'b0;
      event_write <= 1'b0;
      event_compaction <= 1'b0;
      event_writeback <= 1'b0;
    end else begin
      event_read_hit <= read_hit;
      event_miss <= miss;
      event_write <= write;
      event_compaction <= compaction;
      event_writeback <= writeback;
    end
  end

endmodule
