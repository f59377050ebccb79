// Constants shared by the Thelxinoe slice and its banks.
package llc_pkg;

  // SIZES
  localparam int BANKS = 8;
  localparam int SETS = 64;
  localparam int WAYS = 8;
  localparam int SEGMENTS = 32;
  localparam int LINE_BITS = 512;
  localparam int MASK_BITS = 64;
  localparam int ADDR_BITS = 46;
  localparam int ID_BITS = 8;
  localparam int TAG_BITS = 23;
  localparam int SET_BITS = 6;

  // CREDITS AND QUEUES
  localparam int WRITE_BUFFER_DEPTH = 1;  // 1 to 3; 1 comes nearest the planned size
  localparam int REQUEST_CREDITS = 7;
  localparam int CONTEXT_BITS = $clog2(REQUEST_CREDITS);
  // Every value of a context pointer names an entry of the context fields; the
  // entries past REQUEST_CREDITS read as zero, so that no read passes the end.
  localparam int CONTEXT_SLOTS = 2 ** CONTEXT_BITS;
  localparam int HOLDING_ENTRIES = 3;
  localparam int ROW_COPIES = 4;
  localparam int RESPONSE_HEADERS = REQUEST_CREDITS + 1;
  localparam int RESPONSE_DATA_ENTRIES = 3;

  // REQUEST OPCODES
  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_FILL = 3'd2;
  localparam logic [2:0] OP_FLUSH = 3'd3;

  // RESPONSE OPCODES
  localparam logic [2:0] RSP_DATA = 3'd0;
  localparam logic [2:0] RSP_ACK = 3'd1;
  localparam logic [2:0] RSP_MISS = 3'd2;
  localparam logic [2:0] RSP_WRITEBACK = 3'd3;
  localparam logic [2:0] RSP_ERROR = 3'd4;

  // LINE STATES
  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_CLEAN = 2'd1;
  localparam logic [1:0] STATE_DIRTY = 2'd2;

  // ENCODINGS
  localparam logic [2:0] ENC_ZERO = 3'd0;
  localparam logic [2:0] ENC_REPEAT = 3'd1;
  localparam logic [2:0] ENC_BD1 = 3'd2;
  localparam logic [2:0] ENC_BD2 = 3'd3;
  localparam logic [2:0] ENC_BD4 = 3'd4;
  localparam logic [2:0] ENC_RAW = 3'd5;

  // IDENTIFIERS
  localparam logic [31:0] DESIGN_ID = 32'h4C4C_4331;
  localparam logic [31:0] JTAG_IDCODE = 32'h4C4C_C001;

endpackage
