Write rate of one bank at write-buffer depth 1
==============================================

The change is back in the RTL, and the placed bank is now proved equal to its RTL: ``make
equivalence-flow THREADS=8`` (placed stage ``3_4_placed``, ``scan_en`` held at 0) ended
EQUIVALENT, exit 0, in 19 s on commit c197752. On 549a767, the change as
restored, the same command ended INCONCLUSIVE (exit 2) after 813 s, like the four earlier
attempts. The cause lay in the RTL: reads that could pass the end of an array. The seven
context fields were read with three-bit pointers, and the one-entry write buffer's echo flag
with a two-bit pointer. The reference written from the RTL held x for a pointer value with
no entry, synthesis put some value there, and the proof had to hold for every value of
that x. Section Equivalence below gives the details.

The requirements ask that a bank take a write every other cycle at a write-data buffer
depth of 1. The bench's writes run now sends WRITEs that keep their length to the 16
sets of one bank and counts them over 1,024 steady cycles (``FIGURE
bank_writes_per_kcycle``), then repeats a 256-cycle window on each other bank. On the
frozen RTL it measured 146 writes in 1,024 cycles, one every seventh cycle, at every
depth.

Cause
-----

Two request credits bound the bank. A write holds its credit for 13 cycles, from the
steering's send to the crossbar's pop of its ACK, and a write that issued seven cycles
after the one before met that write's C1 cycle and slipped one more. The single holding
register behind the write-data buffer allowed one write every four cycles, and the
write credit, returned when the data left the buffer in B2, made a six-cycle loop at
depth 1.

Fix
---

The change follows the plan (sections Bank, Write rate of one bank, Budgets):

- seven request credits and contexts of 40 bits, issued in arrival order by an age
  matrix, the byte mask moved to the write data;
- three 576-bit holding entries behind the buffer, and a write credit returned as the
  data arrives when a holding entry is sure to be free, used by the steering in the
  cycle its return register is set;
- four row copy slots with an issue rule, the slot carried down both pipelines;
- drop and replay of writes, fills and flushes that meet C1 blocked behind the stall
  path;
- a response queue of eight 40-bit headers and three data entries, with a data entry
  reserved by each read at issue;
- writes, fills and flushes issued at least two cycles apart. Without this rule the
  first trial measured 375 per kcycle at depth 2 and 307 at depth 3, because writes
  that arrived back to back issued back to back and their C1 and A cycles then blocked
  both phases.

Results
-------

Bench figures (``scripts/run_bench.sh`` and ``make bench-depths``, all twelve runs and
the four-state check passing after the change):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bank_writes_per_kcycle, depth 1
     - 143
     - 500
   * - bank_writes_per_kcycle, depth 2
     - 143
     - 500
   * - bank_writes_per_kcycle, depth 3
     - 143
     - 500
   * - read hits to one bank per kcycle (trial phase, not kept in the bench)
     - 199
     - 333
   * - read_hits_per_kcycle, requests_per_kcycle
     - 1000, 1000
     - 1000, 1000
   * - write_requests_per_kcycle (round robin)
     - 1000
     - 1000
   * - hit_latency_cycles
     - 11
     - 11

Bench runs of the workload and ``test=random`` drop and replay writes (164 and 6 drops,
counted with a probe that was not kept), and the reference model finds every response
in order.

