CTRL and SLICE_ID copies and held crossing words
================================================

Two faults in the handshakes between ``pclk`` and ``clk``, each found by a bench input that
the interface allows. A write to CTRL or SLICE_ID could come into force later than 20
``clk`` and 4 ``pclk`` cycles after its end (Thelxinoe slice interface, sections Order and
meeting requests and SLICE_ID in force). A counter read that met ``rst_n`` just before its
answer was taken could end OKAY with 0 while the clk side was still in reset, which is none
of the three endings that the interface allows (section Registers). Both are mended in the
RTL, and each has tests in ``test=crossings`` that failed before the mend.

Failing cases
-------------

At the bench's clocks (``clk`` 0.943 ns, ``pclk`` 10 ns) the copy bound is 58.9 ns. Each test
below runs inside ``test=crossings`` and alone as ``test=NAME``.

- ``copy_after_pair`` (input A). SLICE_ID is written twice back to back, then once more after
  3 idle ``pclk`` cycles, over 11 ``clk`` phases with 2 READ edges each. A READ accepted 59.6 to
  61.6 ns after the third write ends must find the third value in force.
- ``copy_in_fetch`` (input B). One SLICE_ID write ends 4 to 52 ``clk`` cycles after ``rst_n``
  rises, while the clk side fetches its copy. The READ follows at 1.03 to 1.05 times the bound.
- ``copy_fast_clk`` (input C). CTRL 0 and SLICE_ID are written back to back after ``rst_n``,
  with ``pclk`` slowed to 16, 18 and 20 ``clk`` periods. The READ follows at 1.00 to 1.05
  times the bound, then a compression probe.
- ``held_read``. READ_HITS holds 0x87, and ``rst_n`` falls for 2 ``clk`` cycles 24.1 to 24.9 ns
  after the ``pclk`` edge that takes the setup phase, in five steps. The read must end with
  ``apb_pslverr``, with 0x87, or with 0 only after the clk side has left reset.

We reran the copy tests on the tree of commit b402445 with ``llc_apb_regs`` of f8539d5, and
``held_read`` on the tree of f8539d5 with the RTL of d3c6d59, in copies under the build folder
with scripts/run_bench.sh. Every case of input A and every read of ``held_read`` failed like the first::

   BENCH FAIL: 811.207 ns cycle 860: id 0 request 0 addr 0f6cb233a964: got ERROR addr 3db2c8cea5, expected MISS addr 3db2c8cea5
   BENCH FAIL: 573.100 ns cycle 607: READ_HITS read with rst_n 24.1 ns in: 00000000 while the clk side is in reset, expected 00000087 or pslverr

The bench stops a run after 25 failures, so the case counts below come from a copy of it
that ran on and marked each case (a local probe, not committed). Input B failed for writes
ending 42.8 to 51.8 ``clk`` cycles after ``rst_n`` rises, and input C in 3 cases at 16 times, 3
at 18 times and 6 at 20 times.

Cause
-----

``llc_apb_regs`` loaded ``config_hold`` only when a copy launched, from the registers' present
values. In input A the third write ends on the edge that launches the second write's copy, so
it is not in that copy and waits a whole round trip of 6 ``pclk`` and about 4 ``clk`` cycles.
The READ then freezes the second value in force while the register reads the third. A write
that ends just after the copy for the clk side's fetch has left (input B), or the CTRL copy
(input C), waits the same way.

In ``llc_clk_registers`` the take of a read request was not qualified by the clk reset.
``rst_n`` clears ``read_acknowledge`` on its first edge while the synchronized request is
still high, so the hold gate reloaded ``read_data`` with the cleared counter less than 2 ns
before the ``pclk`` edge that loads ``prdata_q``. That path has a one-period maximum delay and
no hold check, so on silicon the word could be torn. The pclk side had the same pattern.
``presetn`` clears ``config_request`` or ``read_request``, and a launch in the same reset
reloaded ``config_hold``, ``read_select`` and ``clear_hold``.

