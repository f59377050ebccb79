Bank supply grid
================

The bank's static drop was judged on routed banks of our own builds with
``signoff run -j 4 signoff/bank.toml --only power,ir``, each into its own folder, on the layout
that ``make final-bank abstract-bank`` left. Power is sign-off's line-growing write workload,
89.3 to 89.5 mW in every run, at the typical corner (0.7 V). The bank's share is 0.6% (4.2 mV).
The grid is derived in the Bank floorplan note, section Supply grid.

Before
------

bank-r3 is the grid of bank-r2 rebuilt from commit 001c58a, and read the same drop:

.. code-block:: text

   fail drop/VDD: 10.448 % (at most 0.6), 73.1 mV at input4401 (84.051, 4.59)
   fail drop/VSS: 7.9127 % (at most 0.6), 55.4 mV at input4402 (83.565, 4.86)

The IR map put every cell of the band above 10 mV and everything more than 5 um above the band
under 3.3 mV. The solver treats each macro's M4 stripes as one node. The tag and map macros
(14.4 mA each) sat at 63 to 72 mV, because their current climbed 0.12 um M5 straps to the first
M6 strap at 57.51 um, through two V5 cuts a strap. The channel under them took the macros'
voltage. Above the band the data macros read 3.1 to 3.8 mV, on 28 junctions of 8.5 ohm each,
which left no room for the cells.

Fix
---

- M6 straps and supply pins in the port band from 13.5 um upward (commit 8a1645b). The slice
  uses the band's M6 below 13 um for its buses and under 0.5% of the length above it
  (slice-r3).
- M5 pairs of 0.312 um over the data stacks, with five V5 cuts and five-cut V4 vias onto the
  macro stripes, and two-cut M2 to M5 stacks. The first build kept 0.216 um straps over the
  column and the neck (bank-r4).
- bank-r4 read 0.57%, worst at the port edge in front of the neck: the five neck straps carried
  110 to 130 uA each down from the first VSS strap at 17.01 um, and 4.0 mV was left at the
  foot. With 0.312 um straps everywhere (commit c8398bb, bank-r6) the neck's foot reads 2.3 mV,
  and the worst point moved to the channel under the map macro, near the clock root.

After
-----

.. code-block:: text

   Net              : VSS
   Worstcase IR drop: 3.60e-03 V
   Percentage drop  : 0.51 %

=========  =====================================  ============  ============  ===========
Run        Grid                                   VDD           VSS           Outline
=========  =====================================  ============  ============  ===========
bank-r3    0.12 um M5, no M6 in the band          10.45% 73.1   7.91% 55.4    94.50 um
bank-r4    band M6, M5 0.312 and 0.216 um         0.55% 3.85    0.57% 3.99    94.50 um
bank-r6    band M6, M5 0.312 um                   0.49% 3.42    0.51% 3.60    94.50 um
bank-r5    as bank-r4                             0.60% 4.21    0.51% 3.57    92.34 um
bank-r7    as bank-r6                             0.55% 3.86    0.48% 3.35    92.34 um
=========  =====================================  ============  ============  ===========

Drops are in percent of 0.7 V and in mV. bank-r5 and bank-r7 are the smaller outlines of the
record Bank outline against the area goal. bank-r5 read 0.601% on VDD, just over the share,
which the wider straps of bank-r7 brought back to 0.55%.

The routes of the wider grid were clean, at some cost in global routing:

=========  ======  =======  =======  ======================  ===================  ====
Run        Cells   WNS ps   Hold ps  Overflow, trial route   Overflow, global     DRC
=========  ======  =======  =======  ======================  ===================  ====
bank-r4    45,501  +32.3    +8.1     267 (bank-g10)          682                  0
bank-r6    46,448  +58.6    +8.2     905 (bank-g11)          1,498                0
=========  ======  =======  =======  ======================  ===================  ====

The wide straps take about 40 of the neck's 540 M5 tracks, and the overflow at the trial route
gathered in the neck again (M3 410, M5 271 tracks). We kept the wider straps, because the
detailed route cleared that overflow, and because the request credits and response storage
still to come will add cells to the channel where the drop is worst. Overflow is the router's
final figure in tracks.

For the slice
-------------

The bank's supply pins changed, and the slice's grid must follow:

- New M6 pins in the port band, 0.288 um wide across the whole bank: VDD with middles at
  14.31 + 5.4k um (k = 0 to 7) and VSS at 17.01 + 5.4k um (k = 0 to 6) from the port edge. The
  pins above the band did not move.
