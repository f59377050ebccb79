Thelxinoe slice integration notes
=================================

The slice ``llc_slice`` is a hard macro of 400 x 500 um that the chip places 256 times, eight by
ten pitches of the 50 um bump grid. It holds eight ``llc_bank`` partitions of 98.064 x 226.26 um
(int6v2), 80 SRAM macros and the top's own cells, routes its signals on M1 to M7 and carries its
supply on M8 and M9. The chip connects to it through the slice port on the south edge, APB, TAP
and half of the scan chains on the west edge, the other half of the scan chains on the east
edge, and the bumps on its M9 straps. What the ports and registers do is in the Thelxinoe slice
interface. These notes give what the chip team needs to place, feed, time and test it.

Every figure names the build that made it. The release build rel5 (``make signoff`` from a
clean checkout of commit 672d087) took both levels from synthesis to GDS. Its layouts equal
those of bal12 and of rel4 (a clean build of commit 195f1ad, stopped once its layouts and views
stood), byte for byte, and the committed hand-off views come from rel4. Its bank equals
that of int6v2 and rel3, and the slice differs from them only from the ECO step on the routed
slice on (Thelxinoe slice plan, Floorplan and clocking), so the figures of outline, pins and
layers that int6v2 gave still hold and keep its name. One figure comes from an older build:
the IR drop at the second bump parity was judged on outline3, the same outline with the RTL of
rel2.

Release 1.6
-----------

Release 1.6 keeps release 1.5's layout and brings it to the mended RTL by an ECO on the routed
slice, ahead of the spare stage (Thelxinoe slice release notes):

- A counter read that meets ``rst_n`` ends with the value from before the reset or with
  ``apb_pslverr`` at every clock ratio that the interface allows: the clk side takes only a
  read request that it has seen low since its reset, so the held word does not change while
  the pclk side may still take it (sections Registers and Resets of the interface).
- The three crossing nets at the east end of the south row that read over the slew limit run
  straight up the strip east of bank 7, and no pin of the slice is over 320 ps.

What changed for the chip: the netlist (one register, ``u_clk_registers.request_armed``, and
three gates in the clk registers), the GDS, the timing models' values (every pin and arc
kept), the abstract's obstructions, and chain 17, which holds the new register after the read
request's synchronizer and grows from 2,564 to 2,565 cells. What did not change: the ports,
their pins, shapes and order, the outline, the supply grid and bumps, the MBIST pattern, the
bank's chains, and the bank, which is release 1.5's bank with spares rebuilt to the same
layout. Release 1.5's views stay in handoff/release-1.5.

At sign-off (rel17) the slice meets setup by 26.7 ps at SS (``rsp_ready`` into the out entry)
on every path but ``jtag_tdo``'s output, which misses the TAP budget by 144.2 ps, and hold by
5.9 ps, with port skew 28.6 ps, 745.4 mW and 1.455% of IR drop. No pin is over the slew limit;
the worst, ``load_slew17265/A`` at the east end of the south row, reads 308.7 ps at SS. The
bank with spares meets setup by 22.9 ps and hold by 7.5 ps, with 90.9 mW and 0.59% of IR drop.

Release 1.5
-----------

Release 1.5 lays the slice out anew from synthesis. The counter clear and the ERRORS
saturation, which releases 1.3 and 1.4 made as ECOs, are now part of the RTL, and five
behaviours at the ports follow the Thelxinoe slice interface as it states them:

- ``req_ready`` is low whenever 32 requests are held, each from its acceptance until its final
  response is taken at the port (section Request and response handshakes). The stated rates
  are unchanged.
- A RUN rise that the clk side has not taken when ``rst_n`` asserts, or that comes while the clk
  domain is in reset, starts its run when the clk reset ends (section Resets), so a tester that
  polls DONE after such a reset sees it.
- A CTRL or SLICE_ID write is in force within 20 ``clk`` and 4 ``pclk`` cycles of its end also
  when it follows another write at once or meets a copy that is crossing (section SLICE_ID in
  force).
