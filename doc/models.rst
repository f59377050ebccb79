Protocol and pipeline models
============================

We check the slice's request protocol and the bank pipeline with two Murphi
models. ``make model`` (or ``make -C model model``) generates each verifier with
Rumur (Debian's ``rumur``), compiles it with ``-O2 -mcx16``, runs it on two
threads and prints one PASS or FAIL line per check. A check fails when it does
not build, runs past five minutes, or ends otherwise than expected. The target
runs outside CI and exits non-zero on any failure.

Besides the passing runs, the target reruns each model with one design rule
switched off and requires the counterexample that the rule prevents. This shows
that every check can fail, and it regenerates the traces kept in
``tests/cases/model_counterexamples``. A search runs on one thread, so it finds
the same trace each time.

Message model
-------------

``model/messages.m`` holds the mesh stop, its memory and the slice as the
Thelxinoe slice interface describes them at the ports.

- The slice is one set of one way that two line addresses share, so every
  allocation of one line evicts the other. It answers requests in arrival order
  with the outcomes of the interface's opcode table: READ, WRITE with a full or
  partial mask, FILL, FLUSH and a reserved opcode, answered with DATA, ACK,
  MISS, WRITEBACK and ERROR.
- A line is two bytes of one bit, so a partial mask merges and the line takes
  four values.
- The mesh stop keeps at most two requests open (the request credits) and takes
  responses at any time. On a MISS of a READ or a partial WRITE it fetches the
  line from memory, which can take any time, and sends a FILL later, in any
  order against its other requests. Two fetches can be in progress. A WRITEBACK
  is written to memory when the mesh stop takes it.

.. list-table::
   :header-rows: 1

   * - check
     - how
   * - no dirty data lost
     - invariant: the value of the last WRITE that took effect on a line is in
       the slice as DIRTY, in memory, or in a WRITEBACK on its way
   * - data
     - a READ hit returns the value of the last WRITE that took effect
   * - order
     - the final response is for the oldest open request (one set), and a
       WRITEBACK comes while its request is open
   * - unexpected messages
     - a response for no open request, or an opcode that the request cannot
       get (DATA for a WRITE, MISS for a FILL, a WRITEBACK for a READ), is an error
   * - deadlock
     - no state without a successor, and from every state all open requests
       can complete (a liveness property)

The model has 1,042,874 states and runs in about 20 s.

Fills and writes
~~~~~~~~~~~~~~~~

Without a rule for the mesh stop the model finds a READ that returns stale
data. A READ A misses and the mesh stop fetches D0. A full-mask WRITE A then
stores D1 as DIRTY, a FLUSH A (or any allocation that evicts A) sends D1 to
memory, and the fill arrives with D0. The slice installs it CLEAN, and the next
READ A returns D0. The slice does what the interface specifies at every step,
so the rule belongs to the mesh stop:

    When the mesh stop sends a WRITE, it drops every fill of that line that it
    has fetched or is fetching, and it does not fetch for a MISS of that line
    answering a request sent before the WRITE. To get the line it repeats the
    READ. Memory must apply a WRITEBACK before any later fetch of the same line.

The repeated READ is answered after every WRITEBACK of that line caused by
earlier requests, because requests to one set complete in arrival order, so its
fetch sees the written-back data. Both halves of the rule are needed: a model
that drops only the fills already fetched finds the same stale READ. With the
rule, a FILL that hits a DIRTY line always carries the line's own data, and the
interface's rule that such a FILL keeps the dirty data is a second guard.

Pipeline model
--------------

``model/pipeline.m`` is one bank, cycle by cycle, with the steering and the
crossbar of the top in front of it. It follows the Bank slot schedule and the
Thelxinoe slice plan (sections Bank and Top) at the design's sizes.

.. list-table::
   :header-rows: 1

   * - part
     - as modelled
   * - steering
     - head and spill registers with ``req_ready`` from a register; per bank 7
       request credits and ``WRITE_BUFFER_DEPTH`` write credits; ``wbuf_free``
       registered and usable in the cycle it is set; the one-entry ERROR
       register for reserved opcodes
   * - input queue
     - 7 contexts in arrival order; the head is the oldest that has not issued;
       the set interlock
   * - issue rules
     - every row of the Bank slot schedule's issue table, including the 4 row
       copy slots, the 3 data entries and writes two cycles apart
   * - pipelines
     - B1 to B5b for every request, C1, C2 and A for writes, fills and flushes,
       W for the row write; drop and replay of a write in B5b that finds C1 to
       A full, and of every write behind it until B1 to B5b are empty
   * - write data
     - the write-data buffer, 3 holding entries, the move into a holding entry
       and both returns of the write credit, the early one into an empty buffer
       when a holding entry is sure to free in the next cycle
   * - stall path
     - the decision in C2 and again in A after each step, dirty evictions that
       read the victim and queue its WRITEBACK, a compaction that moves one
       line, every step after B1 to B5b empty
   * - response queue
     - 8 headers and 3 data entries, read reservations, one WRITEBACK at a time
   * - crossbar
     - the registered round-robin grant over the bank and the ERROR register
       with the mask of the last grant, the out entry and 2 spares, and a grant
       only with room for the response in flight

The mesh stop offers READ, WRITE, FLUSH and reserved opcodes, holds each until
the port takes it, and sets ``rsp_ready`` freely in every cycle. A FILL uses the
macros and resources of a WRITE hit less its data read in B3, and no issue rule
tells them apart, so the WRITE stands for both. The allocation decision in C2
is free: finish at once, one or two dirty evictions, or a compaction. A FLUSH
finishes at once or evicts its own dirty line. Every READ is a hit and every
WRITE reads its old line, which uses the most macros.

Sets are abstracted. Requests belong to a watched set or to other sets. Two
requests of the watched set at most are in the slice at once, with the real
interlock between them, and the row copy and order checks apply to them. Since
every set behaves alike, a fault in any set shows up in the watched one. A head
of another set may wait at any cycle while a request of another set is between
issue and its row write, which covers every wait that its own interlock could
cause. Searches for a counterexample leave this choice out, so that their
traces replay on the slice.

.. list-table::
   :header-rows: 1

   * - check
     - how
   * - macros
     - at most one use of the tag, map and data macro in each cycle, counting
       the stall path and W
   * - shared stages
     - a stall path line never meets a request in B3 to B5b
   * - row copies
     - a B1 read of the watched set while another request of it owes a row
       write, or a row write from a copy taken before another write of the set,
       is an error; no copy is taken with all 4 slots held
   * - write data
     - no write into a full buffer entry or a full holding entry not freed at
       the same edge, every merge finds data and takes that of the oldest
       unmerged write, an early credit is followed by the move in the next
       cycle, and no cycle returns two write credits
   * - queues and credits
     - no overflow of the input queue, headers, data entries or skid, at most
       one push into the response queue in a cycle, no pop of an empty source,
       and request and write credits conserved in every state
   * - answers and order
     - a final response of the watched set enters the queue only after those of
       its older requests, and every request is answered once
   * - deadlock
     - from every state all open requests can be answered (a liveness property)

Sizes
~~~~~

Every size of the bank and the top is the design's. The mesh stop is what
limits the state space, so it runs in three forms. The bound of the mix form is
the most that the run time allows. The other two are set by what they must
reach.

.. list-table::
   :header-rows: 1

   * - mesh stop
     - requests
     - open
     - why this bound
   * - mix
     - every kind, the watched set
     - 3
     - every issue rule, the interlock and the crossbar need two requests and a
       third behind them; 4 open gave 2.8 million states without the liveness
       check
   * - writes
     - WRITE, other sets
     - 7
     - a write in A on the stall path, two behind it in C2 and C1, three in the
       holding entries and one arriving is the early credit's case against a full
       C1 to A; 7 also uses every request credit and row copy slot
   * - reads
     - READ, reserved opcodes, the watched set
     - 9
     - a fourth READ behind three DATA and three ERRORs in the skid finds the
       data entries full with 7 open; 9 also lets READs hold all 7 credits with
       one more at the head and one in the spill register

The writes form runs at depths 1, 2 and 3. At depth 1 no write arrives into a
buffer that is not empty. Depth 2 adds that case, and depth 3 adds a third
entry behind it. At 7 open, FLUSHes beside the WRITEs gave 10.4 million
states and the watched set 8.3 million, both without the liveness check.

.. list-table::
   :header-rows: 1

   * - check
     - mesh stop
     - depth
     - states
     - run time
   * - ``pipeline_mix_1``
     - mix
     - 1
     - 222,327
     - 12 s
   * - ``pipeline_mix_2``
     - mix
     - 2
     - 224,608
     - 11 s
   * - ``pipeline_writes_1``
     - writes
     - 1
     - 902,222
     - 72 s
   * - ``pipeline_writes_2``
     - writes
     - 2
     - 1,117,269
     - 103 s
   * - ``pipeline_writes_3``
     - writes
     - 3
     - 1,126,081
     - 93 s
   * - ``pipeline_reads``
     - reads
     - 1
     - 265,514
     - 15 s

The figures are from ``make model`` on ef9561e (record Pipeline model at seven credits).
About three quarters of each run time is the liveness check, which Rumur makes
on one thread after the search.

What the pipeline model found
-----------------------------

The model passes with every rule of the design in place. Each rule below is
needed: with it switched off the model finds the counterexample, and each
trace with its bench case is in ``tests/cases/model_counterexamples``. The
replays of the cases new at seven credits are the bench's ``test=model_credits``,
which opens the run ``test=random`` (the bench takes twelve runs at most).

.. list-table::
   :header-rows: 1

   * - rule switched off
     - counterexample
   * - set interlock
     - a second READ to the set reads the tag row before the first rewrites it
   * - a read in B2 blocks issue
     - the read's tag row write meets the new request's B1
   * - a write, fill or flush in A blocks issue
     - its W meets the new request's B1
   * - a write, fill or flush in C1 blocks issue
     - its W meets a new read's B3
   * - a write, fill or flush in B3 blocks a read
     - both final responses enter the response queue in one cycle
   * - stall path steps wait until B1 to B5b are empty
     - a write finishes beside a read's DATA, two pushes in one cycle
   * - a dirty eviction waits for a queue without WRITEBACK
     - with the plan's first rule (more free headers than requests in the
       bank) three WRITEBACKs queue and the eighth header is taken
   * - the crossbar masks the source it granted last
     - the ERROR register is popped again while empty
   * - the grant counts the response in flight
     - the skid overflows with ``rsp_ready`` low
   * - buffered data moves only into a holding entry that frees
     - a holding entry is written while full
   * - a write issues only with a row copy slot
     - a copy is taken with all four slots held
   * - the request in C2 keeps its slot when its decision names a step
     - the same, one cycle after the request in A stalls
   * - a read issues only with a data entry
     - a DATA finds the three data entries full
   * - a write in B5b that finds C1 to A full is dropped
     - the write can neither enter C1 nor wait
   * - early credit only into an empty buffer (depth 2)
     - the credit of a second write goes back before either entry moves
   * - early credit only with a write in B5a
     - no merge frees a holding entry in the next cycle
   * - early credit only when C1 to A will not be full
     - the write in B5a is dropped, so no entry frees

