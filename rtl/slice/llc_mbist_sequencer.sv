// March C- sequencer broadcast to every SRAM of the slice.
module llc_mbist_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       idle,
  output logic       close,
  output logic       mbist_mode,
  output logic       mbist_ce,
  output logic       mbist_we,
  output logic [7:0] mbist_addr,
  output logic       mbist_data,
  output logic       mbist_check,
  output logic       mbist_clear,
  output logic       busy,
  output logic       done
);

  // The last read is compared two cycles after it reaches a collar. The
  // drain covers the spine and bank registers on the way, so the fail bits
  // are final when done rises and every bank has left BIST before close
  // falls.
  localparam int DRAIN_CYCLES = 16;

  typedef enum logic [2:0] {
    READY,
    WAIT_IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } sequencer_state_t;

  sequencer_state_t state;
  logic [2:0]       element;  // M0 to M5
  logic             phase;    // first or second operation at an address
  logic [7:0]       address;

  // MARCH ELEMENTS
  logic two_operations;
  logic down;
  logic last_address;
  logic next_down;
  logic operation_write;
  logic operation_data;

  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);
  assign next_down = (element == 3'd2) || (element == 3'd3);
  assign operation_write = (element == 3'd0) || phase;
  assign operation_data = ((element == 3'd2) || (element == 3'd4)) ^ phase;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= READY;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        READY: begin
          if (start) begin
            state <= WAIT_IDLE;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end
        WAIT_IDLE: begin
          if (idle) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= MARCH;
        end
        MARCH: begin
          if ((element == 3'd5) && last_address) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (address == 8'(DRAIN_CYCLES - 1)) begin
            state <= READY;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign close = busy;

  // ADDRESS ORDER
  // The address counter also times the drain.
  always_ff @(posedge clk) begin
    case (state)
      MARCH: begin
        if (two_operations && !phase) begin
          phase <= 1'b1;
        end else begin
          phase <= 1'b0;
          if (element == 3'd5 && last_address) begin
            address <= 8'd0;
          end else if (last_address) begin
            element <= element + 3'd1;
            address <= {8{next_down}};
          end else if (down) begin
            address <= address - 8'd1;
          end else begin
            address <= address + 8'd1;
          end
        end
      end
      DRAIN: begin
        address <= address + 8'd1;
      end
      default: begin
        element <= 3'd0;
        phase <= 1'b0;
        address <= 8'd0;
      end
    endcase
  end

  // BROADCAST REGISTERS
  // The clear is also held through reset and while no result is kept, so
  // the fail bits read zero after a reset even where a bank leaves reset
  // later than the sequencer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_mode <= 1'b0;
      mbist_ce <= 1'b0;
      mbist_check <= 1'b0;
      mbist_clear <= 1'b1;
    end else begin
      mbist_mode <= (state == CLEAR) || (state == MARCH);
      mbist_ce <= state == MARCH;
      mbist_check <= (state == MARCH) && !operation_write;
      mbist_clear <= (state == CLEAR) || ((state == READY) && !done);
    end
  end

  always_ff @(posedge clk) begin
    mbist_we <= operation_write;
    mbist_data <= operation_data;
    mbist_addr <= address;
  end

endmodule
