Surviving mutants of the sign-off draw
======================================

Sign-off's mutant check on commit 367c84c (``signoff run -j 4 signoff/slice.toml --only
lock,design,bench,coverage,mutants`` and the same on signoff/bank.toml) passed its bars
with ten survivors, five in the slice bench and five in the bank bench. This record takes
each one, says why the bench let it through, and what now catches it or why nothing at
the pins can. The design and the draw are unchanged.

Each mutation was applied by hand to a copy of its RTL file in a scratch copy of the tree
under the build folder, and the bench was built there with scripts/run_bench.sh. Sign-off
runs its mutants on the RTL as read for synthesis, without the RTL's assertions. A new
check therefore has to fail in the bench itself, so m104 was built with ``--no-assert``.
m13 fails on the bench's own check with the assertions in, and the sign-off runs at the
end confirm both without them.

==========  ==============================================================================
run         what ran
==========  ==============================================================================
m13         resets run alone, the crossbar's ``above_last`` without its reset
m13-real    resets run alone, a copy of the tree with the real RTL
m104        writes run alone, ``full_next`` of the write pipeline held at 0, no assertions
m104-a      as m104, with the RTL's assertions
m104-real   writes run alone, real RTL
probes      all twelve runs with mutants 18 and 28 in every bank and mutant 101, plus
            counters that report how often each fault is excited
probes-2    all twelve runs with mutants 21 and 26 in every bank, each beside a copy of
            the real register, and a counter on the condition that mutant 96 changes
proof-2     a SAT proof on the data expander (Yosys ``sat -prove``)
bench-base  scripts/run_bench.sh on commit d8bd744, real RTL
bench-wt    scripts/run_bench.sh on this branch, real RTL
==========  ==============================================================================

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - mutant
     - why it survived
     - test or reason
     - result
   * - 2, word 0 of the decompressor's adder, a propagate term inverted
     - Word 0 is the base plus a zero offset, or a zero base plus the offset, so the
       adder never generates a carry and its propagate terms reach nothing.
     - None can. proof-2 shows that the expander never gives word 0 a base and an offset
       with a common one, and with no generate bit the sum is ``a ^ b`` whatever the
       propagate terms hold.
     - proof-2 passed. The same proof on word 1 failed, as it must. probes counted
       65,366 lines in B5b and no overlap in word 0.
   * - 13, the response crossbar's round-robin pointer kept over ``rst_n``
     - No run compared the order of responses from two sources after a reset, and that
       order is free in normal traffic.
     - The resets run now replays a READ miss and an ERROR that reach the crossbar in the
       same cycle, after one reset that followed a lone bank 7 response and one that
       followed a lone ERROR. ``rst_n`` clears all clk-domain state (Thelxinoe slice
       interface, section Resets), so both replays must match.
     - m13 failed, m13-real passed.
   * - 18, way 7's enable of data macro 1 held at 1 in bank 5's read enable
     - The extra read lands in a segment past the line's length, which the rotate puts
       after the last segment that the expander reads.
     - None can. The fault only reads macro 1 once more, and the read data's word there
       is never used.
     - probes passed all twelve runs with 115 such extra reads.
   * - 28, bit 0 of the touched way's rank held at 1 in the row write
     - The ranks of a set are a permutation of 0 to 7 (Thelxinoe slice plan, section
       Replacement). An odd target rank only adds the target's own rank to the ways that
       move up, and the target itself takes rank 0 first.
     - None can while the ranks stay a permutation, which every row write keeps.
     - probes passed, with 10,535 touches at an even target rank and no way sharing the
       target's rank.
   * - 90, the APB read data register loaded every ``pclk`` cycle
     - ``apb_prdata`` then falls to zero after each transfer. It is still right in every
       cycle with ``apb_pready`` high.
     - Not forced. The interface gives ``apb_prdata`` only as valid with ``apb_pready``,
       so a check in other cycles would pin down behaviour that it leaves free.
     - Unchanged, survives.
   * - 101, ``word == WORD_CTRL`` held at 1 in ``config_changed``
     - A write ends without an error only at CTRL or SLICE_ID, so the term was already 1
       whenever it counted.
     - None can while the address holds through the transfer, as APB3 requires.
     - probes passed, with 127 writes ending without error and none at another word.
   * - 21, bank B2 valid bit without its reset
     - Its input, the B1 valid bit, is reset. The bank's reset lasts at least 16 cycles
       (Thelxinoe slice plan, section Resets), so the bit is clear from the second reset
       cycle on, and every register it reaches in the first is reset or rewritten by the
       tag and map initialization.
     - None can from the slice's pins. Only a bank reset of one cycle, which the slice
       never gives, would show it.
     - probes-2 passed. The bit differed from the real one in 2 reset cycles of the
       resets run and never out of reset.
   * - 26, bank compaction event without its reset
     - ``compaction`` needs ``a_valid`` and ``dec_valid``, both reset, so the event bit
       copies a zero from the second reset cycle on. The counters at the top enter reset
       on the same edge as the bank and never see the one stale pulse.
     - None can from the slice's pins, for the same reason as 21.
     - probes-2 passed. No reset fell during a compaction, so the fault was never
       excited.
   * - 96, a write in B5b dropped also when A leaves in that cycle
     - The case cannot occur. A request that A releases while B1 to B5b still hold work
       has finished its first decision, and such a request leaves A in its first cycle
       there. C1 and C2 are then both full only if writes reached B5b in two
       consecutive cycles, and writes, fills and flushes issue at least two cycles apart.
     - None can. Even a full replay would change only the cycles of the responses.
     - probes-2 passed, with 298 writes in B5b that met a full pipeline, all dropped
       with A held and none with A leaving.
   * - 104, ``full_next`` of the write pipeline never rising
     - The early write credit needs a WRITE that arrives with all three holding entries
       full while the WRITE in B5a is about to be dropped. No run filled C1, C2 and A
       behind a stall with WRITEs close behind.
     - The writes run now ends with a WRITE that evicts a DIRTY line and holds A, two
       FLUSHes into C2 and C1, and WRITEs whose arrival is swept over 64 spacings. The
       READs after each try check the written data.
     - m104 and m104-a failed, m104-real passed.