Three rules are not needed for any check. Without each, the model passes at
depths 1 and 2 with the writes mesh stop and at depth 1 with the mix mesh stop
(runs without the liveness check):

- Every write behind a dropped one is dropped too. A drop happens only while
  the request in A waits for B1 to B5b to empty, and every write that reaches
  B5b in that time finds C1 to A still full. The state space is the same with
  and without the rule.
- The early credit's condition that no drop is in progress. A drop in progress
  means C1 to A will be full in the next cycle, so the condition on C1 to A
  already holds it back. The state space is again the same.
- Writes issue two cycles apart. This rule keeps the write rate (design review
  W1) and no check depends on it.

Further results:

- The write's final response enters the queue at the end of A, one cycle before
  its row write. No credit can return before W ends, and the set interlock holds
  a later request to the set until the request leaves A, so this is safe.
- The pipeline never holds a request between a macro read and the stage that
  captures its output (B2 or B4), because stall path steps wait for B1 to B5b to
  empty instead of freezing them. The macro output is valid only in the cycle
  after the read, so a pipeline that froze those stages would lose the data.

Decisions
---------

These had to be fixed to write the models, and they stand in the specification
as the models assume them.

- The mesh stop's fill rule above, with its memory ordering.
- The mesh stop takes responses whatever its own resources. A MISS that finds no
  free fetch slot is not fetched, and the request is repeated later.
