Flat timing across the slice
============================

Sign-off times each level on its own, the slice with the bank as a timing view. We also time
the slice with its eight banks flat, so that the paths that cross a bank's pins are timed on
the real cells and wires of both levels, and the clock arrival of the top and of each bank
copy can be compared. The same runs give the SLVT share of the whole slice.

Method
------

The router's timer reads the Liberty of one corner (every Vt, SS or FF) and the SRAM views,
then the bank's netlist and the slice's netlist, and links ``llc_slice`` with the banks as
modules. The slice's SPEF is read once and the bank's SPEF once for each ``u_bank_N`` at that
instance's path, which joins the nets that cross a bank's pins. The constraints are
``constraints/slice.sdc`` in the mode of ``SIGNOFF_MODE``, with clocks propagated and
``clock_tree_built`` set, so that the port budgets count from the register nearest the mean
clock arrival. The slice's SDC carries no SRAM derate, since at the slice the SRAMs sit inside
the bank's view, so the flat run adds the bank's 10% on ``fakeram_256x64`` and
``fakeram7_64x256``.

Each path falls in one of three classes:

.. list-table::
   :header-rows: 1

   * - class
     - paths
   * - bank
     - start and end in the same bank and never leave it
   * - cross
     - pass a pin of any bank (top to bank, bank to top, bank to bank)
   * - top
     - start at a top cell or input port and end at a top cell or output port

A path that leaves a bank and comes back into the same bank counts as cross. Where such a
path is the worst at an end in a bank, the end is searched again, up to 50 paths deep, for
the worst path that stays inside. For each class and for setup and hold a run gives the
worst slack, the TNS over the failing ends and their number, and writes the 20 worst paths.
A run stops on a file that can't be read, a SPEF path that is given but missing, a link
error, a constraint that matches nothing, and a loaded driver without parasitics when both
SPEF files are given. Drivers without a load carry no wire and are only counted.

Commands
--------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make flat-timing``
     - SS and FF in func, shift, capture and mbist, two runs at once on their own four cores,
       one line per run in build/sta/flat_timing.txt
   * - ``make clock-levels``
     - clock arrival by level at SS and FF in func, build/sta/clock_levels_CORNER_func.txt
   * - ``make vt-share``
     - SLVT share of the bank, of the top's own cells and of the whole slice,
       build/sta/vt_share.txt

The inputs default to the routed results (``6_final``) and are set by ``STA_BANK_NETLIST``,
``STA_SLICE_NETLIST``, ``STA_BANK_SPEF``, ``STA_SLICE_SPEF``, ``VT_BANK_DB`` and
``VT_SLICE_DB``. An empty SPEF variable times that level without wires, and the run says so.
``STA_CLOCKS=ideal`` leaves the clocks ideal, for a layout without a clock tree, and
``STA_LEVEL_LIMIT`` (30 ps) bounds the gap between the top's mean clock arrival and each
bank's. Before the route the slice was timed with::

    make flat-timing STA_BANK_NETLIST=build/flow/bank/llc_bank_placed.v \
        STA_SLICE_NETLIST=build/sta/llc_slice_placed.v STA_BANK_SPEF= STA_SLICE_SPEF= STA_CLOCKS=ideal

where build/sta/llc_slice_placed.v is written from the slice's legal placement by
flow/common/write_netlist.tcl.

Placed databases
----------------

The slice is slice-p7, placed against the views of an earlier bank, and the bank a legal
placement of its current flow (39,409 cells). Neither has a clock tree, so ``clk`` reaches
every register over unbuffered nets. With propagated clocks it arrives 10.7 to 14.7 ns after
the port at SS and every class misses by several ns, so those runs only show that the scripts
work. The figures below use ideal clocks.

Without wires:

========  ==========  ===========  =========  ==========  ==========  =========
run       setup bank  setup cross  setup top  hold bank   hold cross  hold top
========  ==========  ===========  =========  ==========  ==========  =========
SS func   140.9       194.7        116.9      34.7        77.7        -5.4 (2)
SS shift  2385.9      -226.8 (32)  1980.0     34.7        77.7        -5.4 (2)
FF func   401.2       291.4        369.4      -9.8 (112)  37.5        -6.2 (9)
FF shift  2429.7      -130.1 (32)  2239.8     -9.8 (112)  37.5        -6.2 (10)
========  ==========  ===========  =========  ==========  ==========  =========

Worst slack in ps, with the number of failing ends. Capture and mbist give the figures of
func. With the bank's routed netlist and SPEF (the bank's first route, 43,074 cells, WNS
+39.3 ps and hold +8.2 ps on its own) and the slice's wires estimated from its placement:

