Slice DRC: M4 spacing at the data macros' pin edge
===================================================

slice-r3's sign-off DRC failed on one rule that stock blocks do not break:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 6863 s
           fail rule/M4.S.2: 40 of 'Min. horizontal spacing between M4 : 40nm' at (306.69, 5.18) in llc_slice,
           (306.72, 5.18) in llc_slice, (16.68, 5.18) in llc_slice and 37 more; stock blocks have none

Cause
-----

The report names the top cell because the deck reads each window flat. All 40 markers are pairs
of edges 25 nm apart, at x = 16.679 and 16.704 um from the west edge of a bank (0, 96.768,
193.392 and 290.016 um in slice-r3), in north and south banks alike. Only the eight at y = 5.18 um
lie in all four south banks, which is why they stood out. In the merged GDS both shapes belong to
the ``llc_bank`` cell:

.. code-block:: text

   M4 ['llc_bank@m0 *1 1160064,915840', 'VIA_VIA45']  (306.649,5.172;306.695,5.196)   VDD via
   M4 ['llc_bank@m0 *1 1160064,915840']              (306.72,5.16;307.272,5.184)     net2149, addr_in[5]

The left column of data macros (``u_data_0`` to ``u_data_3``, turned FN at x = 0.008 um) has its
pins on its east edge, at x = 16.704 to 16.728 um. The macro's M4 supply strips end 24 nm short
of that edge, at 16.68 um, and a core M5 strap of the bank (16.632 to 16.752 um) crosses the edge
there. The bank's SRAM grid put a single-cut M4 to M5 via on the 48 nm where the strap overlaps
the strip's end (220 vias, all at x = 16.656 um in the bank's DEF). Its M4 pad ends at 16.679 um,
25 nm from the wire that reaches a signal pin on the same track. The router accepts that end
spacing from the technology LEF, and the SRAMs have no layout, so the strip that the via sits on
is not drawn. The deck wants 40 nm between M4 line ends.

The bank's own sign-off passed DRC because it checks a fifth of the bank in 46 windows of about
10 um, and none of them held one of these vias. The slice's 390 windows over eight banks did.

Fix
---

The bank's grid script now removes every M4 to M5 supply via that lies within 64 nm of an SRAM's
edge (the 24 nm pin plus the 40 nm spacing), after pdngen. It removed exactly the 220 vias. Each
macro strip keeps its vias at the three or four other straps that cross the macro.

Results
-------

The M4 end spacing rule of the kit (40 nm between facing M4 edges) was counted on the bank's GDS
with a small KLayout script of our own, on the layout that sign-off judged and on the new one:

============================  ====================  ====================
Bank GDS                      supply vias at edge   M4 ends under 40 nm
============================  ====================  ====================
bank-r2 (slice-r3's banks)    220                   36 (72 edges)
bank-d1 (slice-p1)            0                     0
============================  ====================  ====================

Sign-off's DRC of the slice was started on slice-p1
(``signoff run -j 4 signoff/slice.toml --only drc --out build/so-drc``). At four threads on the
shared machine it checked about one window a minute, so the 390 windows did not finish in the
session. Its result stands in build/so-drc when it ends, and the pending row stays until a
sign-off run confirms it.

M4 width at the SRAM supply vias
--------------------------------

The first whole sign-off of the slice since the bank grid's five-cut V4 vias (the release build
of commit ce2672f, layouts identical to int4a) failed DRC on one rule that stock blocks do not
break:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1969 s
        fail rule/M4.W.3: 8598 of 'M4 vertical width may not be an even integer multiple of
        its minimum width' at (307.68, 5.18) in llc_slice, (307.61, 5.57) in llc_slice, ...
        note: the deck ran on 410 of the die's 2050 windows

Every marker is 0.096 um tall. At the two places probed in the merged GDS the shape is the M4
pad of the bank's ``VIA45_1_5_58_58``, 0.312 x 0.096 um: pdngen makes the M4 pad of each via onto
an SRAM's supply stripe as tall as the stripe (0.096 um, four times the minimum width). The
bank's 4,386 such vias and 62 of ``VIA45_1_4_58_58`` all have it. The bank's own sign-off
treats the SRAMs as black boxes and did not report the rule.

Fix (flow/common/route.tcl, ``thin_via_pads``): in the bank's final step the M4 pads of these
vias are cut to 0.024 um, as on the ``VIA45_1_2_58_58`` of the grid's own stacks, which the same
deck passes. It runs after routing, so no wire comes nearer than the router allowed. The
rebuilt bank had the same netlist and abstract; its SPEF differed in the sixth digit on a few
couplings to the pads, and the slice built on it gave the same DEF byte for byte. Sign-off's DRC
on the result, in the release build of commit d689e74 (rel2):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1952 s
        note: the deck ran on 410 of the die's 2050 windows; --seed draws others

Only 410 of the 2,050 windows were drawn. The other windows were not checked.