Failures with the mutations
---------------------------

m13, resets run::

    BENCH FAIL: 10261.000 ns cycle 10880: the same requests after two rst_n pulses came back differently
      after bank 7: cycle 15 ERROR 3db2c947a7
      after bank 7: cycle 16 MISS 3db2c9479f
      after ERROR: cycle 15 MISS 3db2c9479f
      after ERROR: cycle 16 ERROR 3db2c947a7

The READ miss takes 11 cycles and the ERROR 4, so the ERROR goes 7 cycles after the
READ. With the real crossbar both replays give the MISS first.

m104, writes run, at the spacings 1, 4 and 4::

    BENCH FAIL: 15240.050 ns cycle 16161: id 53 request 0 addr 2615e3d05ce7: got DATA addr 98578f4173, expected DATA addr 98578f4173, word 0 2653243383f62b3c against 881baa7a2dbea575
    BENCH FAIL: 34891.217 ns cycle 36999: no request or response for 20728 cycles with 2 outstanding and 2 queued

m104-a stopped earlier on the write buffer's assertion that no entry is written while
full (``llc_write_buffer.sv:157``, 15,202 ns).

Sign-off before and after
-------------------------

The same commands on commit 2f974d6 of this branch, each with ``--out`` in
the build folder. The draw is fixed, so the mutants are the same as on commit 367c84c.

=============  ===========  ==========  ==========  ======================
configuration  commit       all         control     survivors
=============  ===========  ==========  ==========  ======================
slice          367c84c      27 of 30    18 of 20    2, 13, 18, 90, 101
slice          2f974d6      28 of 30    18 of 20    2, 18, 90, 101
bank           367c84c      27 of 30    18 of 20    21, 26, 28, 96, 104
bank           2f974d6      27 of 30    19 of 20    21, 26, 28, 96
=============  ===========  ==========  ==========  ======================

From the two reports::

    PASS  mutants      2 of 2 items passed, 886 s
    all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

    PASS  mutants      2 of 2 items passed, 289 s
    all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Mutant 13 is caught by the resets run and mutant 104 by the writes run. lock, design and
bench passed in both runs, and coverage in the slice's (3 of 3 items). Both ended SIGNOFF
PARTIAL, as ``--only`` leaves the other checks out.

Cost and what stays open
------------------------

On bench-wt all twelve runs and both four-state runs passed. The runs took 24.9 s
together, against 21.0 s on bench-base, both beside a layout build on the same machine.
The writes run grew from 13,068 to 27,310 cycles and the resets run from 10,629 to
10,881.

Mutant 90 still survives and is listed as a miss. Mutants 2, 18, 21, 26, 28, 96 and 101
are argued equivalent at the pins, and the probes and the proof support the arguments
without proving them for every input, proof-2 aside. Mutant 26 was never excited. Mutant
18 was applied to all eight banks rather than to bank 5 alone, and mutants 21, 26 and 28
to all eight rather than to bank 0. Sign-off keeps the equivalent ones as survivors
because its own proof on the whole slice or bank left them undecided.

After the port change
---------------------