========  ==========  ============  ==========  =========  ==========  ========
run       setup bank  setup cross   setup top   hold bank  hold cross  hold top
========  ==========  ============  ==========  =========  ==========  ========
SS func   56.3        -175.0 (127)  -66.2 (13)  38.0       136.2       26.2
SS shift  2170.4      -596.5 (32)   1873.3      38.0       136.2       22.0
FF func   304.6       39.4          133.2       15.7       59.0        6.3
FF shift  2333.1      -382.1 (32)   2180.0      15.7       59.0        6.3
========  ==========  ============  ==========  =========  ==========  ========

Every loaded driver was annotated, and 1,258 drivers have no load.

Paths that cross the levels
---------------------------

The chain ends fail in shift in every run. Each chain ends on the bank's lockup latch, which
opens on the falling edge at 2,500 ps, and ``scan_out`` has an output delay of half the shift
period against the next rising edge, so the path has no time at all:

.. code-block:: text

   2500.0   clock clk (fall edge)
   2564.4 v u_bank_7/scan_lockup_0_0/Q (DLLx1_ASAP7_75t_R)
   2696.8 v scan_out[28] (out)
   -2500.0 2470.0   output external delay
   -226.8   slack (VIOLATED)

The layout flow times func only, and sign-off's shift run will show the same. At speed the
same ends keep the bound of one cycle less 50 ps, but the latch launches half a cycle late, so
they miss by up to 175 ps in func with wires. The constraints need the tester's strobe point
checked against the latch's edge.

In func with wires, the spine's head registers miss into the bank's write buffer by up to
172.5 ps (``g_head_word[7].wdata[9]`` to ``u_bank_0`` and ``u_bank_4``). The top spends
611 ps up to the bank pin against the 300 ps of the bank's input delay, and the bank takes
402 ps more through its input ``BUFx2``, which drives 20 fF at 163 ps of slew. The worst top
path is the ``rsp_data`` port path at -66.2 ps, as in slice-p7.

At FF without wires the SRAMs' ``we_in`` misses hold by 9.8 ps inside every bank. With the
bank's routed wires the worst hold path in a bank keeps 15.7 ps.

A latch that borrows time reports 0.0 ps, which is the bank's setup figure at SS in the runs
with propagated clocks.

Clock levels
------------

The routed bank with the placed top, at SS in func, propagated:

=============  ======  ========  =========  ========  =========
group          pins    min ps    mean ps    max ps    to top ps
=============  ======  ========  =========  ========  =========
top            3,444   737.5     5,331.4    6,429.9   0.0
u_bank_0       7,411   1,784.6   1,789.4    1,797.9   -3,541.9
u_bank_0/sram  10      1,783.6   1,790.6    1,801.2   -3,540.7
u_bank_3       7,411   3,217.5   3,222.4    3,230.9   -2,109.0
u_bank_4       7,411   1,478.5   1,483.3    1,491.8   -3,848.0
u_bank_7       7,411   3,232.8   3,237.7    3,246.2   -2,093.7
=============  ======  ========  =========  ========  =========

Each bank's tree holds its registers within 13.4 ps and its SRAMs within 17.6 ps, the SRAMs
about 1 ps after the registers. The gap to the top is the top's missing tree, and the check
fails on every bank until the top has one.

SLVT share
----------

==========================  =======  ======  =====  ========  ========  =====
level                       cells    SLVT    share  area um2  SLVT um2  share
==========================  =======  ======  =====  ========  ========  =====
bank, routed                43,074   545     1.27%  6,056.8   48.2      0.80%
top's own cells (slice-g7)  21,719   1,136   5.23%  3,022.5   99.1      3.28%
slice, with 8 routed banks  366,311  5,496   1.50%  51,476.9  484.7     0.94%
slice, with 8 placed banks  336,991  13,664  4.05%  48,651.3  1,198.3   2.46%
==========================  =======  ======  =====  ========  ========  =====

Taps, fillers and decaps are not counted.

Run times
---------

Each run uses four pinned threads.

=============================================  ==========  ==========================
run                                            time        memory
=============================================  ==========  ==========================
one flat run, no SPEF, ideal                   14 s        1.5 GB
one flat run, no SPEF, propagated              29 s        2.0 GB
one flat run, bank and slice SPEF, ideal       16 s        1.8 GB
one flat run, bank and slice SPEF, propagated  39 s        2.0 GB
``make flat-timing``, 8 runs, propagated       2 min 25 s  2.0 GB a run, two at once
``make clock-levels``, 2 runs                  40 s        1.9 GB a run, both at once
``make vt-share``                              1 s         0.3 GB
=============================================  ==========  ==========================

Failing cases
-------------

Each check was run once on a bad input and stopped:

