Thelxinoe slice integration notes
=================================

The slice ``llc_slice`` is a hard macro of 407.27 x 491.40 um (int4a) that the chip places 256
times. It holds eight ``llc_bank`` partitions of 100.12 x 226.26 um (int4a), 80 SRAM macros and
the top's own cells, routes its signals on M1 to M7 and carries its supply on M8 and M9. The
chip connects to it through the slice port on the south edge, APB, TAP and scan on the west
edge, and the bumps on its M9 straps. What the ports and registers do is in the Thelxinoe slice
interface. These notes give what the chip team needs to place, feed, time and test it.

Every figure names the build that made it. Build int4a (commit 687ebaa) took both levels from
synthesis to GDS, and the committed hand-off views come from it. The release build rel2
(``make signoff`` from a clean checkout of commit d689e74) rebuilt both levels with the same
layouts, the bank's SRAM supply vias cut to one M4 width, and ran sign-off and the gate-level
checks on them.

Views
-----

``make handoff`` writes the views into build/handoff from the final databases of both levels.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - view
     - files
     - notes
   * - layout
     - ``llc_slice.gds``, ``llc_bank.gds``
     - the slice's GDS already contains the eight banks
   * - abstract
     - ``llc_slice.lef``, ``llc_bank.lef``
     - below, under Outline and layers
   * - timing model
     - ``llc_slice_ss.lib``, ``_tt``, ``_ff``
     - func mode only, clocks propagated, no driving cells on the inputs
   * - netlists
     - ``llc_slice.v``, ``llc_bank.v``
     - scan-inserted, from the final layouts, with the banks' timing models as ``llc_bank_*.lib``
   * - scan chains
     - ``llc_slice.chains``, ``llc_bank.chains``
     - every cell of every chain with its clock and parity
   * - parasitics
     - ``llc_slice_ss.spef``, ``llc_bank_ss.spef`` and the same for TT and FF
     - one extraction a level, since the kit's rules have one corner
   * - constraints
     - ``llc_slice_func.sdc``, ``_shift``, ``_capture``, ``_mbist``
     - each mode written out flat from the final layout, with its case analysis
   * - MBIST access
     - ``llc_slice_mbist.pat``
     - the sequence below, one line a ``tck`` cycle

The timing model covers func mode. The test modes are timed inside the slice by its own
sign-off, and a chip that times them at its level reads the netlists, SPEF and the mode's
constraints. The SS model gives ``clk`` a minimum period of 887.2 ps against the 943 ps
clock, ``pclk`` 683.8 ps and ``tck`` 1,746.3 ps (int4a). In func mode ``scan_mode`` and
``scan_en`` are held at 0 and have no arcs, and so do the inputs that no logic reads
(``apb_paddr[1:0]``, ``apb_pwdata[31:8]`` and ``req_addr[5:0]``). The reset pins keep their
bound of one period of their clock as a setup arc.

The worst port arcs of the int4a models, counted from the clock's edge at the slice's pin with
20 ps slews, 5 fF on the slice port's outputs and 10 fF on the APB and TAP outputs:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - pins
     - setup, SS (ps)
     - hold, FF (ps)
     - clock to output, SS latest (ps)
     - clock to output, FF earliest (ps)
   * - ``req_wdata``, ``req_mask``
     - -61.6
     - 216.2
     -
     -
   * - ``req_valid``, ``req_opcode``, ``req_id``, ``req_addr``
     - -19.2
     - 213.8
     -
     -
   * - ``rsp_ready``
     - -11.3
     - 208.1
     -
     -
   * - ``rsp_data``
     -
     -
     - 811.1
     - 346.2
   * - ``rsp_valid``, ``rsp_opcode``, ``rsp_id``, ``rsp_addr``
     -
     -
     - 806.0
     - 395.0
   * - ``req_ready``
     -
     -
     - 758.0
     - 402.9
   * - APB inputs
     - 250.4
     - 232.8
     -
     -
   * - APB outputs
     -
     -
     - 797.5
     - 345.8
   * - ``jtag_tdi``, ``jtag_tms``
     - 180.6
     - 129.5
     -
     -
   * - ``jtag_tdo``
     -
     -
     - 516.8
     - 272.1

The models are timed on the router's extraction, on which the flow meets setup by 9.0 ps
(int4a), and not on sign-off's, which misses on ``rsp_ready`` (Open items).

Outline and layers
------------------

