Scan chains
===========

The slice has 32 scan chains at its boundary, one for each tester channel. Chain ``c``
enters at ``scan_in[c]``, runs first through bank ``c / 4``'s chain ``c % 4``, then through a
segment of the top's own flops that starts near that bank's scan output, and leaves at
``scan_out[c]``. The RTL connects each bank's scan inputs to the slice's scan inputs, and the
stitching orders only the top's own flops, so the netlist keeps the RTL's bank connections and
every chain starts on a ``clk`` flop inside a bank. Each bank carries four chains of equal
length, and the top's flops form 32 segments of equal length, so every chain holds the same
share of the slice's scan flops to within one flop.

Every flop of the design is replaced by its scan twin after the floorplan (``SDFHx1`` to
``SDFHx3``), and the chains are stitched once the first global placement has given each
flop a location. Legalization and repair follow in the normal placement steps, and the
chain order is not changed afterwards.

Chain plan
----------

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - chains or segments
     - length
     - lockup latches
   * - bank (each of eight)
     - 7,411
     - 4 chains
     - 1,852 or 1,853
     - 4, one at each chain end
   * - top
     - 3,507
     - 32 segments
     - 109 or 110
     - 38, one at each segment end and 6 at changes from ``clk`` to ``pclk``
   * - slice
     - 62,795
     - 32 chains
     - 1,961 to 1,963
     - 70

The longest chain is 0.05% over the mean, against 10% allowed. The top's figures come from
the slice routed around the bank of this order (main1 build, commit 27a08ed), the bank's from
bank-p5. They will move by a few flops with the RTL, and the balance will not, because the
segments are cut by count.

Order by placement
------------------

In the bank the four chains take four strips of equal flop count, side by side from west to
east, in the order of their ports along the port edge. A chain runs out from the port edge
through one half of its strip and comes back through the other half, so both its ends lie
next to its pins. Within each half the flops are taken in a serpentine: bands of two flop
pitches, each walked across the strip in turn one way and the other. After placement the
links of a bank chain add up to 3.2 to 3.8 mm, about 1.7 um a flop.

In the top the flops are walked along the spine, west to east on its north side and back east
to west on its south side, with the same serpentine across the spine's height. This path is
cut into 32 pieces of equal count, and the banks' scan outputs are ranked along the same
path, so each piece lies by the bank that it follows. A piece is entered at the end nearest
its bank. Within a piece the ``clk`` flops come first, so a chain changes clock only where its
piece also holds ``pclk`` or ``tck`` flops. The west end of the spine, where the APB block and
the MBIST sequencer sit, falls to the chains of banks 0 and 4.

Lockup latches
--------------

A lockup latch (``DLLx1_ASAP7_75t_R``, transparent while its clock is low) sits on the
sending side of every crossing:

- at the end of each bank chain, before the bank's scan output,
- wherever a segment changes clock,
- at the end of each top segment, before the slice's scan output.

A scan input port drives its bank's scan input with no latch, since no flop of the slice sends
to it and the bank's first flop is on ``clk``, the clock that the tester's inputs are timed
against.

The latch takes the clock net of the flop that drives it, clock gate included, so it holds
that flop's old value through the high phase and the receiving flop has half a period of hold
margin against any skew between the two trees. Within a segment the flops of one clock are
kept together in placement order, ``clk`` first and the clock of the segment's last flop
last, so a segment changes clock at most twice. Note that a lockup latch at a chain end launches on the
falling edge, so the constraints time ``scan_out`` from that edge.

Inversion
---------

``SDFH`` has only ``QN``, and every link takes ``QN`` to the next ``SI``, so each cell
inverts. The chain description gives for every cell whether it holds the bit shifted in or
its complement, and for every chain whether ``scan_out`` shows the complement of
``scan_in``. Of the 32 slice chains, 15 invert (main1 build).

