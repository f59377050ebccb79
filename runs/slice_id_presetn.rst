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
  SLICE_ID 0x77, the evictions, then BIST, after which 0x77 must be in force.

The resets run ended with 127 failures. The first lines show all three effects: a
READ of a slice-5 line answered with another address, slice-5 requests refused, and
slice-0 FILLs accepted into the sets, whose evictions send the slice-5 lines to
addresses with ``addr[22:15]`` rebuilt from 0::

    cycle 819: id 98 request 0 addr 0f39af9bd8c0: got DATA addr 3ce6be6563, expected DATA addr 3ce6be6f63
    cycle 821: id 104 request 0 addr 0f39af9bd849: got ERROR addr 3ce6be6f61, expected DATA addr 3ce6be6f61
    cycle 834: id 103 request 2 addr 0e05d9d25987: got WRITEBACK addr 3ce6be6566, expected ERROR addr 3817674966
    cycle 836: id 105 request 2 addr 0e05d9d25803: got WRITEBACK addr 3ce6be6560, expected ERROR addr 3817674960

The WRITEBACK of line ``3ce6be6f66`` went to ``3ce6be6566``, a line of another slice,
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
``test=resets``          127 failures                 pass, 11,106 cycles
``test=mbist``           66 failures                  pass, 18,074 cycles
``test=crossings``       8 failures                   pass, 159,622 cycles
``test=registers``       pass                         pass, 45,560 cycles
all twelve runs          not run                      pass, 21.3 s, both four-state
                                                      reset runs pass
=======================  ===========================  ============================

The right column is scripts/run_bench.sh on commit 133ba9e. Sign-off's bench, coverage
and mutant checks on the same commit are in the record of both cases below.

Not checked
-----------

- The race that the head register guard covers (a copy arriving in the cycle in which
  the first request is checked) is not reached by any bench run. It is argued from the
  RTL, and the interface leaves a write that ends within the window undecided.
- The slice was not synthesized or placed with the change. The new logic is nine
  registers and their enables beside the APB block.
