Write rate of one bank at write-buffer depth 1
==============================================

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

Open
----

- The bank has not been placed or routed with this RTL, so the outline, timing after
  repair and the spine's use of ``wbuf_free`` in one gate of ``bank_req_valid`` are
  unchecked.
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
