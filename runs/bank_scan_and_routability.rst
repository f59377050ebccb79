Scan in the bank flow and the port band's routability
=====================================================

The bank was synthesized again at the write-data buffer depth of the package (1), and its flow
now stitches the scan chains after global placement (``3_1_scan``), so that repair, setup repair
and legal placement work on the stitched netlist. Timing is at SS with the SDC of func mode, 5%
derates, 30 ps setup uncertainty and ideal clocks. Each trial ran the whole bank flow from the
same netlist, from floorplan to trial global route, in about a minute on 8 threads.

Scan
----

The four chains of bank-p5 hold 1,852 or 1,853 flops each (7,411 in all, 0.02% between the
longest and the mean), with one lockup latch at each chain end. After repair ``scan_en`` reaches
its 7,428 pins through a tree of 392 repeaters with a fanout of at most 46, and its worst slew
is 153.6 ps, under the library's limit. The shift through all four chains of the placed netlist
passes, the netlist with cells 10 and 11 of chain 0 swapped fails on exactly those two cells, and
the placed netlist is equivalent to the RTL with ``scan_en`` held at 0 (EQUIVALENT, exit 0).

The shift check first compared each cell once, after the chains were full. A swap of two
neighbours then went unseen whenever the two bits shifted into them differed, which is one
time in two: the failing case passed on bank-p3. The check now compares every cell after every
shift of the second half.

Outline and utilization
-----------------------

The outline held the synthesized cells at 56%, and placement adds its buffers on top: bank-p3
was placed at 61.88%. The floorplan now sizes the outline for the placed cells, with a growth
factor measured on these runs (placed over synthesized cell area, 7.9% to 10.3%). The bank grew
from 83.70 to 88.02 um wide and was placed at 55.83% (bank-p5).

Trial global route
------------------

bank-g3 overflowed by 15,143 tracks. Its congestion map has two parts:

- Vertical overflow in the neck between the tag and map macros, over the whole height of the
  macros, worst at mid-height (up to 900 per 8 x 6 um bin).
- Horizontal overflow in the port channel at the two corners of the neck.

Over the two row macros M1 to M4 are closed and M6 belongs to the slice, so M5 is the only
layer that crosses the band there, and only from the channel. Everything that joins the tag and
map pins to the column and to the compare logic goes north inside the neck on M3 and M5. Guides
across y = 30 um in bank-c3 came to about 560 on M3 and 400 on M5 in a 21.5 um neck, against about
450 and 320 tracks after the router's reserve. The neck's cells fill it to only 46%, so the
demand comes from its wiring and not from crowding.

The two row macros have read data at one end of their pin edge and write data in the middle.
With both unturned, the read rows going up and the row writes coming down crossed at the same
height. Flipping both moved the crossing to the top of the neck (bank-c5, worse); flipping the
map macro alone spreads it over the whole height and halved the overflow (bank-c9). The hold
strips were then kept to the macros' input pins, which gives the neck logic back the strips in
front of the read data (bank-p5).

================================  ========  ==========  ===========  ==================
Run                               Outline   Overflow    Placed util  Route WNS
================================  ========  ==========  ===========  ==================
bank-g3 (outline at synthesis)    83.70 um  15,143      61.88%       -47.2 ps
bank-c3 (outline for placement)   88.02 um  2,952       55.86%       -35.6 ps
bank-c4 (lanes off the neck)      88.02 um  3,475       56.02%       -13.2 ps
bank-c5 (tag and map flipped)     88.02 um  4,448       56.10%       -11.8 ps
bank-c7 (neck at most 30% full)   88.02 um  11,866      56.14%       -64.3 ps
bank-c9 (map flipped)             88.02 um  1,464       55.99%       -52.8 ps
bank-c8 (neck 26 um)              92.56 um  630         50.88%       -24.3 ps
bank-c12 (map flipped, neck 28)   94.50 um  202         48.93%       -58.7 ps
bank-g5 (map flipped, strips)     88.02 um  1,193       55.83%       -23.1 ps
bank-g7 (clean CI build)          87.80 um  1,548       55.36%       -51.2 ps
================================  ========  ==========  ===========  ==================

bank-p6 and bank-p7 come from a later synthesis (35,082 cells) with the constraints of every mode
and the bank RTL of that time, and bank-p7 from the growth factor of 9% that the runs above gave.

Ideas that failed:

- bank-c4 placed the byte lanes only in front of the macros, so that no lane wire enters the
  neck. The neck's overflow stayed and the channel's rose, since the port buffers crowd in front
  of the macros.
- bank-c7 limited the neck to 30% cell density. The compare logic moved above the band and its
  wires to the macro pins then crossed the whole neck: eight times the overflow.
- The routability mode of global placement changed nothing; the placer already makes room for
  routes unasked.

Legal placement and the blockages
---------------------------------

A hard blockage in the neck (bank-c7) stopped legal placement with DPL-0033: 364 end caps lay
under it. The hold strips are soft, and the router's check accepts fixed cells under a soft
blockage, but the end caps of the rows beside every macro stood under them too. The strips and
any blockage near a macro now start behind the end caps, so no fixed cell lies under one.

Placed timing
-------------

bank-p5 placed at WNS -14.0 ps and TNS -25.2 ps with scan stitched and clock gates in, and
bank-p7 at -10.0 ps and -17.7 ps, inside the target of -47 ps. The trial route costs 10 to 40 ps
more.

Failed or not done
------------------

- The trial global route still overflows by 1,193 to 1,548 tracks (bank-g5, bank-g7): in the
  neck and at its two corners in the channel. At 56% the neck is 21.5 um; a neck of about 28 um (94.5 um outline,
  utilization 49%) brought it to 202 (bank-c12), so the band needs either that area or less
  wiring through the neck, such as the row write data driven from the neck instead of the column.
  Zero overflow was not reached.
- No clock tree and no hold repair, so hold is not reported, and the hold buffers' point of
  utilization is not in these figures.
- The figures rest on estimated wires and the SRAMs' typical view.
