Slice scan order: banks first
=============================

The whole sign-off run of slice-r3 failed equiv and rtl, and failed hold in shift mode:

.. code-block:: text

   FAIL  equiv   (passes only with "llc_bank/scan_in" = 0 held besides scan_en and scan_mode)
   fail hold/shift/SS: -0.0479 ns, scan_in[n] to u_apb_regs.read_request$_DFFE_PP_/SI (three chains)

Both came from the order of each chain. Stitching started every chain on a segment of the
top's own flops and entered the bank behind it, so it rewired the banks' scan inputs, which
the RTL connects straight to the slice's scan inputs. Three segments started on ``pclk``
registers of the APB block, whose scan inputs the constraints time against ``clk``. In shift
the tester drives both clocks as one, and ``pclk``'s tree reached those registers 57 ps after
``clk``'s mean arrival, so the port's earliest change broke their hold. The flow never saw it,
because its functional constraints waive hold between the two clocks.

Fix
---

- Each chain now enters its bank first, as the RTL connects it, and the top's segment follows
  the bank's scan output. Stitching orders only the top's own flops, ``clk`` flops first, so
  every chain starts on a ``clk`` flop inside a bank and a segment changes clock only where its
  piece holds ``pclk`` flops, behind a lockup latch.
- No lockup latch stands between the scan input port and the bank, since no flop of the slice
  sends to it. The floorplan check accepts that, and still wants a latch wherever a flop of the
  level feeds a block or a port.
- The routed slice is now timed in shift mode as well at the end of the flow's final step
  (``6_final.shift.rpt`` and the summary), each corner a scene of its own. On slice-r3's
  database it read -55.0 ps at SS, where sign-off read -47.9 ps.
- The held bank scan inputs and the crossing entry for chain 17 leave the slice's sign-off
  configuration.

Results
-------

Build main1 (commit 27a08ed, bank and slice from synthesis to GDS, 4 threads), sign-off run
``--only equiv,rtl,crossings,slack,electrical``:

===================================  ====================  ====================
Item                                 slice-r3              main1
===================================  ====================  ====================
equiv, rtl                           fail                  pass, holding only scan_en and scan_mode
crossings                            pass (with an entry)  pass, 11 of 11
shift hold at SS (sign-off)          -47.9 ps              met
shift hold at FF (sign-off)          met                   -0.7 ps
shift hold at SS / FF (flow)         -55.0 / -29.2 ps      +15.7 / +2.0 ps
chains, longest over the mean        0.02%                 0.05%
lockup latches                       72                    70
===================================  ====================  ====================

.. code-block:: text

   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0, scan_mode = 0
   PASS  rtl          6 of 6 items passed
   fail hold/shift/FF: -0.000683 ns, u_apb_regs.read_request$_DFFE_PP_/QN to
        u_clk_registers.u_read_request_sync.stage_1$_DFF_P_/D; 1 of 12279 endpoints miss

The one shift miss left is not a scan path. It is the functional crossing from the APB block
into a synchronizer's first stage, which shift times as a path of one clock while the flow's
functional constraints waive its hold. The flow's own shift report read +2.0 ps there. It
stays listed under the slice's shift hold until a repair in the flow covers it.

What was not run: the whole sign-off of main1 and the netlist shift simulation through every
chain of main1.
