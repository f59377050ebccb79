First placement of the bank
===========================

The bank was floorplanned from its synthesized netlist (depth 2), its flops swapped for scan
flops, and placed: timing-driven global placement, port buffers and electrical repair, setup
repair, legal placement (``make place-bank``). A trial global route followed (``make
route-bank``). Timing is at SS with the SDC of func mode: 5% derates on cells and nets (10% on
the SRAMs), 30 ps setup uncertainty, ideal clocks, wires estimated from placement. The whole
run takes under a minute on 8 threads.

Outline and utilization
-----------------------

========  ===================  ==============  ===============  ==============
Run       Outline (um)         At floorplan    After global     Placed
========  ===================  ==============  ===============  ==============
bank-p1   87.156 x 226.26      56.78%          59.54%           61.38%
bank-p2   85.320 x 226.26      56.67%          n/a              61.97%
========  ===================  ==============  ===============  ==============

The outline holds the synthesized cells, counted at their scan twins' size, at 56% of the free
core. Timing-driven global placement adds about 3 points of buffers, port buffers and repair 2
more. The floorplan check accepts 55% to 62%, which leaves no room for the hold buffers of the
SRAM inputs (about one point more): the outline will have to grow a little once they are in.

Placed timing
-------------

========  ========  ======  ============================
Run       WNS       TNS     Violating endpoints
========  ========  ======  ============================
bank-p1   +42.7 ps  0       0
bank-p2   +2.3 ps   0       0
========  ========  ======  ============================

Both meet the target of -47 ps. The worst paths of bank-p2, all met:

==========  ================================  ================================  ================
Slack (ps)  Start                             End                               Stage
==========  ================================  ================================  ================
2.3         u_write_pipeline.c2_ptr           u_allocator.dec_victim_dirty      victim choice
18.5        u_read_pipeline.b5b_base[0]       u_response_queue data[415]        decompress B5b
18.7        u_write_pipeline.c2_line[192]     u_write_pipeline.a_payload[159]   compress pack
21.3        u_write_pipeline.c1_line[70]      u_write_pipeline.c2_encoding[0]   compress select
==========  ================================  ================================  ================

The victim choice runs through 78 cells after repair and has nothing to spare. The base word of
the decompressor (``b5b_base``) and of the compressor fans out to seven adders each. These are
the paths to shorten in the RTL before the clock tree and scan take their share (about 18 ps for
scan and the tree's skew).

The SRAM paths (B2: tag read, compare, select into ``u_macro_inputs.data_row``) keep about
60 ps.

Placement of the units
----------------------

The placer follows the data flow: rotators, decompressor and compressor fill the column, the row
copies and the tag compare sit in the neck. The response queue and write-data buffer do not stay
in the port band (their registers lie at a median height of 115 um and 135 um) because the band's
free area, about 1,350 um2, is smaller than the two of them with the input stage. Their outputs
run down the column to the port edge within the output budget.

Trial global route
------------------

========  ==========  ==========  ==========  =================================
Run       Overflow    M3 use      M5 use      Tightest area
========  ==========  ==========  ==========  =================================
bank-g1   4,771       77.6%       66.3%       (12.5, 6.8) um, 150%
bank-c1   9,108       n/a         67.9%       (8.0, 11.4) um, 150%
bank-g2   9,598       81.1%       69.8%       (8.0, 6.8) um, 150%
bank-c2   57,623      84.1%       65.8%       (30.8, 6.8) um, 3619%
========  ==========  ==========  ==========  =================================

The overflow gathers in the port channel under the segment-map macro, where about two thirds of
the 1,213 pins stand in front of the tag and map macros and their port buffers crowd 24 rows.
No gcell edge is left without a free track.
bank-c1 tried a port channel of 10.8 um instead of 6.48 um: the placer filled the deeper channel
with more cells and the overflow doubled, so the channel stayed at 6.48 um. The global route
costs about 20 ps of setup against placement.

bank-c2 cut the channel rows in front of the two macros, so that their pins' wires would find
free tracks there. The port buffers then all crowded into the channel's middle at the neck, where
the route needed 36 times the tracks it has; the rows stayed.

Failed or not done
------------------

- No clock tree, no hold repair, no scan stitching: hold is not reported.
- Placed timing uses estimated wires; the trial route is not a sign-off of the bank's routing.
- The port channel congestion is open. Neither a deeper channel nor an empty one helped. What
  remains is fewer pins in front of the macros, which the spine's pin order decides, or pins that
  rise on M5 over the macros to logic above the band; both are to be judged with the slice's
  route.