- A counter read that meets ``rst_n`` ends with the value from before the reset, with the value
  after it or with ``apb_pslverr``; the held word no longer changes while the pclk side may
  take it (section Registers).
- ``jtag_tdo`` changes only after falling ``tck`` edges and is strobed on the next rising edge,
  as IEEE 1149.1 asks (section TAP): IDCODE reads 0x4C4CC001 and MBIST_STATUS lines up. The
  TAP's output budget is counted back from that rising edge, so ``jtag_tdo`` misses it by its
  clock-to-output (MBIST and TAP access).

What changed for the chip: every view of the slice, that is the GDS, the netlist, the timing
models, the constraints of each mode, the chain descriptions (still 32 chains, stitched anew by
place) and the abstract's obstructions. The MBIST pattern keeps its vectors; only its header
gives the new strobe edge. What did not change: the ports, their pins, shapes and order, the
outline, the supply grid and bumps, and the bank, which is release 1.4's bank with spares
rebuilt from the same files to the same layout. The top's spare clusters stand where the plan
puts them (Thelxinoe slice plan, section Spare cells). Release 1.4's views stay in
handoff/release-1.4.

At sign-off (rel15) the slice meets setup by 28.3 ps at SS (``rsp_ready`` into the out entry)
on every path but ``jtag_tdo``'s output, which misses the TAP budget by 144.2 ps, and hold by
5.8 ps, with port skew 28.6 ps, 745.4 mW and 1.463% of IR drop. Three crossing nets at the east
end of the south row read 332.0 to 351.5 ps of slew at their loads, against 320 ps. The bank
with spares meets setup by 22.9 ps and hold by 7.5 ps, with 90.9 mW and 0.59% of IR drop.

Release 1.4
-----------

Release 1.4 carries spare cells in both levels and makes ERRORS saturate at 0xFFFFFFFF
instead of wrapping (Thelxinoe slice interface, sections Registers and Counter clear). The
change is made in metal on 18 of the spares (ERRORS saturation change). The figures of this
section come from rel14, the clean build of release 1.4, whose views equal the committed ones.

Where the spares stand:

- Bank: 29 clusters of 23 cells, 667 spares in all, in a grid over the central column between
  the data macros, in the channel between the map and tag macros and in the strip under them.
  No standard cell lies farther than 17.4 um from a cluster's centre.
- Top: 16 clusters, 368 spares, ten along the middle of the spine 40 um apart, two more at its
  west end beside the APB block, and four in the south row. No spine cell lies farther than
  28.4 um from a cluster, and no cell of the south row farther than 50.0 um.
- Each cluster holds three INVx2, three NAND2x1, three NOR2x1, two AOI22x1, two OAI22x1, two
  AO21x1, three OR4x1, two BUFx2, a BUFx4f and two SDFHx1, named ``spare_*``, with every
  input tied low by four TIELOx1 of its own and every output open. A spare flop is in no chain
  until a fix uses it (Thelxinoe slice plan, section Spare cells).

What changed for the chip:

- ERRORS saturates. The other five counters still wrap, and COUNTER_CLEAR and ``rst_n`` clear
  ERRORS as before.
- The GDS of the bank and of the slice, and the slice's timing models. The models' arcs are
  the same, and their delays moved by at most 0.3 ps. The bank's timing models keep their pins
  and arcs, with at most 8.2 ps of change in an output transition table.
- Chain 6 holds 2,565 cells instead of 2,564, and now inverts: the spare flop that holds
  ``error_full`` stands just before ``u_clk_registers.error_pulse``, on the same ``clk`` leaf.
  Every other chain is unchanged, and a full load still takes 2,570 shift cycles.

What did not change: ports, pins and their order, the outline, the abstracts (LEF) of both
levels apart from the bank's obstructions, the supply grid and bumps, the clock tree's cells and
places, the MBIST pattern and the TAP. Release 1.3's views stay in handoff/release-1.3 and
release 1.2's in handoff/release-1.2.

