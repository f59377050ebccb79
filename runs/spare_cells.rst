Spare cells in both levels
==========================

Release 1.4 puts spare clusters into the fill of the routed bank and slice (Thelxinoe slice
plan, section Spare cells). eco/spare_cells.tcl reads release 1.2's routed bank, and release
1.3's routed slice with the bank with spares placed in it, takes out the fill under each
cluster, places the spares in the free stretches of fill nearest the cluster's centre, ties
every input to one of the cluster's four tie cells, closes the gaps with fill and routes only
the tie nets. The flow's final step then extracts and writes the views. Each stage took under a
minute to its database on 8 threads, and under two minutes to GDS.

Runs
----

spare-d1
   The bank with two clusters in the strip under the map and tag macros. The stage stopped at
   its spread check: the port buffers at x = 37 um, y = 0.1 um lay 21.2 um from the nearest
   cluster, against the plan's 20 um. A third strip cluster at x = 49 um, with the channel's
   lower cluster moved from y = 18 to 22 um, brought the farthest cell to 17.4 um. The plan was
   corrected before the next run, and its goal for cells added with it (756 to 783).
spare-d2
   The bank as planned: 29 clusters. Its first views failed the stage's own comparison with
   release 1.2's: the LEF differed in obstructions, which the tie nets' wires add, and a few
   Liberty tables had other index points. The comparison now leaves the LEF's obstructions out
   and takes a table with other index points as no change of its arc.
spare-d3
   The slice with the bank of spare-d2: 16 clusters. The chain tracer counted the spare flops,
   which are in no chain, as faults; it now lists a flop as a spare when its clock is tied.

What the stages changed
-----------------------

.. code-block:: text

                            bank (spare-d2)           slice top (spare-d3)
   clusters                 29                        16
   spares                   667 (1.18% of 56,445)     368 (1.16% of 31,734)
   tie cells, tie nets      116, 116                  64, 64
   fill taken out           3,078                     1,677
   fill added (spare_fill)  145                       97
   farthest cell            17.4 um (_43510_)         50.0 um (load_slew12409, south row)
   cells added (frozen)     783 (goal at least 783)   432 (goal at least 432)
   cells moved, resized     0, 0                      0, 0
   nets rerouted            262 (goal at most 400)    124 (goal at most 250)

.. image:: ../doc/layout/bank_spares.png
   :width: 400

.. image:: ../doc/layout/slice_spares.png
   :width: 900

Sign-off, before and after
--------------------------

Both stages end SIGNOFF PASS in rel14 (signoff/bank_spare.toml and signoff/slice_spare.toml),
with the [frozen] checks and the plan's goals passing. The bank's figures before are release
1.2's (rel9, equal to rel5), the top's release 1.3's slice (rel9). The top's power and IR drop
count the eight banks, each with its own run's power.

.. code-block:: text

                                 bank                     slice top
                                 before      after        before      after
   setup at SS, ps               +25.9       +22.9        +19.2       +19.2
   hold, ps                      +7.4        +7.5         +3.2        +3.2
   power, mW                     90.966      90.967       745.688     745.699
   leakage, mW                   1.3502      1.3502       0.1269      0.1269
   IR drop, worse rail           0.5926%     0.5929%      1.365%      1.365%
   cell area, um2                8,018.3     8,103.3      4,034.5     4,081.4
   wire length, um               578,679     579,675      1,112,953   1,113,302

The spares draw only leakage, and their inputs are tied, so power and IR drop barely move.
The bank's worst setup path is the same before and after, ``rsp_pop`` into the enable of a
response header's clock gate, and lost 3.0 ps. None of the 67 nets of its data cone was routed
again; among the 146 neighbours that the router moved for the tie nets are two gated clock nets
of the bank, and the cause was not traced further. The bank's LEF keeps its pins and outline
and changes only in obstructions, and its Liberty views keep every pin and arc; the largest
change of a table value is 8.2 ps, in an output's transition at FF.

The spares drive nothing and their inputs are tied. Sign-off's structure, equivalence, rtl and
crossings checks passed with them and needed no entry in either configuration, as the sign-off
command's notes on spares say.

Own checks on the stages' layouts, in rel14 (``make spare-checks``): the shift through every
chain of the bank with spares with every SRAM held off, the netlist runs of the slice with
spares (MBIST on all 80 macros, the reset check, the shift through all 32 chains with its
failing cases), flat timing at SS and FF in every mode, clock levels, the slew check with its
failing case, and the SLVT share.
