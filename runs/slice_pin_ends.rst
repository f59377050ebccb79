Slice route: M3 end-of-line at the banks' pin ends
===================================================

The routed slice of build main2 kept 32 detailed-route markers, all ``Lef58SpacingEndOfLine`` on
M3, and neither the route's rounds nor the route after repair could clear them ("32 violations
are left after 9 rounds", then "after 4 rounds"). int1 kept 16 of the same kind. The bank's own
route is clean.

Where they are
--------------

Four pins of every bank, in all eight banks, each marker a pair of one north and one south bank
of a column. In bank coordinates they are the same four pins each time:

==================  ===============  =============================
Pin                 x in the bank    marker (bank_0, slice um)
==================  ===============  =============================
``req_wdata[131]``  21.492 - 21.510  21.492 - 21.523, 265.178 - 265.183
``req_wdata[167]``  26.928 - 26.946  26.928 - 26.959, same y
``req_wdata[410]``  76.680 - 76.698  76.667 - 76.698, same y
``req_wdata[446]``  82.116 - 82.134  82.103 - 82.134, same y
==================  ===============  =============================

Each marker lies inside the bank, from the pin's inner end (y = 0.038 um in the bank) 5 nm
further in, and 12.5 nm to one side of the pin: the end-of-line window of the rule. Track
offsets are not at fault: the slice's M3 tracks (offset 0.009, pitch 0.036) and the bank's are
the same, and every bank origin is a multiple of 0.144 um.

Cause
-----

The rule in the technology LEF for M3:

.. code-block:: text

   SPACING 0.018 ENDOFLINE 0.025 WITHIN 0.0125 ENDTOEND 0.031 PARALLELEDGE 0.025 WITHIN 0.02

A pin of 18 x 38 nm has an end of line at its inner end. The other shape is the bank's
obstruction. The abstract closed M1 to M5 only from 0.5 um inside the port edge, and
write_abstract_lef filled the strip below with the bank's own shapes, grown and merged. At
``req_wdata[131]`` those are the bank's wire into the pin, which leaves it through a via to M2 at
y = 0.045 um, and the merged obstruction came out as:

.. code-block:: text

   M3 RECT 17.136 0     21.510 0.031
   M3 RECT 16.812 0.031 21.510 0.043
   M3 RECT 16.812 0.043 21.582 0.175

The obstruction covers the pin and its neighbours, but east of the pin it starts only at
y = 0.043 um: an edge 5 nm past the pin's end, inside the 12.5 nm window, where the rule wants
18 nm. The pin's neighbour one pitch west gives the parallel edge that the rule asks for. In the
bank that metal is the pin's own net; in the abstract it is an obstruction, and pin and
obstruction are both fixed, so the slice's router can move nothing to mend it. Which pins are
hit depends on how the bank's router left its pins, which is why int1 and main2 differ.

Counted from the abstract LEFs alone (a pin with a neighbour within 20 nm and an obstruction edge
less than 18 nm beyond its end, within 12.5 nm to either side), main2's bank has exactly these
four pins and int1's has two, ``scan_in[0]`` and ``rsp_data[477]``, the two per bank of int1's 16
markers.

Fix
---

The abstract now closes M3 over the whole bank, down to the port edge. The M3 pins stand inside
the obstruction, so no edge of it lies near their ends. M1, M2, M4 and M5 keep the 0.5 um strip
as before: closing them too routed clean as well (slice-e2) but is not needed for this rule.
The bank's layout and its pins are unchanged; only its LEF is written again (make
abstract-bank). Counted as above, the new LEF has no pin at risk.

Results
-------

All runs at 4 threads from main2's synthesis and bank. slice-e1 is the route step alone on a
copy of main2's 5_1_groute.odb, with the llc_bank master in it given M1 to M5 closed to the edge
before routing. slice-e2 to slice-e4 run the slice from its floorplan to the routed, repaired
stage (flow/slice and flow/common as committed, LEF given by FLOW_EXTRA_LEFS): slice-e3 on
main2's LEF, which gave main2's figures exactly, slice-e2 with M1 to M5 closed to the edge and
slice-e4 with M3 alone, the committed script.

=========  =============================  =======  ========  ========  ========  =====  ======
Run        Bank LEF                       Placed   Routed    Cells     Hold ps   DRC    Wiring
                                          WNS ps   WNS ps                               faults
=========  =============================  =======  ========  ========  ========  =====  ======
main2      strip of 0.5 um (8 threads)    -10.0    +10.9     30,972    +11.3     32
slice-e3   strip of 0.5 um                -10.0    +10.9     30,972    +11.3     32
slice-e1   M1 to M5 closed (route only)            +10.6     30,988    +11.3     0      0
slice-e2   M1 to M5 closed                -39.8    -33.9     33,017    +12.7     0      0
slice-e4   M3 closed                      +4.6     +17.0     30,853    +11.6     0      0
=========  =============================  =======  ========  ========  ========  =====  ======

The global placer's routing estimate reads the banks' obstructions, so any change to them gives
a different placement from the first timing-driven iteration on. slice-e2 and slice-e4 are one
draw each, and their spread in slack (51 ps) may be as much the placement's as the LEF's. The
global route after the tree left 2,133 tracks over in slice-e2, against 236 in slice-e3 and 151
in slice-e4: closing M4 and M5 as well takes tracks from the spine's edge.

Read back from slice-e1's DEF with the new LEF file itself, the router's check
(detailed_route -check_only) finds no marker. The same check of main2's routed DEF finds its 32
markers with the old LEF and 585 with the M1 to M5 one (spacing and shorts on M3 to M5), since
main2's wires used the strip: a new LEF needs a new route of the slice, which make does, the LEF
being among its inputs. Sign-off was not run.