.. list-table::
   :header-rows: 1

   * - input
     - message
   * - bank SPEF path that does not exist
     - ``cannot read build/sta/dev/missing.spef``
   * - bank SPEF with 50 nets cut out
     - ``400 loaded drivers without parasitics and 0 in part``
   * - the slice netlist in place of the bank's
     - ``llc_slice does not link: a cell is in no library read``
   * - an SDC line on a pin that does not exist
     - ``constraints that match nothing``
   * - ``STA_LEVEL_LIMIT=0``
     - ``mean clock arrival of u_bank_0 -76.4 ps, ... over the 0 ps limit``
   * - slice database without ``VT_BLOCKS``
     - ``8 copies of llc_bank are placed, but VT_BLOCKS gives no figures for it``

Not yet run
-----------

The slice is not routed, so no run has both levels' extracted SPEF, and the slice's wires
above are estimates from slice-p7's placement. Clock levels mean little until the top has a
tree. The routed bank came from a flow still in change, and slice-p7 was placed against an
earlier bank view, so the crossing paths are to be timed again on ``6_final`` of both levels.

Final layouts
-------------

``make flat-timing clock-levels vt-share`` on the final netlists and parasitics of bank-r2 and
slice-r3 (both SPEF files from the flow's extraction, clocks propagated). Worst slack in ps,
failing ends in brackets:

=============  ===========  ===========  ===========  =========  ==========  ============
run            setup bank   setup cross  setup top    hold bank  hold cross  hold top
=============  ===========  ===========  ===========  =========  ==========  ============
SS func        38.1         4.9          -3.2 (3)     33.0       92.1        19.7
SS shift       2323.4       1764.1       1651.3       33.0       92.1        -54.5 (3)
SS capture     38.1         4.9          -3.2 (3)     33.0       92.1        19.7
SS mbist       38.1         4.9          -3.2 (3)     33.0       92.1        19.7
FF func        328.8        254.5        190.9        10.6       36.6        11.5
FF shift       2400.8       2087.0       2074.0       10.6       36.6        -18.9 (4)
FF capture     328.8        254.5        190.9        10.6       36.6        11.5
FF mbist       328.8        254.5        190.9        10.6       36.6        11.5
=============  ===========  ===========  ===========  =========  ==========  ============

Every path inside a bank and across the bank pins meets at both corners in every mode. The
misses are the three chains whose first cell is a pclk register of the APB block
(``u_apb_regs.read_request``, ``config_hold[4]``, ``prdata_q[28]``): their scan inputs are
timed against clk, and the flow, which times func only, sees no hold between clk and pclk.

Clock levels at SS (func): the top's 3,444 registers have a mean arrival of 434.7 ps, and every
bank's 7,411 registers lie within 3.4 ps of it (433.1 to 438.1 ps); the SRAM clock pins come
8 to 13 ps after their bank's registers. CLOCK LEVELS PASS at SS and FF.

SLVT share: the bank's own cells 1.01% (443 of 43,746), the top's own cells 20.73% (6,288 of
30,335), the whole slice with eight banks 2.59% (9,832 of 380,303), against at most 32%.

Build int1
----------

The same scripts on int1 (commit 291003b: the write-rate change, the bank-first scan order and
both new grids), worst slack in ps:

=============  ===========  ===========  ===========  =========  ==========  ============
corner, mode   setup bank   setup cross  setup top    hold bank  hold cross  hold top
=============  ===========  ===========  ===========  =========  ==========  ============
SS func        33.8         -73.4        -101.0       31.1       110.1       17.1
SS shift       2349.0       2008.6       1692.3       31.1       110.1       -8.2
SS capture     33.8         -73.4        -101.0       31.1       110.1       17.1
SS mbist       33.8         -73.4        -101.0       31.1       110.1       17.1
FF func        323.1        217.0        117.3        8.0        35.3        10.9
FF shift       2422.2       2199.0       2058.4       8.0        35.3        -57.5
FF capture     323.1        217.0        117.3        8.0        35.3        10.9
FF mbist       323.1        217.0        117.3        8.0        35.3        10.9
=============  ===========  ===========  ===========  =========  ==========  ============

Flat timing now misses by far more than the slice's sign-off on the banks' views (-19.9 ps).
214 paths into the banks miss at SS, the worst into ``u_bank_0/u_request_queue.issued[4]``,
and paths out of the banks into ``u_mbist_glue.fail_any`` miss by 73 ps. The top's tree grew
with the wider banks: its registers' mean arrival is 639.6 ps at SS, and four banks are
clocked 36 to 46 ps before it, which the clock-levels check fails (limit 30 ps). The banks'
registers ahead of the top's lose that time on every path into them. The hold misses in shift
are the crossings from clk into the APB read register that sign-off also reports. Inside the
banks hold keeps 8.0 ps at FF, within the 4 to 6 ps margin asked for.
