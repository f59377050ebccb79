// MBIST start and idle detection, and the request port's open condition.
module llc_mbist_glue
  import llc_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                reset_sync_n,       // falls with rst_n at once

  // TAP
  input  logic                mbist_run,          // tck domain

  // SEQUENCER
  output logic                sequencer_start,
  output logic                sequencer_idle,
  input  logic                sequencer_close,
  input  logic                sequencer_busy,
  input  logic                sequencer_done,

  // BANKS
  input  logic [BANKS*10-1:0] bank_fail,
  input  logic [BANKS-1:0]    init_done,

  // REQUEST PORT
  input  logic                config_valid,
  input  logic                drained,
  input  logic                accepting,
  output logic                open,
  output logic [3:0]          status              // {MBIST_FAIL, MBIST_DONE, MBIST_BUSY, READY}
);

  // START
  // run_seen has no reset, so only a rise of RUN starts a run. From the pin's assertion, which the
  // synchronizer shows at once and three edges before the top's reset, until the top leaves
  // reset, run_seen may fall but takes no rise, and the start waits. A rise that the sequencer
  // could not take therefore starts its run in the first cycle after the reset.
  logic run_sync;
  logic run_seen;
  logic in_reset;

  llc_sync u_run_sync (
    .clk     (clk),
    .data_in (mbist_run),
    .data_out(run_sync)
  );

  assign in_reset = !reset_sync_n | !reset_n;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      run_seen <= run_seen & run_sync;
    end else begin
      run_seen <= run_sync;
    end
  end

  assign sequencer_start = run_sync & !run_seen & !in_reset;

  // IDLE AND INITIALIZATION
  // The fail bits come from all eight banks, the farthest across the whole spine, so their OR is
  // registered before it joins STATUS. They are sticky, and DONE rises 16 cycles after the last
  // compare.
  logic [BANKS-1:0] init_done_q;
  logic             fail_any;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sequencer_idle <= 1'b0;
      init_done_q <= '0;
      fail_any <= 1'b0;
    end else begin
      sequencer_idle <= drained & !accepting & sequencer_close;
      init_done_q <= init_done;
      fail_any <= |bank_fail;
    end
  end

  // OPEN
  // The sequencer holds close until every bank has dropped init_done after the run, so the
  // banks' init_done is current whenever close is low.
  assign open = config_valid & (&init_done_q) & !sequencer_close;

  assign status = {sequencer_done & fail_any, sequencer_done, sequencer_busy, open};

endmodule
