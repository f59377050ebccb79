Slice IR drop and the top grid
==============================

slice-r3 failed static IR drop on both rails, against the top's share of 1.8%:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1591 s
           fail drop/VDD: 8.7097 % (at most 1.8), 61 mV at u_bank_1 (144.018, 365.611)
           fail drop/VSS: 10.617 % (at most 1.8), 74.3 mV at u_bank_4 (47.25, 133.133)

Diagnosis
---------

The slice drew 729.9 mW (89.35 mW a bank, 15.1 mW in the top), 1.043 A on each rail from 40
bumps of each net. In slice-r3 that current crossed a mesh of 0.288 um M8 straps (7.5 ohm a
square for each net) and 1.6 um M9 straps at 10.8 um (2.7 ohm a square), and entered M9 at one
1.6 um point a bump. The current map shows up to 38.5 mA in one M9 segment beside a feed
point. A sheet model of that grid reads 68.7 mV on VDD and 74.3 mV on VSS, close to the
measured drop, so the mesh and the single feed points, not the vias, were the cause. The
derivation and the budget for the new grid are in the specification, section Power grid.

Fix
---

- M8 and M9 straps of 1.7 um at 5.4 um for each net, the widest that the kit's 2.0 um limit
  and 1.0 um gaps allow (1.27 ohm a square each way).
- M7 straps over the banks at 5.4 um for each net in the south row and 2.7 um in the north row,
  with a via stack at every crossing of a bank pin of their net (about 6,700 stacks a net).
- Every bump fed at points 4 um apart on each M9 strap of its net under a 24 um pad (960 VDD and
  1,020 VSS points).
- The spine's stacks from M5 to M8 kept at four rows of cuts, after the first global route with
  full-width stacks overflowed by 7,300 tracks.
- M8 takes its pitch from the bank's pins, read from the abstract.

Results
-------

The banks' power in the slice's run is their own sign-off run's. That run was not under
build/signoff in this build, so so-ir-1 and so-ir-2 counted the top's cells alone (15.3 mW:
0.47% on VDD, 0.66% on VSS). bank-d1's power run then gave 89.37 mW, and so-ir-3 took it as
``power.macro_mw`` from a local configuration that includes signoff/slice.toml unchanged:

.. code-block:: text

   PASS  power        5 of 5 items passed, 348 s
           pass total: 730.3 mW on the run test=workload, mode func, corner TT
   FAIL  ir           2 of 4 items passed, 876 s
           pass drop/VDD: 1.2163 % (at most 1.8), 8.51 mV at rebuffer1298 (380.862, 0.81)
           pass drop/VSS: 1.1166 % (at most 1.8), 7.82 mV at rebuffer1351 (3.456, 1.08)
           fail pending/drop/VDD: nothing fails under the pending row slice:ir:drop/VDD: remove the row

===============================  ===========================  ===========================
Static drop at 730 mW            slice-r3                     slice-p1 (so-ir-3)
===============================  ===========================  ===========================
VDD, worst                       8.71% (61.0 mV)              1.22% (8.51 mV)
VSS, worst                       10.62% (74.3 mV)             1.12% (7.82 mV)
VDD at the banks' pins           8.71% (bank 1)               1.06% (7.43 mV, bank 4)
VSS at the banks' pins           10.62% (bank 4)              1.11% (7.78 mV, bank 4)
estimate (specification)         68.7 and 74.3 mV             10.5 mV on both rails
===============================  ===========================  ===========================

In the slice's run each bank is a current sink at its M6 pins, so the drop at the banks' pins
is the top grid's own, pins included. The bank's grid inside is judged in the bank's run and
adds to it. The worst points are cells in the south edge rows at the east and west ends, the
corners that lie farthest from a bump of their net, as the estimate expected.

Cost
----

The same flow with the old grid (slice-b1, channels as in slice-p1, run in a scratch copy)
ended at -89.7 ps and slice-p1 at -65.9 ps, both on scan inputs into the APB block (max_delay
from ``scan_in[6]``). The new grid costs no timing. Its global route overflowed by 2,145 tracks
against 1,568 in slice-b1, and the detailed route of both ended with no violation. The port's
wires took 1,176 M7 tracks over the south row, against about 3,900 that the straps leave.
slice-r3's +0.9 ps came from a clock tree run on slice-r2's placement, and a placement from
synthesis in today's flow misses by -66 to -90 ps on those scan paths.

Not run
-------

- A whole `make signoff` with the bank's own run under build/signoff, which is what the
  committed configuration reads. so-ir-3's figure rests on bank-d1's power given by hand.
- The bump phase: only (25, 25) um was judged. The estimate reads up to 2.2% at other phases.
- The bank's new grid from the parallel bank work, which may move its pins. The flow reads the
  pins' places and pitch from the abstract, and the M7 stacks follow them.

Whole bump pitches
------------------

A chip abuts 256 slices. At 407.27 x 491.40 um each slice met the bump grid at another phase,
and the sheet model read up to 2.2% for the top alone away from the one phase judged, (25, 25)
um (review P2). The slice is now 400 x 500 um, eight by ten pitches. Translation by a whole
slice keeps the phase and the nets, so an array whose corner sits on the bump lattice at (25, 25)
um from a VDD bump presents one phase. A slice mirrored in x or y, or shifted by an odd number of
pitches, sees the other parity of the checkerboard (VDD where row and column add up to an odd
number). Those are the only two cases on the lattice, and both were run on the same layout
(outline3: the 400 x 500 um floorplan with the RTL of rel2) with each bank at the 90.97 mW of
its own run:

=========================  ===================  ===================  ===================
static drop at 747.4 mW    rel2, (25, 25) even  outline3, even       outline3, odd
=========================  ===================  ===================  ===================
VDD                        1.463%               1.543%               1.114%
VSS                        0.977%               1.071%               1.109%
worst VDD point            (402.6, 0.8)         (399.7, 0.3)         (399.7, 0.3)
=========================  ===================  ===================  ===================

The even parity is the worse one, and it is what signoff/slice.toml feeds; the odd parity is
generated with ``scripts/bump_sources.py --vdd-odd``. The worst point of both is the south-east
corner of the south edge rows, whose nearest VDD bumps at even parity are two, 50 um away.
With the bank's own 0.552% (VDD) and 0.593% (VSS), now fed where the stacks land, the two
levels read 2.10% on VDD and 1.70% on VSS against 2.4%, or 2.62% against 3% at 1.25 times the
power.

Not run: a slice placed off the lattice. The integration notes require the lattice.