- A dirty FLUSH hit reads its line again on the stall path and sends its
  WRITEBACK like a dirty eviction.
- The response queue takes one push per cycle.
- The crossbar's skid rule and grant mask as above.

Left out
--------

- The mesh stop's write of a partial WRITE's masked bytes to memory on its MISS (the
  third rule of the interface's section Mesh stop rules). The model's mesh stop fetches
  the line instead, and the WRITE takes no effect.
- The message model has one way, so replacement order, compaction and the
  choice of victims are not in it. The testbench's reference model checks them.
- The pipeline model has one bank. Other banks only share the crossbar and
  would add sources to its round robin. The ERROR register stands for a second
  source.
- Set contents, encodings and data values are not in the pipeline model, and
  READ hits and misses are not told apart. The data check is in the message
  model. FILL is modelled as a WRITE, and clean evictions, lines that stay in
  place during a compaction and more than one moved line are left out. They
  only delay the next step of a request that already holds A.
- Only two requests of one set are tracked at once. Order and row copies of
  other sets rest on the argument that every set behaves alike.
- No mesh stop sends every kind of request with more than three open. The
  credits, copy slots, headers and holding entries fill only with WRITEs alone,
  so FLUSHes, READs and WRITEBACKs from FLUSH hits among seven open requests
  are not checked. The data entries fill only with READs and reserved opcodes.
- A request waits at the head for a request credit only with the reads mesh
  stop, where READs wait in the bank for data entries. With WRITEs alone all
  seven open requests are in the bank, so none waits at the head.
- Resets, MBIST, initialization, the register block and the TAP are not
  modelled, nor is the clock-gate structure of the registers.
