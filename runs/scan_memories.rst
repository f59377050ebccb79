SRAMs held off in scan shift
============================

In shift the collars stay functional, and the registers in front of them (the macro input
registers and the bank's copy of the BIST broadcast) are scan flops that hold shifting data.
Nothing disabled the macros, so every shift edge could write a row of any of the ten macros
in a bank, and a capture after the load read whatever the shift had left there.

Failing case
------------

We added a check to the scan shift simulation (scripts/scan_shift.tcl): the testbench finds
every SRAM instance through the netlists' hierarchy and, at every shift edge, requires its
``ce_in`` and ``we_in`` to be 0. An unknown value fails as well, since it may write. On the
bank placed from the frozen RTL (commit 001c58a, ``make place-bank``, then
``scripts/scan_shift.tcl`` on its chains and netlist) the chains still shifted correctly, but
every macro failed::

    macro u_data_0.u_ram ce_in, we_in xx at edge 0
    macro u_data_3.u_ram first enabled at edge 252, we_in x
    macro u_map.u_ram first enabled at edge 254, we_in x
    macro u_data_0.u_ram first enabled at edge 259, we_in 1
    macro u_tag.u_ram first enabled at edge 263, we_in 1
    4 passed, 0 failed
    0 macros quiet, 10 enabled in shift

The enables are unknown from the first edge, and from edge 252 on each macro is enabled with
shifted data, most of them for a write.

Fix
---

Each SRAM wrapper (``llc_sram_data``, ``llc_sram_row``) takes ``scan_en`` and ANDs the
collar's ``ce`` and ``we`` with ``!scan_en`` just before the macro pins. It sits after the
collar mux because the bank's ``bist_mode`` register is itself a scan flop and may select
the BIST side during shift. The address is not gated, so the B1 path into the macro keeps
its single mux. In MBIST ``scan_en`` is 0, and in capture the macros work from their input
registers, so a load can set up a row write and the next capture can read the row at speed.
Synthesis folded the gate into the enable logic (``u_data_0``'s ``ce_in`` is driven by an
AO32 where it was an AO21).

``make scan-shift-bank`` now also requires all ten macros quiet, and runs a case file
(tests/cases/scan_macro_enabled.tcl) that ties ``u_data_3``'s enables to ``scan_en``. That
run must fail on ``u_data_3.u_ram`` alone, and it does::

    macro u_data_3.u_ram ce_in, we_in 11 at edge 0
    macro u_data_3.u_ram first enabled at edge 0, we_in 1
    4 passed, 0 failed
    9 macros quiet, 1 enabled in shift

``make scan-shift-slice`` asks for all 80 macros quiet.

Result
------

Both builds are ``make place-bank THREADS=4`` in this tree, bank-p9 before (commit 001c58a)
and bank-p10 after (commit 0b120de) the wrapper change. The new shift check ran on each placed
netlist, on bank-p9 through scripts/scan_shift.tcl alone and on bank-p10 through
``make scan-shift-bank BANK_STAGE=3_4_placed``.

=====================================  ===================  ===================
figure                                 bank-p9              bank-p10
=====================================  ===================  ===================
cells after synthesis                  35,082               34,830
placed instances                       42,187               41,930
placed utilization                     48.57%               48.50%
placed WNS, SS (TNS)                   +41.5 ps (0)         +54.4 ps (0)
chains shifted                         4 of 4               4 of 4
macros quiet in shift                  0 of 10              10 of 10
=====================================  ===================  ===================

At placement the worst setup slack into the macro pins of the new bank is +322.3 ps at
``ce_in``, +419.7 ps at ``we_in`` and +218.0 ps at ``addr_in``. The placed bank of the
release build (bank-r2, the same RTL as 001c58a) had +361.6, +311.2 and +337.4 ps. The
address pins moved with the placement and not with the gate, which does not touch them.
The equivalence check of the new placed netlist against the RTL (``make
equivalence-flow``, with ``scan_en`` held at 0) passed.

Sign-off
--------

Both configurations ran on commit d7e1770, each in its own folder:
``signoff run -j 4 signoff/slice.toml --only lock,design,bench,coverage,mutants`` and
``signoff run -j 4 signoff/bank.toml --only lock,design,bench,mutants``. Both passed every
check they ran.

=========================  ==========================  ==========================
check                      slice                       bank
=========================  ==========================  ==========================
bench                      17 of 17 items              15 of 15 items
coverage                   3 of 3 items, same three    not run in this
                           uncovered branches          configuration
mutants, all               28 of 30 caught (bar 26)    27 of 30 caught (bar 26)
mutants, control           17 of 20 caught (bar 14)    19 of 20 caught (bar 14)
=========================  ==========================  ==========================

The draws put one mutant on each new gate (the bank's ``u_map.macro_ce`` stuck at 0, the
slice's ``u_data_5.macro_we`` inverted in bank 5), and both were caught. None fell on the new
SLICE_ID registers. The slice's control survivors are ``prdata_load`` stuck at 1 and
``word == WORD_CTRL`` stuck at 1 in ``config_changed`` (APB block), and a row copy flag in
bank 4. The second one only adds a copy after a write that ends without error, and only CTRL
and SLICE_ID writes do, so no test can tell it apart.

Not run
-------

- The slice shift check on the new bank, because no slice netlist was built on it. On the
  release's final slice (slice-r3 with bank-r2) scripts/scan_shift.tcl found all 80 macros
  through the bank instances and failed: 32 of 32 chains passed, 0 of 80 macros quiet.
- Clock tree, routing and the bank's views. The routed bank of the release build (bank-r2)
  still has ungated enables, and the new check on its netlist reports 0 of 10 macros quiet.
- Any capture pattern that writes and reads a macro. No ATPG runs in this project.