The abstract closes M1 to M7 over the whole slice except a 0.5 um strip along the south and west
edges, where it gives the real shapes beside the pins. M8 holds supply shapes only, and the
abstract closes it from y 3.20 to 490.90 um and from 0.22 to 1.13 um (int4a). VDD and VSS are
pins on the M9 straps alone, and M9 has no other shape. Signals cannot cross the slice on M1 to
M7, and M8 and M9 over it belong to the supply, so the chip should keep its signals off them as
well. The M9 straps end 9 nm outside the die at the north and south edges, as drawn in the
layout.

The banks stand in two rows of four about an east-west spine, the north row in R0 and the south
row mirrored (MX), each bank's port edge facing the spine. In int4a the spine is 36.18 um high
and the channels between the banks are 2.27 um wide.

Pins
----

The signal pins stand on the die edge and are 32 nm wide on M6 and M7 and 24 nm on M4. The slice
port's pins are spread in byte lanes of write data, mask and read data across the whole south
edge, with the narrow request and response signals in the middle.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 22 40

   * - pins
     - edge
     - layer
     - position (um, int4a)
     - budget and load
   * - ``req_wdata``, ``req_mask``, ``rsp_data`` (1,088)
     - south
     - M7
     - x 1.09 to 406.14
     - 425 ps in and out against ``clk``, 5 fF on outputs
   * - ``req_valid``, ``req_ready``, ``req_opcode``, ``req_id``, ``req_addr`` (59)
     - south
     - M7
     - x 185.15 to 203.90
     - as above
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_opcode``, ``rsp_id``, ``rsp_addr`` (53)
     - south
     - M7
     - x 204.16 to 221.44
     - as above
   * - ``clk``, ``rst_n``
     - west
     - M4
     - y 247.06, 247.54
     - clock, and a reset bounded by one ``clk`` period
   * - ``jtag_tdi``, ``jtag_tdo``, ``jtag_tms``, ``tck``, ``trst_n``
     - west
     - M6
     - y 216.64 to 218.18
     - 20 ns (half of ``tck``) in and out, 10 fF on ``jtag_tdo``
   * - ``apb_*`` (81), ``pclk``, ``presetn``
     - west
     - M6
     - y 218.56 to 250.30
     - 5 ns (half of ``pclk``) in and out, 10 fF on outputs
   * - ``scan_mode``, ``scan_en``, ``scan_in`` (32), ``scan_out`` (32)
     - west
     - M6
     - y 252.29 to 277.44
     - 2.5 ns in shift (below), 10 fF on ``scan_out``

Budgets count from the mean clock arrival at the registers behind the ports, which the
constraints take as their reference pin. Every input is timed with a ``BUFx2_ASAP7_75t_R``
driver. The mesh stop abuts the south edge, so its 425 ps include its own wire to the pin.
``req_ready`` comes from a register and ``rsp_ready`` reaches only registers and their clock
gate, and the timing model has no combinational arc from any input to any output.

Clocks
------

``clk`` enters at the middle of the west edge on M4 and runs along the spine to the eight bank
clock pins and the top's registers. ``pclk`` and ``tck`` enter on M6 beside the APB and TAP
pins. The tree reaches the bank pins early by the banks' own insertion, so that the top's
registers and the banks' are clocked together, and ``pclk``'s tree is delayed at its root to
``clk``'s insertion.

Insertion delay from the pin to the registers, on a rising edge with a 20 ps input slew, as the
timing models of int4a give it:

.. list-table::
   :header-rows: 1

   * - clock
     - SS, min to max (ps)
     - FF, min to max (ps)
   * - ``clk``
     - 425.5 to 493.3
     - 258.5 to 310.7
   * - ``pclk``
     - 438.8 to 479.1
     - 255.2 to 281.7
   * - ``tck``
     - 271.1 to 306.4
     - 171.2 to 184.3

Our clock-levels run on int4a puts the mean arrival at the top's ``clk`` registers at 456.8 ps
at SS and 277.1 ps at FF. Each bank's mean lies between 3.1 ps before and 10.6 ps after the
top's at SS, and 5.2 to 18.2 ps after it at FF, against the 30 ps that the check allows. Skew
between the chip's clock at the slice's pin and at the mesh stop comes out of the mesh stop's
share of the port budget.

Resets
------

