// Event counters, STATUS and the clk side of the register read handshake.
module llc_clk_registers
  import llc_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // EVENTS
  input  logic [BANKS-1:0] event_read_hit,
  input  logic [BANKS-1:0] event_miss,
  input  logic [BANKS-1:0] event_write,
  input  logic [BANKS-1:0] event_compaction,
  input  logic [BANKS-1:0] event_writeback,
  input  logic             event_error,
  input  logic [3:0]       status,              // {MBIST_FAIL, MBIST_DONE, MBIST_BUSY, READY}

  // READ HANDSHAKE
  input  logic             read_request,        // pclk domain
  input  logic [3:0]       read_select,         // pclk domain, stable while requested
  input  logic [5:0]       clear_hold,          // pclk domain, stable while requested
  output logic             read_acknowledge,
  output logic [31:0]      read_data
);

  localparam int BANK_EVENTS = 5;
  localparam int COUNT_BITS = $clog2(BANKS + 1);

  // COUNTERS
  // Bank pulses are registered at the spine and summed a cycle later, so the adders see only
  // local registers.
  logic [BANK_EVENTS-1:0][BANKS-1:0]      bank_pulse;
  logic [BANK_EVENTS-1:0][COUNT_BITS-1:0] bank_count;
  logic [BANK_EVENTS-1:0][31:0]           bank_counter;
  logic                                   error_pulse;
  logic [31:0]                            error_counter;
  logic                                   error_full;        // ERRORS holds 0xFFFFFFFF
  logic                                   error_full_next;
  logic [BANK_EVENTS-1:0][COUNT_BITS-1:0] pulse_sum;
  logic [BANK_EVENTS:0]                   clear;
  logic                                   take;

  always_comb begin
    for (int kind = 0; kind < BANK_EVENTS; kind++) begin
      pulse_sum[kind] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        pulse_sum[kind] = pulse_sum[kind] + COUNT_BITS'(bank_pulse[kind][bank]);
      end
    end
  end

  // A counter cleared over APB loads 0 in the cycle that takes the request, and the count
  // of that cycle is lost.
  assign clear = {BANK_EVENTS+1{take}} & clear_hold;

  // ERRORS SATURATION
  // The limit is decided on the pulse register, a cycle ahead of the counter, so that the
  // counter's carry chain gains no gate. A full counter takes no pulse.
  assign error_full_next = !clear[BANK_EVENTS] & (error_full | (error_pulse & (error_counter == 32'hFFFF_FFFE)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_pulse <= '0;
      bank_count <= '0;
      bank_counter <= '0;
      error_pulse <= 1'b0;
      error_counter <= '0;
      error_full <= 1'b0;
    end else begin
      bank_pulse[0] <= event_read_hit;
      bank_pulse[1] <= event_miss;
      bank_pulse[2] <= event_write;
      bank_pulse[3] <= event_compaction;
      bank_pulse[4] <= event_writeback;
      bank_count <= pulse_sum;
      for (int kind = 0; kind < BANK_EVENTS; kind++) begin
        if (clear[kind]) begin
          bank_counter[kind] <= '0;
        end else begin
          bank_counter[kind] <= bank_counter[kind] + 32'(bank_count[kind]);
        end
      end
      error_full <= error_full_next;
      error_pulse <= event_error & !error_full_next;
      if (clear[BANK_EVENTS]) begin
        error_counter <= '0;
      end else begin
        error_counter <= error_counter + 32'(error_pulse);
      end
    end
  end

  // READ HANDSHAKE
  logic        request_sync;
  logic        hold_clk;
  logic [31:0] selected;

  llc_sync u_read_request_sync (
    .clk     (clk),
    .data_in (read_request),
    .data_out(request_sync)
  );

  // Nothing is taken during the clk reset. The reset clears read_acknowledge while the request
  // is still high, and the pclk side, which sees the reset two pclk edges late, may still be
  // sampling read_data.
  assign take = reset_n & request_sync & !read_acknowledge;

  always_comb begin
    case (read_select)
      4'd3:    selected = {28'b0, status};
      4'd4:    selected = bank_counter[0];
      4'd5:    selected = bank_counter[1];
      4'd6:    selected = bank_counter[2];
      4'd7:    selected = bank_counter[3];
      4'd8:    selected = bank_counter[4];
      default: selected = error_counter;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_acknowledge <= 1'b0;
    end else if (take) begin
      read_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      read_acknowledge <= 1'b0;
    end
  end

  // read_data has no reset and stays unchanged until the next request is taken.
  llc_clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (take),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_data <= selected;
  end

  // ASSERTIONS
  a_error_full: assert property (@(posedge clk) disable iff (!reset_n)
    error_full == (error_counter == '1));
  a_read_select_settled: assert property (@(posedge clk)
    take |-> $stable(read_select) && $stable(clear_hold));

endmodule