Fix
---

- ``config_hold`` takes the registers' next values (``compress_next``, ``slice_id_next``), so
  a write that ends on a launch edge is in that copy. A write sends its own copy on the edge
  that ends it.
- A copy due for another cause waits one edge while a CTRL or SLICE_ID write is in its setup
  cycle, then leaves with it. With the next values alone, 2 cases at 20 times still failed.
- A write now waits at most 4 ``pclk`` cycles, and the clk side takes the copy 3 ``clk``
  cycles after it leaves (Clock-domain crossings of the slice top, section Copy timing).
- ``u_clk_registers`` takes no request during its reset, nor ``u_apb_regs`` any handshake
  during ``presetn``.
- Three assertions check that a held word has not changed in the destination cycle before
  its take: ``a_read_data_settled`` (``u_apb_regs``), ``a_read_select_settled``
  (``u_clk_registers``, also ``clear_hold``) and ``a_config_hold_settled`` (``u_config_copy``).

Result
------

==========================================  ====================  =====================
bench run                                   before its mend       after
==========================================  ====================  =====================
``copy_after_pair``                         22 of 22 cases fail   pass (b402445)
``copy_in_fetch``                           4 of 17 cases fail    pass (b402445)
``copy_fast_clk``                           12 of 54 cases fail   pass (b402445)
``held_read``                               5 of 5 reads fail     pass (f8539d5)
``a_read_data_settled`` in ``held_read``    fails at 558 ns       holds (f8539d5)
``test=crossings``                          fails                 pass, 203,527 cycles
==========================================  ====================  =====================

The assertion's before figure is d3c6d59 with only that assertion added, where it also fails
in the registers run at 77,038 ns. The crossings run took 159,622 cycles on d3c6d59. The copy
mend, broken by hand in three ways, was caught each time, and each new assertion failed on a
held word forced to change half a ``clk`` cycle before its take (local probes).

``signoff run -j 4 signoff/slice.toml --only design,bench,coverage,mutants`` on the merged
tree of commit 4c6fd8e, which holds these mends and the request limit, passed every check.

=========================  ==================================================
check                      slice
=========================  ==================================================
design                     14 of 14 items
bench                      17 of 17 items, 215 s
coverage                   lines 1,247 of 1,247, branches 532 of 532
mutants, all               28 of 30 caught (bar 85 %), 997 s
mutants, control           18 of 20 caught (bar 70 %)
=========================  ==================================================

Five drawn mutants lie in the changed files. The crossings run caught mutant 4
(``clk_active_sync`` inverted in ``config_pending``), the errors run 9 (a bit of
``bank_count``) and the workload run 21 (the reset value of ``compress_en`` in
``llc_config_copy``). Mutants 90 and 101 in ``llc_apb_regs`` survive as they did before these
mends (Surviving mutants of the sign-off draw). The other survivors, 2 and 19, lie in the
bank.

Not checked
-----------

- No netlist was simulated and the lock was not compared. No synthesis or timing run of the
  mended files is part of this record.
- The bench's APB master raises ``apb_penable`` on the falling ``pclk`` edge. Measured from
  there, 24.1 to 24.9 ns puts ``rst_n`` after the answer is taken and the old RTL passes, so
  ``held_read`` measures from the rising edge that takes the setup phase.
- Mutant runs leave the assertions out, so there only the pin check of ``held_read`` counts.
- The ``presetn`` part of the mend matters only with ``pclk`` faster than half the ``clk``
  rate. No run reaches it, and a mutant on those reset terms would survive if drawn.
- In ``copy_in_fetch`` a write that ends less than about 35 ``clk`` cycles after ``rst_n`` has
  its READ taken late, when ``req_ready`` rises, and tests the bound only loosely.
- No ratio of ``clk`` to ``pclk`` is stated. The bound held at 1.5, 4, 22, 25 and 30 times and
  with a copy in flight when ``rst_n`` falls, in a sweep that no run keeps.