Each reset is asserted asynchronously at its pin. ``rst_n`` and ``presetn`` are released
through two-stage synchronizers inside the slice, and ``trst_n`` goes to the TAP directly. What
each reset does alone, and what happens when they overlap, is in the Thelxinoe slice
interface, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum low time
     - port open again
   * - ``rst_n``
     - ``clk``
     - 2 ``clk`` cycles
     - ``req_ready`` rises about 100 ``clk`` cycles after the pin (86 on rel2's final netlists)
   * - ``presetn``
     - ``pclk``
     - 2 ``pclk`` cycles
     - ``apb_pready`` can rise 2 ``pclk`` cycles after the pin
   * - ``trst_n``
     - ``tck``
     - 1 ``tck`` cycle
     - the TAP is in Test-Logic-Reset

The resets may come in any order and overlap. Our gate-level runs release them in the order
``trst_n``, ``presetn``, ``rst_n``, with all three low from the start and running clocks. Each
clock must run when its reset is released, because the synchronizers and the ``clk`` reset
stretcher count its edges.

Mesh stop
---------

The mesh stop must keep the three rules of the Thelxinoe slice interface, section Mesh stop
rules: a WRITE voids every fill of its line fetched or being fetched, memory applies a
WRITEBACK before a later fetch of the line, and responses are always taken. The slice cannot
tell a stale fill from a fresh one, so a mesh stop that breaks the first rule can bring old
data back to memory. ``SLICE_ID`` is written once after reset, before traffic.

Supply and bumps
----------------

The slice's grid ends on M9 straps that run the full height of the die. The chip's bumps land
on them on a 50 um checkerboard, from (25, 25) um in the slice's own coordinates, with VDD
where the bump's row and column add up to an even number. That gives 8 columns and 10 rows, 40
bumps on each rail. Each bump's 24 um pad covers four or five M9 straps of its own net, and
sign-off feeds it at points 4 um apart along each of them (960 points on VDD and 1,020 on VSS).

.. list-table::
   :header-rows: 1

   * - layer (int4a)
     - net
     - width
     - pitch
     - first strap (x, um)
     - straps
   * - M9
     - VDD
     - 1.7 um
     - 5.4 um
     - 1.15 to 2.85
     - 75
   * - M9
     - VSS
     - 1.7 um
     - 5.4 um
     - 3.85 to 5.55
     - 75
   * - M8
     - VDD, VSS
     - 1.7 um
     - 5.4 um
     - horizontal, no pins
     - 91 and 90

The chip must place each slice so that its bump grid falls on these points, because the
slice's IR drop is computed with its bumps there. A slice placed at another offset to the
bump grid needs the IR check run again with the chip's bump points.

The specification allows 3% static drop per rail at 1.25 times the power of sustained
line-growing writes, which is 2.4% at the workload's own power. We split that between the
levels: 0.6% in the bank from its M6 pins and 1.8% in the slice's grid from the bumps. The slice
therefore takes the whole budget from the bump to the cell, and the chip must keep its own drop
up to the bump outside it.

.. list-table::
   :header-rows: 1

   * - static drop
     - power
     - VDD
     - VSS
     - limit
   * - bank, from its M6 pins (sign-off of rel2)
     - 91.0 mW
     - 0.55%
     - 0.56%
     - 0.6%
   * - slice top, from the bumps (sign-off of rel2)
     - 746.4 mW
     - 1.46%
     - 0.98%
     - 1.8%

The power is sign-off's, at the growing-write workload and the typical corner, and an estimate
because the SRAMs' power rests on their typical-only model. The slice's run counts each bank
with the 90.99 mW of the bank's own run, after that run.

Scan
----

The slice has 32 chains at its boundary, one for each tester channel. Chain ``c`` runs from
``scan_in[c]`` through bank ``c / 4``'s chain ``c % 4``, then a top segment, to
``scan_out[c]``. The chain descriptions list every cell in shift order with its clock and
parity.

.. list-table::
   :header-rows: 1

   * - item
     - value (int4a)
   * - chains
     - 32, of 2,564 to 2,565 cells (mean 2,564.1), of which 2,454 in the bank's chain
   * - lockup latches
     - 69: one at the end of each bank chain, one before each ``scan_out``, and one in each of
       the 5 chains that change from ``pclk`` to ``clk`` cells
   * - inversion
     - 4 chains show the complement of their input at ``scan_out``, because ``SDFH`` has only
       ``QN``
   * - cells left out
     - 136: the TAP (130) and the reset synchronizers (6)
   * - shift clock
     - 200 MHz (5 ns) on ``clk`` and ``pclk`` from one timing set
   * - control in shift
     - ``scan_mode`` 1, ``scan_en`` 1, ``trst_n`` held low
   * - control in capture
     - ``scan_mode`` 1, ``scan_en`` 0, ``clk`` at 943 ps
   * - ``scan_in``
     - may change up to 2.5 ns after the rising ``clk`` edge, held to the next rising edge
   * - ``scan_out``
     - changes after the falling ``clk`` edge and is strobed at the next rising edge

A lockup latch ends every chain and is open while ``clk`` is low, so ``scan_out`` follows the
falling edge, half a period later than a flop's output. A full load takes 2,565 shift cycles.
Our shift simulation passed on all 32 chains of rel2's final netlists with every SRAM held off,
and on the bank's 4 chains. The resets are driven by the tester during scan and pass through the
same synchronizers as in function.

MBIST and TAP access
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, as in the Thelxinoe slice
interface, section TAP. Registers are shifted bit 0 first on ``jtag_tdi`` and ``jtag_tdo``.
Inputs change on the falling ``tck`` edge, and ``jtag_tdo`` is strobed on the falling edge after
the rising edge that shifts the bit. A run tests all 80 macros in parallel with March C- and
ends within 4,000 ``clk`` cycles of the Update-DR that sets RUN. The tester waits that long in
Run-Test/Idle and reads MBIST_STATUS once, which at the nominal clocks is 95 ``tck`` cycles.

The tables below and the pattern file are generated together, and the gate-level MBIST run on
the final netlists drives the TAP pins from that pattern, so the three cannot drift apart.
Sign-off compares the committed tables and pattern with freshly generated ones.

.. include:: mbist_sequence.inc

A fail bit of 1 names one macro. The run erases the cache: every line is invalid afterwards,
and ``req_ready`` is low from within 4 ``clk`` cycles of the start until the banks have
rewritten their tag and map rows.

.. list-table::
   :header-rows: 1

   * - gate-level run (rel2 netlists)
     - failing macros
     - result
   * - no fault
     - none
     - passes, the run takes 2,677 ``clk`` cycles
   * - bit 0 of ``u_bank_5.u_data_2`` stuck at 0, expected
     - 52
     - passes
   * - bit 0 of ``u_bank_6.u_map`` stuck at 0, not expected
     - 69
     - fails on macro 69, as it must

SLVT share
----------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - SLVT cells
     - share
   * - bank (int4a)
     - 55,624
     - 4,182
     - 7.52%
   * - top alone (int4a)
     - 30,316
     - 7,345
     - 24.23%
   * - slice with its eight banks (int4a)
     - 475,308
     - 40,801
     - 8.58%

The limit is 32% of cells. The figures are from our own count on the final databases.

Open items
----------

The slice is not signed off. These items stand open after the sign-off and our own checks of
rel2:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - figure and cause
   * - slice setup
     - -19.6 ps at SS in func, capture and mbist on the one path from ``rsp_ready`` across the
       south bank row into the response crossbar's out gate, whose clock comes 277 ps before
       the port registers' mean (rel2). The flow reads +9.0 ps on its own extraction, and flat
       timing meets it. Hold is met in every mode and corner, by 11.6 ps at worst.
   * - slice slews
     - 53 pins over 320 ps at SS, 446 ps at worst, on the port's wires across the south bank
       row (rel2). Sign-off's extraction puts the whole coupling of each such wire on one node,
       and it stays open with a reason that starts with ``tool:``. ``make slew-check``, both
       levels flat on the router's extraction, passes on rel2 (294.3 ps at worst at SS).
   * - slice levels
     - open while the bank's sign-off is not PASS; the bank's run of rel2 is OPEN on its
       outline alone
   * - outline
     - bank 22,652 um2 against 20,510 um2, slice 200,132 um2 against 174,700 um2 (rel2)
   * - utilization
     - bank 55.3% placed and 60.9% routed, top 26.6% routed, against 56% (rel2)

For the chip, the setup item narrows the mesh stop's share of the port budget on ``rsp_ready``
until it is closed.

The committed views of int4a (the slice's abstract, its three timing models, both chain
descriptions and the MBIST pattern) were written by ``make handoff-update``, and rel2's
sign-off compared them with the ones it built. rel2 also ran ``make handoff``, which collects
the GDS, netlists, SPEF and constraints. What was not run: any chip-level tool reading the
abstract or placing the slice, and a comparison of the timing models with flat timing. The
three SPEF files of each level are the same single-corner extraction.
