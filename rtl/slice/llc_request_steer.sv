// Request port input stage, bank steering and per-bank credits.
module llc_request_steer
  import llc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 port_enable,
  input  logic                 open,
  input  logic [7:0]           slice_id,

  // REQUEST PORT
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [2:0]           req_opcode,
  input  logic [ADDR_BITS-1:6] req_addr,
  input  logic [ID_BITS-1:0]   req_id,
  input  logic [LINE_BITS-1:0] req_wdata,
  input  logic [MASK_BITS-1:0] req_mask,

  // BANK REQUESTS
  output logic [BANKS-1:0]     bank_req_valid,
  output logic [1:0]           bank_req_opcode,
  output logic [TAG_BITS-1:0]  bank_req_tag,
  output logic [SET_BITS-1:0]  bank_req_set,
  output logic [ID_BITS-1:0]   bank_req_id,
  output logic [MASK_BITS-1:0] bank_req_mask,
  output logic [LINE_BITS-1:0] bank_req_wdata,
  input  logic [BANKS-1:0]     wbuf_free,
  input  logic [BANKS-1:0]     final_popped,

  // ERROR ENTRY
  output logic                 error_load,
  output logic [ADDR_BITS-1:6] error_addr,
  output logic [ID_BITS-1:0]   error_id,
  input  logic                 error_ready,

  output logic                 accepting,      // req_ready before the port gate
  output logic                 drained         // no request held and every credit back
);

  localparam int SLOTS = 2;
  localparam int REQUEST_CREDIT_BITS = $clog2(REQUEST_CREDITS + 1);
  localparam int WRITE_CREDIT_BITS = $clog2(WRITE_BUFFER_DEPTH + 1);

  // INPUT SLOTS
  // Two slots let req_ready come from a register and still take a request every cycle.
  logic [SLOTS-1:0]                slot_valid;
  logic [SLOTS-1:0]                slot_valid_next;
  logic [SLOTS-1:0]                slot_load;
  logic [SLOTS-1:0]                slot_clk;
  logic [SLOTS-1:0][2:0]           slot_opcode;
  logic [SLOTS-1:0][ADDR_BITS-1:6] slot_addr;
  logic [SLOTS-1:0][ID_BITS-1:0]   slot_id;
  logic [SLOTS-1:0][MASK_BITS-1:0] slot_mask;
  logic [SLOTS-1:0][LINE_BITS-1:0] slot_wdata;
  logic                            write_slot;
  logic                            read_slot;
  logic                            ready_q;
  logic                            accept;
  logic                            send;

  assign req_ready = ready_q & port_enable;
  assign accepting = ready_q;
  assign accept = req_valid & req_ready;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign slot_load[slot] = accept & (write_slot == 1'(slot));

    llc_clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (slot_load[slot]),
      .scan_en  (scan_en),
      .gated_clk(slot_clk[slot])
    );

    logic [2:0]           opcode;
    logic [ADDR_BITS-1:6] addr;
    logic [ID_BITS-1:0]   id;
    logic [MASK_BITS-1:0] mask;
    logic [LINE_BITS-1:0] wdata;

    always_ff @(posedge slot_clk[slot]) begin
      opcode <= req_opcode;
      addr <= req_addr;
      id <= req_id;
      mask <= req_mask;
      wdata <= req_wdata;
    end

    assign slot_opcode[slot] = opcode;
    assign slot_addr[slot] = addr;
    assign slot_id[slot] = id;
    assign slot_mask[slot] = mask;
    assign slot_wdata[slot] = wdata;

    always_comb begin
      slot_valid_next[slot] = slot_valid[slot];
      if (slot_load[slot]) begin
        slot_valid_next[slot] = 1'b1;
      end else if (send && read_slot == 1'(slot)) begin
        slot_valid_next[slot] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      write_slot <= write_slot ^ accept;
      read_slot <= read_slot ^ send;
      ready_q <= open & !(&slot_valid_next);
    end
  end

  // HEAD DECODE
  // Each slot is decoded on its own and only the results pass the head select, which keeps the
  // wide select off the path to the banks.
  logic [SLOTS-1:0]            slot_error;
  logic [SLOTS-1:0]            slot_writes;
  logic [SLOTS-1:0][BANKS-1:0] slot_target;
  logic                        head_valid;
  logic [2:0]                  head_opcode;
  logic [ADDR_BITS-1:6]        head_addr;
  logic                        head_error;
  logic                        head_writes;
  logic [BANKS-1:0]            head_target;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_decode
    logic [2:0] bank;
    logic [7:0] slice;

    assign bank = slot_addr[slot][8:6] ^ slot_addr[slot][11:9] ^ slot_addr[slot][14:12];
    assign slice = slot_addr[slot][22:15] ^ slot_addr[slot][30:23] ^ slot_addr[slot][38:31]
                   ^ {1'b0, slot_addr[slot][45:39]};
    assign slot_error[slot] = slot_opcode[slot][2] | (slice != slice_id);
    assign slot_writes[slot] = (slot_opcode[slot] == OP_WRITE) | (slot_opcode[slot] == OP_FILL);

    always_comb begin
      slot_target[slot] = '0;
      slot_target[slot][bank] = 1'b1;
    end
  end

  assign head_valid = slot_valid[read_slot];
  assign head_opcode = slot_opcode[read_slot];
  assign head_addr = slot_addr[read_slot];
  assign head_error = slot_error[read_slot];
  assign head_writes = slot_writes[read_slot];
  assign head_target = slot_target[read_slot];

  // CREDITS
  logic [BANKS-1:0][REQUEST_CREDIT_BITS-1:0] request_credits;
  logic [BANKS-1:0][WRITE_CREDIT_BITS-1:0]   write_credits;
  logic [BANKS-1:0]                          request_credit_free;
  logic [BANKS-1:0]                          write_credit_free;
  logic [BANKS-1:0]                          write_returned;
  logic [BANKS-1:0]                          send_write;
  logic [BANKS-1:0]                          all_returned;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
    logic [REQUEST_CREDIT_BITS-1:0] request_next;
    logic [WRITE_CREDIT_BITS-1:0]   write_next;

    assign bank_req_valid[bank] = head_valid & !head_error & head_target[bank] & request_credit_free[bank]
                                  & (!head_writes | write_credit_free[bank]);
    assign send_write[bank] = bank_req_valid[bank] & head_writes;

    always_comb begin
      request_next = request_credits[bank];
      if (bank_req_valid[bank] && !final_popped[bank]) begin
        request_next = request_credits[bank] - 1'b1;
      end else if (!bank_req_valid[bank] && final_popped[bank]) begin
        request_next = request_credits[bank] + 1'b1;
      end
    end

    always_comb begin
      write_next = write_credits[bank];
      if (send_write[bank] && !write_returned[bank]) begin
        write_next = write_credits[bank] - 1'b1;
      end else if (!send_write[bank] && write_returned[bank]) begin
        write_next = write_credits[bank] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        request_credits[bank] <= REQUEST_CREDIT_BITS'(REQUEST_CREDITS);
        write_credits[bank] <= WRITE_CREDIT_BITS'(WRITE_BUFFER_DEPTH);
        request_credit_free[bank] <= 1'b1;
        write_credit_free[bank] <= 1'b1;
        write_returned[bank] <= 1'b0;
      end else begin
        request_credits[bank] <= request_next;
        write_credits[bank] <= write_next;
        request_credit_free[bank] <= request_next != '0;
        write_credit_free[bank] <= write_next != '0;
        write_returned[bank] <= wbuf_free[bank];
      end
    end

    assign all_returned[bank] = (request_credits[bank] == REQUEST_CREDIT_BITS'(REQUEST_CREDITS))
                                & (write_credits[bank] == WRITE_CREDIT_BITS'(WRITE_BUFFER_DEPTH))
                                & !write_returned[bank];

    // ASSERTIONS
    a_request_credit_range: assert property (@(posedge clk) disable iff (!reset_n)
      request_credits[bank] <= REQUEST_CREDIT_BITS'(REQUEST_CREDITS));
    a_write_credit_range: assert property (@(posedge clk) disable iff (!reset_n)
      write_credits[bank] <= WRITE_CREDIT_BITS'(WRITE_BUFFER_DEPTH));
    a_request_credit_return: assert property (@(posedge clk) disable iff (!reset_n)
      final_popped[bank] |-> request_credits[bank] != REQUEST_CREDIT_BITS'(REQUEST_CREDITS));
    a_write_credit_return: assert property (@(posedge clk) disable iff (!reset_n)
      write_returned[bank] |-> write_credits[bank] != WRITE_CREDIT_BITS'(WRITE_BUFFER_DEPTH));
    a_send_with_credit: assert property (@(posedge clk) disable iff (!reset_n)
      bank_req_valid[bank] |-> request_credits[bank] != '0 && (!head_writes || write_credits[bank] != '0));
  end

  // SEND
  assign error_load = head_valid & head_error & error_ready;
  assign send = (|bank_req_valid) | error_load;

  assign bank_req_opcode = head_opcode[1:0];
  assign bank_req_tag = head_addr[45:23];
  assign bank_req_set = head_addr[14:9];
  assign bank_req_id = slot_id[read_slot];
  assign bank_req_mask = slot_mask[read_slot];
  assign bank_req_wdata = slot_wdata[read_slot];

  assign error_addr = head_addr;
  assign error_id = slot_id[read_slot];

  assign drained = (slot_valid == '0) & (&all_returned);

  // ASSERTIONS
  a_slot_free_on_load: assert property (@(posedge clk) disable iff (!reset_n)
    accept |-> !slot_valid[write_slot]);
  a_one_destination: assert property (@(posedge clk) disable iff (!reset_n)
    $onehot0({error_load, bank_req_valid}));

endmodule
