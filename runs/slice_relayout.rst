Slice laid out anew
===================

Release 1.5 lays the slice out again from synthesis, with the RTL of the counter clear and the
ERRORS saturation folded in and the five port faults mended (request limit, RUN next to
``rst_n``, TDO edge, CTRL and SLICE_ID copies, held read words). The bank is release 1.4's bank
with spares, rebuilt from the same files to the same DEF, and the slice places it. Release
1.2's flow, run on the new netlist, missed setup into the out entry by up to 101 ps and left
the router's ECO unable to close. Three causes were found and mended in turn: the placer split
the out entry between the spine and the south edge rows, cells stood in the strip that the ECO
closes, and the ECO's slow crossing nets met on the M7 tracks beside that strip. A last step
then takes the few crossing nets that sign-off still reads over the slew limit.

Runs
----

Every run is a development build at 8 threads in one build folder, judged at the stage named,
and the sign-off figures come from ``signoff run signoff/slice_spare.toml --only`` on the
layout with its spare stage (or ``signoff/slice.toml -D def=`` on an earlier stage). Slack is
at SS unless named.

=======  ==========================================  ===================================================
run      change                                      result
=======  ==========================================  ===================================================
trial1   release 1.2's flow, RTL of d3c6d59          ECO's detailed route kept 816 shorts on M7 beside
         (folded RTL, no port mend)                  the east strip: repair buffers stood in the strip
trial2   and no cell in the east strip               final: setup -92.6 ps (``rsp_ready`` into the out
                                                     entry, its clock 53.6 ps before the mean)
r1       RTL of all five mends                       global route -218.1 ps, total -64,631 ps;
                                                     routed -100.6 ps into the out entry (clock 78.2 ps
                                                     early), hold -46.5 ps; 169 of the out entry's 563
                                                     registers in the edge rows
r2       out entry and steering held in the spine    placed: worst port input -3,681 ps, their logic
         by a region                                 in the edge rows; the legalizer found no sites for
                                                     the group (DPL-0036)
r3       edge rows closed during global placement    placed: port inputs -43.2 ps, outputs +41.0 ps
                                                     (ideal clocks); global route -156.4 ps
                                                     (``jtag_tdo``), total -308.2 ps; routed: only
                                                     ``jtag_tdo`` misses, hold +8.6 ps. Sign-off on the
                                                     routed stage: slack only on ``jtag_tdo``, 4 slews
                                                     over 320 ps (worst 366 ps)
r3c      ECO's strip cut below the east pins, with   drivers' step broke the routing (RCX-0577, 62
         a sign error                                faults)
r3d      strip cut below the east pins               692 shorts on M7 beside the strip in every round
r3e      no strip, slow nets keep their layers       ECO routes clean; sign-off: slack only on
                                                     ``jtag_tdo`` (-144.2 ps), hold +5.8 ps, clocks
                                                     pass, 6 slews over (334 to 367 ps)
va, vb   r3e with a share of 60%, or with the slow   120 drivers made BUFx16f and 336 violations on
         nets on M6 and M7                           M7; 743 violations on M7 (both stopped)
r3f      sign-off slews step on r3e's six loads      those six pass; six others over (324 to 372 ps)
r3g      the step on twelve loads                    4 over (320 to 349 ps)
r3h      fourteen loads, with wires of twice the     worse: up to 428 ps
         width and spacing
r3i      fourteen loads, normal wires                3 over (332.0 to 351.5 ps), listed in
                                                     signoff/pending; the release's layout
=======  ==========================================  ===================================================

Edge rows
---------

The 21 rows below the south row hold the port buffers beside their pins. In r1 the placer put
169 of the out entry's registers and part of its select logic there, next to the response
pins, and left the rest in the spine. ``rsp_ready`` then went up to the select logic in the
spine and down again (two long wires of 71 and 60 ps), and the two halves of the entry hung on
different branches of the tree, so the entry's clock came 78 ps before the port registers'
mean. A placement blockage over the edge rows during global placement keeps every cell of the
netlist out of them; the port buffers and the repair's buffers, which come after it, still go
there. A region that held only the registers (r2) pulled their logic apart, since the flat
netlist's gates carry no module name.

East strip
----------

The strip of 1.26 um between bank 7 and the east edge is no channel of the M7 track plan.
Release 1.2's ECO closed it on every layer while the crossing nets that end near it were routed
again on M6 and M7. In trial1 the placer had put repair buffers into it, whose nets then could
not reach their pins. With the strip empty (a placement blockage in the floorplan), closing it
still crowded the M7 tracks beside it, and the router left 692 shorts (r3d). The ECO now leaves
the strip open and keeps the crossing nets on their layers. Its repair and its BUFx16f drivers
for the 35 nets over 70% of the limit then routed clean (r3e).

Slews at sign-off
-----------------

Sign-off reads the crossing nets' slews up to twice as slow as the flow's extraction, so a
share of the flow's figure cannot pick exactly the nets over 320 ps. A lower share (va) or all
slow nets on M6 and M7 (vb) crowded M7 again. The flow therefore takes the loads that sign-off
reports, in the setting ``slew_loads``, in a step of its own after the ECO: their nets get the
strongest driver of their threshold voltage and are routed again on M6 and M7 with the nets of
the moved drivers. Routing them again moves their neighbours, and two rounds each brought new
loads just over the limit (r3f, r3g). Wires of twice the width and spacing read worse (r3h),
since their capacitance grows with the width while the drivers are already the strongest.
After the third round three loads stay over, by 12 to 31.5 ps at SS:

========================  ==========  =========  ===========
load                      r3e         r3g        r3i
========================  ==========  =========  ===========
``rebuffer841/A``         under 320   327.5      351.5
``rebuffer910/A``         366.9       under 320  340.0
``load_slew11350/A``      under 320   320.3      332.0
others over 320 ps        5           2          none
========================  ==========  =========  ===========

They stand in signoff/pending as misses. Our own slew check on the flow's extraction fails on
``rebuffer841/A`` alone (325.0 ps at SS), and is kept as a failing check.

Result
------

r3i is the release's layout: the release build rel15 rebuilt it to the same DEF. At SS in
func, flat timing with both levels meets setup by 13.9 ps in the top, 27.0 ps across the
banks' pins and 42.5 ps inside the banks, and hold by 8.4 ps at FF inside the banks and
13.6 ps in the top; ``jtag_tdo`` is timed apart at -165.6 ps at SS (r3i, ``make flat-timing``).
Clock levels pass at SS and FF: every bank's mean arrival lies within 30 ps of the top's
registers, so the ECO inserted no delay cell in front of a bank. The top holds 30,250 cells
before the spare stage, against 33,448 in release 1.3, at 21.2% utilization.

Not checked: the DRC windows beyond sign-off's own draw, and the effect of the slews step on
a second seed of the placer.
