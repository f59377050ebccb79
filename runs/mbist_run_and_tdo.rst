RUN next to rst_n and the TAP's TDO edge
========================================

Two faults at the slice's TAP and MBIST ports, each found by a bench input that the
interface allows. The TAP launched ``jtag_tdo`` on the rising edge of ``tck``, so an
IEEE 1149.1 master, which samples TDO on the rising edge, read every bit one place late.
A RUN rise that met ``rst_n`` before the clk side had taken it was lost, so MBIST never
reported DONE. Both are mended in the RTL, and each has a bench test that failed before
its mend.

Failing case
------------

We ran the new bench on the RTL of commit d3c6d59, and the RUN tests again on the RTL with
only the TAP mended (commit 74e3870), each in a copy of the tree under the build folder with
scripts/run_bench.sh.

- ``test_tdo_edge``, at the start of ``test=registers`` and alone as ``test=tdo_edge``:
  ``trst_n``, TMS 0, 1, 0, 0 into Shift-DR and 32 shifts with TMS 1 on the last, TDO taken at
  every rising edge in Shift-DR. A watch in every run fails each change of ``jtag_tdo`` while
  ``tck`` is high, and the TAP driver fails a ``jtag_tdo`` other than 0 at a rising edge
  outside the Shift states.
- ``test_run_next_to_reset``, at the end of ``test=resets`` and alone as
  ``test=run_next_to_reset``: RUN 0 then 1 through MBIST_CTRL, with ``rst_n`` 0.10, 0.25 and
  0.40 ns after the edge that leaves Update-DR, held 2, 7 and 12 cycles. Then a 3-cycle
  ``rst_n`` whose pin rises 0, 3, 6, 9, 12, 15 and 17 cycles before that edge, and last RUN 0
  and 1 both inside one ``rst_n`` of 16 ``tck`` cycles. Each case must give a whole BIST run
  after the reset, with STATUS 0x5.

On d3c6d59 the IDCODE came out shifted by one place, with twelve changes of ``jtag_tdo``
on rising edges before it::

   BENCH FAIL: 547.900 ns cycle 580: jtag_tdo changed to 1 while tck was 1
   TDO: IDCODE 98998002 on rising tck edges, 0 changes after falling edges
   BENCH FAIL: 1887.900 ns cycle 2001: IDCODE read on rising tck edges: 98998002, expected 4c4cc001

With the TAP mended, every RUN case ended like the first, with the port open after the
usual 85 or 86 cycles and DONE at 0::

   RUN next to rst_n, 0.10 ns after the edge, 2 cycles: req_ready 85 cycles after the pin rose, STATUS 00000001
   BENCH FAIL: 1283.100 ns cycle 1360: RUN next to rst_n, 0.10 ns after the edge, 2 cycles: req_ready rose 85 cycles after the pin, so no BIST run followed the reset
   BENCH FAIL: 5127.900 ns cycle 5437: RUN next to rst_n, 0.10 ns after the edge, 2 cycles: MBIST_STATUS 000000000000000000000, expected DONE alone

Cause
-----

``llc_tap`` drove ``jtag_tdo`` from a register on rising ``tck`` that holds 0 outside the
Shift states. At the first rising edge in Shift-DR it still showed that 0, and each later
edge found the bit before. MBIST_STATUS came out one place late in the same way.

In ``llc_mbist_glue``, ``run_seen`` has no reset and followed the synchronized RUN in every
cycle, also in reset, and the start was the pulse ``run_sync & !run_seen``. A pulse while the
top's reset was low went unseen by the sequencer, and one between the pin and the top's
reset, which follows three edges later, started a run that the reset aborted. In both cases
``run_seen`` caught up and the rise was gone.

Fix
---

- ``jtag_tdo`` leaves a register on falling ``tck`` (``u_tap.jtag_tdo``, a DFFLQNx1 in a
  trial synthesis of ``llc_tap``, where the timing reports name it ``jtag_tdo$_DFF_N_``). It
  has no ``trst_n``, because the state machine is in Test-Logic-Reset by the next falling
  edge, which clears it. The other TAP registers stay on the rising edge.
- The glue takes the clk reset synchronizer's output (``u_reset_ctrl.clk_sync_n``), which
  falls with the pin at once. From then until the top leaves reset the start waits and
  ``run_seen`` may fall but takes no rise, so a rise not yet taken starts its run in the first
  cycle after the reset. A rise taken before the pin still ends with the aborted run.
- The bench's TAP driver and the netlist testbench read ``jtag_tdo`` at the rising edge. The
  MBIST pattern keeps its vectors, since each strobe moves from the falling edge that ends a
  line to the rising edge inside it and finds the same bit there. Its header and the
  generated tables name the rising-edge strobe.
