Bank outline against the area goal
==================================

The goal caps the bank at 20,510 um2, the outline that 56% utilization gives with bank-r2's
routed cells. The bank is 94.50 x 226.26 um (21,382 um2), because the neck between the tag and
map macros is sized by its wiring (28 um). Each attempt below was placed from the same synthesis
and judged by the trial global route (make trial-route-bank). bank-c13 to bank-c15 have the
supply grid of commit 8a1645b (0.216 um M5 straps over the column and neck) and bank-c16 the
grid of commit c8398bb (0.312 um everywhere). The references are the same trial routes of the
current outline with each grid (bank-g10, bank-g11).

Attempts
--------

bank-c13 packs the data stacks. The 1.08 um gaps between stacked macros hold no rows and no
wiring. They only kept the macros' M4 supply stripes apart, and with the macros on the row grid
(42.12 um pitch) the stripes of two stacked macros stay 0.17 um apart without a gap. The data
stacks and the band's top move down by 1.08 um each, the bank becomes 221.94 um tall, and the
neck can take 25.8 um of the 28 um.

bank-c14 is bank-c13 with M6 in the port band given to the bank's router above 13.5 um, between
its supply straps. In slice-r3 the spine's buses used under 0.5% of the M6 length there (Bank
floorplan, Supply grid). Over the tag and map macros M1 to M4 are closed, so without M6 the band
could only be crossed on M5 from the channel, and all wiring between the macro pins and the
column went north through the neck on M3 and M5. With M6 a wire can leave the neck sideways over
the macros and go north on their M5.

bank-c15 keeps the data stacks as they are and gives the band's M6 to the router as in bank-c14,
with the neck cut to 24.1 um (90.61 um wide).

bank-c16 is bank-c14 with the wider M5 straps that the supply grid needed at this outline
(the record Bank supply grid).

==========  =================================  ==========  ========  =====  ====  ==============
Run         Outline                            Area um2    Overflow  WNS    TNS   Placed util
==========  =================================  ==========  ========  =====  ====  ==============
bank-g10    94.50 x 226.26, neck 28 um         21,382      267       -18.1  -18   48.15%
bank-c13    92.34 x 221.94, stacks packed      20,494      695       -12.1  -12   51.39%
bank-c14    bank-c13 and band M6 to the bank   20,494      253       -11.7  -12   51.35%
bank-c15    90.61 x 226.26, band M6, neck 24   20,502      308       -8.6   -9    53.13%
bank-g11    as bank-g10, 0.312 um M5           21,382      905       +23.7  0     48.28%
bank-c16    bank-c14, 0.312 um M5              20,494      213       +37.6  0     52.58%
==========  =================================  ==========  ========  =====  ====  ==============

Overflow is the final total of the trial route in tracks; WNS and TNS are in ps at SS on
estimated wires. Overflow by layer:

==========  ====  ====  ====  ====  ====
Run         M2    M3    M4    M5    M6
==========  ====  ====  ====  ====  ====
bank-g10    69    60    86    52    0
bank-c13    177   198   146   174   0
bank-c14    105   27    107   14    0
bank-c15    109   50    126   22    1
bank-g11    102   410   122   271   0
bank-c16    63    32    92    26    0
==========  ====  ====  ====  ====  ====

Packing the stacks alone (bank-c13) lost 2.2 um of neck and the vertical overflow in the neck
and at its top came back (M3 and M5). Band M6 for the bank took it away almost entirely: in
bank-c14 the neck's vertical overflow is 41 tracks against 112 in the wider reference. What is
left in bank-c14 to bank-c16 is horizontal, on M2 and M4, in the top row of the port channel at
the two corners of the neck (x 32 to 33 um and 57 to 65 um, y 5.7 to 6.3 um), and where wires
from the channel climb on M5 over the tag macro to the first free M6 track (67 to 70 um,
y 11.4 to 13.7 um):

.. code-block:: text

   [INFO GRT-9011] Tightest area (67.3, 11.4) (69.5, 13.7) um: 150% of what detailed routing can fill; 10.6% of the die is above 100%.

The cells there are the tag row registers and the row copy, which the placer puts into the
channel under the tag macro, and the compare logic at the neck's foot. The reference outline
has the same channel overflow. The wider M5 straps cost the current outline 640 tracks in the
neck (bank-g11 against bank-g10), but nothing at the smaller outline with band M6 (bank-c16),
whose neck has the M6 relief.

Routing the nearest attempts
----------------------------

bank-c14 and bank-c16 came nearest, so they were also taken through the clock tree, global and
detailed routing and repair (bank-r5 and bank-r7), and through sign-off's power and IR checks.
Their global routes after the tree overflowed by less than the current outline's, and both
detailed routes ended without violations:

==========  ======  ==========  =======  ========  =====  ==========  ===========  ==============
Run         Cells   Cell area   WNS ps   Hold ps   DRC    Overflow    Routed util  IR VDD, VSS
==========  ======  ==========  =======  ========  =====  ==========  ===========  ==============
bank-r4     45,501  6,123.5     +32.3    +8.1      0      682         51.43%       0.55%, 0.57%
bank-r6     46,448  6,180.1     +58.6    +8.2      0      1,498       51.90%       0.49%, 0.51%
bank-r5     46,287  6,186.0     +30.1    +8.2      0      221         55.36%       0.60%, 0.51%
bank-r7     46,537  6,241.0     +23.2    +9.3      0      391         55.86%       0.55%, 0.48%
==========  ======  ==========  =======  ========  =====  ==========  ===========  ==============

bank-r4 and bank-r6 are the current outline with each grid. bank-r5 missed the IR share by
0.001% on VDD; bank-r7 meets it.

Result
------

No attempt reached zero overflow at global route, so the goal stands as a listed miss
(signoff/pending, bank:goals:die_area_um2) with the current outline of 21,382 um2. The best
attempt is bank-c16 at 20,494 um2, 16 um2 inside the goal, with 213 tracks over at the trial
route in the channel corners, setup met there, and a clean detailed route with setup and hold
met and the IR share kept (bank-r7). The current outline does not reach zero overflow either.
Taking bank-c16 over would change the bank's interface to the slice, which is why it is not in
the flow:

- The abstract closes M6 in the band above 13.5 um, where the slice's buses now run under 0.5%
  of their length, and the slice's M6 pins on the west edge stay within the band feet.
- The band's top moves from 54.54 to 53.46 um and the M6 pins above it move down by 1.08 um.
  The slice finds its spine height from those pins.
- The bank is 92.34 um wide and 221.94 um tall, so the bank pitch in each row and the spine's
  place change.
- The floorplan check's port_band rule would ask for the M6 blockage at the band's foot only.

The cell area has room for the request credits and response storage still to come: bank-c16
placed at 52.58% of its free core against the 56% that sizes it, so the neck and not the cells
still sets the outline.

Not done
--------

- bank-c13 and bank-c15 were not routed beyond the trial route.
- The slice was not floorplanned or routed with any of these outlines.
- bank-c13 to bank-c15 use the grid of commit 8a1645b, whose middle M5 straps were 0.216 um.
- Only power and IR of sign-off were run on bank-r5 and bank-r7; their timing is the flow's.

After the write-rate change
---------------------------

The write-rate change of review case 5 grew the bank's routed cells by 26% (6,272 um2 in main2
to 7,971 um2 in int4), and the floorplan, which sized the outline for the placed cells at 56%,
widened the bank to 99.79 um (22,579 um2 in int3). Two outlines were built from the same
synthesis (commit 6911d43 with the bank output budget of 560 ps), through detailed routing,
with 8 threads unless noted:

=========  ===========================================  ========  ============  =========  ========  ======
Run        Outline                                      um2       Global route  Detailed   WNS ps    Hold
=========  ===========================================  ========  ============  =========  ========  ======
int4a      100.12 x 226.26, cells at 56%                22,652    688 over      clean      +34.6     +8.2
bank-o1    94.50 x 226.26, narrowest the neck allows    21,382    2,005 over    clean      +45.6     +8.2
bank-o2    90.61 x 226.26, the locked outline           20,502    8,177 over    79 shorts  -2.3 (GR)
=========  ===========================================  ========  ============  =========  ========  ======

bank-o1 and bank-o2 ran on 4 threads. bank-o1's setting (the cells at 66.5%, which the
neck's minimum width of 94.50 um overrides) was rebuilt on 8 threads as int5: WNS +6.5 ps and
hold +8.9 ps in the flow, 67.6% routed; sign-off (``--only slack,electrical``) setup +37.8 ps
and hold +5.6 ps with every item passed. The slice built on it passed sign-off's slack too, but
its banks' registers came 28 to 36 ps after the top's in flat timing, over the 30 ps of the
clock levels check, and flat timing missed by 24 ps on three request-port paths (Slice port
crossing record), so int5 was not adopted. bank-o2's detailed route stopped at 79 violations
after its rounds (M2 to M4 shorts in the neck) and extraction refused the layout. Taken with the
attempts before the change (bank-c13 to bank-c16), the locked outline stands as a listed miss
with int4a's 22,652 um2, and bank-o1's 21,382 um2 as the nearest that routed. The floorplan
check's utilization rule now passes an outline at the neck's minimum width below its target,
since such a bank cannot shrink for its cells; on int4's bank with a 66.5% target it reported
the miss (55.30% against 66.5%).
