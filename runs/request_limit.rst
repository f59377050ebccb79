Requests held beyond the limit of 32
====================================

The slice may hold at most 32 requests, each from its acceptance until the port takes its
final response (Thelxinoe slice interface, section Request and response handshakes). With
``rsp_ready`` held low it accepted 61. The request steering now keeps a slice-wide count of
the requests held and closes ``req_ready`` at 32. A bench test that failed on the old RTL
passes with the count, and the rates are unchanged.

Failing case
------------

``test_request_limit`` runs at the end of ``test=errors`` and alone as ``test=request_limit``.
It writes 128 lines DIRTY and then offers a READ in every cycle, round robin over the banks,
with ``rsp_ready`` low. Exactly 32 requests must then be held, with ``req_ready`` low. Single
takes of ``rsp_ready``, one in 16 cycles over FLUSHes that are answered WRITEBACK and then
ACK, must let in one request for each final response and none for a WRITEBACK. A stream of
every opcode under random ``rsp_ready`` follows, and last ``rst_n`` with the slice full,
after which 32 must be held again. A monitor in ``sample_ports`` fails every run in which a
33rd request is accepted while 32 are held.

We reran the bench of commit 09b4ed8, whose RTL is still that of d3c6d59, in a copy of the
tree under the build folder with scripts/run_bench.sh, at write-buffer depth 1 and with a
depth 3 package made as bench-depths makes it. Both depths fail alike::

   BENCH FAIL: 453.810 ns cycle 481: 33 requests held, limit 32
   request limit: 61 requests held with rsp_ready low
   BENCH FAIL: 706.524 ns cycle 748: 61 requests held with rsp_ready low, expected 32
   BENCH FAIL: 717.860 ns cycle 761: 61 requests held after take 0, expected 32

``test=errors`` fails the same way, first at cycle 2883 (depth 1) and 2872 (depth 3). The
monitor alone also fails the workload, random, writes, evict, resets, registers and
mbist_traffic runs. The runs recorded in commit 09b4ed8 counted peaks of 53, 61, 61, 58, 54,
52 and 57 requests held in them.

Cause
-----

Only the per-bank credits limited requests. Each bank has 7 request credits, and a credit
comes back when the crossbar pops the bank's final response into its skid, not when the port
takes it. With ``rsp_ready`` low the slice therefore fills the eight banks (56), the head and
spill registers of the input stage (2) and the crossbar's three skid entries (3), which makes
61. Nothing in the bench counted the requests held.

Fix
---

- ``llc_response_xbar`` registers whether the response on the port is final
  (``final_shown_q``, any opcode but WRITEBACK). With its registered ``rsp_ready`` it reports
  a final take one cycle late as ``final_taken``.
- ``llc_request_steer`` counts the requests held (``held_count``) from acceptance until
  ``final_taken``. The next count is formed from registers for both outcomes of
  ``req_valid``, which only picks one, and the limit is folded into ``ready_q``. ``req_ready``
  is still a register output, and ``rsp_ready`` reaches no new logic.
- The per-bank credits are unchanged.
- Three assertions watch the count: ``a_held_range`` (at most 32), ``a_closed_at_limit``
  (``ready_q`` low at 32) and ``a_take_held`` (no take with nothing held).
- The Thelxinoe slice interface (sections Request and response handshakes, and Order and
  meeting requests) says what is held. The Thelxinoe slice plan (section Top) says how the
  count closes the port.

Result
------

Before is the tree of commit 09b4ed8 and after that of 5db9256, both rerun as above. The
rate figures are the bench's own FIGURE lines.

========================================  ==========================  ==========================
bench run or figure                       before (09b4ed8)            after (5db9256)
========================================  ==========================  ==========================
``test=request_limit``, depths 1 and 3    fails, 61 held              pass, 32 held
single takes, depth 1                     61 held after each take     112 takes let in 88
                                                                      requests for 88 finals
held after ``rst_n``, slice full          not reached                 32
``test=errors``, depth 1 / 3              fails at cycle 2883 / 2872  pass, 7,490 / 7,416 cycles
read hits per kcycle, depth 1 / 3         1000 / 1000                 1000 / 1000
requests per kcycle, depth 1 / 3          1000 / 1000                 1000 / 1000
hit latency, depth 1 / 3                  11 / 11 cycles              11 / 11 cycles
round-robin writes per kcycle, 3 depths   1000                        1000
one-bank writes per kcycle, 3 depths      500                         500
growing writes in 3000 ns, depth 1 / 3    2,024 / 2,048               2,008 / 2,024
compactions of those writes               116                         116
all twelve runs, depth 1                  8 fail                      pass, 22.4 s
========================================  ==========================  ==========================

In the errors run at depth 3 the single takes let in 87 requests for 87 finals. We also ran
``make bench-depths`` in both trees. Apart from run lengths, its 237 FIGURE lines at depths 1,
2 and 3 are the same before and after, every disturbed-write run included. Before, only the
writes run failed there, on the monitor. The full bench on the merged tree (commit 4c6fd8e)
passes all twelve runs and both four-state runs.

The limit changes traffic that was not rated. While compaction stalls pile requests into the
banks the workload used to hold up to 53 requests, so its growing writes now issue fewer in
the same time. Run lengths move by 10 to 191 cycles, and two counter-clear figures move by
one event, 115 counted and 9 lost to 116 and 8. The registers run, which the monitor stops on
09b4ed8, gives these figures and 98,720 cycles on d3c6d59, against 98,911 after.

With the mend in place (commit 5db9256), ``signoff run -j 4 signoff/slice.toml --only
design,bench,coverage,mutants`` passed with every line and branch covered. The same run on the
merged tree of commit 4c6fd8e passed too (CTRL and SLICE_ID copies and held crossing words,
section Result). There the draw put mutant 10 into the limit constant of ``held_full_next``,
and the errors run caught it. Its survivors, 2, 19, 90 and 101, lie outside the changed files.
Of thirteen hand mutations of the new logic, each in the errors run alone without the RTL's
assertions, twelve were caught. The survivor removes the reset of ``final_shown_q``, which is
already 0 when the port opens after the internal reset. The reset is kept for runs that start
from random state.

Not checked
-----------

- Synthesis, check-port-endpoints, netlist simulation, timing and the lock were not run, so
  the new path from ``final_shown_q`` and the crossbar's ready register into ``ready_q`` has
  not been timed.
- The count sees a take one cycle late, so for one cycle after a take the slice may hold 31.
- The exact-32 checks use only READs and FLUSHes, because WRITEs can stall on write credits
  and ERRORs on the one-entry ERROR register. Those opcodes are judged only by the monitor in
  the mixed stream.
- The single-take check assumes that the slice refills within 8 cycles of a take. It refills
  in about 2 now.