Bank synthesis (``make synth-bank THREADS=4``, build/synth/bank/results.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells
     - 35,082
     - 42,194
   * - registers
     - 7,411
     - 9,818
   * - area
     - 13,345.9 um2
     - 14,594.3 um2
   * - worst slack (estimate before repair)
     - -42.9 ps
     - -110.6 ps
   * - total negative slack (estimate)
     - -1,267 ps
     - -28,483 ps

The cell area grows by 9.4%, well over 2%, and the bank is paid for 2,048 times. The
plan estimated 2,280 more registers and 7% more area. The rest comes from the four
candidate searches of the allocator, one for each row copy slot, and the selects in
front of the merge. At the bank's routed utilization of 51.9% the same outline would
sit near 57%, so the locked outline goal is at risk. No layout was run.

The new worst paths are ``rsp_pop`` into the clock-gate enables of the eight headers
(fan-out before repair) and the row copy select by the slot in A into the allocation
and the copy update:

::

  Endpoint u_response_queue.g_header[2].u_gate.u_icg/ENA, slack -110.6084
  Endpoint u_row_copy.g_slot[3].bitmap[14]$_DFFE_PP_/D, slack -104.8347

Equivalence
-----------

Runs of ``make equivalence-flow THREADS=8`` on this machine, each from synthesis through
legal placement (``3_4_placed``), the netlist without its scan outputs and ``scan_en`` held
at 0, budget 1,200 s:

.. list-table::
   :header-rows: 1

   * - figure
     - 549a767 (bank-s4)
     - c197752 (bank-s5, bank-p11)
   * - verdict
     - INCONCLUSIVE, exit 2, after 813 s
     - EQUIVALENT, exit 0, in 19 s
   * - reads past an array's end (synthesis warnings)
     - 11
     - 0
   * - cells, synthesis
     - 42,160
     - 42,658
   * - registers
     - 9,818
     - 9,816
   * - area, synthesis
     - 14,583.8 um2
     - 14,616.2 um2
   * - legal placement
     - not kept
     - 50,295 cells, 55.12%, worst slack +40.3 ps

The failing run found no relation between the registers. It named the tag macro's
``ce_in`` and ``addr_in`` pins among 7,629 points that differ once paired registers
differ, with ``u_macro_inputs.tag_ce`` as a suspect that might hold the complement; the
write buffer's ``read_ptr`` (two bits) as registers without partner, constant; and the
seven diagonal bits of ``arrived_before`` with six others as registers on which no port
rests. None of these was the fault:

- ``read_ptr`` never leaves 0 after reset at depth 1 and was read only by
  ``echoed[read_ptr]``, where ``echoed`` has one bit. Synthesis dropped it, and the
  reference kept an x for its other three values.
- The context fields (``ctx_tag``, ``ctx_set``, ``ctx_opcode``, ``ctx_id``,
  ``ctx_mask_full`` and ``ctx_slot``) have seven entries and are read with three-bit
  pointers, which gives x at 7 in the reference (ten such reads in all).
- The diagonal of ``arrived_before`` is never read, so dropping it changes nothing.
  ``tag_ce`` sits in a scan flop with only an inverted output (SDFHx1), which stores
  the value itself; the passing run takes both as they are.

The fix (c197752) gives the context fields eight entries, the eighth reading zero
(``CONTEXT_SLOTS``), reads the echo flags through a zero-extended copy, and writes both
buffer pointers as constants at depth 1. No state reached from reset behaves
differently.

Each half alone, checked the same way on four threads in a scratch copy (not kept):

- contexts fixed, write buffer as in 549a767: INCONCLUSIVE, exit 2, after 820 s,
  with ``read_ptr`` again without partner;
- write buffer fixed, contexts as in 549a767: INCONCLUSIVE, exit 2, budget used up at
  1,046 s, no register without partner but the unread diagonal, and the tag macro's
  ``we_in`` named as suspect in place of ``ce_in``.

So both kinds of read kept the proof from closing, and the tag macro's enables were
where the difference showed, not where it came from.

Bench after the fix (``scripts/run_bench.sh``: 13 passed, 0 failed; ``make bench-depths``:
1 passed, 0 failed at each depth): ``bank_writes_per_kcycle`` 500 at depths 1, 2 and 3,
``write_requests_per_kcycle`` 1000, ``read_hits_per_kcycle`` 1000,
``hit_latency_cycles`` 11.

Sign-off's equivalence items on the placed DEF (``signoff run signoff/bank.toml --only
equiv,rtl -j 4 -D def=build/flow/bank/3_4_placed.def``, c197752): equiv 6 of 6 passed,
rtl 7 of 7 passed, with the note that 2 of 31,148 compare points
(``u_allocator.dec_compact``, ``u_allocator.dec_evict``) rest on 20,000 random cycles
rather than a proof.

