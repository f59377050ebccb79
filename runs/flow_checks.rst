Flow checks and their failing cases
===================================

The bank flow that CI runs (``make ci-flow``) stops on its own faults and then holds the placed
bank to the floorplan. Each check was run once on a bad input and failed as it should. The whole
CI flow, from synthesis to the equivalence verdict, took 1 minute 37 seconds on 8 threads.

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

``scripts/check_floorplan.tcl`` reads the placed DEF and the flow's settings. On the placed bank
(bank-p2) every rule passes:

.. code-block:: text

   pass  utilization: 61.97% against 56%, from 55% to 62% pass
   pass  macro_orientation: every pin edge faces the central column
   pass  macro_halo: 0 cells inside a halo of 1.0 um
   pass  port_band: M6 blocked over 54.54 um: yes, M6 supply shapes in the band: 0
   pass  pin_side: 0 signal pins off the south edge or off M3 and M5
   pass  clock_pin: clk at 42.42 um, middle 42.66 um
   pass  routing_layers: signal layers M2-M6
   pass  scan_flops: 7925 scan flops, 0 plain flops
   pass  scan_chains: not stitched yet: no scan_in port drives a cell
   CHECK PASS

The failing case ``tests/cases/floorplan_turned_macro.tcl`` turns the first west data macro with
its pins to the die edge and moves the clock pin to the west edge of the same database:

.. code-block:: text

   FAIL  macro_orientation: u_data_0.u_ram R0 FIRM
   FAIL  macro_halo: 3276 cells inside a halo of 1.0 um
   FAIL  pin_side: 1 signal pins off the south edge or off M3 and M5 {clk M3}
   FAIL  clock_pin: clk at 0.02 um, middle 42.66 um
   CHECK FAIL (4 rules)

``make check-floorplan-case`` passes only if these rules fail, so CI sees the check fail on every
landing.

The first version judged halos on global placement, where about 180 cells still sat on the
macros (buffers that timing-driven placement adds late and leaves on the straight line between
driver and load). Legal placement moves them all out. CI therefore runs on to legal placement,
under a minute more, and the check judges halos on legal cells; on a placement that is not legal
it only rejects a cell centred on a macro.

Equivalence
-----------

The netlist of the placed bank, with its scan flops (scan_en held at 0) and without the scan
outputs, is proved equal to the RTL with the synthesis stages as hints: EQUIVALENT, exit 0, in
15 seconds. It is the same job on bank-p1 and bank-p2.

Not checked
-----------

- Chain counts: the chains are not stitched, so the rule only confirms that they are not.
- The utilization rule allows 6 points over the target, and bank-p2 stands at 61.97%. The hold
  buffers will push it over, and the outline must then grow.
