Clock-domain crossings of the slice top
=======================================

The slice top has three clocks that are asynchronous to each other in func, capture and
mbist: ``clk``, ``pclk`` and ``tck``. Every single bit that crosses goes through an
``llc_sync`` (flops ``stage_1`` and ``stage_2``) or, for the resets, an
``llc_reset_sync``. Every wider value is held in a register of its source domain under a
four-phase request and acknowledge handshake, and is loaded in the destination only under
an enable or clock gate that follows from the synchronized request or acknowledge. No
combinational logic sits between a source register and the first synchronizer stage.

Instance paths below are relative to ``llc_slice``.

Handshakes
----------

We use two four-phase handshakes between ``pclk`` and ``clk``.

- Configuration. ``u_apb_regs`` loads ``config_hold`` (``{COMPRESS_EN, SLICE_ID}``) and
  raises ``config_request`` on the same edge. ``u_config_copy`` takes the copy when the
  synchronized request is high and its acknowledge is low, and raises ``config_acknowledge`` on
  the same edge. ``config_hold`` does not change until the pclk side has seen the acknowledge
  fall again. The pclk side sends a copy after ``presetn``, after every write to CTRL or
  SLICE_ID, and after every clk reset.
- Register read. ``u_apb_regs`` loads ``read_select``, and ``clear_hold`` for a COUNTER_CLEAR
  write, and raises ``read_request`` in the cycle that decodes the transfer. ``u_clk_registers``
  loads ``read_data`` from the selected counter or STATUS, applies the clear, and raises
  ``read_acknowledge``. The pclk side loads ``prdata_q`` from ``read_data`` once it sees the
  synchronized acknowledge, which ends the transfer.

The held words ``config_hold``, ``read_select``, ``clear_hold`` and ``read_data`` have no
reset, and neither side loads one while its own reset is asserted. A reset clears the request
or the acknowledge on its first edge, while the other side's synchronizer still shows the old
level for two of its edges, so a load during the reset could change the word under a sample.
``u_clk_registers`` therefore takes no request during the clk reset, and ``u_apb_regs``
launches no handshake during ``presetn``.

A clk reset can also end before the pclk side has seen it: the shortest lasts about 22
``clk`` cycles, and the pclk side acts on a view of the acknowledge and of ``clk_active``
that is two ``pclk`` edges old, so below about 96 MHz it may still end a read on the
acknowledge from before the reset. ``u_clk_registers`` therefore takes only a read request
that it has seen low since its reset (``request_armed``). A request still high when the reset
ends is never taken, so ``read_data`` keeps the word taken before the reset while the pclk
side may still sample it, and the counters see no clear from it; the pclk side ends that
transfer with that word or, once it sees ``clk_active`` low, with an error, and so drops the
request. ``u_config_copy`` does take a copy request still high after its reset: the copy
handshake has no error, ``config_hold`` is unchanged while the request is high, and the pclk
side changes it only one ``pclk`` period after the request falls, by when the clk side's view
of the request has fallen too. Assertions at each destination check that a held word has not
changed within the destination cycle before it is taken.

The status of the clk reset crosses as a level. ``u_reset_ctrl.clk_active`` falls one
``clk`` edge after ``rst_n`` asserts and rises one edge after the top leaves reset. The clk
reset is stretched to at least 16 ``clk`` cycles, so the level lasts about 22 ``clk``
cycles (20.7 ns), which is longer than one ``pclk`` period at every clock ratio that the
interface allows (``clk`` at most 20 times as fast as ``pclk``) and is always seen.

Copy timing
-----------

A write to CTRL or SLICE_ID reaches the clk side within 20 ``clk`` and 4 ``pclk`` cycles of
the write's end. The copy handshake is shaped to meet that bound for every order of
writes.

- A write sends its own copy on the edge that ends it, when no copy is crossing.
  ``config_hold`` takes the registers' next values, so a write that ends on the edge where a
  waiting copy leaves is in that copy.
- A copy that is due for another cause (an earlier write, ``presetn`` or the clk side's fetch
  after its reset) waits one edge while a write to CTRL or SLICE_ID is in its setup cycle, and
  then leaves with that write.