Not checked: the synthesized netlist on its own, the routed bank (``6_final``) and the
slice with this bank.

Rate after one disturbance (review row W2)
------------------------------------------

Review row W2 expected that one disturbance at depth 1 would shift the stream of writes by
a cycle and leave the bank near 350 to 400 writes per kcycle for the rest of it.
``test=writes_disturbed`` sends one bank a stream of writes like the writes run, adds one
disturbance after a first window of 256 cycles and counts the writes over 1,024 cycles from
the 300th write on. The run now fails if either window holds fewer than one write every
other cycle, and it reports the longest wait between two accepted writes around the
disturbance (``disturbed_longest_gap_cycles``). The first runs at depth 1 (bench build of
6ec4b75 with c197752) only printed figures.

The disturbances from outside the bank are ``rsp_ready`` held low, one READ and one write
that grows its line in place. Those inside the bank go to set 2 of bank 0, which the stream
does not use:

- ``compact``: a write grows a line from two segments to eight in a set whose lines of 2, 8,
  2, 8, 2, 8 and 2 segments filled all 32, after FLUSHes of three of the short ones, so the
  set is compacted with three moves;
- ``evict``: a write grows a line from five segments to eight in a set with one free
  segment, so it evicts a DIRTY line with a WRITEBACK;
- ``fill``: a FILL of a new line into the empty set;
- ``fill_evict``: a FILL into a set of eight valid DIRTY lines, which evicts one with a
  WRITEBACK;
- ``flush``: a FLUSH of a DIRTY line, which takes the stall path for its WRITEBACK.

The run also fails when the compaction or WRITEBACK it sets up does not happen, and it
compares the event counters with the reference model at the end. ``make bench-depths`` runs
the writes run and the 19 disturbed runs of tb/depth_runs.txt on copies of the package at
depths 1, 2 and 3. The package keeps depth 1, and the disturbed runs are not among the
bench's runs that sign-off reads.

Results
~~~~~~~

``make bench-depths`` on 3ff8b52 passed all 60 runs (20 passed, 0 failed at each depth).
Rates are writes to bank 0 per kcycle, before and after the disturbance. The longest wait is
in cycles at depths 1, 2 and 3, and two cycles is the undisturbed spacing.

.. list-table::
   :header-rows: 1

   * - disturbance
     - ``+disturb=``
     - depth 1
     - depth 2
     - depth 3
     - longest wait
   * - none
     - ``ready``, 0 cycles
     - 500, 500
     - 500, 500
     - 500, 500
     - 2, 2, 2
   * - ``rsp_ready`` low 2, 3, 4 or 5 cycles
     - ``ready``
     - 500, 500
     - 500, 500
     - 500, 500
     - 2, 2, 2
   * - ``rsp_ready`` low 6, 8, 10, 12, 16, 20 or 40 cycles
     - ``ready``
     - 500, 500
     - 500, 500
     - 500, 500
     - the low time less 3 at every depth
   * - one READ
     - ``read``
     - 500, 500
     - 500, 500
     - 500, 500
     - 5, 4, 4
   * - write that grows in place
     - ``grow``
     - 500, 500
     - 500, 500
     - 500, 500
     - 2, 2, 2
   * - growing write, compaction
     - ``compact``
     - 500, 500
     - 500, 500
     - 500, 500
     - 29, 22, 22
   * - growing write, eviction
     - ``evict``
     - 500, 500
     - 500, 500
     - 500, 500
     - 18, 12, 12
   * - fill
     - ``fill``
     - 500, 500
     - 500, 500
     - 500, 500
     - 2, 2, 2
   * - fill with eviction
     - ``fill_evict``
     - 500, 500
     - 500, 500
     - 500, 500
     - 18, 12, 12
   * - flush of a DIRTY line
     - ``flush``
     - 500, 500
     - 500, 500
     - 500, 500
     - 18, 12, 12

