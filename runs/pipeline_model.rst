Pipeline model at seven credits
===============================

The pipeline model still had the bank of the first plan: two request credits, a
two-entry input queue, one write-data holding register and a three-entry response
queue. The write-rate change gave the bank seven credits and contexts, three holding
entries with an early return of the write credit, four row copy slots, drop and replay,
and eight response headers beside three data entries, and the top a head and spill
register and a three-entry skid. None of that was checked by the model.

Cause and fix
-------------

We rewrote ``model/pipeline.m`` after the RTL (``llc_request_queue``,
``llc_slot_scheduler``, ``llc_write_buffer``, ``llc_bank``, ``llc_allocator``,
``llc_response_queue``, ``llc_request_steer`` and ``llc_response_xbar``) at the
design's sizes. The Protocol and pipeline models document lists what is modelled and
what is left out.

At seven credits the model's own mesh stop, with every kind of request, stays within
reach only up to three open requests (4 open gave 2,832,439 states before the liveness
check, which takes about three times the search). The credit structure is therefore
checked with a second mesh stop that sends WRITEs alone with up to seven open, the
fewest that reach the early credit against a full C1 to A (a write stalled in A, two in
C2 and C1, three in the holding entries, one arriving). A third sends READs and
reserved opcodes with up to nine open, so that the data entries fill. Sets are reduced
to one watched set with the real interlock and other sets whose heads may wait at any
cycle while a request of another set is pending.

Two rules turned out to be implied by others, and the writes-apart rule to guard no
hazard (see the runs below). The searches first used the abstract wait of a head of
another set, and one trace held a head for a single cycle, which no real set does. The
searches now leave that wait out, and every one still finds its counterexample.

Runs
----

``make model`` on ef9561e (model files unchanged since), two threads::

    PASS pipeline_writes_1: 902222 states in 72 s
    PASS pipeline_writes_2: 1117269 states in 103 s
    PASS pipeline_writes_3: 1126081 states in 93 s
    PASS pipeline_early_credit_full: counterexample found (early write credit without a move in the next cycle) in 0 s
    PASS pipeline_plan_admission: counterexample found (response finds the response queue full) in 43 s
    MODEL PASS: 25 checks

    real	7m6.677s

.. list-table::
   :header-rows: 1

   * - check
     - before (two credits)
     - after
   * - passing runs
     - depth 1: 2,349,281 states, 106 s; depth 2: 2,386,745 states, 98 s
     - mix at depths 1 and 2: 222,327 and 224,608 states, 12 and 11 s; writes at
       depths 1 to 3: 902,222, 1,117,269 and 1,126,081 states, 72, 103 and 93 s;
       reads: 265,514 states, 15 s
   * - counterexample checks
     - 10 of 10 found
     - 17 of 17 found (7 new)
   * - message model
     - 1,042,874 states, 16 s
     - unchanged, 14 s
   * - whole target
     - 5 min 35 s, 14 checks
     - 7 min 7 s, 25 checks

The before column is ``make model`` on f26b634 in the same workspace, on two threads.
Run times vary by about 5% from run to run (6 min 46 s for an identical run of the
pipeline checks on 6666896).

Three rules switched off one at a time, without the liveness check, on the model of
ef9561e:

============================================  ==========  ================================
rule off                                      mesh stop   result
============================================  ==========  ================================
every write behind a dropped one is dropped   writes, 1   902,222 states, no error
                                              writes, 2   1,117,269 states, no error
                                              mix, 1      222,327 states, no error
early credit only with no drop in progress    writes, 1   902,222 states, no error
                                              writes, 2   1,117,269 states, no error
writes issue two cycles apart                 writes, 1   1,212,179 states, no error
                                              writes, 2   1,518,918 states, no error
                                              mix, 1      243,024 states, no error
============================================  ==========  ================================

The first two leave the state space exactly as it is, so they change no reachable
behaviour. The bank keeps both, and the model keeps them as switches.

Bench replays
-------------

The new test ``test=model_credits`` replays the streams of the new traces with the
rules in place, each on its own bank: writes behind a staller that evicts one or two
DIRTY lines (``staller_stream``), a late stream that fills the holding entries while B5a
is empty (``late_stream``), READs with reserved opcodes and ``rsp_ready`` low
(``read_stream``), writes with eviction chains and ``rsp_ready`` low
(``writeback_stream``), and a WRITE, READ and reserved opcode into a closing skid
(``skid_stream``). The whole bench (``scripts/run_bench.sh``, restricted to two cores,
on 41c2a82 with the skid stream of the next commit) passed::

    test=model_credits                   PASS    0.4 s
        FIGURE cycles 8254
    14 passed, 0 failed

Each stream was then run on a scratch copy of the RTL with one rule taken out, and
each run failed on an RTL assertion. The test was run whole, and where another stream
failed first, the stream for that trace was also run alone.

.. list-table::
   :header-rows: 1

   * - rule taken out of the RTL
     - first failing stream
     - assertion
   * - early credit ignores a full C1 to A (``pop_sure_next``)
     - staller, bank 0
     - buffer written while full (``llc_write_buffer``)
   * - early credit without a write in B5a
     - staller, bank 0; late alone also fails
     - buffer written while full
   * - request in C2 always counted as leaving its slot
     - staller, bank 0
     - copy loaded with all four slots busy (``llc_bank``)
   * - write issues without a row copy slot
     - staller, bank 0
     - copy loaded with all four slots busy
   * - read issues without a data entry
     - read, bank 3
     - reservation without a data entry (``llc_response_queue``)
   * - no drop when C1 to A are full
     - staller, bank 0
     - B5b cannot wait (``llc_write_pipeline``)
   * - WRITEBACK admitted with one queued
     - writeback, bank 4
     - header pushed into a full queue (``llc_response_queue``)
   * - grant without counting the response in flight
     - read, bank 3; skid alone also fails
     - ``a_skid_overflow``
   * - no mask of the last grant
     - staller, bank 0
     - ``a_pop_once``

The first skid stream, with one spacing of the reserved opcode, did not fail alone on
the scratch copy without the in-flight rule. It now sweeps the spacing from 10 to 16
cycles and the fall of ``rsp_ready`` from 4 to 16, and fails alone. The first late
stream sent five writes, and nothing followed the fifth write's early credit, so the
RTL's buffer assertion had nothing to catch. It now sends seven.

Not run or not checked
----------------------

- The liveness check did not run on the three rule switches above, only the safety
  checks.
- No mesh stop sends FLUSHes or READs among seven open requests; at 7 open with FLUSHes
  the writes mesh stop reached 10,385,682 states and with the watched set 8,323,498,
  each past what the target can take on two threads.
- The replays run at the start of ``test=random`` in the bench's run list, since sign-off takes
  twelve runs at most; the combined run passed (20,799 cycles, on 549554b with that change).
  They run at depth 1 only in the run list. It also passed at
  depths 2 and 3 by hand (package copies of ``make bench-depths``, 8,233 cycles each),
  and ``make bench-depths`` passed with 500 writes per kcycle at depths 1, 2 and 3. The
  depth-2 trace (an early credit into a buffer that is not empty) has its bench case in
  the one-bank stream of ``test=writes`` at depths 2 and 3. No scratch RTL copy was
  run at those depths.
- A model counterexample with every rule in place did not occur, so no bench test was
  added as a listed miss.