At sign-off the slice after the ECO meets setup by 19.2 ps at SS (``rsp_ready`` into the out
entry, as in release 1.3) and hold by 3.6 ps at FF, with port skew 40.8 ps, 745.7 mW and
1.365% of IR drop on the worse rail, as before. The bank with spares meets setup by 22.9 ps and
hold by 7.5 ps, with 91.0 mW and 0.593% of IR drop.

Release 1.3
-----------

Release 1.3 adds the register COUNTER_CLEAR (0x028), through which software clears chosen
event counters without ``rst_n`` (Thelxinoe slice interface, section Counter clear). The change
is an ECO on release 1.2's routed slice (Counter clear change): 54 cells added and 4 reset
buffers removed in the APB block and the clk registers, at the west end of the spine, and no
existing cell moved or resized. The figures of this section come from rel9, the clean build of
release 1.3 (``make signoff`` on commit f7f9a01), whose views equal the committed ones.

What changed for the chip:

- The register map gains COUNTER_CLEAR. A write waits for the clk domain as a counter read
  does, a read ends with ``apb_pslverr``.
- The views of release 1.3 are the committed ones in handoff/. The abstract differs from
  release 1.2's only in two obstruction shapes in the 0.5 um strip along the west edge,
  where the new wires run near the APB pins.
- Chain 0 holds 2,570 cells instead of 2,564: the six new ``u_apb_regs.clear_hold``
  registers follow ``u_apb_regs.read_select[1]``, in ``pclk``'s part of the chain, so no
  lockup was added. Every other chain is unchanged, and a full load now takes 2,570 shift
  cycles.
- In the timing models the APB inputs' setup arc grows from 206.1 to 312.1 ps at SS, through
  the clear decode, and ``pclk``'s minimum period from 641.0 to 768.3 ps, against its 10 ns.
  The APB outputs' clock to output grows from 819.3 to 829.6 ps. The slice port's arcs move
  by at most 0.6 ps, and ``clk``'s minimum period stays at 916.5 ps.

What did not change: ports, pins and their order, the outline, the layers, the supply grid and
bumps, the banks, the clock tree's cells and places, the MBIST pattern and the TAP. Release
1.2's views stay in handoff/release-1.2 and still describe that release.

At sign-off the ECO's slice meets setup by 19.2 ps at SS (``rsp_ready`` into the out entry, 19.4
ps in release 1.2) and hold by 3.2 ps at FF (``req_wdata`` into the spill register, 0.5 ps),
with port skew 40.8 ps, 745.7 mW and 1.365% of IR drop on the worse rail, as before. Flat
timing with the banks passes in every mode at SS and FF (setup +12.2 ps and hold +4.7 ps at
worst in the top, the latter from ``apb_pwdata[0]`` into a new register), and so do the clock
levels (banks 3.8 to 27.6 ps before the top at SS), the slew check and the netlist runs,
including the shift through all 32 chains (rel9). Its sign-off ends SIGNOFF OPEN: every check
passes but the ECO's own bound on rerouted nets (166 against 150).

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
constraints. The SS model gives ``clk`` a minimum period of 916.4 ps against the 943 ps
clock, ``pclk`` 641.0 ps and ``tck`` 1,862.6 ps (rel5). In func mode ``scan_mode`` and
``scan_en`` are held at 0 and have no arcs, and so do the inputs that no logic reads
(``apb_paddr[1:0]``, ``apb_pwdata[31:8]`` and ``req_addr[5:0]``). The reset pins keep their
bound of one period of their clock as a setup arc.

The worst port arcs of the rel5 models, counted from the clock's edge at the slice's pin with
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
     - -76.4
     - 253.6
     -
     -
   * - ``req_valid``, ``req_opcode``, ``req_id``, ``req_addr``
     - -90.8
     - 223.7
     -
     -
   * - ``rsp_ready``
     - -64.0
     - 242.5
     -
     -
   * - ``rsp_data``
     -
     -
     - 882.6
     - 366.6
   * - ``rsp_valid``, ``rsp_opcode``, ``rsp_id``, ``rsp_addr``
     -
     -
     - 884.9
     - 431.6
   * - ``req_ready``
     -
     -
     - 807.9
     - 445.1
   * - APB inputs
     - 206.1
     - 237.8
     -
     -
   * - APB outputs
     -
     -
     - 819.3
     - 348.7
   * - ``jtag_tdi``, ``jtag_tms``
     - 199.0
     - 95.2
     -
     -
   * - ``jtag_tdo``
     -
     -
     - 471.7
     - 244.4

