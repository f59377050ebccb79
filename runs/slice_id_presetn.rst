SLICE_ID kept in force while lines are held
===========================================

Lines keep no ``addr[22:15]``. The crossbar rebuilds it from the clk side's copy of
SLICE_ID for every DATA, ACK, MISS and WRITEBACK. Until this change the clk side took
every copy that the APB side sent, and the APB side sends one after ``presetn`` and after
every write of SLICE_ID. A ``presetn`` alone in mid-traffic, which the interface allows,
therefore changed the rebuilt address of every line already stored.

Failing case
------------

We ran two new bench tasks on the frozen RTL of commit 001c58a, built with the new
bench and reference model:

- ``slice_id_over_presetn``, at the start of ``test=resets``: rst_n, SLICE_ID 5, four
  RAW DIRTY lines in set 44 of every bank, then 192 requests (READs of those lines and
  FILLs of slice-0 addresses into the same sets) with ``presetn`` at its minimum length
  after the 40th, then four FILLs of slice 5 to each set, which must evict all 32 lines.
- ``slice_id_write_held``, in ``test=mbist``: the same DIRTY lines, an APB write of
  SLICE_ID 0x77, the evictions, then BIST, after which 0x77 must be in force. A write of
  0x78 before the first request after BIST must then take effect.

The resets run ended with 116 failures. The first lines show all three effects: a
READ of a slice-5 line answered with another address, slice-5 requests refused, and
slice-0 FILLs accepted into the sets, whose evictions send the slice-5 lines to
addresses with ``addr[22:15]`` rebuilt from 0::

    cycle 840: id 104 request 0 addr 0f39af9bd949: got DATA addr 3ce6be6565, expected DATA addr 3ce6be6f65
    cycle 844: id 112 request 0 addr 0f6cb2535850: got ERROR addr 3db2c94d61, expected DATA addr 3db2c94d61
    cycle 858: id 113 request 2 addr 0e78c432d841: got WRITEBACK addr 3db2c94761, expected ERROR addr 39e310cb61
    cycle 859: id 111 request 2 addr 0e05d9d259b1: got WRITEBACK addr 3db2c94766, expected ERROR addr 3817674966

The WRITEBACK of line ``3db2c94d61`` went to ``3db2c94761``, a line of another slice,
with no error. The mbist run failed with 66 mismatches for the write with lines held,
``test=crossings`` with 8, and ``test=registers`` passed.

Fix
---

- The clk side (``llc_config_copy``) keeps the last copy in ``slice_id_copy`` and puts
  it into ``slice_id`` only while the steering has stayed idle (``drained``) since
  ``rst_n`` or since the collars entered BIST, and never in a cycle in which the head
  register holds a request. During BIST the last copy goes into force. CTRL is copied
  as before.
- The plan (Address map, Resets) and the interface (SLICE_ID in force, presetn) give
  the rule, with the 20 ``clk`` and 4 ``pclk`` window after which a write is certain to
  be in force for the first request.
- The reference model gives a WRITEBACK its line's stored address instead of rebuilding
  it, and keeps the register apart from the value in force. The presetn sections of
  ``test=resets`` and ``test=crossings`` expect the value in force to stay, and the
  copy deadline test of ``test=registers`` writes each value into a cache emptied by
  ``rst_n``.

Result
------

=======================  ===========================  ============================
bench run                RTL of 001c58a               with the fix (1a612fb)
=======================  ===========================  ============================
``test=resets``          116 failures                 pass, 11,064 cycles
``test=mbist``           66 failures                  pass, 18,190 cycles
``test=crossings``       8 failures                   pass, 159,622 cycles
``test=registers``       pass                         pass, 45,560 cycles
all twelve runs          not run                      pass, 22.9 s, both four-state
                                                      reset runs pass
=======================  ===========================  ============================

The right column is scripts/run_bench.sh on commit d7e1770.

Sign-off
--------

Both configurations ran on commit d7e1770, each in its own folder:
``signoff run -j 4 signoff/slice.toml --only lock,design,bench,coverage,mutants`` and
``signoff run -j 4 signoff/bank.toml --only lock,design,bench,mutants``. Both passed every
check they ran.

=========================  ==========================  ==========================
check                      slice                       bank
=========================  ==========================  ==========================
bench                      17 of 17 items              15 of 15 items
coverage                   3 of 3 items, same three    not run in this
                           uncovered branches          configuration
mutants, all               28 of 30 caught (bar 26)    27 of 30 caught (bar 26)
mutants, control           17 of 20 caught (bar 14)    19 of 20 caught (bar 14)
=========================  ==========================  ==========================

The draws put one mutant on each new gate (the bank's ``u_map.macro_ce`` stuck at 0, the
slice's ``u_data_5.macro_we`` inverted in bank 5), and both were caught. None fell on the new
SLICE_ID registers. The slice's control survivors are ``prdata_load`` stuck at 1 and
``word == WORD_CTRL`` stuck at 1 in ``config_changed`` (APB block), and a row copy flag in
bank 4. The second one only adds a copy after a write that ends without error, and only CTRL
and SLICE_ID writes do, so no test can tell it apart.

Not checked
-----------

- The race that the head register guard covers (a copy arriving in the cycle in which
  the first request is checked) is not reached by any bench run. It is argued from the
  RTL, and the interface leaves a write that ends within the window undecided.
- The slice was synthesized with the change (slice-s5: 12,838 cells of its own, with the bank of
  bank-p10 as a block) and early sign-off on that netlist passed its lock, constraint,
  exception and SDC checks (``signoff run signoff/slice.toml --early``). It was not
  placed. The new logic is nine registers (``slice_id_copy`` and ``lines_held``) and
  their enables beside the APB block.
