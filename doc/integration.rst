Thelxinoe slice integration notes
=================================

The slice ``llc_slice`` is a hard macro of 384.59 x 491.40 um (slice-r3) that the chip places
256 times. It holds eight ``llc_bank`` partitions, 80 SRAM macros and the top's own cells,
routes its signals on M1 to M7 and carries its supply on M8 and M9. The chip connects to it
through the slice port on the south edge, APB, TAP and scan on the west edge, and the bumps on
its M9 straps. What the ports and registers do is in the Thelxinoe slice interface. These notes
give what the chip team needs to place, feed, time and test it.

Every figure names the build that made it. bank-r2 and slice-r3 are the release builds of the
runs table. The outline, IR drop and slews will move with the closure runs now under way.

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
constraints. The SS model gives ``clk`` a minimum period of 938.1 ps against the 943 ps
clock, ``pclk`` 689.8 ps and ``tck`` 1,917.8 ps (slice-r3). In func mode ``scan_mode`` and
``scan_en`` are held at 0 and have no arcs, and so do the inputs that no logic reads
(``apb_paddr[1:0]``, ``apb_pwdata[31:8]`` and ``req_addr[5:0]``). The reset pins keep their
bound of one period of their clock as a setup arc.

Outline and layers
------------------

The abstract closes M1 to M7 over the whole slice except a 0.5 um strip along the south and
west edges, where it gives the real shapes beside the pins. M8 holds straps only and is given
shape by shape. VDD and VSS are pins on the M9 straps alone, and M9 has no other shape. Signals
cannot cross the slice on M1 to M7, and M8 and M9 over it belong to the supply, so the chip
should keep its signals off them as well. The M9 straps end 9 nm outside the
die at the north and south edges, as drawn in the layout.

The banks stand in two rows of four about an east-west spine, the north row in R0 and the south
row mirrored (MX), each bank's port edge facing the spine.

Pins
----

All signal pins are 32 nm wide and stand on the die edge. The slice port's pins are spread
in byte lanes of write data, mask and read data across the whole south edge, with the narrow
request and response signals in the middle.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 22 40

   * - pins
     - edge
     - layer
     - position (um)
     - budget and load
   * - ``req_wdata``, ``req_mask``, ``rsp_data`` (1,088)
     - south
     - M7
     - x 1.15 to 383.30
     - 425 ps in and out against ``clk``, 5 fF on outputs
   * - ``req_valid``, ``req_ready``, ``req_opcode``, ``req_id``, ``req_addr`` (59)
     - south
     - M7
     - x 174.14 to 193.54
     - as above
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_opcode``, ``rsp_id``, ``rsp_addr`` (53)
     - south
     - M7
     - x 193.79 to 210.18
     - as above
   * - ``clk``, ``rst_n``
     - west
     - M4
     - y 247.06, 247.54
     - clock, and a reset bounded by one ``clk`` period
   * - ``jtag_tdi``, ``jtag_tdo``, ``jtag_tms``, ``tck``, ``trst_n``
     - west
     - M6
     - y 175.87 to 179.46
     - 20 ns (half of ``tck``) in and out, 10 fF on ``jtag_tdo``
   * - ``apb_*`` (81), ``pclk``, ``presetn``
     - west
     - M6
     - y 180.42 to 254.72
     - 5 ns (half of ``pclk``) in and out, 10 fF on outputs
   * - ``scan_mode``, ``scan_en``, ``scan_in`` (32), ``scan_out`` (32)
     - west
     - M6
     - y 259.26 to 318.21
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
timing models of slice-r3 give it:

.. list-table::
   :header-rows: 1

   * - clock
     - SS, min to max (ps)
     - FF, min to max (ps)
   * - ``clk``
     - 397.7 to 457.9
     - 244.8 to 290.0
   * - ``pclk``
     - 413.4 to 438.8
     - 243.1 to 257.9
   * - ``tck``
     - 219.4 to 239.5
     - 137.4 to 147.3

Our clock-levels run on slice-r3 with bank-r2 puts the mean arrival at the top's ``clk``
registers at 434.7 ps at SS and 259.5 ps at FF, with every bank's mean within 3.4 ps of it at
SS. Skew between the chip's clock at the slice's pin and at the mesh stop comes out of the mesh
stop's share of the port budget.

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
     - ``req_ready`` rises about 100 ``clk`` cycles after the pin (86 on the final netlists)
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
bumps on each rail. Each bump connects to the M9 strap of its own net nearest to it, which is
never more than 5.4 um away in x.

