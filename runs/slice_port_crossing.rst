Slice port crossing over the south row
======================================

This attempt was not adopted. Its RTL (a request port stage, hit latency 12) and its placement
of the stage in the edge rows left the slice unroutable, so the design keeps the request's
registers in the spine and the setup miss and the slews stay open. The commits named below
are those of the attempt, not of the design's history.

The slice port stands on the south edge, and every one of its wires crosses the south bank row
on M7 (about 230 um) to reach the spine. The whole sign-off of slice-r3 failed on both ends of
that crossing. This record covers the port stage that moved the request's registers to the
edge, the layouts built with it (port-p1 to port-p4) and the two ways of spacing the wires
that were tried.

Before: slice-r3
----------------

Sign-off of the release build (commit 8d41176 from its clock tree on):

.. code-block:: text

   fail setup/func/SS: -0.009346 ns (at least 0), req_wdata[419] to
        u_request_steer.g_head_word[6].wdata[35]$_DFF_P_/D; 5 of 12287 endpoints miss
   fail slew/func/SS: 34 pins over; worst output9663/A 0.4336 ns (at most 0.32),
        _16825_/A 0.4336 ns (at most 0.32)

The same setup miss stood in capture and mbist, and the same slews in every mode (34 pins at
SS, 27 at TT, 25 at FF). The worst setup path spent its 518 ps after the input budget as
follows: 80 ps in two buffers at the pin, 202 ps on the wire over the south row into a buffer
in the spine, 42 ps in the head's select and 70 ps in two hold buffers behind it.

Of the 34 slow pins, 20 are at the spine ends of request wires (``load_slew``, ``rebuffer`` and
the spill and head selects, all driven by BUFx10 to BUFx24 at the edge) and 14 at the edge ends
of response wires (the output buffers of ``rsp_data`` and inverters in front of them, driven
from the spine). Stronger drivers do not help. The worst net (``rebuffer1153`` to
``rebuffer15356``) has 2,851 ohm of M7 and 59.5 fF, of which 27.8 and 25.0 fF are coupling to
the wires on the two next tracks, and sign-off's extraction puts that charge at the far end.

Diagnosis
---------

- Setup: the request had to cross the row inside the input budget. One more stage on the
  request side moves the crossing into a cycle of its own, and the one spare cycle of hit
  latency (11 of 12) pays for it. The response side meets its output budget and keeps its
  registers in the spine.
- Slews: the crossing's RC is set by the row's height and the neighbours' coupling, so a
  register stage alone does not remove them on either side. Only more room beside each wire
  (or repeaters over the row, for which the floorplan has no sites) lowers them.

Fix
---

- RTL (``llc_request_steer``): a port stage (``port_*``) registers every request field in
  front of the head and spill registers. It loads whenever ``ready_q`` is high and moves on
  whenever the spill register is free. Since ``ready_q`` is high only in such cycles, it
  keeps its former rule, and ``req_valid`` never reaches the spine. The assertion
  ``a_port_free_on_accept`` checks that a transfer always finds the stage empty or leaving;
  with ``ready_q`` tied to ``open`` it fails in every bench run (the first time in workload at
  6106 ns).
- Placement (flow/slice/place.tcl): the 628 port registers are placed at the x of their own
  pins in rows 2 to 7 of the edge rows and fixed before global placement.

Layouts
-------

port-p1
    Port stage behind a clock gate, kept in the edge rows by a region. The legalizer moved
    every other cell out of the region, the port buffers too, and placement ended at WNS
    -595 ps.
port-p2
    Registers fixed at their pins (commit e614caf) with the clock gate, and every second M7
    track blocked over the row. Legal placement met (+1.3 ps), and the trial global route
    overflowed by 2,138 tracks, against 1,363 with the blockages taken off the same
    placement. The clock tree then reached the stage 75 ps after the mean arrival (536 against
    462 ps at SS), because the gate stood at the edge and the builder hung its whole branch
    below it. Hold at the pins missed by 63 ps, repair added 3,436 hold buffers, and the
    global route overflowed by 22,001 tracks. Stopped before detailed routing.
port-p3
    The stage without a clock gate (commit fc4b542), blockages kept. Placed WNS -42.3 ps, clock
    tree WNS -120.8 ps and hold -49.5 ps (FF). The global route overflowed by 8,303 tracks
    after the tree and by 20,884 after repair, and the detailed route had 69,619 violations in
    its fifth iteration. Stopped.