The change that keeps the port inputs off the clock gates' enables (record of the slice port
inputs) rewrote parts of the steering and the response crossbar, so their draw moved. We ran
sign-off's draw on commit bc64baf, and two more draws of the slice for a review of these two
modules (``--seed 2`` and ``--seed 3``), each with ``-j 2`` and its own ``--out``.

=============  ==========  ==========  ===========================  ===========================
draw           all         control     mutants in the two modules   survivors
=============  ==========  ==========  ===========================  ===========================
sign-off       29 of 30    18 of 20    13, 28, 93, 100, 106:        18, 90, 101
                                       all caught
seed 2         27 of 30    19 of 20    14, 17, 94: all caught       10, 12, 26, 101
seed 3         24 of 30    20 of 20    9, 17: all caught            4, 8, 18, 19, 21, 28
=============  ==========  ==========  ===========================  ===========================

The numbers of the seeded draws are those of their own draws, not of sign-off's. In sign-off's
draw mutant 2 is now proved equivalent by sign-off itself and was replaced, so 29 of 30 are
caught. Survivors 18, 90 and 101 are the mutants of the same numbers above, with the same
reasons. All ten mutants that fell in the steering and the crossbar were caught, among them
seed 3's mutant 9, which inverts the new hold select of the out entry (caught by the errors
run). No survivor lies in either module, so none needed a new test or an argument here.

The seeded draws were for this review only. Seed 3 fell below the bar for all logic (80% of
at least 85), with all six survivors in the bank (write pipeline, tag lookup, slot scheduler,
data collar, row copy and free-run count), and seed 2 left three survivors in the bank and
one in the APB block. These were not looked into.

From the report of sign-off's draw::

    PASS  mutants      2 of 2 items passed, 1296 s
    all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Release 1.2 draw
----------------

Sign-off's draw in the release build rel5 (commit 672d087) caught 28 of 30 in all logic and 18
of 20 in control, one other proved equivalent. Survivors 18, 90 and 101 are those above. Mutant
12 is new in this draw: in bank 2's row write, bit 1 of way 4's rank held at 1 where the target
rank is formed (``ranks[3*w +: 3] & {3{target[w]}}``, rtl/bank/llc_row_write.sv line 32). It
changes the target rank only for a row write that targets way 4 of bank 2 with a rank whose
bit 1 is 0. No test was written for it and it was not looked into further; it stays a listed
miss. The bank's own draw caught 27 of 30 and 19 of 20, as in rel3.

Mutant 12 caught
----------------

Sign-off's note on the release 1.2 draw states mutant 12 as ``u_bank_2.u_allocator.u_row_write.ranks[13]``
held at 1 at the input of the AND, so way 4's term stays gated by ``target[4]``. Only a WRITE or
FILL hit on way 4 of bank 2 excites it, while way 4's rank is 0, 1, 4 or 5. The row write then
moves one way too many up: that way lands on a rank that is already held, the pair climbs together
with each new line, and once both sit at rank 7 the next new line evicts both at once with their
addresses ORed, and the bank stalls. A touch of either way before then restores the order, which is
how the bench missed it. A probe on the condition counted 8 excitations over all twelve runs
(ranks 1 and 4), and no run went on to evict the pair.

The new ``test=replacement`` (release 1.3's bench, eco/03_replacement_test.patch) takes sets 40 to
47 of every bank. For each rank r it writes eight dirty lines, brings way 4 to rank r by READ hits,
touches way 4 through the row write (a WRITE hit for even r, a FILL hit for odd r), and sends eight
FILLs of new lines, so that every old line is written back. Besides the reference model's check of
every response, the test compares the WRITEBACK order at the pins with its own recency list. It
closes the evict run, since sign-off takes at most twelve runs, and runs alone in CI. The bank
module has no index, so the mutant was built with a ``BANK`` parameter passed down to the row
write in a scratch copy only.

=============================================  =============================================
run                                            result
=============================================  =============================================
replacement alone, mutant                      FAIL at cycle 3,480: ``got WRITEBACK addr
                                               3bff3efb47, expected WRITEBACK addr
                                               3baf3aaf47``, then a 20,000-cycle stall
evict with the test at its end, mutant         FAIL on the same WRITEBACK
replacement alone, real RTL                    PASS, 7,861 cycles
evict and replacement, real RTL                PASS, 40,078 and 7,861 cycles
full bench and both four-state runs, real RTL  13 passed, 0 failed
replacement, order check given a wrong         FAIL in 56 sets, as it must
expected order, real RTL
=============================================  =============================================

The survivors of rel5's draw were 12, 18, 90 and 101. Mutants 18 and 101 are argued equivalent
at the pins (table above), 90 stays a listed miss, and 12 is caught by this test in release 1.3's
bench. Release 1.2's bench is frozen, so its own draw still counts 12 as a survivor. Sign-off's
mutant check on the patched bench is part of the ECO's sign-off run.

Draw on commit b475157
----------------------

Sign-off's mutant check on commit b475157 (``signoff run -j 2 signoff/slice.toml --only
design,bench,coverage,mutants``) caught 28 of 30 in all logic and 18 of 20 in control, none
proved equivalent by sign-off. design, bench and coverage passed. The draw reports the
survivors at these places:

