Thelxinoe slice release notes
=============================

A release of the slice is a commit on which ``make signoff`` ran from a clean checkout with an
empty home folder. The build of that run names the layouts and figures of the release, as in
runs/runs.csv and the records beside it.

Release 1.6
-----------

Release 1.6 mends the clk registers' read handshake at its cause and meets the slew limit
again. The slice keeps release 1.5's layout: it is laid out from release 1.5's netlist, and an
ECO on the routed slice, the held-read step (scripts/held_read_eco.tcl), brings it to the RTL
ahead of the spare stage (Held read word and slow crossing nets record).

- A counter read that met ``rst_n`` could still take its held word while it changed: with two
  ``pclk`` periods longer than the shortest clk reset, the clk side reloaded ``read_data`` just
  after its reset while the pclk side ended the read on the acknowledge from before it. The clk
  side now takes only a read request that it has seen low since its reset. The bench run
  test=crossings sweeps ``rst_n`` across a counter read at ``pclk`` periods of 10.45 to 11.7 ns
  and of 20 ``clk`` periods; it failed on the RTL before the mend.
- Three crossing nets at the east end of the south row read 332.0 to 351.5 ps of slew against
  320 ps: they climbed the strip east of bank 7 in steps between M3, M5 and M7. The step routes
  them again first, straight up M3 or M5.

Release 1.6 is commit b2cdbe9. ``make signoff`` ran on it from a clean checkout, with an empty
home folder and 8 threads, in 90 minutes on 15 cores (build rel17). Its layouts equal those of
the development build hr-dev and of rel16 byte for byte, and its hand-off views equal the
committed ones. rel16, the same layouts at commit 0ff1d7d, could not run sign-off's gatesim,
size and equiv checks on the slice, since its release build did not synthesize rtl/'s slice;
commit b2cdbe9 adds that synthesis to the slice's layout step.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - step
     - minutes
     - result
   * - bank and its views
     - 5.2
     - exit 0
   * - spare stage of the bank
     - 1.2
     - exit 0; LEF equal but for obstructions, chains equal, every Liberty arc kept
   * - bank with spares, sign-off
     - 34.2
     - SIGNOFF PASS, 30 checks passed (783 cells added, 0 moved or resized, 262 nets
       rerouted)
   * - slice from synthesis to GDS, held-read step
     - 7.0
     - exit 0; 4 cells added, 11 nets routed again
   * - spare stage of the slice, hand-off views
     - 2.9
     - exit 0; 368 spares in 16 clusters, farthest cell 50.0 um
   * - slice with spares, sign-off
     - 43.8
     - SIGNOFF OPEN, 30 checks passed (436 cells added, 0 moved or resized, 162 nets
       rerouted; equivalence with rtl/'s netlist; mutants 29 of 30 and 18 of 20; DRC on 408
       of 2,040 windows, LVS, rebuilt views), open on slack (``jtag_tdo``), in
       signoff/pending
   * - floorplan checks
     - 0.3
     - CHECK PASS at both levels, failing cases fail
   * - own checks
     - 5.3
     - exit 0: the bank's shift, MBIST on all 80 macros with both faults found, the reset
       check, the shift through all 32 chains, ``test=errors_saturate`` on the final netlist,
       flat timing (``jtag_tdo`` listed), clock levels, the slew check (no pin over) and its
       failing case, and the SLVT share

