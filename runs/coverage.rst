Coverage of the RTL over the bench runs
=======================================

Coverage is sign-off's own check (``signoff run signoff/slice.toml --only coverage``):
lines and branches (both arms of each if and ?:, each case item) of the whole RTL over
the twelve runs of tb/runs.txt, a module's instances counted as one, with a bar of 90%
on each. The project keeps no coverage script of its own. The slice configuration has
no coverage exclusions.

Result
------

============================  =====================  ======================
Bench                         Lines                  Branches
============================  =====================  ======================
Before (bench-first-pass)     99.5% (1,096 / 1,101)  96.4% (456 / 473)
After (this record)           100%                   99.4% (470 / 473)
============================  =====================  ======================

Both rows are sign-off's coverage check on the slice configuration, run on a copy of
the tree with the run list of its time.

What was missed and the fix
---------------------------

- The TAP's pause states. The bench shifted IR and DR straight through, so Pause-DR,
  Pause-IR and Exit2-IR were never entered, and Capture-DR, Capture-IR, Exit1-DR,
  Exit1-IR and Select-IR never left on their other arm. The registers run now shifts IR
  and DR with a stop in Pause after a middle bit and after the last bit, and walks
  Capture-DR to Exit1-DR, Capture-IR to Update-IR and Select-IR to Test-Logic-Reset.
  Each step is checked through IDCODE or BYPASS. With two pause arms broken in a copy of
  the TAP, the run failed on the new checks. The run grew from 35,974 to 44,330 cycles.
- The fail branch of the tag and map collars. Only a data macro was ever faulted in the
  slice bench. The mbist_traffic run now sticks bit 3 of bank 1's tag macro at 0
  (``+mbist_fault=u_bank_1.u_tag +mbist_fault_bit=3 +mbist_expect=18``). Bits 3:0 of
  every way are always 0, so traffic never sees the fault, and each of its three BIST
  runs must report exactly macro 18 and STATUS.FAIL. Without the fault the run fails.

What stays unreached
--------------------

Three branches, all unreachable from the slice's pins as built:

- llc_write_buffer: the wrap of both pointers and the head select over entries 1 and
  up. ``WRITE_BUFFER_DEPTH`` is 1, so both pointers always sit on the last entry.
- llc_request_queue: the arm that picks the older context when both wait. A context
  frees at its final push, and its credit comes back only after the crossbar pops that
  response, by which time the other context has issued, so both never wait at once.
  This is argued from the design and not proved. If it holds, the ``older`` register
  steers nothing in the slice, costs cells, and a mutant on it cannot be caught. It is
  listed as a weakness.

Other figures of the same runs
------------------------------

The whole slice bench still passes in its normal build (scripts/run_bench.sh): the
twelve runs take 17.0 s together and both four-state reset runs pass. With the new run
list, ``signoff run signoff/slice.toml --only design,bench`` passed 14 of 14 and 17 of
17 items with unchanged figures, and signoff/bank.toml 14 of 14 and 15 of 15.

After the write-rate change
---------------------------

The write-rate change of review case 5 raised the request credits from two to seven. Since then the
request queue's arm that picks the older context is taken in the bench. The CI lane on commit 367c84c (sign-off's coverage check on the slice
bench) left no line or branch uncovered: its list of uncovered points is empty, and three points
in constant functions are not counted. The weakness listed above no longer stands. Which three
points sign-off left out was not read.