The models are timed on the router's extraction, on which the flow meets setup by 16.9 ps
(rel5), and not on sign-off's, which meets it by 19.4 ps on ``rsp_ready`` into the response
crossbar's out entry (bal12, the same layout). Runs of the same flow that differed in small
ways moved that path by up to 115 ps (Slice port crossing record, fifth look), so the figure
holds for this layout alone.

Outline and layers
------------------

The abstract closes M1 to M7 over the whole slice except a 0.5 um strip along the south and west
edges, where it gives the real shapes beside the pins. The east edge has no such strip, and its
obstructions cover the 32 scan pins there (Open items). M8 holds supply shapes only. The
abstract closes it from x 0 to 397.05 um and y 0.77 to 499.27 um, and east of that it gives the
M8 shapes themselves, which reach x 399.96 um at most (int6v2). VDD and VSS are pins on the M9
straps alone, and M9 has no other shape. Signals cannot cross the slice on M1 to M7, and M8 and
M9 over it belong to the supply, so the chip should keep its signals off them as well. The M9
straps end 9 nm outside the die at the south edge and 0.221 um inside it at the north edge, as
drawn in the layout.

The banks stand in two rows of four about an east-west spine, the north row in R0 and the south
row mirrored (MX), each bank's port edge facing the spine. Their origins lie 100.224 um apart
(232 steps of 0.432 um), so the channels between the banks are 2.16 um wide and a strip of
1.264 um is left at the east edge. The south row stands on 21 cell rows (5.67 um) along the
south edge, which hold the port buffers, and the spine between the rows is 41.58 um high
(int6v2).

The port's wires cross the south row on M7. From the banks' south edge to the foot of their
port band, every second M7 track between two supply straps is closed, so each crossing has a
free track or a strap beside it and its coupling stays low. The channels between the south
banks are closed below M7 over the same stretch, so no port wire drops into them.

Pins
----