Flops left out
--------------

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - reason
   * - ``u_tap.*``
     - 130
     - The TAP runs on ``tck``, and must keep working during scan test.
   * - ``u_reset_ctrl.u_*_reset_sync.stage_*``
     - 6
     - Asynchronous set and reset flops, which have no scan twin. In scan test the
       tester drives the reset pins and clocks them as in function.

The description lists every flop left out, so any new one shows up there. The ``llc_sync``
synchronizers stay in the chains. Each first stage is followed directly by its own second
stage, so no chain ends on a first stage and no lockup latch or port hangs on one.

Scan enable
-----------

``scan_en`` reaches 7,428 pins in each bank (7,411 flops and 17 clock gates) and 2,944 in
the top (2,937 flops and 7 clock gates), besides the eight banks. The placement repair
buffers it as a tree against the library's transition and capacitance limits, and every ``SE``
pin is checked to hear it through repeaters alone when the chains are stitched and again when
they are traced. Each level writes the tree's figures after its repair (``*.scan_enable.rpt``),
with the slews read with the case analysis on ``scan_en`` lifted:

.. list-table::
   :header-rows: 1

   * - level
     - SE pins
     - repeaters
     - largest fanout
     - worst slew
   * - bank (bank-p5)
     - 7,428
     - 392
     - 46
     - 153.6 ps
   * - top (slice-p4)
     - 2,944
     - 130
     - 47
     - 132.7 ps

Chain description
-----------------

The hand-off file of each level is generated from the stitched database and starts with a
line that says so. It contains one block for each chain:

.. code-block:: text

   chain 0 scan_in[0] scan_out[0] length 2197 lockups 3 inversion 1
   cell u_apb_regs.read_select[2]$_DFFE_PP_ pclk 0
   ...
   lockup scan_lockup_0_0 pclk
   cell u_clk_registers.bank_counter[126]$_DFF_P_ clk 1
   ...
   lockup scan_lockup_0_1 clk
   cell u_bank_0/u_row_copy.copy_tags[257]$_DFFE_PP_ clk 0
   ...
   end

Cells are listed from scan input to scan output, counted from 0, with their clock and parity
(1 where the cell holds the complement of the bit shifted in). Cells inside a bank are named through the bank
instance. Lines ``unscanned NAME CELL`` close the file. The slice's description is built
from the bank's, which it reads for every bank instance.

Shift test
----------

Our own check simulates each level's netlist with the kit's cell models, from an unknown
start state, in shift mode with ``clk`` and ``pclk`` driven by one 200 MHz clock and the
TAP held in reset. Every chain shifts random bits for twice the longest chain's length. The
check fails if any cell does not hold its expected bit after the first half, or if any scan
output does not show the bit that entered one chain length before. A cell is seen through
its own ``QN``, and every cell is compared after every shift from the first half on, so two
swapped links fail the check whatever bits are shifted in, even though the chain keeps its
length and inversion. Flop and latch outputs get a delay of 50 ps in the simulation, because the
clock gates and tree have none there. At every shift edge the check also reads ``ce_in`` and
``we_in`` of every SRAM macro, found through the netlists' hierarchy, and fails on any value
other than 0.

.. list-table::
   :header-rows: 1

   * - netlist
     - chains
     - result
   * - bank, legalized
     - 4
     - passed
   * - slice, legalized, with the legalized bank
     - 32
     - passed
   * - bank, legalized, cells 10 and 11 of chain 0 swapped (the check's failing case)
     - 4
     - failed, naming cells 10 and 11 of chain 0
   * - bank, placed, before the SRAM wrappers gated their enables
     - 4
     - chains passed, failed on all ten macros enabled in shift
   * - bank, placed, with the gated enables
     - 4
     - passed, 10 macros quiet
   * - the same, ``u_data_3``'s enables tied to ``scan_en`` (the macro check's failing case)
     - 4
     - failed, naming ``u_data_3.u_ram`` alone
