Protocol and pipeline models
============================

We check the slice's request protocol and the bank pipeline with two Murphi
models, each at the smallest size at which requests collide. ``make -C model
model`` generates each verifier with Rumur, compiles it with ``-O2 -mcx16``, runs
it on two threads and prints one PASS or FAIL line per check. A check fails when
it does not build, runs past five minutes, or ends otherwise than expected. The
target runs outside CI and exits non-zero on any failure.

Besides the passing runs, the target reruns each model with one design rule
switched off and requires the counterexample that the rule prevents. This shows
that every check can fail, and it regenerates the traces kept in
``tests/cases/model_counterexamples``.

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
crossbar of the top in front of it. It follows the Bank slot schedule: the
stages B0 to B5b for reads and on through C1, C2, A and W for writes, fills and
flushes, the macro uses of each request kind, the issue rules, the set
interlock, the write data holding register and the stall path steps.

- The mesh stop offers any request at any cycle (READ, WRITE, FILL, FLUSH to one
  of two sets, or a reserved opcode), holds it until the port takes it, and sets
  ``rsp_ready`` freely in every cycle, so it may hold it low for any time. It
  keeps at most four requests open.
- Steering holds one request in the port register and sends it to the bank with
  a request credit (two) and, for WRITE and FILL, a write credit
  (``WRITE_BUFFER_DEPTH``), or to the one-entry ERROR register. ``req_ready`` is
  low while the ERROR register is full or the port register cannot move.
- The bank has the two-entry input queue, the write-data buffer with
  ``wbuf_free``, the tag, map and data macros as single-port resources, the
  read pipeline stages B4 to B5b as resources shared with the stall path, the
  three-entry response queue and the rule that a dirty eviction waits for a
  queue without WRITEBACK.
- The crossbar has the registered grant over the bank and the ERROR register,
  which never grants the source it granted in the cycle before, and the two-entry
  skid. A grant needs room in the skid counting the response in flight and a
  response that the port takes in the same cycle.

The contents of a set are not modelled. The allocation decision in C2 is free:
finish at once, one or two dirty evictions, or a compaction that moves one line.
A FLUSH finishes at once or evicts its own dirty line. This covers every set
content and gives the stall path its longest and shortest forms. Every READ is
treated as a hit, which uses the most macros.

.. list-table::
   :header-rows: 1

   * - check
     - how
   * - macros
     - at most one use of the tag, map and data macro in each cycle, counting the stall path
   * - shared stages
     - at most one line in each of B4, B5a and B5b, and one write or fill in the
       holding register from B2 to its merge
   * - row copies
     - a B1 read of a set while another request holds a copy and owes the row
       write, or a row write from a copy taken before another write of that
       set, is an error
   * - queues and credits
     - no overflow of the input queue, write-data buffer, response queue or skid,
       at most one push into the response queue in a cycle and no pop of an
       empty source, with request and write credits conserved in every state
   * - answers and order
     - every response matches the oldest open request of its set, with its
       WRITEBACKs before its final response, and each request is answered once
   * - deadlock
     - from every state, with any ``rsp_ready`` before, all open requests can be
       answered (a liveness property)

.. list-table::
   :header-rows: 1

   * - ``WRITE_BUFFER_DEPTH``
     - states
     - run time
   * - 1
     - 2,349,281
     - about 2 minutes
   * - 2
     - 2,386,745
     - about 2 minutes
   * - 3
     - 2,386,745
     - not run by the target

At depth 3 the write credits never bind, since the two request credits already
limit the bank to two writes, so its state space is that of depth 2.

What the pipeline model found
-----------------------------

Every issue rule of the Bank slot schedule is needed, and together with the
other rules below they pass. Each row is a check of ``make model``, and each
trace with its bench cases is in ``tests/cases/model_counterexamples``.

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
   * - a write or fill in B1 to B3 blocks a write or fill
     - the holding register is loaded while the older data waits for its merge
   * - stall path steps wait until B1 to B5b are empty
     - a compaction's data read meets a later read's B3
   * - a dirty eviction waits for a queue without WRITEBACK
     - with the plan's rule (more free entries than requests in the bank owing a
       final response) the queue overflows: a request on the spine is not yet
       counted, so two WRITEBACKs enter and the next read finds no entry
   * - the crossbar masks the source it granted last
     - the ERROR register is popped again while empty
   * - the grant counts the response in flight
     - the skid overflows with ``rsp_ready`` low

Further results:

- The write's final response enters the queue at the end of A, one cycle before
  its row write. No credit can return before W ends, and the set interlock holds
  a later request to the set until the request leaves A, so this is safe.
- The pipeline never holds a request between a macro read and the stage that
  captures its output (B2 or B4), because stall path steps wait for B1 to B5b to
  empty instead of freezing them. The macro output is valid only in the cycle
  after the read, so a pipeline that froze those stages would lose the data.
- The C1 rule may be narrowed to READ and WRITE. A FILL or FLUSH uses no macro in
  its B3, and the model passes with that change. It is not taken.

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

- The message model has one way, so replacement order, compaction and the
  choice of victims are not in it. The testbench's reference model checks them.
- The pipeline model has one bank and two sets. Other banks only share the
  crossbar and would add sources to its round robin. The ERROR register stands
  for a second source.
- Set contents, encodings and data values are not in the pipeline model, and
  READ hits and misses are not told apart. The data check is in the message
  model.
- The stall path has at most two dirty evictions and one moved line. Longer
  chains repeat the same steps with the bank already drained. Clean evictions
  are left out, since they only delay the next step.
- The port register is modelled as one entry. The mesh stop keeps at most four
  requests open, so the state with the port register, the bank and the skid all
  full at once is not reached.
- Resets, MBIST, the register block and the TAP are not modelled.
