Slice outline against the area goal
===================================

The locked goal caps the slice at 174,700 um2. slice-p1 is 384.804 x 491.400 um (189,093 um2),
8.2% over. The width is four banks and three channels (4 x 94.50 + 3 x 2.268 um). The height is
the edge rows (2.70 um), two banks (2 x 226.26 um) and the spine (36.18 um).

What the goal takes
-------------------

- At today's width the slice may be 454.0 um high. The two bank rows alone take 452.52 um, so
  the goal cannot be met by the spine alone, and the bank must shrink first.
- With the bank at its own goal (20,510 um2) and its width kept at 94.50 um, the bank is
  217.04 um high. The spine may then be 454.0 - 2 x 217.04 - 2.70 = 17.2 um.
- With a bank of the same area at 88 um, the width that 56% would give, the slice is 358.80 um
  wide and may be 486.9 um high. The bank is then 233.07 um high, and the spine may be 18.1 um.
- The spine only takes heights that put both rows' M6 pins under the same M8 straps, in steps
  of 5.4 um (14.58, 19.98, 25.38 um and so on with today's pins). With the bank at its goal and
  a spine of 14.58 um the slice is 384.804 x 451.36 um (173,685 um2) and meets the goal; with
  19.98 um it is 175,763 um2 and misses by 1,063 um2.
- A spine of 14.58 um holds (14.58 - 2 x 0.54) x 64.2 = 867 horizontal tracks on M2, M4 and M6,
  or 520 to 650 bus wires after a reserve of 40% to 25%. Today every one of the bank's 1,213
  signal pins is a wire along the spine. About half of them must therefore leave the spine:
  onto the port bands' M6, whose 1,704 tracks are about 60% used, or through a response path
  that carries fewer wires along the spine than one per bank pin, which is an RTL change.

The trial
---------

slice-o1 took the spine one strap pitch lower (30.78 um, the router's reserve for the buses at
30% instead of 40%). When the spine was last tried at that height (slice-g8), the route after
the tree overflowed by 4,700 tracks, and the spine's own supply stacks from M5 to M8 were one of
the three things that filled it. Their M6 pads close the spine's M6 bus tracks at every M5 strap.
slice-o1 therefore also kept those stacks only on every second M5 strap of each net (792 of the
spine's stack vias removed), which still gives the top's cells, 21 mA in all, a path to M8 every
10.8 um. The trial ran from floorplan to global route after the clock tree in a scratch copy
of the flow, on the views of bank-d1.

.. code-block:: text

   slice outline 384.804 x 486.000 um, spine 30.780 um, top cells 2198.2 um2
   spine needs 26.98 um for 1213 bus wires, 10.20 um for the cells at 56%
   [INFO GRT-9038] Overflow: 477 tracks on 457 gcell edges, 0 edges short of tracks.

===============================  ====================  ====================
Global route after the tree      slice-p1              slice-o1
===============================  ====================  ====================
spine                            36.18 um              30.78 um
spine stacks M5 to M8            every strap           every second strap
die area                         189,093 um2           187,015 um2
overflow                         2,145 tracks          477 tracks
WNS, TNS                         -179.8, -1,201 ps     -206.0, -2,488 ps
placed utilization               26.25%                31.62%
===============================  ====================  ====================

The lower spine routed with less overflow than the taller one, because the spine's stacks had
taken more of its M6 than the 5.4 um of height gave back. The worst paths are the same kind in
both: scan inputs into the APB block at the west end (max_delay, -206.0 ps in slice-o1), and
the port's long enables over the south row (``rsp_ready`` to the response crossbar's output
gate, -168.5 ps over 244 um). The area falls by 2,078 um2 only, and the goal stays 12,315 um2
away. The trial was not routed in detail, and its drop was not judged: the spine's rails lose
half their stacks to M8.

Open
----

The goal stays a listed miss (signoff/pending). It needs the bank at its own goal and a spine
of 14.58 um, which needs about half the spine's wires moved onto the bands or a narrower
response path. Halving the spine's stacks is worth taking into the flow at any height, once a
routed run and an IR run show what it costs.