port-p4
    The stage without a clock gate and without blockages (commit 60bfc42). Placed WNS
    -44.3 ps with the port inputs at +159.9 ps and outputs at +58.1 ps. The global route
    overflowed by 10,531 tracks after the tree and by 28,198 after repair, and the detailed
    route stopped after 14 rounds with 44,828 violations, so no extraction and no sign-off
    could follow.

A routing rule of twice the M7 spacing on the 1,199 port wires was tried on slice-r3's clock
tree database: the global route gave the rule up on 912 nets, because its cost counts on
every layer and the port wires also run along the spine.

Clock at the edge
-----------------

In every layout with the stage, the clock reaches the edge through one branch that crosses the
south row near its middle (x 193 um) and then runs along the edge rows through four more
buffers. In port-p3 after global routing the stage's east end was clocked at 626 ps against
the 462 ps mean, so hold from the pins (minimum input delay 0 from the mean) missed by up to
97 ps and hold repair ran out of room in the edge rows (RSZ-9481). A tree that crosses the row
in several places, or buffers in the channels between the south banks, would shorten this, and
sign-off's clocks check also holds port registers to within 30 ps of the mean.

Edge rows
---------

The edge rows of port-p4 after the repair on global routes were 99% full (3,054 of 3,077 um
of row):

==========================  ======  =========
Cells                       Count   Row, um
==========================  ======  =========
port registers              628     848
load selects (AO32)         627     271
port buffers                1,193   322
hold buffers                2,315   661
other repair and logic      2,035   915
clock tree, taps            131     37
==========================  ======  =========

Most of the hold buffers pad the pin-to-register paths against the late clock above. With the
rows full, hold repair could not finish, and every wire of these cells has to find its way on
M2 to M6 in a band 2.7 um high, which is where the route overflowed. The rows were sized for
the port buffers alone.

Results
-------

Figures from the flow's own reports at SS (hold at SS and FF), and sign-off where it says so.

=========  ==========================================  ========  ========  ========  ==========
Run        Stage                                       WNS ps    Hold ps   Overflow  Note
=========  ==========================================  ========  ========  ========  ==========
slice-r3   release, routed, sign-off                   -9.3      -47.9     1,606     34 slews
port-p1    legal placement, region                     -595.3
port-p2    legal placement, registers at pins          +1.3
port-p2    trial global route, blocked tracks          -157.1              2,138
port-p2    global route after the tree                                     22,001    stopped
port-p3    clock tree                                  -120.8    -49.5
port-p3    global route after the tree and repair      -145.0    -97.0     20,884    stopped
port-p4    legal placement                             -44.3
port-p4    clock tree                                  -125.9    -40.2
port-p4    global route after the tree and repair      -171.5    -52.5     28,198
port-p4    detailed route                                                            44,828 DRC
=========  ==========================================  ========  ========  ========  ==========

