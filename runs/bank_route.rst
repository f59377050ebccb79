Bank clock tree and routing
===========================

The bank was taken from legal placement through its clock tree, global and detailed routing,
repair on extracted wires, fill and GDS (make final-bank), then its abstract and one timing view
for each corner (make abstract-bank). The flow loads the SS and FF libraries together from the
clock tree on, so that hold is repaired at both, and times shift paths at the functional period
with ``scan_en`` left free. Figures are from the flow's own reports at SS (setup) and at SS and
FF together (hold), with 30 ps of setup and 8 ps of hold uncertainty and 5% derates.

Neck and pin access
-------------------

bank-g7 overflowed by 1,548 tracks in the neck between the tag and map macros (21.5 um). The
floorplan now sizes the bank for a neck of 28 um, which bank-c12 had brought to 202, and the
outline grew from 87.80 to 94.50 um wide. bank-g8, the same trial route on this floorplan,
overflowed by 528, in the port channel at the neck's east corner and at the top of the neck.

The first detailed route then stopped at once (DRT-0073): 1,633 SRAM pins, every pin of the
eight data macros and of the map macro, had no access point. The SRAM pins are 24 nm squares on
M4, and only the tag macro had been placed, by chance, with its pin middles on the M4 and M5
tracks. Each macro is now moved by less than a track (up, and toward the neck) until they are.
With the pins on tracks, the global route after the clock tree overflowed by 166 tracks
(bank-g9) against 583 before, and detailed routing ended clean.

Clock tree
----------

The tree is built with LVT buffers (BUFx4 to BUFx12f, a BUFx16f root), clock wires estimated on
M5, 20 ps of skew and 50 ps of slew at SS as bounds. The SRAM clock pins stay on the register
tree.

.. code-block:: text

   [INFO CTS-0018]     Created 371 clock buffers.
   [INFO CTS-0901]  Latency 273.9 - 286.1 ps, skew 12.2 ps, largest slew at a register 48.4 ps

Hold repair added 2,405 buffers after the tree and 1,189 after global routing, most of them on
the scan paths, where a flop's output runs straight into the next flop's scan input, and at the
SRAM inputs.

Results
-------

=========  ==========================================  ========  ========  ========  =========
Run        Stage                                       Cells     WNS ps    Hold ps   Overflow
=========  ==========================================  ========  ========  ========  =========
bank-g8    trial global route, neck 28 um              41,857    -17.9     not run   528
bank-t1    clock tree, repair at SS and FF             44,262    +47.4     +9.4
bank-g9    global route after the tree, repair         45,507    -4.6      +7.8      166
bank-r1    detailed route, repair on extracted wires   45,512    +39.3     +8.2      0 DRC
=========  ==========================================  ========  ========  ========  =========

Detailed routing took 15 iterations, from 7,074 violations to none, in 20 s on 8 threads; the
whole flow from the placed bank to GDS took about 4 minutes. Wire is 483 mm, most of it on M5
(189 mm) and M3 (137 mm). The final bank is 51.46% full. Its timing views give the clock pin an
insertion delay of 233 to 265 ps at SS, with the input slew.

Not done here
-------------

- Timing of the modes other than func with ``scan_en`` free, and of TT: these are sign-off's.
- Flat timing with the slice.
