// Thelxinoe compressed last-level cache slice: eight banks around the steering and response spine.
module llc_slice
  import llc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // REQUEST PORT
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [2:0]   req_opcode,
  input  logic [45:0]  req_addr,
  input  logic [7:0]   req_id,
  input  logic [511:0] req_wdata,
  input  logic [63:0]  req_mask,

  // RESPONSE PORT
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [2:0]   rsp_opcode,
  output logic [7:0]   rsp_id,
  output logic [39:0]  rsp_addr,
  output logic [511:0] rsp_data,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TAP
  input  logic         tck,
  input  logic         trst_n,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,

  // SCAN
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  localparam int MACROS = BANKS * 10;

  // RESETS
  logic             port_enable;
  logic             reset_sync_n;
  logic             reset_n;
  logic [BANKS-1:0] bank_reset_n;
  logic             clk_active;
  logic             apb_reset_n;

  llc_reset_ctrl u_reset_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .port_enable (port_enable),
    .clk_sync_n  (reset_sync_n),
    .top_reset_n (reset_n),
    .bank_reset_n(bank_reset_n),
    .clk_active  (clk_active),
    .apb_reset_n (apb_reset_n)
  );

  // CONFIGURATION
  logic        config_request;
  logic [8:0]  config_hold;
  logic        config_acknowledge;
  logic        compress_en;
  logic [7:0]  slice_id;
  logic        config_valid;
  logic        steer_drained;
  logic        bist_mode;
  logic        read_request;
  logic [3:0]  read_select;
  logic [5:0]  clear_hold;
  logic        read_acknowledge;
  logic [31:0] read_data;

  llc_apb_regs u_apb_regs (
    .pclk              (pclk),
    .reset_n           (apb_reset_n),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk_active        (clk_active),
    .config_request    (config_request),
    .config_hold       (config_hold),
    .config_acknowledge(config_acknowledge),
    .read_request      (read_request),
    .read_select       (read_select),
    .clear_hold        (clear_hold),
    .read_acknowledge  (read_acknowledge),
    .read_data         (read_data)
  );

  llc_config_copy u_config_copy (
    .clk               (clk),
    .reset_n           (reset_n),
    .config_request    (config_request),
    .config_hold       (config_hold),
    .config_acknowledge(config_acknowledge),
    .requests_idle     (steer_drained),
    .bist_mode         (bist_mode),
    .compress_en       (compress_en),
    .slice_id          (slice_id),
    .config_valid      (config_valid)
  );

  // BANK BUSES
  logic [BANKS-1:0]                bank_req_valid;
  logic [1:0]                      bank_req_opcode;
  logic [TAG_BITS-1:0]             bank_req_tag;
  logic [SET_BITS-1:0]             bank_req_set;
  logic [ID_BITS-1:0]              bank_req_id;
  logic [MASK_BITS-1:0]            bank_req_mask;
  logic [LINE_BITS-1:0]            bank_req_wdata;
  logic [BANKS-1:0]                wbuf_free;
  logic [BANKS-1:0]                bank_rsp_valid;
  logic [BANKS-1:0][2:0]           bank_rsp_opcode;
  logic [BANKS-1:0][ID_BITS-1:0]   bank_rsp_id;
  logic [BANKS-1:0][TAG_BITS-1:0]  bank_rsp_tag;
  logic [BANKS-1:0][SET_BITS-1:0]  bank_rsp_set;
  logic [BANKS-1:0][LINE_BITS-1:0] bank_rsp_data;
  logic [BANKS-1:0]                bank_rsp_pop;
  logic [BANKS-1:0]                final_popped;
  logic [BANKS-1:0]                init_done;
  logic [BANKS-1:0]                event_read_hit;
  logic [BANKS-1:0]                event_miss;
  logic [BANKS-1:0]                event_write;
  logic [BANKS-1:0]                event_compaction;
  logic [BANKS-1:0]                event_writeback;
  logic [MACROS-1:0]               bank_fail;

  // STEERING
  logic                 open;
  logic                 accepting;
  logic                 error_load;
  logic [ADDR_BITS-1:6] error_load_addr;
  logic [ID_BITS-1:0]   error_load_id;
  logic                 error_ready;
  logic                 error_valid;
  logic [ADDR_BITS-1:6] error_addr;
  logic [ID_BITS-1:0]   error_id;
  logic                 error_pop;
  logic                 final_taken;

  llc_request_steer u_request_steer (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .port_enable   (port_enable),
    .open          (open),
    .slice_id      (slice_id),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_opcode    (req_opcode),
    .req_addr      (req_addr[45:6]),
    .req_id        (req_id),
    .req_wdata     (req_wdata),
    .req_mask      (req_mask),
    .bank_req_valid(bank_req_valid),
    .bank_req_opcode(bank_req_opcode),
    .bank_req_tag  (bank_req_tag),
    .bank_req_set  (bank_req_set),
    .bank_req_id   (bank_req_id),
    .bank_req_mask (bank_req_mask),
    .bank_req_wdata(bank_req_wdata),
    .wbuf_free     (wbuf_free),
    .final_popped  (final_popped),
    .final_taken   (final_taken),
    .error_load    (error_load),
    .error_addr    (error_load_addr),
    .error_id      (error_load_id),
    .error_ready   (error_ready),
    .accepting     (accepting),
    .drained       (steer_drained)
  );

  llc_error_entry u_error_entry (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .load     (error_load),
    .load_addr(error_load_addr),
    .load_id  (error_load_id),
    .pop      (error_pop),
    .valid    (error_valid),
    .addr     (error_addr),
    .id       (error_id),
    .ready    (error_ready)
  );

  // RESPONSES
  // The merge runs along the spine in physical order, one stage beside each bank column, from both
  // ends toward the crossbar in the middle beside the narrow response pins, so any cut of the spine
  // carries one partial response bus. Synthesis must keep the stages as modules, or it may rebuild
  // the chain as a tree.
  localparam int MERGE_BITS = 3 + ID_BITS + TAG_BITS + SET_BITS + LINE_BITS;

  logic [MERGE_BITS-1:0] west_partial;
  logic [MERGE_BITS-1:0] east_partial;
  logic [MERGE_BITS-1:0] column_0_partial;
  logic [MERGE_BITS-1:0] column_3_partial;
  logic                  xbar_empty;
  logic                  drained;

  llc_response_merge_stage u_response_merge_0 (
    .grant          ({bank_rsp_pop[4], bank_rsp_pop[0]}),
    .final_popped   ({final_popped[4], final_popped[0]}),
    .bank_rsp_opcode({bank_rsp_opcode[4], bank_rsp_opcode[0]}),
    .bank_rsp_id    ({bank_rsp_id[4], bank_rsp_id[0]}),
    .bank_rsp_tag   ({bank_rsp_tag[4], bank_rsp_tag[0]}),
    .bank_rsp_set   ({bank_rsp_set[4], bank_rsp_set[0]}),
    .bank_rsp_data  ({bank_rsp_data[4], bank_rsp_data[0]}),
    .partial_in     ('0),
    .partial_out    (column_0_partial)
  );

  llc_response_merge_stage u_response_merge_1 (
    .grant          ({bank_rsp_pop[5], bank_rsp_pop[1]}),
    .final_popped   ({final_popped[5], final_popped[1]}),
    .bank_rsp_opcode({bank_rsp_opcode[5], bank_rsp_opcode[1]}),
    .bank_rsp_id    ({bank_rsp_id[5], bank_rsp_id[1]}),
    .bank_rsp_tag   ({bank_rsp_tag[5], bank_rsp_tag[1]}),
    .bank_rsp_set   ({bank_rsp_set[5], bank_rsp_set[1]}),
    .bank_rsp_data  ({bank_rsp_data[5], bank_rsp_data[1]}),
    .partial_in     (column_0_partial),
    .partial_out    (west_partial)
  );

  llc_response_merge_stage u_response_merge_3 (
    .grant          ({bank_rsp_pop[7], bank_rsp_pop[3]}),
    .final_popped   ({final_popped[7], final_popped[3]}),
    .bank_rsp_opcode({bank_rsp_opcode[7], bank_rsp_opcode[3]}),
    .bank_rsp_id    ({bank_rsp_id[7], bank_rsp_id[3]}),
    .bank_rsp_tag   ({bank_rsp_tag[7], bank_rsp_tag[3]}),
    .bank_rsp_set   ({bank_rsp_set[7], bank_rsp_set[3]}),
    .bank_rsp_data  ({bank_rsp_data[7], bank_rsp_data[3]}),
    .partial_in     ('0),
    .partial_out    (column_3_partial)
  );

  llc_response_merge_stage u_response_merge_2 (
    .grant          ({bank_rsp_pop[6], bank_rsp_pop[2]}),
    .final_popped   ({final_popped[6], final_popped[2]}),
    .bank_rsp_opcode({bank_rsp_opcode[6], bank_rsp_opcode[2]}),
    .bank_rsp_id    ({bank_rsp_id[6], bank_rsp_id[2]}),
    .bank_rsp_tag   ({bank_rsp_tag[6], bank_rsp_tag[2]}),
    .bank_rsp_set   ({bank_rsp_set[6], bank_rsp_set[2]}),
    .bank_rsp_data  ({bank_rsp_data[6], bank_rsp_data[2]}),
    .partial_in     (column_3_partial),
    .partial_out    (east_partial)
  );

  llc_response_xbar u_response_xbar (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .port_enable    (port_enable),
    .slice_id       (slice_id),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_pop   (bank_rsp_pop),
    .west_partial   (west_partial),
    .east_partial   (east_partial),
    .error_valid    (error_valid),
    .error_addr     (error_addr),
    .error_id       (error_id),
    .error_pop      (error_pop),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_opcode     (rsp_opcode),
    .rsp_id         (rsp_id),
    .rsp_addr       (rsp_addr),
    .rsp_data       (rsp_data),
    .final_taken    (final_taken),
    .empty          (xbar_empty)
  );

  assign drained = steer_drained & xbar_empty & !error_valid;

  // MBIST
  // The sequencer's output registers are the spine registers of the BIST broadcast.
  logic       mbist_run;
  logic       sequencer_start;
  logic       sequencer_idle;
  logic       sequencer_close;
  logic       sequencer_busy;
  logic       sequencer_done;
  logic       bank_bist_mode;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_check;
  logic       bist_clear;
  logic [3:0] status;

  llc_tap u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .jtag_tms  (jtag_tms),
    .jtag_tdi  (jtag_tdi),
    .jtag_tdo  (jtag_tdo),
    .mbist_done(sequencer_done),
    .mbist_fail(bank_fail),
    .mbist_run (mbist_run)
  );

  llc_mbist_sequencer u_mbist_sequencer (
    .clk        (clk),
    .rst_n      (reset_n),
    .start      (sequencer_start),
    .idle       (sequencer_idle),
    .close      (sequencer_close),
    .mbist_mode (bist_mode),
    .mbist_ce   (bist_ce),
    .mbist_we   (bist_we),
    .mbist_addr (bist_addr),
    .mbist_data (bist_data),
    .mbist_check(bist_check),
    .mbist_clear(bist_clear),
    .busy       (sequencer_busy),
    .done       (sequencer_done)
  );

  llc_mbist_glue u_mbist_glue (
    .clk            (clk),
    .reset_n        (reset_n),
    .reset_sync_n   (reset_sync_n),
    .mbist_run      (mbist_run),
    .sequencer_start(sequencer_start),
    .sequencer_idle (sequencer_idle),
    .sequencer_close(sequencer_close),
    .sequencer_busy (sequencer_busy),
    .sequencer_done (sequencer_done),
    .bank_fail      (bank_fail),
    .init_done      (init_done),
    .config_valid   (config_valid),
    .drained        (drained),
    .accepting      (accepting),
    .open           (open),
    .status         (status)
  );

  // REGISTERS
  llc_clk_registers u_clk_registers (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .event_read_hit  (event_read_hit),
    .event_miss      (event_miss),
    .event_write     (event_write),
    .event_compaction(event_compaction),
    .event_writeback (event_writeback),
    .event_error     (error_load),
    .status          (status),
    .read_request    (read_request),
    .read_select     (read_select),
    .clear_hold      (clear_hold),
    .read_acknowledge(read_acknowledge),
    .read_data       (read_data)
  );

  // TEST
  llc_test_control u_test_control (
    .scan_mode    (scan_mode),
    .bist_mode_in (bist_mode),
    .bist_mode_out(bank_bist_mode),
    .scan_out     (scan_out)
  );

  // BANKS
  // Bank k takes scan_in[4k+3:4k]. Its scan_out stays open until the chains are stitched.
  llc_bank u_bank_0 (
    .clk             (clk),
    .rst_n           (bank_reset_n[0]),
    .compress_en     (compress_en),
    .req_valid       (bank_req_valid[0]),
    .req_opcode      (bank_req_opcode),
    .req_tag         (bank_req_tag),
    .req_set         (bank_req_set),
    .req_id          (bank_req_id),
    .req_mask        (bank_req_mask),
    .req_wdata       (bank_req_wdata),
    .wbuf_free       (wbuf_free[0]),
    .rsp_valid       (bank_rsp_valid[0]),
    .rsp_opcode      (bank_rsp_opcode[0]),
    .rsp_id          (bank_rsp_id[0]),
    .rsp_tag         (bank_rsp_tag[0]),
    .rsp_set         (bank_rsp_set[0]),
    .rsp_data        (bank_rsp_data[0]),
    .rsp_pop         (bank_rsp_pop[0]),
    .init_done       (init_done[0]),
    .event_read_hit  (event_read_hit[0]),
    .event_miss      (event_miss[0]),
    .event_write     (event_write[0]),
    .event_compaction(event_compaction[0]),
    .event_writeback (event_writeback[0]),
    .mbist_mode      (bank_bist_mode),
    .mbist_ce        (bist_ce),
    .mbist_we        (bist_we),
    .mbist_addr      (bist_addr),
    .mbist_data      (bist_data),
    .mbist_check     (bist_check),
    .mbist_clear     (bist_clear),
    .mbist_fail      (bank_fail[9:0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        ()
  );

  llc_bank u_bank_1 (
    .clk             (clk),
    .rst_n           (bank_reset_n[1]),
    .compress_en     (compress_en),
    .req_valid       (bank_req_valid[1]),
    .req_opcode      (bank_req_opcode),
    .req_tag         (bank_req_tag),
    .req_set         (bank_req_set),
    .req_id          (bank_req_id),
    .req_mask        (bank_req_mask),
    .req_wdata       (bank_req_wdata),
    .wbuf_free       (wbuf_free[1]),
    .rsp_valid       (bank_rsp_valid[1]),
    .rsp_opcode      (bank_rsp_opcode[1]),
    .rsp_id          (bank_rsp_id[1]),
    .rsp_tag         (bank_rsp_tag[1]),
    .rsp_set         (bank_rsp_set[1]),
    .rsp_data        (bank_rsp_data[1]),
    .rsp_pop         (bank_rsp_pop[1]),
    .init_done       (init_done[1]),
    .event_read_hit  (event_read_hit[1]),
    .event_miss      (event_miss[1]),
    .event_write     (event_write[1]),
    .event_compaction(event_compaction[1]),
    .event_writeback (event_writeback[1]),
    .mbist_mode      (bank_bist_mode),
    .mbist_ce        (bist_ce),
    .mbist_we        (bist_we),
    .mbist_addr      (bist_addr),
    .mbist_data      (bist_data),
    .mbist_check     (bist_check),
    .mbist_clear     (bist_clear),
    .mbist_fail      (bank_fail[19:10]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        ()
  );

  llc_bank u_bank_2 (
    .clk             (clk),
    .rst_n           (bank_reset_n[2]),
    .compress_en     (compress_en),
    .req_valid       (bank_req_valid[2]),
    .req_opcode      (bank_req_opcode),
    .req_tag         (bank_req_tag),
    .req_set         (bank_req_set),
    .req_id          (bank_req_id),
    .req_mask        (bank_req_mask),
    .req_wdata       (bank_req_wdata),
    .wbuf_free       (wbuf_free[2]),
    .rsp_valid       (bank_rsp_valid[2]),
    .rsp_opcode      (bank_rsp_opcode[2]),
    .rsp_id          (bank_rsp_id[2]),
    .rsp_tag         (bank_rsp_tag[2]),
    .rsp_set         (bank_rsp_set[2]),
    .rsp_data        (bank_rsp_data[2]),
    .rsp_pop         (bank_rsp_pop[2]),
    .init_done       (init_done[2]),
    .event_read_hit  (event_read_hit[2]),
    .event_miss      (event_miss[2]),
    .event_write     (event_write[2]),
    .event_compaction(event_compaction[2]),
    .event_writeback (event_writeback[2]),
    .mbist_mode      (bank_bist_mode),
    .mbist_ce        (bist_ce),
    .mbist_we        (bist_we),
    .mbist_addr      (bist_addr),
    .mbist_data      (bist_data),
    .mbist_check     (bist_check),
    .mbist_clear     (bist_clear),
    .mbist_fail      (bank_fail[29:20]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        ()
  );

  llc_bank u_bank_3 (
    .clk             (clk),
    .rst_n           (bank_reset_n[3]),
    .compress_en     (compress_en),
    .req_valid       (bank_req_valid[3]),
    .req_opcode      (bank_req_opcode),
    .req_tag         (bank_req_tag),
    .req_set         (bank_req_set),
    .req_id          (bank_req_id),
    .req_mask        (bank_req_mask),
    .req_wdata       (bank_req_wdata),
    .wbuf_free       (wbuf_free[3]),
    .rsp_valid       (bank_rsp_valid[3]),
    .rsp_opcode      (bank_rsp_opcode[3]),
    .rsp_id          (bank_rsp_id[3]),
    .rsp_tag         (bank_rsp_tag[3]),
    .rsp_set         (bank_rsp_set[3]),
    .rsp_data        (bank_rsp_data[3]),
    .rsp_pop         (bank_rsp_pop[3]),
    .init_done       (init_done[3]),
    .event_read_hit  (event_read_hit[3]),
    .event_miss      (event_miss[3]),
    .event_write     (event_write[3]),
    .event_compaction(event_compaction[3]),
    .event_writeback (event_writeback[3]),
    .mbist_mode      (bank_bist_mode),
    .mbist_ce        (bist_ce),
    .mbist_we        (bist_we),
    .mbist_addr      (bist_addr),
    .mbist_data      (bist_data),
    .mbist_check     (bist_check),
    .mbist_clear     (bist_clear),
    .mbist_fail      (bank_fail[39:30]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        ()
  );

  llc_bank u_bank_4 (
    .clk             (clk),
    .rst_n           (bank_reset_n[4]),
    .compress_en     (compress_en),
    .req_valid       (bank_req_valid[4]),
    .req_opcode      (bank_req_opcode),
    .req_tag         (bank_req_tag),
    .req_set         (bank_req_set),
    .req_id          (bank_req_id),
    .req_mask        (bank_req_mask),
    .req_wdata       (bank_req_wdata),
    .wbuf_free       (wbuf_free[4]),
    .rsp_valid       (bank_rsp_valid[4]),
    .rsp_opcode      (bank_rsp_opcode[4]),
    .rsp_id          (bank_rsp_id[4]),
    .rsp_tag         (bank_rsp_tag[4]),
    .rsp_set         (bank_rsp_set[4]),
    .rsp_data        (bank_rsp_data[4]),
    .rsp_pop         (bank_rsp_pop[4]),
    .init_done       (init_done[4]),
    .event_read_hit  (event_read_hit[4]),
    .event_miss      (event_miss[4]),
    .event_write     (event_write[4]),
    .event_compaction(event_compaction[4]),
    .event_writeback (event_writeback[4]),
    .mbist_mode      (bank_bist_mode),
    .mbist_ce        (bist_ce),
    .mbist_we        (bist_we),
    .mbist_addr      (bist_addr),
    .mbist_data      (bist_data),
    .mbist_check     (bist_check),
    .mbist_clear     (bist_clear),
    .mbist_fail      (bank_fail[49:40]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        ()
  );

  llc_bank u_bank_5 (
    .clk             (clk),
    .rst_n           (bank_reset_n[5]),
    .compress_en     (compress_en),
    .req_valid       (bank_req_valid[5]),
    .req_opcode      (bank_req_opcode),
    .req_tag         (bank_req_tag),
    .req_set         (bank_req_set),
    .req_id          (bank_req_id),
    .req_mask        (bank_req_mask),
    .req_wdata       (bank_req_wdata),
    .wbuf_free       (wbuf_free[5]),
    .rsp_valid       (bank_rsp_valid[5]),
    .rsp_opcode      (bank_rsp_opcode[5]),
    .rsp_id          (bank_rsp_id[5]),
    .rsp_tag         (bank_rsp_tag[5]),
    .rsp_set         (bank_rsp_set[5]),
    .rsp_data        (bank_rsp_data[5]),
    .rsp_pop         (bank_rsp_pop[5]),
    .init_done       (init_done[5]),
    .event_read_hit  (event_read_hit[5]),
    .event_miss      (event_miss[5]),
    .event_write     (event_write[5]),
    .event_compaction(event_compaction[5]),
    .event_writeback (event_writeback[5]),
    .mbist_mode      (bank_bist_mode),
    .mbist_ce        (bist_ce),
    .mbist_we        (bist_we),
    .mbist_addr      (bist_addr),
    .mbist_data      (bist_data),
    .mbist_check     (bist_check),
    .mbist_clear     (bist_clear),
    .mbist_fail      (bank_fail[59:50]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        ()
  );

  llc_bank u_bank_6 (
    .clk             (clk),
    .rst_n           (bank_reset_n[6]),
    .compress_en     (compress_en),
    .req_valid       (bank_req_valid[6]),
    .req_opcode      (bank_req_opcode),
    .req_tag         (bank_req_tag),
    .req_set         (bank_req_set),
    .req_id          (bank_req_id),
    .req_mask        (bank_req_mask),
    .req_wdata       (bank_req_wdata),
    .wbuf_free       (wbuf_free[6]),
    .rsp_valid       (bank_rsp_valid[6]),
    .rsp_opcode      (bank_rsp_opcode[6]),
    .rsp_id          (bank_rsp_id[6]),
    .rsp_tag         (bank_rsp_tag[6]),
    .rsp_set         (bank_rsp_set[6]),
    .rsp_data        (bank_rsp_data[6]),
    .rsp_pop         (bank_rsp_pop[6]),
    .init_done       (init_done[6]),
    .event_read_hit  (event_read_hit[6]),
    .event_miss      (event_miss[6]),
    .event_write     (event_write[6]),
    .event_compaction(event_compaction[6]),
    .event_writeback (event_writeback[6]),
    .mbist_mode      (bank_bist_mode),
    .mbist_ce        (bist_ce),
    .mbist_we        (bist_we),
    .mbist_addr      (bist_addr),
    .mbist_data      (bist_data),
    .mbist_check     (bist_check),
    .mbist_clear     (bist_clear),
    .mbist_fail      (bank_fail[69:60]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        ()
  );

  llc_bank u_bank_7 (
    .clk             (clk),
    .rst_n           (bank_reset_n[7]),
    .compress_en     (compress_en),
    .req_valid       (bank_req_valid[7]),
    .req_opcode      (bank_req_opcode),
    .req_tag         (bank_req_tag),
    .req_set         (bank_req_set),
    .req_id          (bank_req_id),
    .req_mask        (bank_req_mask),
    .req_wdata       (bank_req_wdata),
    .wbuf_free       (wbuf_free[7]),
    .rsp_valid       (bank_rsp_valid[7]),
    .rsp_opcode      (bank_rsp_opcode[7]),
    .rsp_id          (bank_rsp_id[7]),
    .rsp_tag         (bank_rsp_tag[7]),
    .rsp_set         (bank_rsp_set[7]),
    .rsp_data        (bank_rsp_data[7]),
    .rsp_pop         (bank_rsp_pop[7]),
    .init_done       (init_done[7]),
    .event_read_hit  (event_read_hit[7]),
    .event_miss      (event_miss[7]),
    .event_write     (event_write[7]),
    .event_compaction(event_compaction[7]),
    .event_writeback (event_writeback[7]),
    .mbist_mode      (bank_bist_mode),
    .mbist_ce        (bist_ce),
    .mbist_we        (bist_we),
    .mbist_addr      (bist_addr),
    .mbist_data      (bist_data),
    .mbist_check     (bist_check),
    .mbist_clear     (bist_clear),
    .mbist_fail      (bank_fail[79:70]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        ()
  );

endmodule