The writes run in the same command gave ``bank_writes_per_kcycle`` 500 at each depth. The
drop that W2 expected was not seen after any disturbance, at any depth.

Why the rate comes back
~~~~~~~~~~~~~~~~~~~~~~~

We traced bank 0 and the steering's credits for it in ``compact`` and ``evict`` at depths 1
and 2, with a probe in a scratch copy of the testbench that was not kept. In ``compact`` at
depth 1, counting from the cycle the growing write arrives at the bank:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - the growing write arrives, and writes go on arriving every other cycle
   * - 9
     - issue stops, because the growing write's decision in C2 names a compaction and its
       row copy slot stays held
   * - 12
     - the last write before the stall arrives
   * - 13
     - the one write still in B1 to B5b reaches B5b with C1, C2 and A full and is dropped.
       All seven contexts are full, so the steering counts no request credit for the bank. The write-data buffer and the three holding entries are full, so it
       counts no write credit either
   * - 15 to 28
     - compaction on the stall path
   * - 30 to 32
     - ACKs of the growing write and of the two writes behind it in C2 and C1
   * - 33, 35, 37, 39
     - the dropped write and the three writes queued behind it issue, two cycles apart
   * - 39
     - the dropped write merges, its holding entry frees and the buffer's data moves
   * - 40
     - ``wbuf_free``, one cycle after the move
   * - 41
     - the next write arrives, 29 cycles after the one before
   * - 44
     - the following write arrives three cycles later. The write of cycle 41 found three
       holding entries full and none of their writes in B5a, so its credit came back only
       after its data moved
   * - 46 on
     - every write arrives two cycles after the one before and gets its credit back early

The one-cycle slip that W2 expected does happen, but only once. A holding entry frees a
fixed time after its own write arrives (seven cycles when the write issues in the cycle
after it arrives), not on a phase of its own. During the slow step the replayed writes
went on merging every other cycle, so the write of cycle 44 found only two holding entries
full and got its credit back early. From then on each write arrives while the write sent
three before it is in B5a, which is the steady state in the plan (section Write rate of one
bank). At depth 1 the wait after a stall is bound by the write credit, because the first
data entry frees only when the dropped write merges, six cycles after it issues again,
while the first request credit is back in cycle 33. ``evict`` runs the same way with a
shorter stall (wait 18).

At depths 2 and 3 the steady stream is different. The second buffer entry lets the top run
one write ahead, so one more write waits in the bank's queue and each write holds its
request credit a cycle longer. At depth 2 the steering's request credit count for bank 0
reads 0 in every other cycle, before the disturbance and after it, so the seven request
credits have no spare there, against one at depth 1. After a stall the first new write goes
in the cycle after the first ACK pops, and the second buffer entry still has room, so the
request credits bind and the wait is shorter (22 cycles in ``compact``, 12 in ``evict``).
Depth 3 was not traced, and its waits equal those at depth 2.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Two scratch copies of the RTL with a broken write credit return, not kept, were run with the
committed testbench by ``make bench-depths BANK_DEPTHS=1``:

