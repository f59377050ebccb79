Slice hold in shift mode
========================

In shift the tester drives ``clk`` and ``pclk`` from one timing set, so the crossings between
them are timed as paths of one clock. The functional constraints waive hold on those
crossings, and every repair step of the flow works in func mode, so nothing padded them. The
flow's final step has timed the routed slice in shift mode since the scan order change, but
only as a report.

Before: main2
-------------

Build main2 (commit e4539e4, both levels from synthesis to GDS at 8 threads), sign-off run
``--only slack,electrical``:

.. code-block:: text

   fail hold/shift/FF: -0.016656 ns (at least 0), u_apb_regs.read_request$_DFFE_PP_/QN to
        u_clk_registers.u_read_request_sync.stage_1$_DFF_P_/D; 2 of 12295 endpoints miss

The flow's own shift report of the same layout read -12.8 ps at FF on that end and -6.2 ps on
``u_config_copy.u_config_request_sync.stage_1``, and flat timing read -12.8 ps (3 ends) in the
top at FF in shift. int1 had missed by -21.6 ps at SS on the crossings from ``read_data`` into
the APB read register, which main2 met.

Fix
---

A routing step of its own (``shift``, ``5_4_shift.odb``) now follows the repair on extracted
wires. It loads the shift constraints alone and repairs hold on the routed slice, with the
routed hold margin of 8 ps, then routes the changes. The final step starts from it. The
padding lands on crossings that func mode bounds by one period with no hold check, so it costs
func mode nothing.

Results
-------

Run slice-h1: main2's routed slice (``5_3_repair.odb``) through the new step and the final
step, 4 threads. The step added 99 hold buffers and resized 27 cells.

=============================  ===============  ===============
Item                           main2            slice-h1
=============================  ===============  ===============
shift hold at SS (flow)        +8.2 ps          +21.9 ps
shift hold at FF (flow)        -12.8 ps         +11.3 ps
hold/shift/FF (sign-off)       -16.7 ps, 2      met
hold, all modes (sign-off)     -16.7 ps         +11.3 ps
func setup (flow)              +10.9 ps         +10.9 ps
func setup (sign-off)          -9.0 ps          -9.0 ps
=============================  ===============  ===============

Sign-off ran ``--only slack,electrical`` on slice-h1 with main2's bank. The setup miss is the
request port's crossing, taken up in the Slice port crossing record.

Not run on slice-h1: the whole sign-off, flat timing and the netlist shift simulation.
