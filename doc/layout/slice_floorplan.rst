Slice floorplan
===============

The slice places its eight banks in two rows of four about an east-west spine. Banks 0 to 3 form
the north row unturned (R0), banks 4 to 7 the south row mirrored about the x axis (MX), so every
bank's port edge and port band face the spine. The top's own cells all stand in the spine.

.. image:: slice_placed.png
   :width: 400

Outline
-------

======================  ===========================================================
Item                    Value and origin
======================  ===========================================================
Bank                    87.80 x 226.26 um, from the bank's abstract
Channel between banks   2.16 um, spacing of the banks' edge shapes only
Width                   four banks and three channels: 357.70 um
Spine                   14.58 um
Height                  two banks and the spine: 467.10 um
Top utilization         40% at floorplan, 58% placed (port and repair buffers)
======================  ===========================================================

The floorplan script sizes the spine from the top's cells at 56% of its rows, then rounds it up
to the next height that keeps the supply alignment below. Rows in the channels are narrower than
14 um and are dropped, so no cell stands between the banks.

Supply grid
-----------

Each bank's supply pins are its M6 straps, VDD and VSS half a pitch apart (see the bank
floorplan). The slice's M8 straps have the same width and pitch and land on them by via stacks.
A mirrored bank's strap at height y in its own frame stands at H - y - w in the slice, so the
two rows share the M8 tracks only if

   spine = k x 5.4 um - (2 y0 + w)   (modulo the 5.4 um pitch),

where y0 is the lower edge of the bank's first VDD strap and w its width. The script reads y0
and w from the bank's pins and picks the smallest such spine that holds the cells: 3.78 um plus
whole pitches. M9 straps (1.6 um, 10.8 um pitch) cross the M8 straps and carry the slice's
supply pins. In the spine, M1 and M2 rails join M5 straps, which reach M8 by via stacks.

The banks' M6 pins and the M8 straps above them are parallel, so vias straight from one to the
other would run along their whole length. The first slice layouts did that, and the M7 pads of
those vias closed M7 over every bank every 2.7 um: the south port's wires could not climb over the
south row, and the global route overflowed by 90,000 tracks on M7 alone. Over each bank the grid
therefore has M7 straps (0.544 um, VDD and VSS 5.4 um apart, 10.8 um pitch), which take M6 up
to M8 at their crossings and leave 95% of M7 free.

Pins
----

The slice port stands on the south edge, on M7, which crosses the south row: byte lanes of write
data, mask and read data from west to east, with the narrow request and response ports in the
middle, as on the banks. The grid is built before the pins, and the pins keep 0.2 um clear of its
M7 straps, which leaves a slot of about 0.25 um a pin. Clock and reset enter at the middle of the spine on the west edge, on
M4. APB, TAP and scan pins spread on M6 along the west edge over the spine and the two port bands,
which are free on M6.

Layers
------

The top routes signals on M2 to M7 and keeps M8 and M9 for the grid. Over a bank, M1 to M5 are
closed and M6 is open only over the port band, where the spine's east-west buses are meant to run.

Spine routing
-------------

With the response merge built as a chain, the global route of the slice overflows by 112,000 to
119,000 tracks (slice-g4 to slice-g6), against 433,000 with the merge as a tree. All of it lies in the spine
and at its two edges: the spine's own cells at 58%, the 1,200 port wires that come down from M7
into it, and the climbs to the bands' M6 share 14.6 um of height. The bands' M6 has room left
(59% used). A spine of 25.4 um cut the overflow to 8,700 (33% utilization). The spine must
therefore be sized by its wiring, about 30 um, rather than by its cells, unless the port
registers and their buffers move out of it.