The signal pins stand on the die edge and are 32 nm wide on M6 and M7 and 24 nm on M4. The slice
port's pins stand on open tracks of the M7 track plan and are spread in byte lanes of write
data, mask and read data across the whole south edge, with the narrow request and response
signals in the middle. The chains that start in banks 2, 3, 6 and 7 have their scan pins on the
east edge, over the spine and the two port bands as on the west edge, so that each scan input
leads straight into its bank.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 22 40

   * - pins
     - edge
     - layer
     - position (um, int6v2)
     - budget and load
   * - ``req_wdata``, ``req_mask``, ``rsp_data`` (1,088)
     - south
     - M7
     - x 1.02 to 398.91
     - 425 ps in and out against ``clk``, 5 fF on outputs
   * - ``req_valid``, ``req_ready``, ``req_opcode``, ``req_id``, ``req_addr`` (59)
     - south
     - M7
     - x 197.50 to 215.23
     - as above
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_opcode``, ``rsp_id``, ``rsp_addr`` (53)
     - south
     - M7
     - x 215.36 to 232.96
     - as above
   * - ``clk``, ``rst_n``
     - west
     - M4
     - y 252.72, 253.20
     - clock, and a reset bounded by one ``clk`` period
   * - ``jtag_tdi``, ``jtag_tdo``, ``jtag_tms``, ``tck``, ``trst_n``
     - west
     - M6
     - y 219.65 to 221.76
     - 20 ns (half of ``tck``) in and out, 10 fF on ``jtag_tdo``
   * - ``apb_*`` (81), ``pclk``, ``presetn``
     - west
     - M6
     - y 222.34 to 265.66
     - 5 ns (half of ``pclk``) in and out, 10 fF on outputs
   * - ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` of chains 0 to 7 and 16 to 23 (34)
     - west
     - M6
     - y 268.29 to 285.76
     - 2.5 ns in shift (below) and 425 ps at speed against ``clk``, 10 fF on ``scan_out``
   * - ``scan_in`` and ``scan_out`` of chains 8 to 15 and 24 to 31 (32)
     - east
     - M6
     - y 220.54 to 284.86
     - as above

Positions are the lower edges of the pin shapes. Budgets count from the mean clock arrival at
the registers behind the ports, which the constraints take as their reference pin. Every input
is timed with a ``BUFx2_ASAP7_75t_R`` driver. The mesh stop abuts the south edge, so its 425 ps
include its own wire to the pin. ``req_ready`` comes from a register. Every request input and
``rsp_ready`` ends on data pins of flops alone and reaches no clock gate, and the timing model
has no combinational arc from any input to any output. The handshake inside the slice
changed after rel2 (Thelxinoe slice plan, section Top), but the port protocol did not.

Clocks
------

``clk`` enters on M4 at the middle of the spine on the west edge and runs along the spine to the
eight bank clock pins and the top's registers. ``pclk`` and ``tck`` enter on M6 beside the APB
and TAP pins. The tree reaches the bank pins early by the banks' own insertion, so that the
top's registers and the banks' are clocked together, and ``pclk``'s tree is delayed at its root
to ``clk``'s insertion.

Insertion delay from the pin to the registers, on a rising edge with a 20 ps input slew, as the
timing models of rel5 give it:

.. list-table::
   :header-rows: 1

   * - clock
     - SS, min to max (ps)
     - FF, min to max (ps)
   * - ``clk``
     - 438.3 to 530.3
     - 273.5 to 326.1
   * - ``pclk``
     - 443.6 to 480.6
     - 260.2 to 280.0
   * - ``tck``
     - 213.2 to 235.1
     - 136.0 to 152.5

Our clock-levels run on rel5 puts the mean arrival at the top's ``clk`` registers at 492.7 ps
at SS and 298.6 ps at FF, with the top's registers spread over 57.5 ps at SS. Each bank's mean
lies 3.7 to 27.6 ps before the top's at SS and 0.3 ps after to 11.6 ps before it at FF, within
the 30 ps that the check allows; the ECO step put delay cells in front of five banks' clock
pins for that (Thelxinoe slice plan, Floorplan and clocking). Skew between the chip's clock at
the slice's pin and at the mesh stop comes out of the mesh stop's share of the port budget.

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
     - with ``presetn`` high, ``req_ready`` is high again within 100 ``clk`` and 6 ``pclk`` cycles of the pin's rise; 86 ``clk`` cycles at the rated clocks (slice bench, rel17)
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

The mesh stop must keep the four rules of the Thelxinoe slice interface, section Mesh stop
rules: a WRITE voids every fill of its line fetched or being fetched, memory applies a
WRITEBACK before a later fetch of the line, a partial WRITE's MISS writes its masked bytes
to memory after every earlier WRITEBACK of the line, and responses are always taken. The
slice cannot tell a stale fill from a fresh one, so a mesh stop that breaks the first rule
can bring old data back to memory. ``SLICE_ID`` is written once after reset, before traffic.

Supply and bumps
----------------

The slice's grid ends on M9 straps that run the full height of the die. The chip's bumps land
on them on a 50 um checkerboard, from (25, 25) um in the slice's own coordinates, with VDD
where the bump's row and column add up to an even number. The outline is 8 columns and 10 rows
of bumps, 40 on each rail. Each bump's 24 um pad covers four or five M9 straps of its own net,
and sign-off feeds it at points 4 um apart along each of them (990 points on VDD and 1,020 on
VSS).

.. list-table::
   :header-rows: 1

   * - layer (int6v2)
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
     - 74
   * - M9
     - VSS
     - 1.7 um
     - 5.4 um
     - 3.85 to 5.55
     - 74
   * - M8
     - VDD, VSS
     - 1.7 um
     - 5.4 um
     - horizontal, no pins
     - 93 and 92

Below M8 the slice's M7 straps run over the banks every 2.7 um for each net, 0.544 um wide over
the north row and 0.288 um over the south row, where they leave room for the port's wires. A via
stack joins each strap to every bank M6 pin of its net that it crosses. The bank's sign-off is
fed at those landing points (1,440 on VDD and 1,443 on VSS, the same in every bank), so the drop
along the bank's pins counts in the bank's share. The points are the north row's. In the south
row they stand 0.128 um further east, and the bank has not been run with those.

The chip must place every slice with its origin on the bump lattice, so that a VDD bump stands
25 um from the slice's west and south edges, because sign-off computes the slice's drop with
its bumps there. The outline is an even number of pitches both ways, so an array of abutted
slices keeps that phase in every slice. A slice mirrored in x or y (MX or MY), or shifted by an
odd number of pitches, sees the other parity of the checkerboard, with VSS at (25, 25) um. That
parity was judged on outline3, where it read less than the parity that sign-off feeds (table
below). A slice placed off the lattice needs the IR check run again with the chip's bump points.

The specification allows 3% static drop per rail at 1.25 times the power of sustained
line-growing writes, which is 2.4% at the workload's own power. We split that between the
levels: 0.6% in the bank from the slice's stacks on its M6 pins and 1.8% in the slice's grid
from the bumps. The slice therefore takes the whole budget from the bump to the cell, and the
chip must keep its own drop up to the bump outside it.

.. list-table::
   :header-rows: 1

   * - static drop
     - power
     - VDD
     - VSS
     - limit
   * - bank, from the slice's stacks (sign-off of rel5)
     - 91.0 mW
     - 0.552%
     - 0.593%
     - 0.6%
   * - slice top, from the bumps, VDD at (25, 25) um (sign-off of rel5)
     - 745.7 mW
     - 1.365%
     - 1.053%
     - 1.8%
   * - slice top, from the bumps, VSS at (25, 25) um (outline3)
     - 747.4 mW
     - 1.114%
     - 1.109%
     - 1.8%

The power is sign-off's, at the growing-write workload and the typical corner, and an estimate
because the SRAMs' power rests on their typical-only model. The slice's run counts each bank
with the 90.97 mW of the bank's own run, after that run. outline3 counted each bank at
90.97 mW, and at the parity that sign-off feeds it read 1.543% on VDD and 1.071% on VSS. With
the bank's own drop, the two levels of rel5 read 1.92% on VDD and 1.65% on VSS against 2.4%.

Scan
----

The slice has 32 chains at its boundary, one for each tester channel. Chain ``c`` runs from
``scan_in[c]`` through bank ``c / 4``'s chain ``c % 4``, then a top segment, to
``scan_out[c]``. Chains 8 to 15 and 24 to 31, which start in banks 2, 3, 6 and 7, have both
their pins on the east edge. The chain descriptions list every cell in shift order with its
clock and parity.

.. list-table::
   :header-rows: 1

   * - item
     - value (int6v2)
   * - chains
     - 32, of 2,564 to 2,565 cells (mean 2,564.1), of which 2,454 in the bank's chain
   * - lockup latches
     - 70: one at the end of each bank chain, one before each ``scan_out``, and one at the
       change of clock in each of the 6 chains whose top segment holds ``pclk`` cells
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

A lockup latch ends every chain and is open while its clock is low, so ``scan_out`` follows the
falling edge, half a period later than a flop's output. That latch is clocked by ``clk``, except
in chain 17, whose top segment ends on ``pclk`` cells, and it hangs on its clock above any clock
gate, so that it is clocked with the other port registers. Shift drives both clocks from one timing
set. A full load takes 2,565 shift cycles.
Our shift simulation passed on all 32 chains of rel5's final netlists with every SRAM held off,
and on the bank's 4 chains. The resets are driven by the tester during scan and pass through the
same synchronizers as in function.

MBIST and TAP access
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, as in the Thelxinoe slice
interface, section TAP. Registers are shifted bit 0 first on ``jtag_tdi`` and ``jtag_tdo``.
Inputs change on the falling ``tck`` edge. ``jtag_tdo`` leaves a register clocked on the falling
edge and is strobed on the next rising edge, where the TAP takes ``jtag_tms`` and ``jtag_tdi``.
The TAP's output budget of half the ``tck`` period (20 ns) is counted back from that rising edge,
so it ends on the falling edge that launches ``jtag_tdo``, which misses it by its clock-to-output
(144.2 ps at SS in rel17). The chip's TAP network retimes TDO at the pin. A run tests all 80 macros in parallel with March C- and ends within 4,000 ``clk`` cycles
of the Update-DR that sets RUN, once no response is held back (Thelxinoe slice interface,
section MBIST access sequence). The tester waits that long in Run-Test/Idle and reads
MBIST_STATUS once, which at the nominal clocks is 95 ``tck`` cycles.

The tables below and the pattern file are generated together, and the gate-level MBIST run on
the final netlists drives the TAP pins from that pattern, so the three cannot drift apart.
Sign-off compares the committed tables and pattern with freshly generated ones.

.. include:: mbist_sequence.inc

A fail bit of 1 names one macro. The run erases the cache: every line is invalid afterwards,
and ``req_ready`` is low from within 4 ``clk`` cycles of the start until the banks have
rewritten their tag and map rows.

.. list-table::
   :header-rows: 1

   * - gate-level run (rel5 netlists)
     - failing macros
     - result
   * - no fault
     - none
     - passes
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
   * - bank (rel5)
     - 56,435
     - 4,234
     - 7.50%
   * - top alone (rel5)
     - 31,676
     - 7,592
     - 23.97%
   * - slice with its eight banks (rel5)
     - 483,156
     - 41,464
     - 8.58%

The limit is 32% of cells. The figures are from our own count on the final databases.

Open items
----------

Both levels are signed off: rel5's sign-off ends SIGNOFF PASS for the bank (28 checks) and the
slice (30 checks), and our own checks pass on the same layouts. These items stand open:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - figure and cause
   * - port margins
     - sign-off's worst port path is ``rsp_ready`` into the response crossbar's out entry, at
       +19.4 ps of setup at SS (rel5), under the 40 ps that the plan aims at; flat timing reads
       ``rsp_valid`` at +8.0 ps. Hold at FF is met by 0.5 ps on ``req_wdata`` into the spill
       register in the edge rows. The port's timing models give these arcs for this layout
       alone.
   * - scan crossing
     - chain 17's top segment ends on ``pclk`` cells, so the latch before ``scan_out[17]`` is
       clocked by ``pclk`` while the constraints time the pin against ``clk``. Only shift
       strobes ``scan_out``, and there both clocks come from one timing set, so the crossing is
       listed in the sign-off configuration, with that reason.
   * - clock levels
     - banks 3, 6 and 7 lie 27.4 to 27.6 ps before the top's mean at SS (rel5), within our 30
       ps but with little to spare; the ECO step's smallest delay cell would have overshot
       them on routed estimates.
   * - east scan pins
     - the committed abstract keeps a 0.5 um strip along the east edge, as along the west one,
       for the 32 scan pins there. No chip-level tool has read it.
   * - utilization
     - top 22.35% routed against 56% (rel5). The spine is sized by its buses and supply
       stacks, and in the outline of whole bump pitches it takes the 41.58 um left between the
       bank rows.

At sign-off, setup is met in every mode and corner, by 19.4 ps at worst, and hold by 0.5 ps
(rel5). Sign-off's levels check, which needs the bank's run to pass, and the outline goals pass
(bank 22,188 um2 against 23,800 um2, slice 200,000 um2 against 201,200 um2).

The committed views (the slice's abstract, its three timing models, both chain descriptions and
the MBIST pattern) were written by ``make handoff-update`` from the layouts of rel4, a clean build of commit
195f1ad stopped once its layouts and views stood, which rel5 rebuilt byte for byte, and rel5's
sign-off found them equal to the ones it built. rel5 also ran ``make handoff``, which collects
the GDS, netlists, SPEF and constraints. What was not run: any chip-level tool reading the
abstract or placing the slice, a comparison of the timing models with flat timing, and the IR
check at the second bump parity on this layout. The three SPEF files of each level are the same
single-corner extraction.
