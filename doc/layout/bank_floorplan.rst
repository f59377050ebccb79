Bank floorplan
==============

The bank is a tall block with its port edge on the south side. Eight data macros stand in two
stacks of four along the west and east edges, with their pin edges turned towards a central logic
column. The tag and segment-map macros form a row at the foot of the stacks, inside the port band,
with their pin edges facing each other across a narrow neck that holds the tag compare. Below them
a channel of rows runs the full width along the port edge.

.. image:: bank_placed.png
   :width: 400

Arrangement
-----------

The arrangement follows the data flow of the bank:

- All eight data macros feed the rotator and the decompressor, and the compressor and compactor
  feed all eight. A central column with every data pin edge on its sides keeps each of these
  wires to the column's half width, about 25 um.
- The data macros have all their pins on one edge, so they cannot stand two deep: an inner macro
  would cover the pin edge of the outer one. Four macros a side is therefore the only stack that
  keeps every pin edge on the column, and it sets the height.
- The tag and map macros are read in B1 and compared in B2. They sit in the port band next to the
  request input, mirrored to each other, so that both rows meet the compare logic in the neck.
- The port edge faces the spine. Request and response byte lanes spread along the whole edge, so
  the slice's buses drop into every bank at the same offsets.

West macros are mirrored (MY) and east macros unturned (R0), except the segment-map macro, which
is also flipped top to bottom (R180). Each of the two row macros has its read data at one end of
its pin edge and its write data in the middle. Alike, the read rows going up to the column and
the row writes coming down from it met at the same height of the neck, which routes north on M3
and M5 alone because M6 belongs to the slice in the band. Flipped, the map's read data leaves at
the top and the tag's at the foot, and the neck's vertical wiring spreads over its whole height.
The floorplan script finds the macros by master name, the tag macro by its instance name, and
places everything from these numbers:

==============================  ==========  ============================================
Item                            Value       Origin
==============================  ==========  ============================================
Port channel                    6.48 um     24 rows for the port buffers and input stage
Tag and map row                 46.8 um     macro height
Gap between stacked macros      1.08 um     keeps the macros' M4 supply stripes apart
Data stack pitch                43.2 um     42.0 um macro and the gap, on whole rows
Height                          226.26 um   channel, tag row, four data macros
Halo                            1.0 um      rows cut, placement blocked
Width                           94.50 um    neck of 28 um, set by its wiring
Neck between tag and map        28.0 um     width less two 33.25 um macros
Central column                  59.1 um     width less two data macros and halos
==============================  ==========  ============================================

The width is the larger of two: the width at which the free core holds the placed cells at 56%,
and the width that leaves a neck of 28 um between the tag and map macros. The first is found from
the synthesized netlist, with each flop counted at the size of its scan twin and a growth of 9%
for port and repair buffers, the scan enable tree, lockup latches and taps; it gives about
88 um. The second binds. The free core is the area of the rows that remain after they are cut at
the macro halos; rows narrower than 14 um are dropped because they cannot hold a tap.

The neck is the tightest part of the bank for routing. Everything that joins the tag and map
pins to the column, and the compare logic placed between them, must go north through the neck
on M3 and M5, since M1 to M4 are closed over the macros and M6 over the band. A neck of 21.5 um
(the 56% outline) overflowed by 1,200 to 1,550 tracks at the trial global route; at 28 um the
trial route overflowed by 528, and the route after the clock tree by 166, which detailed
routing cleared (Bank clock tree and routing, runs). The bank is then placed at 48.5% and
routed at 51.5%.

Every macro is moved after its placement by less than one track, up and toward the neck, so
that the middles of its M4 pin squares lie on the M4 and M5 tracks. Off the tracks, the
detailed router finds no access point on them.

Port band
---------

The band is 54.54 um deep: the port channel, the tag and map row and one gap. It carries no M6 at
all. A routing blockage on M6 keeps the bank's router out, and the grid has no M6 strap below the
band's top. The abstract removes that blockage again and closes M1 to M5 over the whole bank and
M6 above the band only, so the slice sees the band free on M6 for its east-west buses.

The band is deeper than the 45 um first planned because the tag row alone is 46.8 um tall. Its
free area is about 1,350 um2 (channel and neck), less than the input stage, write-data buffer and
response queue need together (about 1,600 um2 of flops and multiplexers). The placer therefore
keeps the response queue and write buffer next to the decompressor and compressor in the column,
and their outputs cross the band on M3 and M5. Placed timing meets with that arrangement.

Pins
----

All 1,213 signal pins stand on the south edge in pairs of one layer (M5, M5, M3, M3), each on
its layer's tracks, about 0.07 um a pin, with M5 pins kept 0.072 um clear of the M5 supply straps.
An M3 pin stands at least 0.048 um (one M5 pitch) from every M5 pin, because the slice may reach
it through a via whose M5 pad lands on it. With pins interleaved one by one, snapping to the two
track grids put them as little as 0.021 um apart, and the slice's detailed route left about 40
spacing faults at each row of port edges. From west to east the order is: byte lanes 0 to 31
(eight write-data bits, the mask bit, eight read-data bits each), the narrow request, control,
MBIST and scan ports, then lanes 32 to 63. The clock pin takes the middle slot, within 0.25 um
of the edge's middle. A mirrored bank in the south row keeps the same west-to-east order.

Power grid
----------

========  ==============================  ==========================================
Layer     Shape                           Purpose
========  ==============================  ==========================================
M1, M2    rails on every row              cell supply
M5        0.12 um pairs, 5.4 um pitch     full height, feeds the band from above
M6        0.288 um straps, 5.4 um pitch   above the band only; the bank's supply pins
M4 to M5  vias over each macro            SRAM supply stripes to the M5 straps
========  ==============================  ==========================================

VDD and VSS straps on M6 stand half a pitch (2.7 um) apart rather than side by side. A bank
mirrored about the x axis then has its VDD straps on the same tracks as an unturned bank's, so
one set of M8 straps in the slice lands on the pins of both rows. The first strap's middle is
0.27 um above the band, which keeps strap middles on multiples of half a row; the slice needs
that to find a spine of whole rows that keeps the alignment.

Taps stand every 25 um in each row, with end caps at both ends of every row piece.

Hold buffers
------------

Every SRAM input needs about 50 ps of hold, or about five buffers. A soft placement blockage 2 um
wide runs along the input pins of each macro (write data, address and controls, not read data),
just outside the halo and behind the end caps of the rows, so that global placement leaves room
there for the buffers that hold repair will add after the clock tree. The strips start behind
the end caps because legal placement rejects a fixed cell under any blockage (DPL-0033).

Layers
------

Signals route on M2 to M6 (clock nets on M4 to M6), M1 being the cells' own layer. Nothing of the
bank stands above M6.
