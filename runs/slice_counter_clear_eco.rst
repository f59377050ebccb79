Counter clear ECO on the routed slice
====================================

Release 1.3 adds COUNTER_CLEAR as an ECO on release 1.2's routed slice (Counter clear change).
The script eco/counter_clear.tcl edits the final database that make rebuilds, and the flow's
final step fills, extracts and writes the views. This record covers the runs on the way to the
script that release 1.3 runs. Every run edits rel5's slice, which equals release 1.2's byte for
byte, on 8 threads, and each takes about 10 s for the edit and 2 minutes to GDS.

Runs
----

eco-d0
   The clear decode took synthesis's net for "address bits 11:6 zero" from the read decode, but
   that net also held bits 5:3 (it is ``!(upper | ((a3 | a4) & a5))``), so no clear ever started.
   Sign-off's equiv check failed on 47 registers of the APB block, all behind ``read_start``. The
   decode now forms bits 11:6 itself from the OR of bits 9:6 and bits 10 and 11 (one NOR3).
eco-d1
   The first complete edit: 54 cells, the decode OR'ed into ``read_start``, six scan flops with
   two hold buffers each, and a reset of its own for each counter, driven by a BUFx4f for the
   pins high out of reset and an INVx2 for the others, each at the mean of its nets' cells.
   Without the hold buffers the flow read -17.6 ps of hold at FF from ``apb_pwdata`` into the new
   flops. Sign-off passed everything it ran (22 checks), with 147 nets rerouted, but our slew check
   found three low-polarity reset pins over 320 ps at SS on the router's extraction (323.5 to
   336.7 ps): a counter's 32 bits lie along some 150 um of the spine, and the INVx2 stood 105 um
   from the far end.
eco-d2
   BUFx6f and INVx4 in the middle of their loads, the reset nets routed on M4 to M7: slews pass,
   but the router rerouted 253 nets, against the bound of 150.
eco-d3
   As eco-d2 without the layer range: 164 nets.
eco-d4
   BUFx6f and INVx4 back at the mean of their nets: slews pass, 170 nets.
eco-d5
   BUFx4f as in eco-d1 and INVx4 for the low-polarity pins only, where the slews were missed:
   slews pass, 166 nets. This is release 1.3's script.

The count of rerouted nets moves by tens between runs that differ in a few cells. In eco-d5, 58
nets are new or removed, 32 existing nets changed pins (the reset tree, ``read_start``,
``take``, the APB inputs, the pclk leaf, scan enable and the chain), and the router moved 76
others to make way for them, up to 94 um from the nearest new cell. The bound of 150 in the plan was set before
the first run and is kept, so the miss stays open in signoff/pending.

What the ECO changed
--------------------

.. code-block:: text

   cells added    54   6 SDFHx1, 12 BUFx2 (hold), 6 NAND2x1, 6 AOI22x1 (clear bits)
                       NOR2x1, NOR3x1, AND4x1, AND3x1, AO21x1 (clear decode into read_start)
                       INVx1, 6 OA21x2, 6 BUFx4f, 6 INVx4 (counter resets)
   cells removed   4   reset buffers left without a load
   cells resized   0
   cells moved     0
   reset pins    212   34 to 36 per counter moved from the reset tree
   fill           ~250 fill cells taken out under the new cells, the gaps filled again

.. image:: ../doc/layout/slice_eco_region.png
   :width: 900

The picture shows the west half of the spine, from the APB block at the west edge to the
counters' far end. New cells are drawn enlarged, and the wires are those of the nets whose pins
changed.

Before and after
----------------

Release build rel9 (``make signoff`` from a clean checkout of commit f7f9a01) signed off release
1.2's slice and then the ECO's, on the same rebuilt database. Its ECO equals eco-d5 byte for byte,
and its repeat (``make eco-repeat``) gave the same DEF and GDS.

.. code-block:: text

   figure (sign-off, rel9)                      release 1.2    ECO
   setup, SS, rsp_ready into out_entry[190]      +19.4 ps      +19.2 ps
   setup, TT                                    +102.8 ps     +103.6 ps
   hold, FF, req_wdata[124] into spill_wdata    +0.54 ps      +3.17 ps
   hold, SS                                      +14.2 ps      +14.4 ps
   port skew (limit 47.15 ps)                    41.5 ps       40.8 ps
   power at the workload                        745.68 mW     745.69 mW
   IR drop, worse rail                          1.365 %       1.365 %
   cells of the top, placed                      31,676        31,726
   cell area of the top                         4,028.2 um2   4,034.5 um2
   wire length                                  1,110,500 um  1,112,953 um
   mutants, all and control                     28/30, 18/20  29/30, 18/20

   own checks (rel9)
   flat timing, top, setup SS / hold FF          +8.0 / +6.3   +12.2 / +4.7 ps
   clock levels, banks before the top at SS      3.8 to 27.6   3.8 to 27.6 ps
   slew check, SS and FF                         pass          pass
   SLVT share of the top's cells                 23.97 %       23.93 %
   scan shift, chains                            32 of 32      32 of 32

No cell or net of the two thin paths of release 1.2 was edited or routed again: the DEF of the
ECO differs from release 1.2's in 166 nets, none of them on either path, and the clk tree's nets
are unchanged. Their slack moves by fractions of a picosecond all the same, because the wires
routed again near the west edge couple to the root of the clk tree: in sign-off's report the
load of the tree's first buffer grows from 16.07 to 16.12 fF, which shifts every register's
clock by a few femtoseconds to a tenth of a picosecond. In eco-d1, with other neighbours moved,
the same hold path read +0.45 ps. The new worst hold in flat timing, +4.7 ps at FF, runs from
``apb_pwdata[0]`` into ``clear_hold[0]`` through its two hold buffers.

From the ECO's sign-off report::

    PASS  frozen       7 of 7 items passed, 145 s
            note: placement: frozen.except allows 4 changes
            note: clock_tree: frozen.except allows 6 changes
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  rtl          6 of 6 items passed, 274 s
    PASS  gatesim      24 of 24 items passed, 453 s
    PASS  mutants      2 of 2 items passed, 1332 s
    OPEN  goals        10 of 11 items passed, 0 s
            fail nets_rerouted: 166 (at most 150)
    SIGNOFF OPEN slice_eco (not signed off): 30 passed; open: goals

What failed or went unchecked
-----------------------------

- The bound of 150 rerouted nets is missed (166), after the four attempts above; it stays in
  signoff/pending.
- rel9's release script failed one step, the floorplan checks, because the check of the bump
  sources still read them from signoff/slice.toml after they had moved to
  signoff/slice_common.toml. The check was mended in commit 2575c35 and passed when run again on
  rel9's layouts; the release was not run again as a whole.
- Gate simulation ran the whole patched bench, the clear test among it, on the ECO's netlist
  without delays. No simulation with SDF was run.
- The sign-off drew 408 of the slice's 2,040 DRC windows; further draws are in the record of
  DRC draws.
