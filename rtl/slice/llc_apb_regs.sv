// APB register block with the pclk side of the configuration and read handshakes.
module llc_apb_regs
  import llc_pkg::*;
(
  input  logic        pclk,
  input  logic        reset_n,            // presetn synchronizer output
  input  logic        scan_en,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CLK DOMAIN
  input  logic        clk_active,
  output logic        config_request,
  output logic [8:0]  config_hold,        // {COMPRESS_EN, SLICE_ID}
  input  logic        config_acknowledge,
  output logic        read_request,
  output logic [3:0]  read_select,        // word address of the clk register
  output logic [5:0]  clear_hold,         // COUNTER_CLEAR bits, 0 for a read
  input  logic        read_acknowledge,
  input  logic [31:0] read_data
);

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_SLICE_ID = 10'd2;
  localparam logic [9:0] WORD_STATUS = 10'd3;
  localparam logic [9:0] WORD_ERRORS = 10'd9;
  localparam logic [9:0] WORD_CLEAR = 10'd10;

  // SYNCHRONIZERS
  logic clk_active_sync;
  logic config_ack_sync;
  logic read_ack_sync;

  llc_sync u_clk_active_sync (
    .clk     (pclk),
    .data_in (clk_active),
    .data_out(clk_active_sync)
  );

  llc_sync u_config_ack_sync (
    .clk     (pclk),
    .data_in (config_acknowledge),
    .data_out(config_ack_sync)
  );

  llc_sync u_read_ack_sync (
    .clk     (pclk),
    .data_in (read_acknowledge),
    .data_out(read_ack_sync)
  );

  // DECODE
  logic [9:0]  word;
  logic        local_register;
  logic        clk_register;
  logic [31:0] local_value;
  logic        compress_en;
  logic [7:0]  slice_id;

  assign word = apb_paddr[11:2];
  assign local_register = word <= WORD_SLICE_ID;
  assign clk_register = (word >= WORD_STATUS) & (word <= WORD_ERRORS);

  always_comb begin
    case (word[1:0])
      2'd0:    local_value = DESIGN_ID;
      2'd1:    local_value = {31'b0, compress_en};
      default: local_value = {24'b0, slice_id};
    endcase
  end

  // TRANSFER
  // A transfer is decoded in its first cycle with psel, so a local register answers in the first
  // access cycle and a transfer that starts while the block leaves reset still ends.
  logic        transfer_active;
  logic        read_waiting;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [31:0] prdata_next;
  logic        prdata_load;
  logic        prdata_clk;
  logic        start;
  logic        finish;
  logic        respond_local;
  logic        respond_error;
  logic        read_start;
  logic        clear_start;
  logic        read_launch;
  logic        read_done;
  logic        read_abort;

  assign start = apb_psel & !transfer_active;
  assign finish = apb_psel & apb_penable & pready_q;
  assign respond_local = start & local_register & !(apb_pwrite & (word == WORD_ID));
  // A write to COUNTER_CLEAR takes the read handshake, so that it ends once the clk side
  // has cleared the counters.
  assign clear_start = apb_pwrite & (word == WORD_CLEAR);
  assign read_start = start & ((clk_register & !apb_pwrite) | clear_start) & clk_active_sync;
  assign respond_error = start & !respond_local & !read_start;

  // A read in flight when the clk domain enters reset ends with an error. A read starts its
  // handshake at once unless the previous one is still returning to zero. Nothing launches
  // during presetn, which clears read_request while the clk side may still be taking it, so
  // read_select and clear_hold stay as they were.
  assign read_abort = read_waiting & !clk_active_sync;
  assign read_done = read_waiting & clk_active_sync & read_request & read_ack_sync;
  assign read_launch = reset_n & (read_start | (read_waiting & clk_active_sync)) & !read_request & !read_ack_sync;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      transfer_active <= 1'b0;
      read_waiting <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      if (start) begin
        transfer_active <= 1'b1;
      end else if (finish) begin
        transfer_active <= 1'b0;
      end

      if (read_start) begin
        read_waiting <= 1'b1;
      end else if (read_done || read_abort) begin
        read_waiting <= 1'b0;
      end

      if (respond_local || respond_error || read_done || read_abort) begin
        pready_q <= 1'b1;
        pslverr_q <= respond_error | read_abort;
      end else if (finish) begin
        pready_q <= 1'b0;
        pslverr_q <= 1'b0;
      end
    end
  end

  always_comb begin
    prdata_next = '0;
    if (respond_local && !apb_pwrite) begin
      prdata_next = local_value;
    end else if (read_done) begin
      prdata_next = read_data;
    end
  end

  assign prdata_load = respond_local | respond_error | read_done | read_abort;

  llc_clock_gate u_prdata_gate (
    .clk      (pclk),
    .enable   (prdata_load),
    .scan_en  (scan_en),
    .gated_clk(prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    prdata_q <= prdata_next;
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q & reset_n;
  assign apb_pslverr = pslverr_q;

  // READ HANDSHAKE
  // read_select is held from the request until the next one, which waits for the acknowledge
  // to fall.
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      read_request <= 1'b0;
    end else if (read_launch) begin
      read_request <= 1'b1;
    end else if (read_abort || read_ack_sync) begin
      read_request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (read_launch) begin
      read_select <= word[3:0];
      clear_hold <= {6{apb_pwrite}} & apb_pwdata[5:0];
    end
  end

  // REGISTERS
  logic       write_finish;
  logic       config_changed;
  logic       compress_next;
  logic [7:0] slice_id_next;

  assign write_finish = finish & apb_pwrite & !pslverr_q;
  assign config_changed = write_finish & ((word == WORD_CTRL) | (word == WORD_SLICE_ID));

  always_comb begin
    compress_next = compress_en;
    slice_id_next = slice_id;
    if (write_finish && word == WORD_CTRL) begin
      compress_next = apb_pwdata[0];
    end
    if (write_finish && word == WORD_SLICE_ID) begin
      slice_id_next = apb_pwdata[7:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      compress_en <= 1'b1;
      slice_id <= '0;
    end else begin
      compress_en <= compress_next;
      slice_id <= slice_id_next;
    end
  end

  // CONFIGURATION HANDSHAKE
  // A copy is sent after presetn, after every write to CTRL or SLICE_ID and after every clk
  // reset. config_hold stays unchanged from the request until the acknowledge falls, and takes
  // the registers' next values, so a write that ends on the launch edge is in that copy.
  logic config_pending;
  logic config_write_start;
  logic config_due;
  logic config_launch;

  // A copy that is due waits while a write to CTRL or SLICE_ID is in its setup cycle and
  // leaves with it on the next edge. Left to go first, it would make that write wait a whole
  // round trip of 6 pclk cycles, more than 20 clk and 4 pclk cycles at the rated clocks.
  assign config_write_start = start & apb_pwrite & ((word == WORD_CTRL) | (word == WORD_SLICE_ID));
  assign config_due = config_changed | (config_pending & !config_write_start);
  assign config_launch = reset_n & config_due & clk_active_sync & !config_request & !config_ack_sync;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      config_pending <= 1'b1;
      config_request <= 1'b0;
    end else begin
      config_pending <= !clk_active_sync | ((config_changed | config_pending) & !config_launch);
      if (config_launch) begin
        config_request <= 1'b1;
      end else if (config_ack_sync) begin
        config_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (config_launch) begin
      config_hold <= {compress_next, slice_id_next};
    end
  end

  // ASSERTIONS
  a_pready_in_transfer: assert property (@(posedge pclk) disable iff (!reset_n)
    pready_q |-> transfer_active);
  a_read_select_stable: assert property (@(posedge pclk) disable iff (!reset_n)
    read_request && $past(read_request) |-> $stable(read_select));
  a_clear_hold_stable: assert property (@(posedge pclk) disable iff (!reset_n)
    read_request && $past(read_request) |-> $stable(clear_hold));
  a_config_hold_stable: assert property (@(posedge pclk) disable iff (!reset_n)
    config_request && $past(config_request) |-> $stable(config_hold));
  // read_data must not change within a pclk cycle before it is taken, whatever the clk
  // domain's reset does, since the crossing has no hold check.
  a_read_data_settled: assert property (@(posedge pclk) disable iff (!reset_n)
    read_done |-> $stable(read_data));

endmodule
