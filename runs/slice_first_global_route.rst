First placement and global route of the slice
==============================================

The slice was built from the placed bank's views: its abstract (M1 to M5 closed over the bank, M6
closed above the port band only) and its SS timing model, written from the constraints without
driving cells. The top was synthesized with the bank as that cell, floorplanned with two rows of
four banks about the spine, placed and globally routed on M2 to M7 (``make route-slice``). Run
slice-2 uses the views of bank-p2.

Outline
-------

===========================  =========================================================
Outline                      347.76 x 467.10 um (banks 85.32 um wide, channels 2.16 um)
Spine                        14.58 um; the top's cells need 10.3 um at 56%
Top cells                    1,829.5 um2 synthesized, 2,687.1 um2 placed
Top utilization              39.05% at floorplan, 57.24% placed
===========================  =========================================================

The spine is taller than its cells need because its height is kept to 3.78 um plus whole 5.4 um
strap pitches, so that one set of M8 straps lands on the M6 pins of both bank rows. Port
buffers (1,241) and repair then fill it to 57%.

Placed timing
-------------

WNS -110.3 ps, TNS -4,861.6 ps, 144 endpoints failing (slice-p2; slice-p1 gave -139.8 ps). All
the failing paths run from ``u_request_steer.read_slot`` to the banks' ``req_wdata`` and
``req_mask`` pins:

==========  ==================  =========  ========  ======  ==============
Slack (ps)  End                 Buffers    Wire      Logic   Bank setup
==========  ==================  =========  ========  ======  ==============
-110.3      u_bank_0/req_wdata  492.6 ps   102.1 ps  30.6    346.0 ps
-109.4      u_bank_4/req_wdata  492.6 ps   101.3 ps  30.6    345.8 ps
-85.3       u_bank_3/req_wdata  463.7 ps   110.7 ps  26.3    345.1 ps
==========  ==================  =========  ========  ======  ==============

``read_slot`` is one flop that picks which of the steering stage's two request slots drives the
broadcast (``bank_req_wdata = slot_wdata[read_slot]``, and likewise id and mask). It selects
about 600 bits for all eight banks, and its buffer tree alone takes half the cycle. The request
should leave a register with no select behind it (the selected slot registered, or the select
flop copied for each group of bits) so that only the spine wire remains in that cycle.

Global route
------------

=====  =========  ========  =======
Layer  Resource   Demand    Use
=====  =========  ========  =======
M2     201,850    146,800   72.7%
M3     287,962    200,800   69.7%
M4     209,477    177,048   84.5%
M5     194,782    161,304   82.8%
M6     826,878    750,148   90.7%
M7     2,381,364  961,363   40.4%
=====  =========  ========  =======

Total overflow 433,412 (slice-1: 434,667), 14.7% of the die over capacity. The M6 band does not
hold the spine's buses yet. Horizontal overflow sits in the spine, worst at its middle; vertical
overflow sits in the bands, where the drops from M6 meet the banks' pins.

Nets crossing vertical cuts of the spine, from the placed pins (slice-p2):

=========  =====  =====  =====  =====  =====  =====  =====
x (um)     44     89     133    178    222    266    311
Nets       1,062  2,052  2,287  2,793  2,345  1,915  842
=========  =====  =====  =====  =====  =====  =====  =====

A cut through the spine and both bands offers about 1,930 M6 tracks, 300 on M4 and 400 on M2,
some 1,980 after the router's 25% reserve. The plan's 1,196 wires (616 request, 553 response and
a few control) would fit; 2,793 do not.

The surplus is the response merge. The crossbar ORs eight 553-bit responses, and synthesis builds
each bit as a tree whose gates the placer gathers near the output skid in the middle of the spine,
so up to four banks' responses cross each cut on either side (2,212 at x = 133 um from banks
0, 1, 4 and 5 alone). What the spine needs, one of:

- A merge along the spine: the north and south bank at each position ORed first, then one
  running bus from west to east. About 1,200 to 1,500 nets then cross any cut, within the band.
- Or, keeping the tree, bands about 35 um deeper in both rows (about 90 um), which costs bank
  area in all 2,048 copies.

The first is an RTL and synthesis change (the merge stages kept as modules in physical order); it
is the one we propose.

Failed or not done
------------------

- The global route overflows; no detailed route was tried.
- No clock tree, hold repair or scan stitching at the top.
- The bank's timing model comes from placement with ideal clocks, so the top's timing into and
  out of the banks is an estimate.