The setup miss of slice-r3 is gone at placement (port inputs +159.9 ps in port-p4, where
slice-r3's placement read +11.5 ps), but no layout with the stage has routed, so neither the
setup miss nor the slews can be judged at sign-off yet. The worst ends after global routing
in port-p3 and port-p4 are scan paths into the banks' scan inputs and APB scan inputs, whose
chains now also pass through the edge rows.

Next steps
----------

- Bring the clock to the edge at the mean arrival, so that the pins need no hold padding:
  a tree that crosses the row in several places, or clock buffers in the channels between
  the south banks (the channels are another branch's work).
- Size the edge rows for the stage: with the clock fixed, the registers, selects and port
  buffers need about 1,450 um of row, half of the eight rows.
- Keep the stage's registers out of the scan chains' long hops, or stitch them as a segment
  of their own along the edge.
- The slews then still need free tracks beside the port wires, which the edge rows must have
  room to jog into.

Bench
-----

Sign-off's lock, design, bench, coverage and mutants checks pass on the RTL of commit
fc4b542 (5 of 5): hit latency 12 cycles, 1000 requests and read hits per kcycle, and none of
the six surviving mutants lies in ``llc_request_steer``.

Not checked
-----------

No whole sign-off was run. Equivalence, scan shift, the gate-level simulations, IR drop, DRC,
LVS, flat timing and the clocks check were not run on any of these layouts. The change of hit
latency and the port stage have not been through the design review.

Second look: main2
------------------

Build main2 (commit e4539e4) missed setup by -9.0 ps at SS on one request path (``req_wdata[421]``
into ``u_request_steer.g_head_word[6].wdata[37]``) and left 42 slews at SS, 454 ps at worst.

Extraction. Sign-off writes each wire across the south row as one resistor of about 2.9 kohm.
It splits the wire's ground capacitance between the resistor's two nodes but puts the whole of
its coupling, about 53 fF to the wires on the next tracks, on one of them. For
``rebuffer1658`` to ``_17050_/A`` that node is the load's:

.. code-block:: text

   router's extraction   67 resistors, 3,194 ohm, 61.2 fF   slew at _17050_/A 267 ps
   sign-off's            8 resistors, 3,200 ohm, 64.4 fF    slew at _17050_/A 454 ps

The same reading makes the setup miss. On the failing path sign-off gives the wire 211 ps,
and the router's extraction gives it 132 ps. The router then reads +57.8 ps there, so its
repair never looks at the path. Two hold buffers (72 ps at SS) sat behind the head's select,
where the spill register's hold had needed them before routing. At FF the spill path's hold
read +44.2 ps with them.

Attempts:

port-p5
    The routing rule of twice the M7 spacing was tried again on main2's clock tree, on M5 and
    M7 (1,194 nets of 200 um or more) and then on M7 alone. The global route gave the rule up
    on 938 nets and still ended 1,903 tracks over. The placed WNS fell to -150 ps, and
    detailed routing stood at 343 violations (341 M7 shorts) when it was stopped.
slice-h2
    A routed setup margin of 25 ps (instead of 5) reached +18.5 ps in the flow and -8.1 ps
    at sign-off. The repair never reached the port path, which it read as met.
slice-h3
    The request ports' input budget was tightened by 80 ps for repair only. The routed repair
    read -64.9 ps and undid its round for too little gain.
slice-h4
    After the routed repair, the flow now removes the hold buffers on request port paths that
    miss an 80 ps margin (``port_hold_buffers``, ``port_margin`` in the slice's settings). The
    shift step's hold repair then puts back whatever the clk paths need. On main2's global
    route it removed 11 buffers, and the shift step added 104. Sign-off's slack on slice-h4
    (main2's bank): every item passes, setup +9.2 ps and hold +11.3 ps.

The slews are a reading of the extraction, and the wires themselves cannot change. No site for
a repeater lies over the row, and neither a port stage nor double spacing has routed. They stay
open with a reason that starts with ``tool:``. ``make slew-check`` stands in for them: both
levels flat on the router's extraction, with no pin over the limit on main2 (worst 307 ps at
SS) and 146 pins over a limit tightened to 250 ps.

Third look: int4 and int5
-------------------------

All slice builds below are the routed flow on 8 threads (7 or 5 where noted) from commit
6911d43 with the changes named; sign-off is ``--only slack`` or ``--only slack,electrical``
with its own ``--out``.

int4, bank output budget 360 ps
    The rebuilt bank (pin clearance fix) moved the slice's response paths: the flow read
    -51.7 ps on 502 endpoints from the banks' ``rsp_*`` pins into the crossbar's out entry.
    The worst path spent 454 ps between the bank pin and the out entry, and its launching
    register in the bank (a response queue header field) was clocked 108 ps after the out
    entry. The bank met its 360 ps output delay with 104 ps to spare through INVx1 chains with
    200 to 250 ps slews. The bank's output delay became 560 ps (Thelxinoe constraints, Bank port budgets).
int4a, output budget 560 ps, rsp_ready on a wide wire
    ``wide_port_wires`` gives rsp_ready's nets a rule of twice the M4 to M7 width and spacing.
    Flow +9.0 ps, flat timing met in every mode (top +2.8 ps, across the banks' pins +48.7 ps).
    Sign-off: setup -19.6 ps on the one path rsp_ready to the out gate's ENA, hold +11.6 ps.
    The out gate's clock arrives 277 ps before the port registers' mean: it sits at the root of
    a five-level subtree over 563 registers.
int4c and ndr-1, SLVT out gate (7 threads)
    The three clock gates whose enables come from request ports were swapped to
    ICGx1_ASAP7_75t_SL, whose setup at SS is 28 to 34 ps against 49 to 57. Without the wide
    wire the flow read -19.8 ps and sign-off -41.6 ps; with it the flow read -4.6 ps and sign-off
    -26.8 ps on two ``req_wdata`` paths. The gate's clock came 24 ps earlier and its enable's
    wire 31 ps longer than in int4a: the gain was lost to the placement.
split-1 and split-2, eight out gates (5 and 8 threads)
    The out entry behind eight gates of about 71 registers each. The gates were clocked at 276
    to 396 ps instead of 219 ps (flat, SS), but the request paths fell to -154 ps in the flow:
    ``req_mask[34]`` crossed the row through BUFx2 to BUFx5 repair buffers with slews up to
    311 ps. Not adopted; the RTL is unchanged.
int4d, held port drivers
    A BUFx8 at each of the 629 read request inputs, with the buffer and both nets held from
    repair. The flow fell to -219.8 ps with misses all over the top (scan inputs into the
    banks, head registers into the banks); the cause was not traced. Not adopted.
int5, bank at the neck's minimum width
    The bank 94.50 um wide (Bank outline record) and the slice with it 384.80 um: the flow read
    +10.2 ps (rsp_ready +26.3 ps). Sign-off: setup +6.0 ps and hold +11.8 ps, every slack item
    passed in every mode and corner, the slews as before (51 pins at SS, worst 437 ps). But the
    project's flat timing put the banks' registers 28 to 36 ps after the top's (the clock levels
    check allows 30) and read -24.0 ps at SS on the three request-port paths into clock gates,
    whose budgets flat timing counts from a mean that the banks then pull later. Not adopted.

int4a rebuilt on 8 threads gave the same DEF byte for byte, so the builds repeat; but changes
that do not touch the port paths moved them by 20 to 40 ps, and the rsp_ready path at
sign-off stays within a few tens of picoseconds of its limit. int4a is the configuration of
the release build, with its one sign-off miss listed (slice:slack:setup/*); the own checks
(flat timing, clock levels) pass on it.

Fourth look: the wires' RC
--------------------------

The port's 1,191 wires across the south row were still single M7 wires of about 230 um and
2.9 kohm, and in rel2 30% of their length below the band's foot ran beside another crossing on
the next track. Sign-off puts each wire's coupling on one node, and where that node is the load's the
slew reads up to 446 ps. We tried three ways to lower R or C on the routed slice. Every build
below is the slice flow on 3 threads from the bank and synthesis of rel2, and each was judged by
``signoff run signoff/slice.toml --only electrical,slack -j 3`` with its own ``--out``
(``build/signoff-NAME``).

cross-w1, a width rule on M7 alone
    Each crossing became a net of its own between one cell in the edge rows and one in the
    spine's first rows (436 buffers added at the spine), held from repair, with a rule on M7
    alone. M7 takes widths of 0.032, 0.16, 0.288 um and up, and wires over 0.032 um keep
    0.072 um apart, so the rule was 0.16 um wide. Such a wire takes four M7 tracks, and the
    row has 4,699 legal tracks between its straps for 1,191 crossings. The global route gave
    the rule up on 1,145 nets, and the detailed route stopped after two rounds with 36,306
    violations (189,497 in the first round against 7,047 for rel2), 8,493 of them M7 spacing
    and 7,170 M7 shorts. No extraction and no sign-off followed. The same width table explains
    rsp_ready's rule of twice the width (``wide_ports``): 0.064 um is not in it, and the router
    drew all 243 um of rsp_ready's wires at the least width, without the rule's spacing:

    .. code-block:: text

       [WARNING DRT-9973] Wires of wide rules on M4 M5 M6 M7 keep the least width and are
       written as taper, without the rule's spacing, since the cuts under them have to be as
       wide as the metal, or the layer's table of widths lacks theirs.

cross-t2, a track plan over the row
    Between two M7 supply shapes over the row, from the banks' south edge to the foot of the
    port band, every second track is closed by an obstruction, counted from the tracks next to
    the straps (2,418 open, 2,281 closed). Every crossing then has a free track or a strap on
    each side. The pins stand on open tracks (1,960 of them are clear of the edge's via stacks,
    for 1,200 pins). Below the foot no crossing had another on the next track, and the p90 of
    a crossing's coupling on the router's extraction fell from 30.4 to 17.3 fF. Four pins were
    left over 320 ps (353 ps), all on crossings that had left M7 for M5 in the channel between
    banks 6 and 7 (51 crossings ran in the channels on M3 or M5, 27 in rel2). A repair at the
    clock tree step had also rebuilt logic onto rsp_ready's own net, in front of its buffer,
    so sign-off's ``port_buffers`` failed on rsp_ready.
cross-t3, channels closed and port nets held
    The channels between the south banks were closed on M2 to M6 over the same stretch, and
    the ``req_*`` and ``rsp_*`` nets were held from repair once buffered. Every crossing ran
    on M7, but with the port nets held some port buffers stood as far as 50 um from their pins,
    and the router took such port nets up over the row and back (``req_wdata[436]``: pin at
    x 353 um, buffer at 403 um). The first detailed route left 4 shorts after 498 s, which
    the later repair routes cleared. Sign-off found 24 slews over 320 ps (635 ps at a port
    buffer's input) and setup misses to -94.0 ps.
cross-t3b, channels closed and port buffers kept by the router
    The hold on the port nets went, and the router's hooks now keep a buffer at every port,
    with input buffers at their pins. All 1,194 crossings ran on M7, the detailed route closed
    in 46 s, and the electrical check passed:

    .. code-block:: text

       PASS  electrical   25 of 25 items passed, 296 s
               note: nothing fails under the pending row slice:electrical:slew/* in signoff
               1.6d: remove the row if its fault is mended

    The worst slew at SS is 276.6 ps (``_17447_/A``), 13.5% under the limit. On the router's
    extraction (``make slew-check`` at SS with the limit at 200 ps) the worst slew outside the
    banks fell from 294.3 ps to 269.4 ps, and the top's pins over 250 ps from 33 to 4. Sign-off's routing
    check passes on it too (6 of 6 items).

Port paths are setup slacks at SS in func from sign-off's timing (``timing/func/SS``). The
rsp_ready and req_valid paths end at clock-gate enables whose clocks come 250 to 280 ps before
the port registers' mean. The flow column is the router's own WNS at its final step.

.. list-table::
   :header-rows: 1

   * - Run
     - Route violations
     - Slews over 320 ps at SS
     - Worst slew, ps
     - rsp_ready, ps
     - req_valid, ps
     - Other inputs, ps
     - Worst output, ps
     - Flow WNS, ps
   * - rel2
     - 0
     - 53
     - 445.6
     - -19.6
     - +6.5
     - +6.4
     - +59.7
     - +9.0
   * - cross-w1
     - 36,306
     - not run
     -
     -
     -
     -
     -
     -
   * - cross-t2
     - 0
     - 4
     - 353.0
     - -2.3
     - +14.7
     - +64.7
     - +85.8
     - -9.4
   * - cross-t3
     - 0
     - 24
     - 634.7
     - +20.3
     - +17.3
     - -94.0
     - -45.9
     - -70.9
   * - cross-t3b
     - 0
     - 0
     - 276.6
     - +9.5
     - -6.9
     - +63.7
     - +137.4
     - -8.0

Hold at sign-off is met in every run that reached it (+11.6 ps in rel2, +8.0 ps in cross-t3b).
cross-t3b is kept: the track plan (commit 60607fe), the closed channels (ff9052b, with the port
hold taken back in c3baee6) and the port buffers kept by the router (0a939c3, 319dd8a). The
width rule is reverted (8663b7b). The pending slew row goes. The setup row now names the
req_valid path; in the plan's new port logic (Thelxinoe slice plan, Top) neither port reaches
a clock gate.

The plan reads its geometry from the floorplan: the straps and tracks from the grid, the row
from the mirrored banks, the closed stretch from the edge rows' height and the band's foot, and
the channels from the banks' edges. In the 400 x 500 um outline the channels are 2.29 um, so
repeaters in them (the third way we had listed) were not built. Even with every vertical track
of M3, M5 and M7 in use, three such channels pass about 430 wires, against 1,191 crossings,
and a wire over a bank can reach a channel only along the edge rows or the spine, since the
banks leave it M7 alone.

Not checked
~~~~~~~~~~~

- Only the electrical and slack groups were run on each layout, and the routing check and
  ``make check-floorplan-slice`` (which passes) on cross-t3b. DRC, LVS, IR drop, clocks, flat timing, clock levels, equivalence and the netlist
  simulations were not run on any of them. The closed tracks reach the DEF as M7 blockages.
- No build of the 400 x 500 um outline was made with these changes.
- The router's port-buffer setting was run only together with the closed channels. The share
  of each in cross-t3b's result is inferred from cross-t2's four failing pins, which all ran in
  a channel.
- The width rule never reached sign-off, and a rule on a few nets alone was not tried.

Fifth look: the 400 x 500 um outline
------------------------------------

The slice of whole bump pitches (banks of 98.064 um, south edge rows of 5.67 um, spine of 41.58
um) took the new port handshake, the track plan and closed channels of cross-t3b, and M7 straps
every 2.7 um over the south row for the bank's feed. All runs are the routed flow on 8 threads
from the int6 branch, judged with ``signoff run signoff/slice.toml --only slack,electrical``.

At 0.544 um the straps left 1,060 open tracks for 1,200 pins and the floorplan stopped. At 0.288
um (the kit's next M7 width) 1,583 tracks are open. The gated out entry was clocked 65 to 82 ps
before the mean of clk's registers, and with the spares' gates beside it hold repair put 52 ps
on every entry's data input. The spares' gates now hang below the out gate, and a delay goes in
front of it (Thelxinoe slice plan, Top).

==========  =========================================  ==========  ==========  ===========  =======
run         change                                     rsp_ready   worst out   slews over   router
==========  =========================================  ==========  ==========  ===========  =======
int6        new handshake, old crossings               -46.6 ps    +41.6 ps    116, 530 ps  0
int6d       spare gates below the out gate             -52.2 ps    +52.7 ps    125, 451 ps  0
int6e       track plan, closed channels, 0.288 um M7   -6.7 ps     +51.9 ps    2, 335 ps    0
int6v2      and 45 ps in front of the out gate         +0.9 ps     +75.3 ps    4, 382 ps    0
int6g       east strip closed below M7, 90 ps          -115.6 ps   -7.6 ps     1, 323 ps    0
int6v1a     east strip closed below M7, 45 ps          not run     not run     not run      691
int6v1      east strip closed on M3 and M5, 45 ps      not run     not run     not run      681
==========  =========================================  ==========  ==========  ===========  =======

Slews are counted at SS in func. int6c (port registers without gates) read -198.2 ps in the flow,
since repair chained ten buffers on the take signal, and was dropped. int6v2 is kept and is
what the release rebuilds.

Its four slews over the limit (382.3 ps at worst, rebuffer9776/A) are on wires of repair buffers
in the edge rows east of bank 7. The bank's east edge lies 1.26 um inside the die, and the strip
there is no channel of the track plan, so those wires climb it on M3 and M5. With the strip
closed below M7 and 90 ps before the out gate (int6g) one slew stayed over (323 ps) and rsp_ready
fell to -115.6 ps. With the strip closed and 45 ps (int6v1a), and closed on M3 and M5 alone
(int6v1), the detailed route ended with 691 and 681 M7 shorts, all at the foot of the track plan
over the south row (y 5.5 to 6.3 um), away from the strip. Keeping the south pins over the banks
routed clean but moved the flow's setup to -107.7 ps (int6v1b, not signed off). The row stays
open with these attempts.

Not checked: a scripted change of the four nets on the routed database (their wires rerouted
with the strip closed for them alone), and the outline's other layouts with a delay between 45
and 90 ps. Runs of one flow that differ in small ways moved rsp_ready by up to 115 ps here, so
the +0.9 ps of int6v2 holds only for its own layout, which the release rebuilds byte for byte
at 8 threads.

Sixth look: the ECO on the routed slice
---------------------------------------

The slews of the east strip are closed by the ECO step of the Slice clock balance record, on
the routed slice and not in the flow's routing: every crossing net over 70% of the limit on the
router's extraction is routed again on M6 and M7, the strip is closed on every layer while the
56 crossing nets that end within 10 um of it are routed again, and the crossing nets still over
70% after the repair get BUFx16f drivers. Of the four ways tried there, only the last two
together left no pin over 320 ps at sign-off (bal10b: 2 pins, 337 ps, with the strip closed;
bal12: none with the drivers as well). Routing the same nets again with the strip closed below
M7 alone (bal7) left 16 pins, up to 533 ps, since the layer range let them climb the strip on
M7 and M6 jogs; giving all 95 slow nets BUFx16f before routing them again (bal9) left 9 pins,
434 ps.
