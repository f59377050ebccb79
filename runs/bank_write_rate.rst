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

``test=writes_disturbed`` sends one bank a stream of writes like the writes run, adds one
disturbance after a first window of 256 cycles and counts the writes over the next 1,024
cycles (bench build of 6ec4b75 with c197752, depth 1; figures only, not among the bench's
runs):

.. list-table::
   :header-rows: 1

   * - disturbance
     - writes per kcycle before
     - after
   * - none (``rsp_ready`` low 0 cycles)
     - 500
     - 500
   * - ``rsp_ready`` low 2, 3, 4, 5, 6, 8, 10, 12, 16, 20 or 40 cycles
     - 500
     - 500
   * - one READ in the stream
     - 500
     - 500
   * - one write that grows its line
     - 500
     - 500

The run with a growing write and those with ``rsp_ready`` low for up to 4 cycles ended in
the same cycle as the undisturbed one, so these left the bank's stream unchanged; longer
lows and the READ moved the end by 1 to 36 cycles, and the rate came back to 500. The drop
to 350 to 400 was not seen. Depths 2 and 3 and disturbances inside the bank, such as a
compaction, were not tried. A fourth holding entry was not built.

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
