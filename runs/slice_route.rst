Slice clock tree and routing
============================

The slice was taken from legal placement through its clock tree, global route, detailed route
and repair on extracted wires, with the routed bank's views (make final-slice). As at the bank,
the flow loads SS and FF together from the tree on and times shift paths for hold only. Figures
are from the flow's own reports: setup at SS, hold at SS and FF, 30 ps of setup uncertainty.
slice-g8 to slice-r1 were made in a scratch build; slice-r2 is the release build (make
signoff) of commit 388e665, and slice-r3 the same slice from its clock tree on with the flow
of commit 8d41176 (the fixes below), on the bank of bank-r2.

The tree and the banks
----------------------

Each bank's clock pin is a sink whose insertion delay (233 to 265 ps at SS) comes from its view,
so the tree reaches the top's registers about that much later than the bank pins:

.. code-block:: text

   [INFO CTS-0901]  Latency 198.8 - 487.3 ps, skew 288.5 ps, largest slew at a register 50.0 ps
   [WARNING CTS-0928] By the timer the registers of clk lie 96.8 ps apart, over all ways and edges

On global routes the deep branches to the top's registers came out slower than the short ones
to the bank pins, and the top's registers were clocked up to 130 ps after the banks' own. That
costs every request path from the spine into a bank, and puts hold buffers on every response
path out of one. Evening the tree out again on the global routes, rounds judged by skew, brought
the spread from 163 to 91 ps.

The clock gates of the head, spill and output registers are clocked about 230 ps ahead of their
registers, because the tree builder puts the delay of their large branches below the gate.
Their enables come from the ports and lose that time. Copies of each gate for every 32 registers
(slice-g8) were clocked just as early and only loaded the enables, and were dropped.

Spine congestion
----------------

With the spine at 30.78 um the global route after the tree and the repairs left 4,700 tracks
over, all along the spine (slice-g8). Three things had filled it since slice-g7: the spine's own
supply stacks from M5 to M8, which an earlier grid script had cut away by mistake (the spine's
cells then had no path to M8, and check_power_grid stopped the flow); the hold buffers; and the
repair buffers. The spine is now sized with 40% of its tracks held back, which gives 36.18 um,
and the route left 1,433 (slice-g9), all of them single tracks along the spine.

The port
--------

The south row first stood on the die's edge. The port's M7 pins then had the banks' M6 closure
right under them, and the detailed route left about 150 shorts on M6 beside them. The input
wires ran 230 um over the south row from the tester's driver to buffers in the spine, with
slews up to 540 ps on estimated wires against the 320 ps limit. Ten rows now run along the
south edge below the south row, and the port buffers stand there beside their pins.

Detailed route
--------------

slice-r1, the detailed route of slice-g9, ended with 30 violations in 24 iterations:

- 24 M5 spacing faults, six at each south bank's port edge. The bank's M5 straps stand out of
  its edge by their end cap, and M5 pins lay 0.024 um from them: the pin script took the grid's
  offset for the straps' edge, where it is their middle. The bank's pins now keep 0.072 um from
  the straps' true edges.
- 6 M7 end-of-line and spacing faults, at the three channels between south banks. The last VSS
  strap over each bank ended on the bank's east edge; the straps now start 1.5 um in, and the
  last one ends 0.66 um inside.

Results
-------

=========  ============================================  ========  ========  ========  =========
Run        Stage                                         Cells     WNS ps    Hold ps   Overflow
=========  ============================================  ========  ========  ========  =========
slice-g8   global route after the tree, spine 30.78 um   29,696    -82.1     +6.5      4,700
slice-t2   clock tree, spine 36.18 um                    26,842    -101.9    +4.4
slice-g9   global route after the tree, repair           30,496    -36.4     +3.1      1,433
slice-r1   detailed route of slice-g9                                                  30 DRC
slice-r2   release, routed and repaired on extracted     31,997    -12.1     +11.2     606, 0 DRC
slice-r3   slice-r2 with the fixes below, from the tree  31,676    +0.9      +11.5     1,606, 0 DRC
=========  ============================================  ========  ========  ========  =========

The release build (slice-r2) routed clean: the global route after the tree left 606 tracks
over, and detailed routing ended with no violation after 15 iterations. After the repair on
extracted wires two ends still missed by the flow's own timing, both requests into a bank
(``req_valid`` of bank 5 at -12.1 ps and of bank 4 at -2.4 ps): the bank-select hash over the
head address takes twelve gates ahead of the pin, and bank 5's clock pin is reached early (159
ps against 466 at the head register).

A sign-off of slice-r2 with only slack, electrical and clocks found what the flow's own
timing had not:

.. code-block:: text

   fail setup/func/SS: -0.24599 ns (at least 0), scan_in[31] to u_request_steer.spill_wdata[425]$_DFF_P_/SI
   fail hold/shift/SS: -0.25972 ns (at least 0), u_apb_regs.config_request$_DFFE_PP_/QN to
        u_config_copy.u_config_request_sync.stage_1$_DFF_P_/D; 39 of 12277 endpoints miss
   fail slew/func/SS: 32 pins over; worst _16780_/A 0.4448 ns (at most 0.32)

- The flow had left the scan inputs untimed for setup, but sign-off times them at speed too,
  and the first flop of a chain may stand 380 um from its scan input. The flow now times them.
- Shift times clk and pclk as one clock, and pclk's registers were clocked about 300 ps ahead
  of clk's. The flow now delays pclk's root, a BUFx4 at a time, until the two means are within
  one buffer (13 buffers, 17.7 ps apart at SS).
- The port's wires over the south row reach their far ends with slews up to 445 ps by
  sign-off's extraction, where the flow's own read under the limit. No repeater can stand over
  a bank. Routed at twice the width and spacing on M7 (slice-g10), their jogs into the pins
  filled the rows along the south edge: 5,191 tracks over, against 606. They went back to
  single width, and the slews stay open.

slice-r3 took the first two fixes from its clock tree on. Its detailed route ended clean after
19 iterations, and the repair on extracted wires left setup at +0.9 ps and hold at +11.5 ps
by the flow's timing, at 27.58% utilization.

After the repair on global routes (slice-g9) 13 ends missed: the output register's and the
head register's clock gates (-36.4 and -13.7 ps), nine bits of the output register from the
response merge (-24.9 ps at worst), and one write-data bit into bank 0 (-0.4 ps).