- The Thelxinoe slice interface (sections Ports, TAP and Resets) and the Thelxinoe slice
  integration notes (section MBIST and TAP access) give the edge and the strobe. The
  interface and the Thelxinoe slice plan (section MBIST) state one rule for RUN beside
  ``rst_n``.

A trial glue that only held ``run_seen`` through the reset passed every RUN case but the
last one, in which RUN falls and rises within one ``rst_n``.

We timed the TAP's own synthesis at SS with an ideal clock and 30 ps of uncertainty. The
falling-edge launch reaches ``jtag_tdo`` 155.4 ps after the edge. Against an output delay
of 20 ns on the rising edge, as the constraints now set it, that leaves -185.4 ps, because
the launch is already half a period late. Counted from the falling edge (``-clock_fall``,
as for ``scan_out`` in shift), the slack is 19,814.6 ps. The integration notes give the budget
in that second form.

Result
------

=============================  ==============================  ==============================
bench run                      RTL before its mend             with both mends (828b108)
=============================  ==============================  ==============================
``test=tdo_edge``              14 failures, IDCODE 98998002    pass, IDCODE 4c4cc001
``test=run_next_to_reset``     23 failures, no run in any      pass, every case 2,651 or
                               case, STATUS 0x1                2,652 cycles, STATUS 0x5
``test=registers``             fails (d3c6d59)                 pass
``test=resets``                fails (TAP mended)              pass, 2.0 s
``test=crossings``             fails (d3c6d59)                 pass, 8.3 s, 15 runs after
                                                               ``rst_n`` (6 before)
all twelve runs                6 fail on d3c6d59               pass, 27.2 s, both four-state
                                                               runs pass
=============================  ==============================  ==============================

On d3c6d59 the runs mbist, mbist_fault, resets, crossings, mbist_traffic and registers fail
with the new bench, and the other six, which never shift TDO, pass. The netlist testbench,
built on the RTL with the bench's simulator, replayed the new pattern with all 91 strobes
right and all 80 macros passing, and on d3c6d59 it failed at the first strobe (``ir_0``:
``jtag_tdo`` 0, expected 1). tb/unit/run.sh passed all its benches, since its MBIST bench
reads TDO in the step that takes ``tck`` low, before the falling-edge register moves.

Sign-off
--------

``signoff run -j 4 signoff/slice.toml --only design,bench,coverage,mutants`` ran on the tree of
commit 828b108 and passed every check it ran.

=========================  ==================================================
check                      slice
=========================  ==================================================
design                     14 of 14 items
bench                      17 of 17 items, 136 s
coverage                   lines 1,232 of 1,232, branches 524 of 524
mutants, all               29 of 30 caught (bar 26), one more proved equivalent
mutants, control           18 of 20 caught (bar 14)
=========================  ==================================================

The draw put three mutants into the changed modules: ``run_seen`` stuck at 0, ``shift_out``
stuck at 0 into ``jtag_tdo`` and one fail bit of ``fail_any``. The mbist_fault run caught all
three. The survivors are mutants 18, 90 and 101 (Surviving mutants of the sign-off draw).
``signoff run -j 4 signoff/bank.toml --only design,bench,mutants`` on the same tree, whose
bench is this one, passed as well: 15 of 15 bench items, 27 of 30 mutants caught (bar 26) and
19 of 20 in control (bar 14), with survivors 21, 26, 28 and 96.

Not checked
-----------

- No layout was built, and no netlist was simulated. Release 1.4's views in handoff/, its
  pattern and the pattern copies of releases 1.2 and 1.3 come from netlists that launch
  ``jtag_tdo`` on the rising edge, as the RTL of d3c6d59 does, so their netlist MBIST run
  would fail with the mended testbench. The committed patterns also differ from a freshly
  generated one in the header. Both hold until the next layout hands off its own views.
- The constraints still set the output delay of ``jtag_tdo`` against the rising edge, which
  a layout would miss by about the clock-to-output time.
- The synchronizer's output falls asynchronously. In the one edge in which it falls, the
  sequencer and ``run_seen`` can resolve differently, and a rise that arrives in that edge
  may be taken and aborted rather than kept. The bench places ``rst_n`` at fixed times and
  does not reach that edge.
- The new path from ``rst_n`` through ``u_reset_ctrl.u_clk_reset_sync`` to ``run_seen`` and
  the sequencer's start is bounded by the ``rst_n`` delay of one ``clk`` period and has not
  been timed on a layout.