What changed, against release 1.5 (rel17; the figures before are rel15's):

- Bank: the same layout and figures.
- Slice: four cells more in the top (30,254 before the spare stage); setup at sign-off +26.7 ps
  against +28.3 ps (``rsp_ready``), hold +5.9 ps against +5.8 ps, IR drop 1.455% against
  1.463%; flat timing +19.7 ps of setup in the top against +13.9 ps.
- No pin over the slew limit, against three at 332.0 to 351.5 ps; the worst reads 308.7 ps.
- Chain 17 grows from 2,564 to 2,565 cells; the abstract keeps every pin, shape and the
  outline.

Release 1.5
-----------

Release 1.5 mends five faults at the slice's ports and lays the slice out anew. The counter
clear and the ERRORS saturation are folded into the RTL and bench, so the routed database of
release 1.4 and its ECOs are no longer the start: the slice is synthesized and laid out from
the RTL, with release 1.4's bank with spares placed in it, and the spare stage runs on the new
routed slice. The scripts and patches of the earlier ECOs stay in eco/ and run at commit
7b63b42.

The faults, each with a bench test that failed on the RTL before its mend (records of the
request limit, of the configuration copy timing and the held crossing words, and of the RUN
rise next to ``rst_n`` and the TAP's TDO edge):

- The slice held up to 61 requests against the interface's 32. A slice-wide count in the
  request steering now closes ``req_ready`` at 32, kept from registers.
- A RUN rise next to ``rst_n`` was lost, and DONE never came. The MBIST glue now holds its
  edge detector and the start while the clk domain is in reset.
- A CTRL or SLICE_ID write made while another copy crossed came into force too late, and a
  wrong SLICE_ID could be frozen. Each write now sends its own copy within the bound.
- A counter read that met ``rst_n`` could return a torn word with OKAY. Held crossing words
  no longer change while either domain is in reset.
- The TAP changed TDO on the rising edge of TCK. ``jtag_tdo`` now leaves a falling-edge
  register.

The layout needed three changes to the flow (Slice laid out anew record): the edge rows below
the south row are closed while global placement spreads the cells, the strip east of bank 7
holds no cell and the ECO no longer closes it, and a step after the ECO gives the crossing
nets that sign-off read over the slew limit the strongest drivers and M6 and M7.

Release 1.5 is commit b280240. ``make signoff`` ran on it from a clean checkout, with an empty
home folder and 8 threads, in 100 minutes on 15 cores (build rel15). Its layouts equal those of
the development build r3i byte for byte, and its hand-off views equal the committed ones. Two
steps failed in that run, and both were run again on rel15's layouts:

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - step
     - minutes
     - result
   * - bank and its views
     - 6.1
     - exit 0; its DEF equals release 1.2's digest (eco/recorded_layouts.txt)
   * - spare stage of the bank
     - 1.8
     - exit 0; LEF equal but for obstructions, chains equal, every Liberty arc kept
   * - bank with spares, sign-off
     - 43.9
     - SIGNOFF PASS, 30 checks passed (783 cells added, 0 moved or resized, 262 nets
       rerouted)
   * - slice from synthesis to GDS
     - 13.6
     - exit 0
   * - spare stage of the slice, hand-off views
     - 4.2
     - exit 0; 368 spares in 16 clusters, farthest cell 50.0 um
   * - slice with spares, sign-off
     - 37.9
     - SIGNOFF FAIL, 28 checks passed: crossings failed on the entry of a chain end on a pclk
       lockup, which no chain of the new layout has. The entry left in commit d70393f, and
       the whole sign-off ran again on rel15's layouts with ``--record``: SIGNOFF OPEN, 29 checks passed (432 cells added, 0 moved or
       resized, 125 nets rerouted; mutants 28 of 30 and 18 of 20; DRC, LVS, rebuilt views),
       open on slack (``jtag_tdo``) and electrical (three slews), both in signoff/pending
   * - floorplan checks
     - 0.3
     - CHECK PASS at both levels, failing cases fail
   * - own checks
     - 9.9
     - exit 2, every group run (scripts of commit 7298f2f): the bank's shift, MBIST on all
       80 macros with both faults found, the reset check, the shift through all 32 chains,
       ``test=errors_saturate`` on the final netlist, flat timing (``jtag_tdo`` listed),
       clock levels, the SLVT share and the slew check's failing case pass; the slew check
       fails on ``rebuffer841/A`` at 325.0 ps, a listed miss

What changed, against release 1.4 (rel15; the figures before are rel14's):

- Bank: the same layout; setup +22.9 ps and hold +7.5 ps as before; 90.946 mW in the new
  bench's activity, IR drop 0.59%.
- Slice: 30,250 cells in the top before the spare stage against 33,448, utilization 21.4%
  against 22.6%. Hold at sign-off +5.8 ps against +3.6 ps; flat timing +13.9 ps of setup in the
  top against +7.1 ps, and every bank's mean clock within 30 ps of the top's registers (banks 3, 6 and
  7 lay 27.4 to 27.6 ps before them in rel14).
- ``jtag_tdo`` misses the TAP's output budget by -144.2 ps at SS, and three crossing nets
  read 332.0 to 351.5 ps of slew against 320 ps; both stand in signoff/pending.
- The abstract keeps every pin, shape and the outline; the chains are stitched anew (32 of
  2,564 or 2,565 cells).

Release 1.4
-----------

Release 1.4 readies both levels for fixes after tapeout and makes one (ERRORS saturation
change). A spare stage (eco/spare_cells.tcl) puts 29 clusters of 23 spare cells into the fill
of release 1.2's routed bank and 16 into release 1.3's slice, with the bank with spares placed
in it (Thelxinoe slice plan, section Spare cells; Spare cells record). ERRORS then stops at
0xFFFFFFFF instead of wrapping: the RTL and bench changes are patches 04 and 05 in eco/ on
release 1.3's three, and eco/errors_saturate.tcl makes the change on 18 spares of the slice with
spares in metal and vias alone (ERRORS saturation ECO record). Release 1.2's and 1.3's layouts
are unchanged: ``make signoff`` rebuilds them and compares them with their recorded digests
before it builds release 1.4 from them.

Release 1.4 is commit b7851ee. ``make signoff`` ran on it from a clean checkout, with an empty
home folder and 8 threads, in 103 minutes on 15 cores (build rel14), and every step passed in
that one run:

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - step
     - minutes
     - result
   * - release 1.2's bank, slice; release 1.3's ECO
     - 4.4, 9.1, 1.6
     - exit 0; their DEF and GDS equal the digests recorded from rel5 and rel9
       (eco/recorded_layouts.txt)
   * - spare stage of the bank, with its views
     - 0.9
     - exit 0; LEF equal but for obstructions, chains equal, every Liberty arc kept
   * - bank with spares, sign-off
     - 23.6
     - SIGNOFF PASS, 30 checks passed, frozen and goals among them (783 cells added, 0 moved
       or resized, 262 nets rerouted)
   * - spare stage of the slice, with its views
     - 1.8
     - exit 0
   * - metal-only ECO, its repeat and views
     - 3.3
     - exit 0; the repeat gave the same DEF and GDS
   * - slice with spares, sign-off
     - 31.0
     - SIGNOFF PASS, 30 checks passed (432 cells added, 0 moved or resized, 124 nets
       rerouted)
   * - slice after the metal ECO, sign-off
     - 30.2
     - SIGNOFF PASS, 31 checks passed: frozen with base layers and V7 to M9, goals (0 cells
       added, removed, moved or resized, 93 nets rerouted), equiv, rtl, gatesim, mutants
       (28 of 30, 18 of 20), coverage 100%, levels, rebuilt, DRC and LVS among them
   * - floorplan checks
     - 0.2
     - CHECK PASS at both levels, failing cases fail
   * - own checks of the spare stages
     - 5.2
     - ``make spare-checks``: the bank's shift, MBIST on all 80 macros, the reset check and
       the slice's shift through all 32 chains, flat timing, clock levels, slew check, SLVT
       share: all pass
   * - own checks of the metal ECO
     - 5.4
     - ``make metal-checks``: the same on the ECO's layout, and ``test=errors_saturate`` on
       its netlist: all pass

Release 1.2's and 1.3's sign-offs and own checks were not run again in rel14. They run in
``make signoff-earlier``; in rel9 they took about 100 minutes.

What changed, against release 1.3 (rel14; the figures before are rel9's):

- Bank: setup at SS +25.9 to +22.9 ps, on the same path (``rsp_pop`` into a clock gate's
  enable), hold +7.4 to +7.5 ps, power 90.966 to 90.967 mW, IR drop 0.5926% to 0.5929%.
- Slice: setup +19.2 ps and power 745.7 mW as before, hold at FF +3.2 to +3.6 ps (now on
  ``apb_pwdata[0]`` into ``clear_hold[0]``; ``req_wdata[124]`` +4.0 ps), IR drop 1.365%.
- The ERRORS carry chain: +43.5 to +32.6 ps at SS in flat timing, from the compare's stubs.
- Chain 6 gains ``error_full`` and now inverts; the slice's timing models move by at most
  0.3 ps; ports, pins, outline and LEF are unchanged.
- DRC draws: eleven of the bank with spares (143 of 230 windows) and six of the slice after
  the ECO (1,020 of 2,040), no violation (DRC draws record).

Release 1.3
-----------

Release 1.3 is commit f7f9a01: release 1.2 with the register COUNTER_CLEAR (0x028), through
which software clears chosen event counters without a reset (Thelxinoe slice interface, section
Counter clear). It reaches the slice as an ECO on release 1.2's routed database. Release 1.2's
RTL, bench and scripts are unchanged, the RTL and bench changes are patches in eco/ that make
applies to a copy of the tree, and eco/counter_clear.tcl edits the routed slice that make
rebuilds. The ECO added 54 cells and removed 4 reset buffers, moved and resized nothing, routed
166 nets again and changed no port, pin or outline (Counter clear ECO record, with a picture of
the changed region). The six new registers are scan flops in chain 0, which grows to 2,570
cells.

``make signoff`` ran on it from a clean checkout, with an empty home folder and 8 threads, in
about 105 minutes on 15 cores (build rel9):

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - step
     - minutes
     - result
   * - bank layout, slice layout, views
     - 4.7, 9.6, 0.4
     - exit 0; bank and slice equal rel5's byte for byte
   * - bank sign-off
     - 26.0
     - SIGNOFF PASS, 28 checks passed
   * - slice sign-off (release 1.2)
     - 29.6
     - SIGNOFF PASS, 30 checks passed
   * - ECO, its repeat, its views
     - 1.5, 1.4, 0.3
     - exit 0; the repeat gave the same DEF and GDS, and the views equal the committed ones
   * - ECO sign-off (release 1.3)
     - 29.9
     - SIGNOFF OPEN: 30 checks passed (frozen, equiv, rtl, gatesim with the new test, mutants,
       coverage, crossings, slack, clocks, electrical, IR, DRC, LVS, rebuilt among them); goals
       open on ``nets_rerouted``, 166 against the bound of 150 set before the first run
   * - floorplan checks
     - 0.2
     - exit 2: the check of the bump sources still read signoff/slice.toml after they moved to
       signoff/slice_common.toml. Mended in commit 2575c35 and run again on rel9's layouts:
       CHECK PASS at both levels, failing cases fail
   * - own checks of release 1.2
     - 4.3
     - scan shift of the bank, netlist runs, flat timing, clock levels, slew check, SLVT share,
       cell breakdown: all exit 0
   * - own checks of the ECO
     - 3.7
     - ``make eco-checks``: flat timing PASS, clock levels PASS, slew check PASS and its
       failing case fails, SLVT share, MBIST on all 80 macros, reset check and the shift
       through all 32 chains pass

The targets against the ECO's slice (rel9):

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - target
     - required
     - measured
   * - clock ``clk``
     - 1.06 GHz, SS, 5% OCV
     - setup +19.2 ps at SS (``rsp_ready`` into the out entry, +19.4 in release 1.2), +103.6 ps
       at TT; hold +3.2 ps at FF (``req_wdata`` into the spill register, +0.5); flat timing
       setup +12.2 ps and hold +4.7 ps at worst in the top
   * - modes closed
     - func, shift, capture, mbist
     - all four at SS, TT and FF; port skew 40.8 ps against 47.15 ps
   * - static IR drop
     - 3% per rail
     - 1.365% on the worse rail at 745.7 mW, as in release 1.2
   * - SLVT share
     - at most 32% of cells
     - top 23.93%, slice with its banks 8.58%
   * - scan chains
     - at most 32, longest within 10% of the mean
     - 32 chains, longest 2,570 cells (0.2% over the mean); all 32 shift
   * - coverage, mutants
     - 90%; 85% of 30 and 70% of 20
     - 100% of lines and branches; 29 of 30 and 18 of 20 caught (survivors 18, 90 and 101)
   * - routing, DRC, LVS
     - no violation
     - 0 router violations; DRC on the 408 of 2,040 windows drawn and LVS pass
   * - ECO size (own goals)
     - at most 250 cells added, 300 removed, 0 moved or resized, 150 nets rerouted
     - 54 added, 4 removed, 0 moved, 0 resized; 166 nets rerouted (open)

The other targets are those of release 1.2 (Thelxinoe slice, section Targets and results) and
hold for release 1.3 unchanged, because the ECO touched no bank, outline, pin or throughput
path, and the bench's workload figures are the same. The sign-off excerpt is in
runs/signoff/slice_eco.txt and the figures in runs/signoff.csv. CI (``make ci``) passed on a
clean clone of commit f7f9a01 in about 15 minutes, the new lane of the ECO's bench cases
included.

Release 1.2
-----------

Release 1.2 is commit 672d087. ``make signoff`` ran on it from a clean checkout, with an empty
home folder and 8 threads, in 70 minutes on 15 cores (build rel5). Its bank equals rel3's and
its slice equals bal12's, byte for byte. Its steps and their results:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - step
     - minutes
     - result
   * - bank layout
     - 4.8
     - ``make final-bank abstract-bank``, exit 0
   * - bank sign-off
     - 26.6
     - SIGNOFF PASS, 28 checks passed
   * - slice layout
     - 10.4
     - ``make final-slice``, exit 0, beside the bank's sign-off; the ECO step aligned five
       banks' clocks (23 to 36 ps of delay), clocked the out gate 25 ps later, routed 97
       crossing nets again on M6 and M7 and 56 with the east strip closed, and gave 80
       crossing nets BUFx16f drivers
   * - hand-off views
     - 0.4
     - ``make handoff``, exit 0
   * - slice sign-off
     - 33.3
     - SIGNOFF PASS, 30 checks passed (DRC, LVS, IR, slack, electrical, clocks, crossings,
       rebuilt, levels and goals among them)
   * - floorplan checks
     - 0.2
     - bank and slice CHECK PASS, and the failing cases fail
   * - bank scan shift
     - 0.2
     - 4 chains pass, every macro quiet; the broken cases fail
   * - netlist runs
     - 1.8
     - 32 chains shift, MBIST with all 80 macros passing and the stuck bit found,
       ``req_ready`` 86 cycles after ``rst_n``
   * - flat timing
     - 1.5
     - FLAT PASS: every mode at SS and FF, worst setup +8.0 ps and hold +6.3 ps in the top
   * - clock levels
     - 0.4
     - PASS at SS (banks 3.7 to 27.6 ps before the top) and at FF
   * - slew check
     - 0.7
     - PASS at SS and FF, and the 250 ps case fails (104 pins)
   * - SLVT share
     - 0.0
     - bank 7.50%, top 23.97%, slice 8.58%
   * - cell breakdown
     - 0.5
     - 13 lines, runs/cell_breakdown.rst

``signoff run --release`` then ran on rel5's layouts with the same commit, one level at a time
(``-j 14``). The bank ended SIGNOFF PASS with 29 checks passed and the slice SIGNOFF PASS with
31 (record among them, against the figures that rel5 wrote to runs/signoff.csv). Sign-off's drc
drew 408 of the slice's 2,040 windows in each run. Neither run was given ``--seed``, and
sign-off does not name the windows it draws, so how many distinct windows the two covered is
not known (at most 816). Excerpts are in runs/signoff/bank.txt and runs/signoff/slice.txt, and
the figures in runs/signoff.csv.

Release 1.1
-----------

Release 1.1 is commit bf845f1. ``make signoff`` ran on it from a clean checkout, with an empty
home folder and 8 threads, in 83 minutes on 15 cores (build rel3). Its layouts equal those of
int6v2 byte for byte. Its steps and their results:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - step
     - minutes
     - result
   * - bank layout
     - 5.2
     - ``make final-bank abstract-bank``, exit 0
   * - bank sign-off
     - 30.9
     - SIGNOFF PASS, 28 checks passed
   * - slice layout
     - 5.4
     - ``make final-slice``, exit 0, beside the bank's sign-off
   * - hand-off views
     - 0.6
     - ``make handoff``, exit 0
   * - slice sign-off
     - 39.4
     - SIGNOFF FAIL, 27 checks passed (DRC, LVS, IR, slack, levels, goals among them);
       crossings and clocks failed, electrical open
   * - floorplan checks
     - 0.2
     - bank CHECK PASS; slice CHECK FAIL on the pin-side rule, which still wanted every scan
       pin on the west edge (fixed in 3cefcf0; int6v2 passes)
   * - bank scan shift
     - 0.3
     - 4 chains pass, every macro quiet; the broken cases fail
   * - netlist runs
     - 2.4
     - 32 chains shift, MBIST with all 80 macros passing and the stuck bit found,
       ``req_ready`` 86 cycles after ``rst_n``
   * - flat timing
     - 2.1
     - exit 0, but setup -23.1 ps and hold -28.9 ps at SS in the top (the step now fails on
       these)
   * - clock levels
     - 0.5
     - FAIL at SS: banks 34.6 to 49.9 ps before the top; FF passes
   * - slew check
     - 1.0
     - PASS at SS and FF, and the 250 ps case fails (123 pins)
   * - SLVT share
     - 0.0
     - bank 7.50%, top 20.85%, slice 8.36%
   * - cell breakdown
     - 0.5
     - 13 lines, runs/cell_breakdown.rst

After the release, the crossing that failed (chain 17 ends on a ``pclk`` lockup into
``scan_out[17]``, which only shift strobes) was listed in signoff/slice.toml, the port skew
went into signoff/pending, the floorplan check takes scan pins on the east edge, flat timing
fails on a miss, and the slice's abstract leaves its east edge open for the scan pins
(committed views rebuilt from the same layout). ``signoff run --release`` then ran on rel3's
layouts with those configurations. The bank ended SIGNOFF PASS with 29 checks passed. The
slice ended SIGNOFF FAIL with 28 checks passed (crossings now among them, and DRC, LVS, IR,
slack, levels and goals). Its clocks and electrical checks fail as their open items do under
the release bars, and record fails because the bench of commit f7c149d, whose configuration
ran, has the model's replays in its random run (390 mesh fills against the 378 recorded).

Sign-off's drc draws 408 of the slice's 2,040 windows a run. The release's draw and two more
(``--seed 2`` and ``--seed 3`` on int6v2) all passed, 1,224 window runs in all, which cover at
most 1,224 distinct windows (sign-off does not name the windows it drew, so their overlap is
not known). Excerpts are in runs/signoff/bank.txt and runs/signoff/slice.txt, and the figures
in runs/signoff.csv.

Release 1.0
-----------

Release 1.0 is commit d689e74. ``make signoff`` ran on it from a clean checkout, with an empty
home folder and 8 threads, in 73 minutes on 15 cores (build rel2). Its steps and their
results:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - step
     - minutes
     - result
   * - bank layout
     - 4.7
     - ``make final-bank abstract-bank``, exit 0
   * - bank sign-off
     - 29.5
     - SIGNOFF OPEN, 27 checks passed, goals open (outline)
   * - slice layout
     - 4.5
     - ``make final-slice``, exit 0, beside the bank's sign-off
   * - hand-off views
     - 0.5
     - ``make handoff``, exit 0
   * - slice sign-off
     - 32.6
     - SIGNOFF OPEN, 26 checks passed; slack, electrical, levels and goals open
   * - floorplan checks
     - 0.2
     - CHECK PASS at both levels, and the failing cases fail
   * - bank scan shift
     - 0.2
     - 4 chains pass, every macro quiet; the broken cases fail
   * - netlist runs
     - 1.8
     - 32 chains shift, MBIST 2,677 cycles with all 80 macros passing and the stuck bit
       found, resets known
   * - flat timing
     - 1.7
     - met in every mode at SS and FF
   * - clock levels
     - 0.4
     - PASS at SS and FF, banks -3.1 to +10.6 ps from the top at SS
   * - slew check
     - 0.7
     - PASS, and the 250 ps case fails (129 pins)
   * - SLVT share
     - 0.0
     - bank 7.52%, top 24.23%, slice 8.58%
   * - cell breakdown
     - 0.4
     - 13 lines, runs/cell_breakdown.rst

``signoff run --release`` applies the release bars, under which an open item fails. With the
items above open, neither level passes them. The bank's ``signoff run --release`` on the same
layouts ended SIGNOFF FAIL with 28 checks passed and goals failed. The slice's was not run,
since its four open items fail under those bars. The excerpts of both sign-off runs are in
runs/signoff/bank.txt and runs/signoff/slice.txt, and their figures in runs/signoff.csv.
