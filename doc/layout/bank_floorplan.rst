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

The band is 54.54 um deep: the port channel, the tag and map row and one gap. The bank routes no
signal on M6 in it: a routing blockage on M6 keeps the bank's router out. The abstract removes
that blockage again and closes M1 to M5 over the whole bank and M6 above the band only, so the
slice sees the band's M6 free for its east-west buses but for the supply pins (Supply grid).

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

Supply grid
-----------

The bank's share of the static drop is 0.6% of the supply from its M6 pins (the plan, section
Budgets), or 4.2 mV on each rail at the 0.7 V of the power corner. The grid is sized from the
current that sign-off measured on bank-r2 (89.35 mW in the line-growing write workload) and from
the sheet and cut resistances that sign-off uses:

================  =======  ========  ==========  ====================================
Load              Power    Current   Density     Place
================  =======  ========  ==========  ====================================
Data macro        8.0 mW   11.5 mA   11.4 W/mm2  four a side, above the band
Tag or map macro  10.0 mW  14.4 mA   6.5 W/mm2   in the port band
Cells, column     3.7 mW   5.3 mA    0.35 W/mm2  above the band
Cells, band       0.6 mW   0.9 mA    0.42 W/mm2  neck and the halos' edges
Cells, channel    0.8 mW   1.2 mA    1.3 W/mm2   port channel, under the band
================  =======  ========  ==========  ====================================

=========  ================  =========  =================
Layer      Sheet resistance  Cut        Resistance a cut
=========  ================  =========  =================
M2         0.832 ohm/sq      V1 to V3   17.2 ohm
M5         0.463 ohm/sq      V4, V5     11.8 ohm
M6         0.380 ohm/sq      V6         8.2 ohm
=========  ================  =========  =================

Macros take 94% of the current, so the grid is sized at the macros. Sign-off treats each macro's
M4 supply stripes as one node. The current of a macro therefore leaves it at every crossing of an
M5 strap with an M6 strap of its net (a junction), through the V4 cuts next to the junction, a
short piece of M5 and the V5 cuts into the M6 pin. A junction on a 0.12 um M5 strap has two V5
cuts (5.9 ohm) and two-cut V4 vias onto the stripes (about 2.6 ohm in parallel), about 8.5 ohm
in all. A data macro in bank-r2 sits under 3 or 4 M5 straps and 8 M6 straps of each net, so
8.5 ohm over 28 junctions at 11.5 mA gives 3.5 mV. Sign-off read 3.1 to 3.8 mV at the data
macros, so that this model holds to about 10%. That is nearly the bank's whole share before any
cell is counted.

The tag and map macros had no junction at all, because the band had no M6. Their 14.4 mA each
climbed the 0.12 um M5 straps to the first M6 strap above the band (57.51 um), and the cells of
the channel under them were fed through the macros' supply. Sign-off read 10.44% (73.1 mV) on VDD
and 7.91% on VSS at the port edge under the tag macro in bank-r2, and at most 0.47% in cells
more than 5 um above the band.

Band supply
~~~~~~~~~~~

We measured the slice's use of M6 over the bands in the routed slice-r3. In the lowest 12 um of
every band the spine's buses take 11% to 58% of the M6 length (banks 1, 2, 5 and 6 the most),
and they thin out up to about 13 um. From 13.5 um to the band's top they take under 0.5% of the
length in every bank (at most 97 short pieces), and no bank touches more than 290 of the band's
852 M6 tracks. The band therefore carries M6 straps of the bank's pattern from 13.5 um upward,
which take about 90 tracks, and the lowest 13.5 um stays free of M6 for the buses.

The slice must reach these pins through M7 straps, which today stop at the band's top. Over the
north row its M7 carries at most about 40 wires above 12 um of the band (bank 0, at the west
end), and over the south row the slice port's M7 wires (250 to 400 a bank) cross the whole band
as they already cross the M7 straps above it. The slice can therefore run its M7 straps down to
13.5 um from each port edge and land on the band's pins as it does above the band. The lowest
13.5 um keeps M7 free for the climbs between the spine and the bands' M6.

