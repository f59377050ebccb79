Slice floorplan
===============

The slice places its eight banks in two rows of four about an east-west spine. Banks 0 to 3 form
the north row unturned (R0), banks 4 to 7 the south row mirrored about the x axis (MX), so every
bank's port edge and port band face the spine. The top's own cells all stand in the spine.

.. image:: slice_placed.png
   :width: 500

Outline
-------

======================  ===========================================================
Item                    Value and origin
======================  ===========================================================
Bank                    94.50 x 226.26 um, from the bank's abstract
Channel between banks   2.27 um, at least 2.16 um, about the spacing of the banks' edge shapes
Bank origins            multiples of 0.144 um, so the bank's port pins lie on the slice's
                        M3 and M5 tracks
Width                   four banks and three channels: 384.80 um
South edge rows         2.70 um below the south row, for the port buffers beside their pins
Spine                   36.18 um, sized by its wiring (below)
Height                  the edge rows, two banks and the spine: 491.40 um
Top utilization         21% at floorplan, 29% placed (port and repair buffers)
======================  ===========================================================

Rows in the channels are narrower than 14 um and are dropped, so no cell stands between the
banks. Each bank's origin is snapped up to the 0.144 um grid from the east edge of the bank
before it plus 2.16 um. The bank is 656.25 grid steps wide, so every channel comes out 2.268 um.
Snapping each origin from its own unsnapped place, as the first layouts did, left the middle
channel of each row at 2.124 um.

The south row first stood on the south edge. The port's pins on M7 then had the banks' M6
closure right under them, and the first detailed route left about 150 shorts on M6 beside the
pins. The inputs' own wires also ran 230 um over the south row from the tester's driver, with
slews up to 540 ps at the port buffers in the spine on estimated wires (limit 320 ps). Ten rows
along the south edge now hold the port buffers beside their pins and give the router room on
M6 there.

Spine height
------------

The spine is sized by the wires that run along it, not by the top's cells. Every signal pin of a
bank is one wire of the request broadcast or of the response chain, and the spine's own
horizontal tracks must carry all of them:

   spine >= N / ((1/p2 + 1/p4 + 1/p6) x (1 - r)) + 2 h

where N is the bank's signal pin count (1,213), p2, p4 and p6 the track pitches of M2, M4 and M6
(0.036, 0.048 and 0.064 um, 64.2 tracks per um), r the share of tracks that the buses may not
count on (40%) and h the bank halo (0.54 um). This gives 32.6 um, and the supply alignment below
rounds it up to 36.18 um. The share covers the router's own reserve (25%), the supply stacks
from M5 to M8 in the spine, whose M6 and M7 pads close tracks at every strap crossing, and the
port wires that drop in from M7. With the router's reserve alone the spine came to 30.78 um, and
once the clock tree and the hold and repair buffers stood, the global route left 4,700 tracks
over along the whole spine. The script reads N and the pitches from the bank's view and the
technology.

The top's cells at 56% would need only 11 um, so the top's utilization falls to 21% at floorplan
and 29% placed. This misses the 56% target, and it is the price of the wiring. A spine sized by
the cells (14.58 um) overflowed the global route by 112,000 tracks, and one of 25.38 um still by
8,700 to 11,600.

With so much room the placer spreads the cells evenly over the spine (uniform density). At a
fixed target density it packed them against the south edge, where the port buffers then stood
beside their pins rather than above them.

Supply grid
-----------

The grid's widths, pitches and drop budget are derived in the specification, section Power
grid. Each bank's supply pins are its M6 straps, VDD and VSS half a pitch apart (see the bank
floorplan). The slice's M8 straps (1.7 um) have the pins' pitch and are centred right above
them. A mirrored bank's strap at height y in its own frame stands at H - y - w in the slice, so
the two rows share the M8 tracks only if

   spine = k x p - (2 y0 + w)   (modulo the pitch p),

where y0 is the lower edge of the bank's first VDD strap, w its width and p the pins' pitch
(5.4 um). The script reads y0, w and p from the bank's pins and picks the smallest such spine
that holds the wiring: 3.78 um plus whole pitches. M9 straps (1.7 um, 5.4 um pitch, 1.0 um
apart) cross the M8 straps and carry the slice's supply pins. Between the banks, M1 and M2
rails join M5 straps, which reach M8 by via stacks.

The banks' M6 pins and the M8 straps above them are parallel, so vias straight from one to the
other would run along their whole length. The first slice layouts did that, and the M7 pads of
those vias closed M7 over every bank every 2.7 um. The south port's wires could not climb over
the south row, and the global route overflowed by 90,000 tracks on M7 alone. Over each bank the
grid therefore has M7 straps (0.544 um) which stack vias from every pin of their net up to the
M8 strap above it. Over the south row they stand 5.4 um apart for each net and leave about 65%
of M7 to the port wires. Over the north row, where no other wire runs on M7, they stand 2.7 um
apart.

The M7 straps stop where the port band begins. A via to M8 stays where its middle lies outside
the band, which keeps the stacks on the last pin before the band, whose M8 strap reaches into it.
The band holds no M6 supply pins, and its M7 is the only layer on which wires cross a bank's port
edge: the port wires over the south row and every climb between the spine and the band's M6.

Over the south row, from the banks' south edge to the foot of the port band, every second M7
track between two supply shapes is closed by an obstruction, counted from the tracks next to the
straps (2,418 tracks stay open and 2,281 are closed). Each port wire then has a free track or a
strap on either side, and sign-off's extraction, which puts a wire's coupling on one node, reads
its slew from that much less coupling. The channels between the south banks are closed on M2 to
M6 over the same stretch, so that no port wire runs there on M3 or M5, where it had more
resistance and other port wires beside it (Slice port crossing record, fourth look).

Pins
----

The slice port stands on the south edge, on M7, which crosses the south row: byte lanes of write
data, mask and read data from west to east, with the narrow request and response ports in the
middle, as on the banks. The grid is built before the pins, and the pins stand on the open M7
tracks, spread evenly over the 1,960 of them that keep 0.2 um clear of the M7 supply shapes at
the edge. Clock and reset enter at the middle of the spine on the west edge, on
M4. APB, TAP and scan pins spread on M6 along the west edge over the spine and the two port bands,
which are free on M6.

Layers
------

The top routes signals on M2 to M7 and keeps M8 and M9 for the grid. Over a bank, M1 to M5 are
closed and M6 is open only over the port band, where the spine's east-west buses are meant to run.

Spine routing
-------------

With the spine at 30.78 um, uniform placement, the M7 straps stopped at the bands and 100 rounds of
the router, the global route overflows by 28 tracks (slice-g7), against 112,000 to 119,000 with the
spine sized by its cells. About half of the rest lies at the south pins, where a pin and its port
buffer fall in neighbouring routing cells and the hop between them finds no track in the spine's
lowest row. The other half is one track over on single edges in the spine and at the south banks'
port edge. Taller spines (36.18 to 46.98 um) left 18 to 82 tracks, so height alone does not clear
them.
