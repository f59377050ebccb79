// Request port input stage, bank steering, per-bank credits and the slice's request limit.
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
  input  logic                 final_taken,    // the port took a final response in the cycle before

  // ERROR ENTRY
  output logic                 error_load,
  output logic [ADDR_BITS-1:6] error_addr,
  output logic [ID_BITS-1:0]   error_id,
  input  logic                 error_ready,

  output logic                 accepting,      // req_ready before the port gate
  output logic                 drained         // no request held and every credit back
);

  localparam int REQUEST_CREDIT_BITS = $clog2(REQUEST_CREDITS + 1);
  localparam int WRITE_CREDIT_BITS = $clog2(WRITE_BUFFER_DEPTH + 1);
  localparam int WORDS = LINE_BITS / 64;
  localparam int REQUEST_LIMIT = 32;
  localparam int HELD_BITS = $clog2(REQUEST_LIMIT + 1);

  // HEAD AND SPILL
  // The head register alone drives the bank broadcast, so no select sits between it and the
  // spine. A request that arrives while the head waits goes to the spill register, which lets
  // req_ready come from a register and still take a request every cycle.
  // Both capture the port's fields whenever ready_q is high, whether or not req_valid is, so
  // that their clock gates are enabled from registers alone. req_valid arrives late from the
  // south edge and reaches only the valid, select, ready and held count flops.
  logic                 head_valid;
  logic                 spill_valid;
  logic                 head_valid_next;
  logic                 spill_valid_next;
  logic [WORDS:0]       from_spill;      // copies of spill_valid
  logic                 head_free;
  logic                 head_load;
  logic                 spill_load;
  logic                 head_clk;
  logic                 spill_clk;
  logic [2:0]           head_opcode;
  logic [ADDR_BITS-1:6] head_addr;
  logic [ID_BITS-1:0]   head_id;
  logic [MASK_BITS-1:0] head_mask;
  logic [LINE_BITS-1:0] head_wdata;
  logic [2:0]           spill_opcode;
  logic [ADDR_BITS-1:6] spill_addr;
  logic [ID_BITS-1:0]   spill_id;
  logic [MASK_BITS-1:0] spill_mask;
  logic [LINE_BITS-1:0] spill_wdata;
  logic                 ready_q;
  logic                 accept;
  logic                 send;
  logic                 held_full_next;

  assign req_ready = ready_q & port_enable;
  assign accepting = ready_q;
  assign accept = req_valid & req_ready;

  // A full spill register always has a full head in front of it, and ready_q is low then, so a
  // capture never overwrites a held request.
  assign head_free = !head_valid | send;
  assign head_load = head_free & (spill_valid | ready_q);
  assign spill_load = ready_q & !head_free;
  assign head_valid_next = !head_free | spill_valid | accept;
  assign spill_valid_next = !head_free & (spill_valid | accept);

  llc_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  llc_clock_gate u_spill_gate (
    .clk      (clk),
    .enable   (spill_load),
    .scan_en  (scan_en),
    .gated_clk(spill_clk)
  );

  // HEAD LOAD
  // The head's select is copied for each data word with its mask byte and once for the narrow
  // fields, so that no single register drives some 600 selects across the spine.
  always_ff @(posedge head_clk) begin
    if (from_spill[WORDS]) begin
      head_opcode <= spill_opcode;
      head_addr <= spill_addr;
      head_id <= spill_id;
    end else begin
      head_opcode <= req_opcode;
      head_addr <= req_addr;
      head_id <= req_id;
    end
  end

  for (genvar word = 0; word < WORDS; word++) begin : g_head_word
    logic [63:0] wdata;
    logic [7:0]  mask;

    always_ff @(posedge head_clk) begin
      if (from_spill[word]) begin
        wdata <= spill_wdata[64*word +: 64];
        mask <= spill_mask[8*word +: 8];
      end else begin
        wdata <= req_wdata[64*word +: 64];
        mask <= req_mask[8*word +: 8];
      end
    end

    assign head_wdata[64*word +: 64] = wdata;
    assign head_mask[8*word +: 8] = mask;
  end

  always_ff @(posedge spill_clk) begin
    spill_opcode <= req_opcode;
    spill_addr <= req_addr;
    spill_id <= req_id;
    spill_mask <= req_mask;
    spill_wdata <= req_wdata;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      spill_valid <= 1'b0;
      from_spill <= '0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spill_valid <= spill_valid_next;
      from_spill <= {(WORDS + 1){spill_valid_next}};
      ready_q <= open & !(head_valid_next & spill_valid_next) & !held_full_next;
    end
  end

  // REQUEST LIMIT
  // A request is held from its acceptance until the port takes its final response. The take
  // comes from the crossbar's registers a cycle late, so the count keeps a taken request for
  // one cycle more. Both outcomes of req_valid are formed from registers, and req_valid only
  // picks one of them.
  logic [HELD_BITS-1:0] held_count;
  logic [HELD_BITS-1:0] held_on_accept;
  logic [HELD_BITS-1:0] held_on_hold;

  assign held_on_accept = held_count + HELD_BITS'(!final_taken);
  assign held_on_hold = held_count - HELD_BITS'(final_taken);
  assign held_full_next = accept ? (held_on_accept == HELD_BITS'(REQUEST_LIMIT))
                                 : (held_on_hold == HELD_BITS'(REQUEST_LIMIT));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_count <= '0;
    end else begin
      held_count <= accept ? held_on_accept : held_on_hold;
    end
  end

  // HEAD DECODE
  // Decoded behind the head register, because the port's wires to the spine leave the input side
  // little room.
  logic [2:0]       head_bank;
  logic [7:0]       head_slice;
  logic             head_error;
  logic             head_writes;
  logic [BANKS-1:0] head_target;

  assign head_bank = head_addr[8:6] ^ head_addr[11:9] ^ head_addr[14:12];
  assign head_slice = head_addr[22:15] ^ head_addr[30:23] ^ head_addr[38:31] ^ {1'b0, head_addr[45:39]};
  assign head_error = head_opcode[2] | (head_slice != slice_id);
  assign head_writes = (head_opcode == OP_WRITE) | (head_opcode == OP_FILL);

  always_comb begin
    head_target = '0;
    head_target[head_bank] = 1'b1;
  end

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

    // A returned write credit is used in the cycle its register is set, so the loop through
    // the bank takes two cycles. The bank returns it early only when the data will have moved
    // by the time the next write lands.
    assign bank_req_valid[bank] = head_valid & !head_error & head_target[bank] & request_credit_free[bank]
                                  & (!head_writes | write_credit_free[bank] | write_returned[bank]);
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
      bank_req_valid[bank] |-> request_credits[bank] != '0 && (!head_writes || write_credits[bank] != '0 || write_returned[bank]));
  end

  // SEND
  assign error_load = head_valid & head_error & error_ready;
  assign send = (|bank_req_valid) | error_load;

  assign bank_req_opcode = head_opcode[1:0];
  assign bank_req_tag = head_addr[45:23];
  assign bank_req_set = head_addr[14:9];
  assign bank_req_id = head_id;
  assign bank_req_mask = head_mask;
  assign bank_req_wdata = head_wdata;

  assign error_addr = head_addr;
  assign error_id = head_id;

  assign drained = !head_valid & !spill_valid & (&all_returned);

  // ASSERTIONS
  a_spill_free_on_accept: assert property (@(posedge clk) disable iff (!reset_n)
    accept |-> !spill_valid);
  a_head_kept: assert property (@(posedge clk) disable iff (!reset_n)
    (head_valid && !send) |-> !head_load);
  a_spill_kept: assert property (@(posedge clk) disable iff (!reset_n)
    spill_valid |-> !spill_load);
  a_spill_behind_head: assert property (@(posedge clk) disable iff (!reset_n)
    spill_valid |-> head_valid);
  a_select_copies: assert property (@(posedge clk) disable iff (!reset_n)
    from_spill == {(WORDS + 1){spill_valid}});
  a_one_destination: assert property (@(posedge clk) disable iff (!reset_n)
    $onehot0({error_load, bank_req_valid}));
  a_held_range: assert property (@(posedge clk) disable iff (!reset_n)
    held_count <= HELD_BITS'(REQUEST_LIMIT));
  a_closed_at_limit: assert property (@(posedge clk) disable iff (!reset_n)
    held_count == HELD_BITS'(REQUEST_LIMIT) |-> !ready_q);
  a_take_held: assert property (@(posedge clk) disable iff (!reset_n)
    final_taken |-> held_count != '0);

endmodule