- The slice's M7 straps over the banks stop at the band today (flow/slice/pdn.tcl, the band
  trim). They must run down to 13.5 um from each port edge to land on the new pins; below that
  the band keeps M6 and M7 free for the buses and their climbs.
- The slice's M6 pins on the west edge crossed the bands of banks 0 and 4, where the new pins
  now reach the edge. They are kept within 13.5 um of the spine (commit fda7f64).
- Every signal pin kept its layer and order; the wider M5 straps moved them by up to 0.83 um
  (0.18 um on average) along the port edge.

Not checked
-----------

- No slice was built or run through sign-off with these bank views, so the slice's own drop
  with the new pins is open (its M7 straps do not reach them yet).
- The figures rest on the SRAMs' typical-only views and on sign-off's fixed macro power, and
  are estimates.
- Only power and IR were run on these builds; timing figures are the flow's own.

Port edge rail
--------------

Build int3 (commit 1707841) read 1.09% on VSS, 7.6 mV at x 94.2 um on the port edge's VSS
rail, against 0.53% on VDD. The edge row's ground rail lies on the edge itself, and only the M2 to
M5 stacks under the VSS straps feed it. Six of the 19 VSS straps (x 27.1, 37.9, 81.1, 86.5, 91.9
and 97.3 um) began at 0.517 um, above the edge rail, so the row's east end was fed along M1 and
M2 from x 75.7 um. Each of them had an M5 signal pin 0.072 or 0.096 um to its west; every strap
with 0.12 um or more reached the edge. The grid generator cuts a strap's foot back past such a
pin although the layer's spacing is 0.072 um.

Fix (flow/bank/pins.tcl): pin slots keep 0.12 um from the straps. The grid script now stops
the floorplan when an M5 strap of the edge rail's net stops short of it; with the old clearance
it stopped with ``VSS: M5 straps that stop short of the port edge's rail, at x 97.344, 91.944,
86.544, 81.144, 37.944, 27.144 um``. With the fix, all 19 straps reach the rail.

``signoff run -j 4 signoff/bank.toml --only power,ir`` on the routed bank of build int4 (the fix,
before the output budget change), 90.9 mW:

.. code-block:: text

   VDD  Worstcase IR drop: 3.49e-03 V   Percentage drop  : 0.50 %
   VSS  Worstcase IR drop: 3.84e-03 V   Percentage drop  : 0.55 %

Feed at the slice's stacks
--------------------------

Until rel2 the bank's sign-off fed every M6 supply pin along its whole length, and the slice
took each bank pin as one node, so the drop along a pin between the slice's M7 stacks, and
beyond the last stack at its ends, counted at neither level (review G1 and P3). The bank's
``[power]`` sources are now the points where the slice's M6 to M7 vias land on its pins,
written by scripts/bank_sources.py from the slice's floorplan DEF and turned into the bank's
coordinates. The north row's points are taken. The south row's M7 straps are narrower (0.288
um, for the port wires) and stand 0.128 um east of them, at the same pitch. ``make
check-floorplan-slice`` fails when the committed points differ from the generator's.

With the south row's M7 straps at 5.4 um a net, the rel2 bank read 0.604% on VSS, over the
0.6% share. The south row's straps now stand 2.7 um apart, as over the north row, so every
pin has a stack each 2.7 um and its ends lie within 2.1 um of one. The port wires keep about
half of M7 over the south row, against the 1,200 tracks they take.

=======================================  ==================  ==================  ==================
``signoff run``, power and ir            rel2 (pins fed)     so-bank-pts         outline3
=======================================  ==================  ==================  ==================
bank                                     100.12 um, rel2     100.12 um, rel2     98.064 um
sources                                  237 pin shapes      720 / 741 points    1,440 / 1,443
south M7 pitch a net                     5.4 um              5.4 um              2.7 um
power (TT)                               91.0 mW             91.0 mW             91.0 mW
VDD                                      0.545%              0.557%              0.552%
VSS                                      0.555%              0.604%              0.593%
=======================================  ==================  ==================  ==================

The worst point stays in the foot of the port band (VSS at 35.6, 1.08 um in outline3), whose
rows lie under no M6 and are fed along M5 from the first pin 14.3 um up. The share is met with
0.007% to spare, so any growth of the bank's power or a thinner M5 there breaks it.

Not run: the bank fed at the south row's points, 0.128 um east of the north row's.