- With 3 ``clk`` cycles shorter than one ``pclk`` cycle, one copy takes 6 ``pclk`` cycles from
  its launch until the next can leave: 3 edges for the pclk side to see the acknowledge rise and
  drop the request, and 3 more to see it fall. A later write ends at least 2 ``pclk`` cycles
  after the launch, so it waits at most 4 ``pclk`` cycles, and the clk side takes its copy
  within 3 ``clk`` cycles of the launch. A slower ``clk`` adds at most 6 ``clk`` cycles to the
  round trip, which the bound still covers.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 28 30 12 30

   * - source register
     - destination
     - scheme
     - qualifier
   * - ``u_apb_regs.config_request`` (pclk)
     - ``u_config_copy.u_config_request_sync.stage_1`` (clk)
     - synchroniser
     -
   * - ``u_apb_regs.config_hold[8:0]`` (pclk)
     - ``u_config_copy.compress_en``, ``u_config_copy.slice_id_copy[7:0]``,
       ``u_config_copy.slice_id[7:0]`` (clk)
     - qualified
     - load enable from ``u_config_copy.u_config_request_sync``
   * - ``u_config_copy.config_acknowledge`` (clk)
     - ``u_apb_regs.u_config_ack_sync.stage_1`` (pclk)
     - synchroniser
     -
   * - ``u_apb_regs.read_request`` (pclk)
     - ``u_clk_registers.u_read_request_sync.stage_1`` (clk)
     - synchroniser
     -
   * - ``u_apb_regs.read_select[3:0]`` (pclk)
     - ``u_clk_registers.read_data[31:0]`` (clk), through the register select
     - qualified
     - clock gate ``u_clk_registers.u_hold_gate`` from ``u_clk_registers.u_read_request_sync``
   * - ``u_apb_regs.clear_hold[5:0]`` (pclk)
     - ``u_clk_registers.bank_counter``, ``u_clk_registers.error_counter``,
       ``u_clk_registers.error_full``, ``u_clk_registers.error_pulse`` (clk)
     - qualified
     - clear enable from ``u_clk_registers.u_read_request_sync``
   * - ``u_clk_registers.read_acknowledge`` (clk)
     - ``u_apb_regs.u_read_ack_sync.stage_1`` (pclk)
     - synchroniser
     -
   * - ``u_clk_registers.read_data[31:0]`` (clk)
     - ``u_apb_regs.prdata_q[31:0]`` (pclk)
     - qualified
     - data select and clock gate ``u_apb_regs.u_prdata_gate`` from ``u_apb_regs.u_read_ack_sync``
   * - ``u_reset_ctrl.clk_active`` (clk)
     - ``u_apb_regs.u_clk_active_sync.stage_1`` (pclk)
     - synchroniser
     -
   * - ``u_tap.mbist_run`` (tck)
     - ``u_mbist_glue.u_run_sync.stage_1`` (clk)
     - synchroniser
     -
   * - ``u_mbist_sequencer.done`` (clk)
     - ``u_tap.u_done_sync.stage_1`` (tck)
     - synchroniser
     -
   * - ``u_bank_*`` collar fail bits, at pins ``u_bank_*/mbist_fail[9:0]`` (clk)
     - ``u_tap.dr_status[80:1]`` (tck)
     - qualified
     - capture select from ``u_tap.u_done_sync``
   * - ``rst_n`` (pin)
     - ``u_reset_ctrl.u_clk_reset_sync`` (clk)
     - reset
     -
   * - ``presetn`` (pin)
     - ``u_reset_ctrl.u_apb_reset_sync`` (pclk)
     - reset
     -

The fail bits are sticky in the collars and the sequencer raises ``done`` only after a
drain of 16 cycles behind the last compare, so they hold still whenever the synchronized
done is 1. ``trst_n`` resets the TAP's own flops and crosses nothing.

Constraints
-----------

- Each crossing above needs a bound, not a false path alone. Every crossing, in both
  directions, gets ``set_max_delay -ignore_clock_latency`` of one ``clk`` period, the
  faster clock's (0.943 ns), with ``set_false_path -hold``. In shift the ``tck`` bounds
  are 5 ns, the shift period, and the ``clk``-``pclk`` bounds are left out, since the two
  clocks share a waveform there (Thelxinoe constraints, section Clock crossings).
- The data of a qualified crossing must arrive before its qualifier. The qualifier takes
  at least two destination edges after its own request or acknowledge, and the data was
  loaded before that request left, so one ``clk`` period, no longer than any destination
  period, is enough for the data.
- ``scan_mode`` and ``scan_en`` are static in every mode but shift and capture, and are
  not crossings.
- In mbist mode the collar select comes from ``u_mbist_sequencer.mbist_mode`` through the
  AND gate in ``u_test_control`` (forced to 0 by ``scan_mode``) to the pins
  ``u_bank_*/mbist_mode``, where the bank registers it before its collars.

Resets
------

``u_reset_ctrl`` synchronizes ``rst_n``, stretches it to at least 16 ``clk`` cycles and
sends copies of equal depth to the top and the banks.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - register
     - use
   * - ``u_reset_ctrl.u_clk_reset_sync`` output
     - asserts at once with the pin; with ``stretched_n`` closes ``req_ready`` and ``rsp_valid``
   * - ``u_reset_ctrl.stretched_n``
     - the stretched reset, one stage after the synchronizer
   * - ``u_reset_ctrl.bank_reset_n[7:0]``
     - one copy a bank (pin ``u_bank_*/rst_n``); the bank registers it once more
   * - ``u_reset_ctrl.top_stage_n``, ``u_reset_ctrl.top_reset_n``
     - the top's copy, two stages, so top and banks leave reset on the same edge
   * - ``u_reset_ctrl.u_apb_reset_sync`` output
     - synchronous reset of ``u_apb_regs`` and the gate of ``apb_pready``
