Bank slot schedule
==================

All ten macros of a bank are single port, so the bank gives every macro use a
fixed cycle relative to the request's issue and lets a request issue only when
none of its cycles is taken. Cycle 0 below is B0, the cycle in which the slot
scheduler issues the head of the input queue. The request is on the bank's
``req_valid`` in cycle -1, and the macro input registers are loaded at the end of
the cycle before each use.

Stages
------

Reads leave after B5b. Writes, fills and flushes go on through the write pipeline.
The merge under the mask shares the B5b cycle with the decompressor's adders, which
saves a cycle of every write's latency.

.. list-table::
   :header-rows: 1

   * - cycle
     - read
     - write, fill, flush
   * - 0
     - B0: issue
     - B0: issue
   * - 1
     - B1: tag and map row read
     - B1: tag and map row read
   * - 2
     - B2: compare, hit way, touched ranks
     - B2: compare, row copy taken
   * - 3
     - B3: data read, tag row write of the ranks
     - B3: data read of the old line (write hits only), own segments freed in the copy
   * - 4
     - B4: rotate to line order
     - B4
   * - 5
     - B5a: expand
     - B5a
   * - 6
     - B5b: add, response enters the queue
     - B5b: add and merge
   * - 7
     -
     - C1: encoding and length
   * - 8
     -
     - C2: pack, allocation decision
   * - 9
     -
     - A: rotate to macro order, row formation, final response enters the queue
   * - 10
     -
     - W: data, tag and map row write

A read's response is on ``rsp_valid`` from cycle 7, eight cycles after
``req_valid``. A write's final response is on ``rsp_valid`` in its W cycle. It
enters the queue with the row write registers rather than after them, because
the request credit loop then takes 13 cycles, which seven credits cover at one
write every other cycle (Thelxinoe slice plan, section Write rate of one bank). A later request to the same set still waits for W through the set interlock.

Macro uses
----------

.. list-table::
   :header-rows: 1

   * - request
     - tag
     - map
     - data
     - response queue
   * - READ
     - 1 read, 3 write (hit)
     - 1 read
     - 3 read (hit)
     - end of 6
   * - WRITE
     - 1 read, 10 write
     - 1 read, 10 write
     - 3 read (hit), 10 write
     - end of 9
   * - FILL
     - 1 read, 10 write
     - 1 read, 10 write
     - 10 write (miss)
     - end of 9
   * - FLUSH
     - 1 read, 10 write
     - 1 read, 10 write
     - none
     - end of 9

A fill needs no old line and a flush reads a dirty line again on the stall path,
so neither reads data in B3. Unchanged requests (a WRITE miss with a partial mask,
a FLUSH miss) keep their cycles but write nothing.

Issue rules
-----------

The head of the input queue issues in cycle 0 when the bank is initialized, the
set interlock lets it go, and none of these holds:

.. list-table::
   :header-rows: 1

   * - condition in cycle 0
     - blocks
     - because
   * - a read in B2
     - every request
     - its tag write in cycle 1 meets the new B1
   * - a write, fill or flush in A
     - every request
     - its W in cycle 1 meets the new B1, or it holds the stall path
   * - a write, fill or flush in C1
     - every request
     - its W in cycle 3 meets the new B3
   * - a write, fill or flush in B3
     - a read
     - both responses would enter the queue at the end of cycle 6
   * - four writes, fills or flushes in B1 to C1, counting one in C2 whose decision names a step
     - a write, fill or flush
     - no row copy slot would be free for the new B2
   * - three data responses queued or reserved
     - a read
     - its DATA would find no data entry in cycle 6
   * - a write, fill or flush in B1
     - a write, fill or flush
     - writes that issue back to back put their C1 and A cycles on both phases
   * - a drop in progress
     - every request
     - dropped requests issue again first, once B1 to B5b are empty

The set interlock holds a request while another request of the bank has the
same set and is between issue and its row write: a read until it leaves B2, a
write, fill or flush until it leaves A. Requests issue in arrival order, and a
dropped request counts by its arrival. With seven request credits up to seven
requests are in the bank. Writes that issue every other cycle meet none of the
conditions above, since the C1 and A cycles of the writes before them fall on the
other cycles.

Stall path
----------

A decision in C2 either finishes the request in A, or names one step: evict a
way, or compact the set. A request with a step stays in A, which holds every
later issue. Each step, and the final row write after one, waits until B1 to B5b
are empty, since it uses the data macros and the read pipeline outside the slot
schedule. After each step the request decides again in A, in the next cycle, and
the step that follows waits for that decision.

.. list-table::
   :header-rows: 1

   * - step (cycle s)
     - macro and queue use
     - next step
   * - evict a clean way
     - none
     - s + 2
   * - evict a dirty way
     - data read in s + 1, WRITEBACK enters the queue at the end of s + 4
     - s + 5
   * - compact
     - pick in s + 1, then each line in start order: a line in place takes two
       cycles, a moved line four (read in the cycle after, rotate in B4, write
       registers loaded from B5a, write)
     - two cycles after the last line
   * - finish
     - rows and data registers loaded in s, W in s + 1, final response at the end of s
     - none

A dirty eviction also waits until the response queue holds no WRITEBACK and a
data entry is neither full nor reserved by a read. Seven of the eight headers must
stay free for the final responses of the seven request credits, also while a popped
credit is on its way back to the top, so the queue holds one WRITEBACK at a time.
The data entry is always found, because a step waits until B1 to B5b are empty, when
no read holds a reservation.

Initialization
--------------

After reset and after every fall of ``mbist_mode`` the bank writes one tag row
and one map row a cycle, rows 0 to 63, and raises ``init_done`` with the last
write. No request issues before ``init_done``. The BIST inputs pass one register
in the bank, so ``init_done`` falls two cycles after ``mbist_mode`` rises and the
initialization starts two cycles after it falls.