Feeding the band from both ends was not taken. The second end is the port edge, where M5 ends
between the signal pins, and the spine's M5 straps do not line up with every bank (bank origins
are 96.768 um apart, not a multiple of 5.4 um). Even so, a feed there would only add a second
set of paths as long as those to the band's top and at best halve the 73 mV, because the tag and
map current would still have no junction and would still run along 0.12 um M5.

Layers
~~~~~~

============  ===============================  ==============================================
Layer         Shape                            Purpose
============  ===============================  ==============================================
M1, M2        rails on every row               cell supply
M5            0.312 um pairs, 5.4 um pitch     full height, from the port edge to the top
M6            0.288 um straps, 5.4 um pitch    from 13.5 um to the top; the bank's supply pins
M4 to M5      five-cut vias over each macro    SRAM stripes to the M5 straps
============  ===============================  ==============================================

The M2 to M5 stacks keep two cuts a level on every strap, so that the wide straps close no more
M3 than the 0.12 um straps did. The wide straps still take about 40 of the neck's 540 M5 tracks
more than before, which the routes below show.

VDD and VSS straps on M6 stand half a pitch (2.7 um) apart rather than side by side. A bank
mirrored about the x axis then has its VDD straps on the same tracks as an unturned bank's, so
one set of M8 straps in the slice lands on the pins of both rows. The first strap's middle above
the band is 0.27 um above it, which keeps strap middles on multiples of half a row; the slice
needs that to find a spine of whole rows that keeps the alignment. The band's straps continue
the same pattern downward, so VDD's lowest strap is at 14.31 um and VSS's at 17.01 um.

Drop by layer
~~~~~~~~~~~~~

A 0.312 um strap has five V5 cuts (2.4 ohm) and five-cut V4 vias onto the macro stripes, about
3.8 ohm a junction. The estimates below were made before the grid was built; the measured drops
are sign-off's on the routed bank-r6 (the run record Bank supply grid):

==================  ===========================  =====================  ========  ========
Load                Junctions of a net           Path                   Estimate  Measured
==================  ===========================  =====================  ========  ========
Data macro          3 M5 x 8 M6 (VDD)            V4, M5, V5             1.8 mV    2.2 mV
Tag macro           6 M5 x 8 M6                  V4, M5, V5             1.1 mV    2.7 mV
Map macro           7 M5 x 8 M6                  V4, M5, V5             1.0 mV    1.5 mV
Channel, neck       5 straps                     M5 from 17.01 um, V5   1.4 mV    2.3 mV
Channel, worst      under the map macro          macro, M5, M2          not made  3.6 mV
Cells, column       rails 2.7 um each side       M2, V1 to V4 stack     0.1 mV    0.3 mV
==================  ===========================  =====================  ========  ========

Cells beside a macro share its straps and see its drop. The estimate took the whole port
channel at its average density and fed the neck's part over five straps from 17.01 um. The
routed bank draws 0.42 mA in front of the neck (not 0.32 mA), the neck's own 0.75 mA shares the
same straps down to the first band strap, and the clock root, the port buffers and the response
queue's first entry gather in the channel where the drop is worst. The worst point is therefore
3.6 mV (0.51%) on VSS and 3.4 mV (0.49%) on VDD, against the share of 4.2 mV. That leaves about
0.6 mV for the request credits and response storage still to come.

A first build with 0.216 um straps over the central column and the neck (bank-r4) read 0.57%,
and 4.0 mV at the neck's foot. The wider straps took that to 2.3 mV and the whole bank to 0.51%.

The drop along the M6 pins themselves counts in the slice's share, because the slice feeds them
through its M7 straps every 10.8 um on each net. Over a data macro an M6 strap carries about
1.4 mA, which gives about 1.7 mV between two M7 straps.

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