.. list-table::
   :header-rows: 1

   * - layer
     - net
     - width
     - pitch
     - first strap (x, um)
     - straps
   * - M9
     - VDD
     - 1.6 um
     - 10.8 um
     - 1.2 to 2.8
     - 36
   * - M9
     - VSS
     - 1.6 um
     - 10.8 um
     - 3.8 to 5.4
     - 36
   * - M8
     - VDD, VSS
     - 0.288 um
     - 5.4 um
     - horizontal, no pins
     -

The chip must place each slice so that its bump grid falls on these points, because the
slice's IR drop is computed with its bumps there. A slice placed at another offset to the
bump grid needs the IR check run again with the chip's bump points.

The specification allows 3% static drop per rail at 1.25 times the power of sustained
line-growing writes, which is 2.4% at the workload's own power. We split that between the
levels: 0.6% in the bank from its M6 pins and 1.8% in the slice's grid from the bumps. The slice
therefore takes the whole budget from the bump to the cell, and the chip must keep its own drop
up to the bump outside it. The slice draws 730 mW at the growing-write workload (sign-off of
slice-r3), an estimate because the SRAMs' power rests on their typical-only model. Sign-off of slice-r3 reads 8.71% on VDD and 10.62% on VSS, against the
1.8% of the top, with the banks' own drop counted in (Open items).

Scan
----

The slice has 32 chains at its boundary, one for each tester channel. Chain ``c`` runs from
``scan_in[c]`` through a top segment, then bank ``c / 4``'s chain ``c % 4``, to
``scan_out[c]``. The chain descriptions list every cell in shift order with its clock and
parity.

.. list-table::
   :header-rows: 1

   * - item
     - value (slice-r3 with bank-r2)
   * - chains
     - 32, of 1,961 to 1,963 cells (mean 1,962.3)
   * - lockup latches
     - 68: one at each bank entry and exit, and one in each of the 4 chains that change from
       ``pclk`` to ``clk`` cells
   * - inversion
     - 15 chains show the complement of their input at ``scan_out``, because ``SDFH`` has only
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
falling edge, half a period later than a flop's output. A full load takes 1,963 shift cycles.
Our shift simulation passed on all 32 chains of the final netlists of slice-r3 and bank-r2. The
resets are driven by the tester during scan and pass through the same synchronizers as in
function.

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

   * - gate-level run (bank-r2 and slice-r3 netlists)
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
   * - bank (bank-r2)
     - 43,746
     - 443
     - 1.01%
   * - top alone (slice-r3)
     - 30,335
     - 6,288
     - 20.73%
   * - slice with its eight banks
     - 380,303
     - 9,832
     - 2.59%

The limit is 32% of cells. The figures are from our own count on the final databases.

Open items
----------

The slice is not signed off. These items stand open with the figures of slice-r3 and bank-r2:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - figure and cause
   * - bank IR drop
     - 10.44% on VDD and 7.91% on VSS against 0.6%: the port band carries no M6, so its
       cells are fed over 54 um of M5 straps
   * - slice IR drop
     - 8.71% on VDD and 10.62% on VSS against 1.8%, worst at the banks' far ends, with the
       banks' own drop counted in
   * - slice setup
     - -9.3 ps at SS in func, capture and mbist on five paths from ``req_wdata`` to the head
       register, whose wires run 230 um over the south row
   * - slice hold in shift
     - -47.9 ps at SS on three chains whose first cell is an APB register
   * - slice slews
     - 34 pins over 320 ps at SS, 434 ps at worst, at the far ends of the port's wires
   * - slice DRC
     - 40 M4 spacing markers (M4.S.2) in the slice top at y 5.18 um, not yet traced
   * - slice levels
     - open while the bank's sign-off is open
   * - utilization
     - bank 48.6% placed and 51.9% routed, top 27.6% routed, against 56%
   * - channels
     - the middle channel of each bank row is 2.12 um, 0.04 um under the 2.16 um asked for

For the chip, the setup and slew items narrow the mesh stop's share of the port budget on
``req_wdata`` until they are closed, and the IR items mean that the supply figures above are
not yet met.

What was not run: the views were built from the release databases of bank-r2 and slice-r3,
not from a fresh ``make handoff`` of the whole flow. No chip-level tool has read the abstract
or placed the slice, the timing models have not been compared with flat timing, and the three
SPEF files of each level are the same single-corner extraction.
