Slice with the response merge as a chain
========================================

The top was synthesized again with the response merge built as a chain of stages along the
spine, each stage kept as a module of its own, and placed around the views of the bank with
scan (bank-p5, bank-p6 and bank-p7, the bank of the clean CI build). The chains are stitched
after global placement as in the bank, and legal placement now repairs setup before it
legalizes. Timing is at
SS with the SDC of func mode and ideal clocks.

=========================  ==================================================
Outline                    358.56 x 467.10 um, banks 88.02 um, channels 2.16 um
Spine                      14.58 um, sized by the top's cells
Top cells                  1,938.9 um2 synthesized, 2,808.1 um2 placed
Top utilization            40.15% at floorplan, 58.01% placed (slice-p4)
Scan                       32 chains of 1,943 to 1,945 flops, 40 lockup latches at the top
=========================  ==================================================

Global route
------------

slice-g3 overflowed by 188,339 tracks, against 433,412 with the merge as a tree (slice-g2).
Its largest part, 90,006 on M7, sat along the south edge and over the south row, where no M7
track was free:

.. code-block:: text

   [INFO GRT-9011] Tightest area (90.1, 0.0) (92.3, 2.3) um: 366% of what detailed routing can fill
   - via6_7_88020_288_4_273_322_78 + VIARULE M7_M6widePWR1p152 ... + ROWCOL 4 273

The banks' M6 supply pins and the slice's M8 straps are parallel, and the grid joined them by
via stacks along their whole overlap, 88 um long, every 2.7 um. Their M7 pads closed M7 over
every bank. The grid now joins M6 to M8 through M7 straps of 0.544 um at a 10.8 um pitch over
the banks, and the south pins keep clear of them. M7 overflow fell to 43,770 and the south edge
cleared (slice-g4).

What remains, 111,891 tracks, lies in the spine and at its two edges. The spine holds the top's
cells at 58%, the 1,200 port wires that come down from M7 into it and the climbs to the bands'
M6, which is only 59% used. Two trials with a taller spine:

======================  ========  ==========  =================
Run                     Spine     Overflow    Top utilization
======================  ========  ==========  =================
slice-g3 (M6 to M8)     14.58 um  188,339     57.93%
slice-g4 (M7 straps)    14.58 um  111,891     58.01%
slice-c3                25.38 um  8,727       32.97%
slice-c4                30.78 um  302         26.47%
======================  ========  ==========  =================

The spine therefore needs about 31 um for its wiring, the 25 to 30 um that the buses alone were
first estimated at, and the bands' M6 takes less of the load than planned. Sized by its cells it
overflows. The flow keeps the spine sized by the cells, as the plan has it, until the choice
between a spine of about 31 um (top utilization near 26%) and moving wiring out of the spine
(port registers nearer their pins, or the buses pulled onto the bands) is made.

Port paths
----------

Request and response ports against their 425 ps budgets from the mean clock arrival (design
review B2), placed with ideal clocks:

========  =================  ==================  ==========================================
Run       Worst input        Worst output        Paths
========  =================  ==================  ==========================================
slice-p3  -26.5 ps           -38.2 ps            ``rsp_ready`` into the grant; ``req_ready``
slice-p4  -20.0 ps           -14.3 ps
slice-p5  -54.6 ps           -14.6 ps            ``rsp_ready`` into the grant; ``rsp_data``
slice-p6  -44.5 ps           -21.1 ps            ``rsp_ready`` into the grant; ``rsp_data``
========  =================  ==================  ==========================================

``req_wdata`` into the steering head register misses by 14.0 ps (slice-p5) and 24.8 ps
(slice-p6).

``rsp_ready`` runs through about 160 ps of grant logic after its port buffer, which the
budget does not leave; it has to be registered or taken into the grant later. The output paths
spend about 245 ps in buffers and 190 ps on the M7 run over the south row.

The worst paths of the top are the scan outputs in func mode (-333 ps): each chain ends on the
lockup latch of bank chain, which launches on the falling edge, and runs up to 390 um to the
west edge against the 425 ps budget that the scan ports have in func mode.

Failed or not done
------------------

- The global route overflows (112,924 tracks in slice-g5, 118,711 in slice-g6 with the bank of
  the clean CI build); no detailed route was tried.
- Port paths miss by up to 55 ps; the scan outputs miss by 333 ps in func mode.
- No clock tree and no hold repair at the top. The bank's timing model comes from placement with
  ideal clocks, so paths into and out of the banks are estimates.
