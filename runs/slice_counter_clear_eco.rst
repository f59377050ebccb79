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
