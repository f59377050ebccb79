ERRORS saturation as a metal-only ECO
=====================================

Release 1.4 makes ERRORS stop at 0xFFFFFFFF (ERRORS saturation change) in metal alone, on
spare cells of the slice with spares (Spare cells record). eco/errors_saturate.tcl reads that
slice's final database, which make rebuilds first, takes 18 spares off their tie nets into the
logic, destroys the wires of the nets whose pins changed and routes them again; the flow's
final step then extracts and writes the views. No cell is added, removed or moved, fill
included. Each run took about 15 s for the edit and 2 minutes to GDS on 8 threads.

Runs
----

metal-d1
   17 spares as the plan gave them. Sign-off's frozen, equiv, rtl, structure and crossings
   checks passed, with the spare flop matched to ``error_full`` by the equivalence check, 89
   nets rerouted and only M1 to M7 and V1 to V6 changed. Its electrical check failed: the
   match, driven by a NOR2x1 at x = 59 um, reached the flag's gates at x = 180 um with 378 ps
   of slew at SS, against 320 ps.
metal-d2
   A spare BUFx4f of the cluster at x = 100 um repeats the match: 18 spares, slew at most
   277 ps, and every check that metal-d1 ran passes again. This is release 1.4's script.

What the ECO changed
--------------------

.. code-block:: text

   spares used        18 of 368 in the top (10 OR4x1, NOR2x1, BUFx4f, 2 NAND2x1, 2 AO21x1,
                      INVx2, SDFHx1), none in the banks
   cells added        0     removed 0     moved 0     resized 0
   nets rerouted      93 (bound 200): 68 whose pins changed, and neighbours
   layers changed     M1 to M7 and V1 to V6; V7, M8, V8 and M9 as before
   chain 6            2,565 cells (2,564), error_full before error_pulse, now inverting

The ECO's picture below shows the changed region, from the counter's flops at the west end of
the spine to ``error_pulse`` at x = 185 um. Each compare OR4 lies next to its four counter
flops:

.. code-block:: text

   spare               bits     distance to its flops
   spare_c03_or4x1_0   0-3      3.3 to 7.9 um
   spare_c01_or4x1_0   4-7      9.2 to 17.4 um
   spare_c01_or4x1_1   8-11     19.5 to 23.8 um
   spare_c00_or4x1_0   12-15    15.3 to 20.2 um
   spare_c00_or4x1_1   16-19    10.1 to 15.1 um
   spare_c11_or4x1_0   20-23    3.4 to 5.3 um
   spare_c11_or4x1_1   24-27    3.7 to 7.7 um
   spare_c11_or4x1_2   28-31    10.3 to 15.7 um

The second-level OR4 sit in the clusters at x = 20 and 60 um, the NOR2 at x = 59 um, and the
flag's gates and flop in the cluster at x = 180 um, 9.1 um from ``error_pulse``.

.. image:: ../doc/layout/slice_metal_region.png
   :width: 900

Timing, power and IR drop, before and after
-------------------------------------------

Before is the slice with spares, the ECO's start; after is the slice after the ECO. Sign-off's
figures come from rel14 (signoff/slice_spare.toml and signoff/slice_metal.toml), the carry
chain's from our flat timing with the banks (run s14-sta, on layouts that equal rel14's).

.. code-block:: text

                                                 before       after
   worst setup at SS (sign-off)                  +19.2 ps     +19.2 ps
     rsp_ready into out_entry[190]               +19.17 ps    +19.18 ps
   worst hold at FF (sign-off)                   +3.2 ps      +3.6 ps (apb_pwdata[0] into
                                                              clear_hold[0])
     req_wdata[124] into spill_wdata[124]        +3.2 ps      +4.0 ps
   carry chain of ERRORS at SS (flat)            +43.5 ps     +32.6 ps (from bit 3)
   error_pulse's data pin at SS (flat)           -            +72.1 ps
   error_full's data pin at SS (flat)            -            +115.4 ps
   power (sign-off, eight banks included)        745.699 mW   745.703 mW
   IR drop, worse rail                           1.365%       1.365%
   worst slew at SS (sign-off)                   -            277 ps (limit 320)

Neither port path was touched: none of its cells or nets is among the ECO's. The 0.8 ps that
``req_wdata[124]``'s hold gained come from its clock arrivals and were not traced further. The
compare's stubs cost the carry chain 10.9 ps, within the 45 ps that the plan allowed, so the
plan's spread served the change and needs no correction.

Sign-off of the slice after the ECO ends SIGNOFF PASS in rel14. Its frozen check holds base
layers, ports, pins, pin order, outline and clock tree (the new sink excepted) and V7 to M9,
and its goals pass: 0 cells added, removed, moved or resized, 93 nets rerouted. Own checks in
rel14 (``make metal-checks``): the saturation test on the ECO's netlist, MBIST on all 80
macros, the reset check and the shift through all 32 chains on the netlists, flat timing at SS
and FF in every mode, clock levels, the slew check and the SLVT share. A second build of the
ECO gave the same DEF and GDS byte for byte (``make metal-repeat``).
