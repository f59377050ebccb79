Flow checks and their failing cases
===================================

The bank flow that CI runs (``make ci-flow``) stops on its own faults and then holds the placed
bank to the floorplan and scan targets. Each check was run once on a bad input and failed as it
should. The CI flow, from synthesis through scan stitching and legal placement to the
equivalence verdict, took 1 minute 45 seconds on 8 threads.

Stage checks
------------

After global and legal placement each stage checks that no constraint matched nothing, that no
endpoint is unconstrained, that every supply pin is on a supply net and that every macro is fixed,
inside the die, on the grid and clear of the others. Legal placement also checks both supply grids
for connection.

================================  =========================================  ===============
Case (tests/cases)                Stage stopped with                         Result
================================  =========================================  ===============
bank_unmatched.sdc                constraints that match nothing:            failed, as meant
                                  port ``req_address*`` not found
bank_clock_only.sdc               9,753 unconstrained endpoints              failed, as meant
constraints/bank.sdc              all four checks passed                     passed
================================  =========================================  ===============

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a placed DEF and the flow's settings, for the bank or, with
``CHECK_LEVEL=slice``, for the slice. Both levels trace their scan chains from the scan inputs
through the netlist: the chain count (4 in the bank, 32 at the slice), every scan flop in a chain,
the longest within 10% of the mean, and a lockup latch wherever a chain changes clock, ahead of
every bank's scan input and ahead of every scan output. At the slice a bank's chain counts with
the length of the bank's chain description, which must end on a lockup latch. On the placed bank
of the clean CI build every rule passes:

.. code-block:: text

   pass  utilization: 55.36% against 56%, from 54.5% to 57.5% pass
   pass  macro_count: data 8, tag and map 2
   pass  macro_orientation: every pin edge faces the central column
   pass  macro_halo: 0 cells inside a halo of 1.0 um
   pass  port_band: M6 blocked over 54.54 um: yes, M6 supply shapes in the band: 0
   pass  pin_side: 0 signal pins off the south edge or off M3 and M5
   pass  clock_pin: clk at 44.04 um, middle 43.90 um
   pass  routing_layers: signal layers M2-M6
   pass  scan_flops: 7411 scan flops, 0 plain flops
   pass  scan_chains: 4 chains (4 wanted), 7411 of 7411 own flops, 0 in blocks, longest 1853, 0.01% over the mean
   pass  scan_lockups: a lockup at every clock change, block entry and scan output
   CHECK PASS

On the placed slice (slice-p4, ``make check-floorplan-slice``):

.. code-block:: text

   pass  utilization: 58.01% of the spine against 56%, from 50% to 60% pass
   pass  bank_rows: 8 banks, north R0 and south MX
   pass  channels: widest channel 2.16 um, at most 10 um
   pass  pin_side: 0 signal pins off their edge
   pass  routing_layers: signal layers M2-M7
   pass  scan_flops: 2937 scan flops, 136 plain flops
   pass  scan_chains: 32 chains (32 wanted), 2937 of 2937 own flops, 59288 in blocks, longest 1945, 0.02% over the mean
   pass  scan_lockups: a lockup at every clock change, block entry and scan output

The utilization band of the bank is 1.5 points either side of the target: the outline is sized
for the placed cells by a measured growth factor, which moved between 7.9% and 10.3% over the
netlists placed so far. The 136 plain flops of the slice are the TAP and the reset synchronizers,
which stay out of the chains.

Two failing cases run on the same placed bank. ``tests/cases/floorplan_turned_macro.tcl`` turns
the first west data macro with its pins to the die edge and moves the clock pin to the west edge:

.. code-block:: text

   FAIL  macro_orientation: u_data_0.u_ram R0 FIRM
   FAIL  macro_halo: 2945 cells inside a halo of 1.0 um
   FAIL  pin_side: 1 signal pins off the south edge or off M3 and M5 {clk M3}
   FAIL  clock_pin: clk at 0.02 um, middle 43.90 um
   CHECK FAIL (4 rules)

``tests/cases/scan_lockup_removed.tcl`` takes the lockup latch out of the end of chain 0 and cuts
chain 3 off its scan input:

.. code-block:: text

   FAIL  scan_chains: 3 chains (4 wanted), 5558 of 7411 own flops, 0 in blocks, longest 1853, 0.02% over the mean
   FAIL  scan_lockups: 1 missing: {scan_in[0]: no lockup ahead of scan_out[0]}
   CHECK FAIL (2 rules)

``make check-floorplan-case`` passes only if these rules fail, so CI sees the check fail on every
landing.

The first version judged halos on global placement, where about 180 cells still sat on the
macros (buffers that timing-driven placement adds late and leaves on the straight line between
driver and load). Legal placement moves them all out. CI therefore runs on to legal placement,
under a minute more, and the check judges halos on legal cells; on a placement that is not legal
it only rejects a cell centred on a macro.

Scan shift
----------

``make scan-shift-bank`` shifts random bits through the four chains of the placed bank netlist
in the simulator (4 passed), then swaps cells 10 and 11 of chain 0 in a copy of the netlist and
shifts again, which must fail on those two cells alone (3 passed, 1 failed). It takes about
6 seconds.

Equivalence
-----------

The netlist of the placed bank, with its chains stitched (scan_en held at 0) and without the scan
outputs, is proved equal to the RTL with the synthesis stages as hints: EQUIVALENT, exit 0, in
about 13 seconds. It is the same job on bank-p1, bank-p2 and the banks with scan.

CI target
---------

``make ci`` runs every step, also after one has failed, and fails if any did:

=============  ==============================================================  ==========
Step           What                                                            Time
=============  ==============================================================  ==========
lock           ``signoff lock``                                                2 s
slice-bench    sign-off of the slice, lock, design and bench only              11 s
bank-bench     the same for the bank                                           10 s
flow           ``make ci-flow``                                                105 s
bank-early     early sign-off of the placed bank's DEF                         211 s
slice-early    the bank's three timing models, the top's synthesis, and early  157 s
               sign-off of its netlist
=============  ==============================================================  ==========

From an empty build folder the whole target took 8 minutes 16 seconds on 8 threads. Both bench
steps failed at once, because the design descriptions still name a testbench file that the bench
no longer has. A bench that runs will add its own time to those two steps, which leaves about
11 minutes for both within the 20 minutes that CI aims at.

Not checked
-----------

- The slice's floorplan check (``make check-floorplan-slice``) needs the placed slice, which CI
  does not build; it ran on slice-p4 only.
- The shift check runs on the bank alone in CI. The slice's chains were traced and checked, but
  not shifted, in these runs.