.. list-table::
   :header-rows: 1

   * - scratch copy
     - result
   * - early return removed (the write buffer's ``echo`` held at 0), so every write credit
       comes back in the cycle after its data moves
     - 0 of 20 pass. Every disturbed run reads 332 before and 333 after, and the writes run
       fails at 341 writes in 1,024 cycles
   * - the early return's B5a term (``pop_sure_next``) held at 0 from the bank's first
       eviction step or compaction on
     - 16 of 20 pass. ``evict``, ``fill_evict`` and ``flush`` fail on the window after the
       disturbance alone, with 500 before and 399 after. ``compact`` fails both windows
       (398, 399), because the FLUSHes that prepare its set already take an eviction step

The failing line of the second copy's ``evict`` run:

.. code-block:: text

   BENCH FAIL: 6402.244 ns cycle 6788: 409 writes to one bank in 1024 cycles after evict, expected one every other cycle

The checks that the disturbance happened failed in a scratch copy of the testbench, also not
kept, at depth 1. Without the FLUSHes that prepare its set, ``compact`` evicts instead and
fails with "bench: 0 compactions, expected 1". With the flushed line brought in by a FILL,
so that it is CLEAN, ``flush`` fails with "bench: 0 writebacks, expected 1". A disturbance
name that the run does not know also fails it (``+disturb=bogus``: "unknown disturbance
bogus").

Not checked
~~~~~~~~~~~

- Each run has one disturbance, at one point of the stream, on bank 0. Two disturbances
  close together, disturbances in several banks at once and random traffic around them were
  not run.
- Only depths 1 and 2 were traced.
- The bench's own runs still pass (``scripts/run_bench.sh``: 13 passed, 0 failed, on the
  tree of c852ef4). Sign-off was not run.
- A fourth holding entry was not built, since nothing asked for it.

Routed: int2 and int3
---------------------

Build int2 (the change with the equivalence fix, both levels from synthesis to GDS, 8
threads) routed the bank at +16.0 ps and 8,025 um2 of cells (main2 without the change:
6,272 um2, +28%). The floorplan widened the bank to 100.22 um. The slice's flow missed setup
by -15.1 ps on four paths from the head register into the banks' ``req_valid``:

.. code-block:: text

   u_bank_7/req_valid  from u_request_steer.head_addr[23]  setup -15.1 ps at SS
   clock-to-output 66.1, logic 231.8, buffers 45.3, wire 49.6 ps; setup at the pin 216.4 ps

The steering decodes each bank's ``req_valid`` from the head's address in the spine (ten
XOR, XNOR and AND gates), which the bank's input budget of 300 ps did not count, and the
change's issue logic behind the pin asked 216 ps of setup in the bank's timing view. The
bank's constraints now give ``req_valid`` 400 ps, so its flow sizes that logic for the
shorter share (commit 1707841). Clock levels passed on int2 (every bank within 15.2 ps of
the top at SS).

Build int3 (commit 1707841):

==================================  ================  ================
Figure                              int2              int3
==================================  ================  ================
bank routed WNS, hold               +16.0, +9.5       +47.1, +9.4
bank cells, cell area               58,463, 8,025     56,642, 7,926
bank outline                        100.22 x 226.26   99.79 x 226.26
setup at the bank's req_valid (SS)  216 ps            136 ps
slice routed WNS, hold (flow)       -15.1, +10.6      +5.3, +11.7
==================================  ================  ================

Open
----

- The pipeline Murphi model still has two request credits, one holding register and
  a three-entry queue. It was not updated or run for this change, so drop and replay
  and the early write credit are covered by the bench alone.

Sign-off checks on the RTL of this change:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/slice.toml --only lock,design,bench,coverage,mutants``
     - all pass: 17 bench items, coverage, mutants 26 of 30 and 18 of 20
   * - ``signoff run signoff/bank.toml --only lock,design,bench,mutants``
     - all pass: 15 bench items, mutants 27 of 30 and 18 of 20

The first slice run caught 24 of 30. Two survivors sat in the new logic of banks other
than bank 0 (a holding count bit stuck, and the B5a term of the early credit), which
the one-bank window on bank 0 could not see, so the writes run now also checks the rate
on every other bank for 256 cycles. With the early credit forced off it fails at 400
per kcycle. The second run caught 25: the holding entries had been written as an
array that the mutant prover could not model, so no survivor was tried for
equivalence. Written as separate registers, the same draw gave 26, one survivor proved
equivalent.
