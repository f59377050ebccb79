Slice clock balance and the ECO on the routed slice
===================================================

Release 1.1 (rel3) left the slice with three misses that its own records traced to the clock:
sign-off's port skew (7 to 9 of 1,864 port registers 60 to 62 ps after the mean against
47.15 ps), our clock-levels check (each bank's mean 34.6 to 49.9 ps before the top's against
30 ps) and flat timing at SS (setup -23.1 ps on ``rsp_valid`` and ``rsp_data``, hold -28.9 ps on
19 request inputs). Its four slews over 320 ps stayed open beside them. This record covers the
runs bal1 to bal12 that found the causes and the ECO step that the release now runs. Every run
starts from rel3's synthesis and bank, on 6 to 12 threads; each is the routed slice unless
stated.

Cause
-----

Read on rel3's layout with the banks flat (SS, func), clk's registers of the top by the gate
they hang on:

.. code-block:: text

   group                        regs   rel2 mean   rel3 mean
   head gate                     627     455.8       478.0
   spill gate                    627     452.8       503.8
   out gate                      563     455.5       497.0
   ungated, u_clk_registers      256     454.9       537.1
   hold gate                      32     454.1       536.4

In rel2 the top's registers lay within 29 ps; in rel3 they spread over 90 ps, and the whole
top moved 40 ps later while the banks stayed where they were. The 45 ps delay that rel3 put in
front of the out gate went in when the tree was built, and the tree was evened out again on
global routes by skew (the router's ``repair_clock_tree``): with one branch 45 ps late, that
delayed the rest. The five chain-end lockups over the bound hang on the late ungated and hold-gate
leaves.

Without the delay (bal1) the top's registers spread 61 ps, and the port registers lie within
-24 and +33 ps of their mean, but two things remain. The banks' mean comes 28 to 44 ps before
the top's (clock levels fail): the tree builder counts each bank by its latest register, which
its timing view gives, while our check, flat timing and the port budgets count the mean. And
the lockup that ends chain 0 hangs on a gated leaf 58 ps after the mean (port skew, one
register).

Runs
----

Judged with ``signoff run signoff/slice.toml --only slack,electrical,clocks``, each with its own
``--out``; the clocks check was not run on bal9 and bal11. Slews are counted at SS in
func. Levels and flat are our checks, on the same layout.

=======  ===============================================  ==========  ===========  ============  ===========
run      change                                           rsp_ready   port skew    slews over    levels
=======  ===============================================  ==========  ===========  ============  ===========
bal1     rel3 without the out gate's delay                -6.7 ps     1 over       2, 335 ps     fail, -44
bal2     and a delay cell at each bank's clock pin,       -5.4 ps     1 over       4, 415 ps     pass, +20
         set on global routes (25 to 46 ps)
bal3     and 25 ps before the out gate on global routes   not run     not run      not run       pass
bal5     bal2 with the chain-end lockups above the gates  -4.8 ps     pass         17, 452 ps    fail, +45
bal6     bal1 with those lockups, routed margin 20 ps     -3.9 ps     pass         3, 342 ps     fail, -28
bal7     bal6 and the ECO: banks and out gate delayed,    +0.8 ps     pass         16, 533 ps    pass, -28
         nets from the edge rows routed with the east
         strip closed below M7
bal8     the ECO routes crossing nets over 70% of the     pass        pass         6, 359 ps     pass
         limit again on M6 and M7
bal9     and gives their drivers BUFx16f first            pass        not run      9, 434 ps     not run
bal10a   bal8 with the ECO ahead of the shift step        pass        pass         10, 429 ps    not run
bal10b   and the east strip closed on every layer for     hold -2.6   pass         2, 337 ps     not run
         the crossing nets that end within 10 um of it
bal11    and a hold margin of 20 ps in the ECO's repair   pass        not run      2, 337 ps     not run
bal12    and BUFx16f for the crossing nets still over     pass        pass         none          pass, -12
         70% after the repair (80 drivers)
=======  ===============================================  ==========  ===========  ============  ===========

bal3 read the out entry's registers up to 77 ps after the port registers' mean on flat timing,
since the repair on global routes moved them further, and was dropped without sign-off. bal4,
the out entry's registers held in the edge rows by a placement region, overflowed global
routing by 375,000 tracks (the region kept the port buffers out of its rows) and, with the
region in the upper half of the rows and the entry's data gates in it, by 134 tracks at a
global-route slack of -145.4 ps (the out gate's enable, scan paths from the banks that the
chains now ran 410 um to the edge, and ``req_wdata`` into the head); it was dropped.

Between the flow and sign-off: the router's own extraction read ``rsp_ready`` 12 ps better than
sign-off (bal6: +10.4 against -3.9 ps) and the crossings' slews up to twice better (bal7: 236
against 532 ps on ``output11189/A``), since sign-off lumps each crossing's coupling on one
node. Global routes put the top registers' mean 60 ps later than the routed slice (bal5: 539
against 482 ps at SS), so a delay set on global routes overshoots once routed (bal5, banks up
to 45 ps late).

The ECO step
------------

The adopted flow (bal12, flow/common/route.tcl step ``eco``, settings in
flow/slice/settings.tcl) runs on the routed, extracted slice before the shift step:

1. Each bank's mean clock arrival is read as its clock pin's arrival plus the bank's own mean
   latency behind the pin (260 ps at SS, measured on the routed bank with the banks flat), and
   delay cells go in front of the pin until it is within 8 ps of the top registers' mean.
2. The out gate is clocked about 20 ps later, within the port skew bound: the out entry
   captures ``rsp_ready`` and launches ``rsp_data``, and sign-off read ``rsp_ready`` 4 ps
   short with the entry's registers within 11 ps of the mean (bal6).
3. Every net across the south row whose slew on the flow's extraction is over 70% of the
   limit is routed again on M6 and M7, and the crossing nets that end within 10 um of the
   strip between bank 7 and the die's east edge are routed again with the strip closed on every
   layer.
4. The router repairs on extracted wires, with a hold margin of 20 ps.
5. Crossing nets still over 70% get the strongest buffer of their threshold voltage.

The shift step's hold repair and the final step follow.

bal12 on sign-off (``--only slack,electrical,clocks,crossings``): slack passes in every mode and
corner (setup and hold items 84 of 84), electrical passes with no pin over 320 ps (it fails only
on the pending row for slews, which had nothing left under it), crossings 12 of 12, and the port
skew of the clocks check is within its bound. Our checks on the same layout: clock levels pass
at SS and FF (banks -12.7 to +0.3 ps from the top's mean at SS), and flat timing passes in all
four modes at SS and FF (worst setup +8.0 ps, hold +6.3 ps, both in the top).

Not done: a delay cell of finer steps for the banks (three banks stay 12 ps early, under the
8 ps tolerance on the routed estimates but 27 ps on flat timing in bal7); the flat timing of
shift at FF after step 2 (bal8 read -1.1 ps from chain 17's pclk lockup to ``scan_out[17]``,
which the shift step now repairs behind the ECO).