========  ========================================  =============================================
mutant    place                                     change
========  ========================================  =============================================
2         rtl/bank/llc_decompress_add.sv:23         a propagate term of word 0 inverted, bank 6
19        rtl/bank/llc_tag_lookup.sv:70             ``way_enable[57]`` held at 1 at the AND's input
                                                    (way 7, bit 1), bank 5
90        rtl/slice/llc_apb_regs.sv:157             ``prdata_load`` held at 1
101       rtl/slice/llc_apb_regs.sv:201             ``word == WORD_CTRL`` held at 1 in
                                                    ``config_changed``
========  ========================================  =============================================

Mutant 2 is the fault of the first draw's mutant 2, and mutant 19 that of its mutant 18 (way 7's
enable of data macro 1 held at 1 in bank 5's read enable). Sign-off's own proof replaced them in
earlier draws and left them undecided in this one. Mutants 90 and 101 are the same as above, with
the same reasons. No bench input changes an output for 2 or 19, so no test was added for them.

Mutant 2. The expander gives word 0 either a zero base (RAW, ZERO) or a zero offset (REPEAT and
the delta encodings). ``a & b`` is then zero, every generate term stays zero at every level, and
the sum is ``a ^ b`` whatever the propagate terms hold. ``b5b_base`` and ``b5b_offsets`` are
loaded together from the expander by one gated clock, whose enable includes the reset, so the
pair the adder sees always comes from one expander output.

Mutant 19. The extra read only loads macro 1's read data on a way 7 hit in bank 5, in a cycle
with no data write (the data macros have one user in every cycle). Macro 1 is then outside the
line's segments. The rotate puts it at or past segment ``length``, and the expander reads exactly
``length`` segments for each encoding (REPEAT 1, BD1 2, BD2 3, BD4 5, RAW 8, ZERO 0), the pairs
that compression writes into the map row and a move copies. A later read that does not enable
macro 1 places the stale word past its own length in the same way, and a move writes only the
segments below its length.

==========  ==============================================================================
run         what ran
==========  ==============================================================================
proof-3     Yosys ``sat -prove`` on the expander: ``base[31:0] & offsets[31:0]`` is zero
            for every encoding and payload
proof-4     Yosys ``sat -prove``, expander and adder against the same with word 0's
            propagate term inverted, once for each of the 80 terms
proof-4-w1  as proof-4 on word 1, where the proof must fail
proof-5     Yosys ``sat -prove`` on the rotate, expander and adder, and on the rotate to
            the macros for a move: two sets of read data that agree on the enabled macros
            give the same B5b line and the same written segments, for every start,
            encoding and write start
proof-5-s   as proof-5 with one segment fewer enabled than the encoding's length
m2          all twelve runs, all 80 propagate terms of word 0 inverted in bank 6, with a
            counter on the adder's word 0 inputs
m19         all twelve runs, mutant 19 in bank 5 only, with counters on the extra read and
            a running hash of bank 5's outputs in every cycle
m19-real    as m19 with the real RTL
==========  ==============================================================================

Each mutant was built in a scratch copy of the tree under the build folder, with a parameter on
the bank passed down to the one instance, so only bank 6 (m2) and bank 5 (m19) carry it.

==========  ===========================================================================
run         result
==========  ===========================================================================
proof-3     passed
proof-4     80 of 80 proved
proof-4-w1  31 proved, 49 failed with a counterexample
proof-5     passed
proof-5-s   failed (RAW line, start 3, write start 4)
m2          12 passed, 0 failed. 4,500 changes of word 0's inputs, none with both
            base and offset nonzero
m19         12 passed, 0 failed. 15 extra reads (8 in the evict run, 7 in the
            workload run), 7 of which changed macro 1's read data
m19-real    12 passed, 0 failed. Bank 5's output hash equals that of m19 in all
            twelve runs
==========  ===========================================================================

From the report::

    PASS  mutants      2 of 2 items passed, 1678 s
    all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The bench is unchanged, so its runtime is too, and the draw still counts 2, 19, 90 and 101 as
survivors. Mutants 2 and 19 are argued equivalent at the pins. The proofs cover the datapath from
the macros' read data to the B5b line, but the register step and the pairing of encoding and
length in the map row are argued, not proved. Mutant 19 was excited only 15 times, in two runs.
Mutant 90 stays a listed miss and 101 is argued equivalent as before.
