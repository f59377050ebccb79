Thelxinoe slice plan
====================

Thelxinoe is one slice of the compressed last-level cache of a 64-core server
processor. The chip carries 256 slices. A slice holds 128 KB of physical data in
eight banks and, because lines are stored compressed, up to twice as many lines as
it would hold uncompressed. We build it in ASAP7 at 1.06 GHz as two levels: the bank
partition ``llc_bank``, hardened once and placed eight times (``u_bank_0`` to
``u_bank_7``), and the slice top ``llc_slice`` around it. The slice has about
230,000 placed instances and 80 SRAM macros.

What the ports and registers do is given in the Thelxinoe slice interface. This
document is the specification of everything behind them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - logic
   * - ``clk``
     - 0.943 ns, 5 ns in shift
     - banks, steering, crossbar, MBIST sequencer, clk side of the registers
   * - ``pclk``
     - 10 ns, 5 ns in shift
     - APB register block
   * - ``tck``
     - 40 ns
     - TAP

The clocks are asynchronous to each other in func, capture and mbist. In shift the
tester drives ``clk`` and ``pclk`` from one timing set, so both are timed together and
lockup latches take their skew.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - collars
   * - func
     - 0
     - 0
     - functional
   * - shift
     - 1
     - 1
     - functional
   * - capture
     - 1
     - 0
     - functional
   * - mbist
     - 0
     - 0
     - BIST

Address map
-----------

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - use
   * - offset
     - ``addr[5:0]``
     - ignored; requests are whole lines with a byte mask
   * - bank
     - ``addr[8:6] ^ addr[11:9] ^ addr[14:12]``
     - steering, so consecutive lines go to consecutive banks
   * - set
     - ``addr[14:9]``
     - 64 sets in each bank
   * - tag
     - ``addr[45:23]``
     - 23 bits
   * - slice
     - ``addr[22:15] ^ addr[30:23] ^ addr[38:31] ^ {1'b0, addr[45:39]}``
     - must equal ``SLICE_ID``

``addr[22:15]`` is not stored. The crossbar rebuilds a victim's address from its tag
and set, the bank number and ``SLICE_ID``:
``addr[22:15] = SLICE_ID ^ addr[30:23] ^ addr[38:31] ^ {1'b0, addr[45:39]}`` and
``addr[8:6] = bank ^ addr[11:9] ^ addr[14:12]``.

A line's address is therefore correct only while the clk side keeps the ``SLICE_ID``
that the line was accepted under. The clk side holds two copies: the last value sent
from the APB side, and the value in force, which the slice check and the crossbar use.
A new value goes into force only while the cache is empty:

- from ``rst_n`` until the steering first holds a request, and
- from the cycle the collars enter BIST until the steering first holds a request after
  the run. On entering BIST the last value sent goes into force.

The value in force is never loaded in a cycle in which the head register holds a
request, because that request is checked against it in the same cycle. A ``presetn``
or an APB write of ``SLICE_ID`` while lines may be held changes only the APB register
and the clk side's last value sent, and the value in force follows at the next BIST run
or ``rst_n``. CTRL takes effect from every copy.

Storage
-------

A set holds 32 segments of 8 bytes and up to eight tags (ways). A line takes a
contiguous run of segments that never wraps past segment 31. Segment ``i`` of set
``s`` lies in data macro ``i mod 8`` at row ``{s, i[4:3]}``, so the at most eight
segments of a line sit in eight different macros and any line reads in one access.

Each bank has ten single-port macros:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - row
     - contents
   * - ``fakeram_256x64``
     - 8
     - ``{set, segment[4:3]}``
     - one segment
   * - ``fakeram7_64x256`` (tag)
     - 1
     - set
     - way ``w`` in bits ``32w+31:32w``: ``{tag[22:0], state[1:0], rank[2:0], 4'b0}``
   * - ``fakeram7_64x256`` (map)
     - 1
     - set
     - way ``w`` in bits ``12w+11:12w``: ``{start[4:0], length[3:0], encoding[2:0]}``; free-segment bitmap in bits 127:96 (bit ``i`` set when segment ``i`` is free); bits 255:128 zero

State is INVALID (0), CLEAN (1) or DIRTY (2). The macros have no write mask, so
every tag or map update rewrites the whole row from a copy taken at the lookup.

After reset, and after every BIST run, the bank writes every tag row with way ``w``
INVALID at rank ``7 - w`` and tag 0, and every map row with all way fields zero and
the bitmap all ones. That takes 64 cycles. A line of length 0 has start 0.

Line encodings
--------------

The line is eight 64-bit words ``w0`` to ``w7`` (``w0`` in bits 63:0). The
compressor takes the first encoding of the table that fits. A delta is
``d_i = w_i - w0`` modulo 2\ :sup:`64`, and it fits ``n`` bytes when, read as a signed
64-bit number, it lies in the signed range of ``8n`` bits.

.. list-table::
   :header-rows: 1

   * - code
     - encoding
     - fits when
     - length
     - stored segments
   * - 0
     - ZERO
     - every word is 0
     - 0
     - none
   * - 1
     - REPEAT
     - every word equals ``w0``
     - 1
     - ``w0``
   * - 2
     - BD1
     - every delta fits 1 byte
     - 2
     - ``w0``; ``{8'h0, d7[7:0], d6[7:0], ..., d1[7:0]}``
   * - 3
     - BD2
     - every delta fits 2 bytes
     - 3
     - ``w0``; ``{d4, d3, d2, d1}``; ``{16'h0, d7, d6, d5}``, each 16 bits
   * - 4
     - BD4
     - every delta fits 4 bytes
     - 5
     - ``w0``; ``{d2, d1}``; ``{d4, d3}``; ``{d6, d5}``; ``{32'h0, d7}``, each 32 bits
   * - 5
     - RAW
     - always
     - 8
     - ``w0`` to ``w7``

Segments are listed from the line's start. ``d1`` sits in the low bits of its
segment. The decompressor rebuilds ``w_i = w0 + sext(d_i)``. With
``CTRL.COMPRESS_EN`` at 0 every line stored from then on is RAW; lines stored before
keep their encoding.

Requests
--------

The outcome of each opcode is in the Thelxinoe slice interface. A WRITE merges
``req_wdata`` into the stored line under ``req_mask``, and the merged line is
compressed again. A WRITE or FILL that allocates stores ``req_wdata`` whole.

Replacement
-----------

The ranks of a set's eight ways are a permutation of 0 to 7. Rank 0 is the most
recently used way and rank 7 the next to leave. Invalid ways always hold the top
ranks.

- Touch ``w`` (a hit of any opcode but FLUSH, or an allocation): every way ranked
  below ``w`` moves up by one, and ``w`` takes rank 0.
- Invalidate ``w`` (FLUSH hit, eviction): every way ranked above ``w`` moves down by
  one, ``w`` takes rank 7, becomes INVALID, and its field and segments are cleared.
- A new line goes into the way of rank 7, which is invalid whenever any way is.

Allocation, compaction and eviction
-----------------------------------

Let ``L`` be the length of the line's new encoding. A run is ``L`` contiguous free
segments ending at or below segment 31. The lowest run is the one with the smallest
start.

A line that is already stored (a WRITE hit) with start ``s0`` and length ``L0``:

1. If ``L <= L0`` it stays at ``s0`` (start 0 when ``L`` is 0) and segments
   ``s0 + L`` to ``s0 + L0 - 1`` are freed.
2. Otherwise, if ``L0 > 0``, ``s0 + L <= 32`` and segments ``s0 + L0`` to
   ``s0 + L - 1`` are free, it grows in place.
3. Otherwise its segments are freed and it is placed as below, with itself excluded
   from the victims.

A new line (a FILL miss, or a WRITE miss with a full mask) and a line being placed
again repeat these steps until the line fits:

1. A new line with no invalid way evicts the highest-ranked valid way.
2. With ``L`` of 0 the line fits.
3. If a run exists, the line takes the lowest run.
4. If the free segments add up to ``L`` or more, the set is compacted and the line
   takes the segments just above the packed lines.
5. Otherwise it evicts the highest-ranked valid way that holds segments, other than
   itself.

Compaction takes every valid line that holds segments, other than the one being
placed, in order of start, and moves each down to the first segment after the line
before it (segment 0 for the first). A line already in place does not move. Each
move is one data read and one data write, four cycles a line, so a full compaction
takes about 28 cycles. Each compaction counts once in COMPACTIONS.

An eviction of a DIRTY way sends a WRITEBACK with the victim's line and address;
that victim's data is read on the stall path. A CLEAN victim leaves silently. At
most seven victims can be needed for one request. WRITEBACKs leave in eviction order,
ahead of the request's final response.

Bank
----

The bank holds the request pipeline with the tag lookup, the decompressor in the hit
path, the compressor on writes and fills, the compactor, the write-data buffer, the
response queue, the allocation and eviction control and the BIST collars on all ten
macros.

.. list-table::
   :header-rows: 1

   * - stage
     - read hit
   * - B0
     - bank input queue (seven contexts, one per request credit); write data and mask into the write-data buffer
   * - B1
     - tag and map row read; the row address comes from a B0 register through the collar
   * - B2
     - eight-way compare, hit way, map field select, copies of both rows, data row addresses
   * - B3
     - data read, one row in each macro; tag row write of the new ranks
   * - B4
     - 512-bit rotate from macro order to line order
   * - B5a, B5b
     - decompress
   * - B6
     - response queue

B2 is the one-cycle path fixed by the architecture: macro clock to output, the 23-bit
compare, way select and setup. The macro address input must come from a register,
since the collar mux sits on it.

Writes run the old line through B3 to B5b and merge it under the mask in the B5b
cycle, beside the decompressor's adders. Writes, fills and flushes then compress in
two stages (C1, C2, with the allocation decision in C2), allocate (A) and write the
data, tag and map rows in one cycle (W). Fills and flushes read no data in B3, and a
flush writes only the tag and map rows; a flush of a DIRTY line reads it again on the
stall path for its WRITEBACK. The final response enters the response queue as the W
registers load. The cycle of every macro use is in the Bank slot schedule. When allocation needs victims or a compaction the
bank stops issuing and lets B1 to B5b drain, because a macro output is valid for one
cycle only; the stall path then reads victims, moves lines and writes, one step at a
time.

- Set interlock: while a request to a set is between B1 and its row write, a later
  request to that set waits at B0, and with it every request behind it.
- Slot schedule: all ten macros are single port. A request issues into B1 only when
  its B1 cycle (tag and map), its B3 cycle (data, and tag for a read hit) and its W
  cycle (data, tag and map) are all free of earlier requests' uses.
- Input queue: one context for each request credit, seven in all. A context holds
  the opcode, tag, set, id and one bit for a full mask (40 bits), from the cycle the
  request arrives until its final response enters the response queue. The byte mask
  travels with the write data. Requests issue in arrival order: the head is the oldest
  context that has not issued, and nothing behind it issues while it waits.
- Write-data buffer: ``WRITE_BUFFER_DEPTH`` entries (``llc_pkg``, 1 to 3) of 576 bits
  (data and mask), filled in arrival order. Behind it the write pipeline keeps three
  holding entries of 576 bits, also in arrival order. The merge in B5b reads the
  oldest holding entry, which frees as the write enters C1. The oldest buffer entry
  moves into a holding entry at the end of a cycle in which fewer than three holding
  entries are full, or in which a write or fill in B5b is sure to enter C1 (no drop is
  in progress and C1, C2 and A are not all full). WRITE and FILL use the buffer, READ
  and FLUSH do not.
- Write credit: the bank pulses ``wbuf_free`` once for every WRITE or FILL, in one of
  two ways. If the buffer is empty at the start of the cycle the request arrives
  and the registers show that the move condition will hold in the next
  cycle, the pulse follows in the next cycle and the data moves at the end of that
  cycle. Otherwise the bank pulses ``wbuf_free`` in the cycle after the data moves.
  The first way returns the credit before the entry is free. It is safe because the
  top's next data arrives two cycles after the pulse at the earliest, one cycle after
  the move. An assertion checks that no buffer or holding entry is written while full and not
  freed at the same edge.
- Row copies: four slots, loaded in B2 by a write, fill or flush and held until the
  request leaves A. A write, fill or flush issues only if the writes, fills and flushes
  in B1 to C1, one in C2 whose decision names a step, and itself number at most four.
  A request in A blocks every issue, so the one in C2 enters A in the next cycle and,
  with a decision that finishes, frees its slot before the new request's B2 ends.
- Drop and replay: a write, fill or flush in B5b that cannot enter C1 (C1, C2 and A
  full, and the request in A does not leave in that cycle) is dropped. Its context
  returns to waiting, its row copy slot frees, and its data stays where it is, the
  oldest that has not been merged. From then
  until B1 to B5b are empty, every write, fill or flush that reaches B5b is dropped
  too, and no request issues. Dropped requests issue again in arrival order, ahead of
  every request that arrived after them. Nothing outside the bank has seen a dropped
  request: before C1 a write, fill or flush only reads macros and fills its own row
  copy. Reads are never dropped, since they leave from B5b.
- Response queue: eight header entries (opcode, id, tag and set, 40 bits) and three
  data entries of 512 bits, each in arrival order, with the head of both driving the
  bank outputs. DATA and WRITEBACK take a header and a data entry, ACK and MISS a
  header alone. Seven headers are kept for final responses, one for each request
  credit, so at most one WRITEBACK is queued at a time. A read reserves a data entry
  when it issues and issues only when the queued and reserved data responses are
  fewer than three. A read that misses releases its reservation as it pushes its
  MISS. A dirty eviction waits until no WRITEBACK is queued and a data entry is
  neither full nor reserved. Counting only the requests in the bank is not enough: a
  credit popped but still on its way back to the top lets a new request in that also
  needs a header.

The write pipeline and the slot schedule allow one write issue every other cycle, since
a write's C1 and A cycles, which block issue, lie an odd number of cycles after its
B0. A write, fill or flush in B1 therefore holds back the next one. Without that
rule two writes that arrive in consecutive cycles at a depth of 2 or 3 issue back to
back, and the C1 and A cycles of the pair then block both phases, which cut the rate
to three writes in eight cycles in the first trial. One bank alone then takes a WRITE that keeps its length every other cycle at
every write-buffer depth, with ``rsp_ready`` high. Round robin over the banks gives
one request per cycle, and one read or one write every eight cycles in each bank.

Write rate of one bank
~~~~~~~~~~~~~~~~~~~~~~

Cycles are counted as in the Bank slot schedule: a write's B0 is cycle 0, so the
steering drives it in cycle -1 and its data lands at the end of cycle -1.

.. list-table::
   :header-rows: 1

   * - cycle
     - request credit
     - write credit and data
   * - -1
     - steering sends, the count drops
     - steering sends, data lands at the end of the cycle
   * - 0
     - B0, issue
     - ``wbuf_free`` pulse at the bank output, data moves into a holding entry at the end of the cycle
   * - 1
     -
     - steering's return register is set, the next write may be sent
   * - 6
     -
     - merge in B5b, the holding entry frees at the end of the cycle
   * - 9
     - A, final ACK enters the response queue at the end of the cycle
     -
   * - 10
     - ``rsp_valid`` of the bank
     -
   * - 11
     - crossbar grant pops the ACK, ``final_popped``
     -
   * - 12
     - steering's credit register shows the credit, a request may be sent
     -

A request credit is therefore held for 13 cycles, from cycle -1 to cycle 11. Writes
sent every other cycle need seven credits (cycles -1, 1, ..., 11), and the eighth
write, sent in cycle 13, takes the credit freed in cycle 12, one cycle to spare. The
crossbar pops one bank at most every other cycle, which is the same rate.

A write credit comes back two cycles after the write was sent, which is exactly the
spacing asked for at a depth of 1. In steady state a write arriving in cycle -1 finds
the three holding entries full with the writes sent in cycles -3, -5 and -7, and
the oldest of these in B5a, so it gets the credit back at once. A holding entry is
full from the cycle after its data moves (cycle 1) to its merge (cycle 6), six cycles,
which is three writes at the rate of one every other cycle. Row copy slots are full
from B3 to A, seven cycles: in the cycle a write issues, the writes issued two, four
and six cycles before are in B2, B4 and B5b, and the one issued eight cycles before
is in C2 and frees its slot in cycle 1, so four slots are needed. A write in the
input queue from cycle 0 to cycle 9 and in the response queue from cycle 10 to cycle
11 is covered by its credit alone.

Top
---

- Steering: a head register that alone drives the request broadcast, with a spill
  register behind it, so that ``req_ready`` comes from a register and one request a
  cycle still flows. No select sits between the head and the banks. The head loads
  from the spill register while that is full, under a copy of the select for each data
  word. Both registers capture the port's fields whenever the registered ready is high
  (the head when it is free, the spill when it is not), whether or not ``req_valid`` is
  high, so their clock gates are enabled from registers alone. ``req_valid`` reaches only
  the valid, select, ready and held count flops, which are clocked at the leaves of the tree.
  A head or spill entry that loaded without ``req_valid`` stays invalid and is
  overwritten. Behind the head come the bank hash, opcode decode, the slice check and the
  per-bank credits. A request goes to its bank only when the bank has a request
  credit (``REQUEST_CREDITS`` = 7) and, for WRITE and FILL, a write credit
  (``WRITE_BUFFER_DEPTH``). A request credit comes back when the crossbar pops the
  bank's final response and can be used from the next cycle. A write credit comes
  back with ``wbuf_free``, which is registered as it arrives, and can be used in the
  cycle that register is set, so that the loop through the bank takes two cycles. No
  ready signal crosses the spine. Besides the credits, a count of the requests held
  closes ``req_ready`` at 32. A request counts from its acceptance until the port takes its
  final response. The crossbar reports that take a cycle late from its own registers, so
  ``rsp_ready`` does not reach the steering and ``req_ready`` stays a register output. The
  rates need far fewer requests in flight (about 12 round robin, at most 7 in one bank).
  Opcodes 4 to 7 and slice mismatches go to the one-entry ERROR register.
  A full ERROR register holds only a request at the head of the input buffer that
  needs it; the buffer fills behind it and ``req_ready`` falls once it is full.
- Response crossbar: a registered round-robin grant over nine sources (eight banks and
  the ERROR register), an AND-OR merge along the spine and a three-entry output skid
  buffer. The merge is a chain in physical order. One stage
  (``llc_response_merge_stage``) beside each bank column ORs its north and south bank
  onto the partial bus under their grants, and the chains run from both ends of the
  spine to the crossbar in the middle, beside the narrow response pins. Any cut of the
  spine then carries one partial response bus (552 wires) besides the request
  broadcast, and the path from a bank's output register into the skid crosses half the
  spine and three AND-OR levels. Synthesis must keep the four stages as modules, or it
  may rebuild the chain as a tree. A grant is given only when the skid can take it
  even if the port takes nothing before it lands, counting the response in flight, so a
  bank pops on its registered grant and the grant sees registers alone. Three entries
  (the out entry on the port and two spares) then still pass one response a cycle.
  The crossbar rebuilds addresses from tag, set, bank and ``SLICE_ID`` and forces
  ``rsp_data`` to zero for ACK and MISS.
- ``rsp_ready`` arrives too late from the south edge for any logic behind its wire, and
  above all for a clock gate, which is clocked near the root of its tree. It reaches only
  flops: its own register, the out entry's valid bit and the out entry's data flops. There
  ``rsp_ready`` and the valid bit form one take signal (``rsp_ready`` high or the entry
  empty), which is buffered to the last select on the entry's data inputs and otherwise
  holds the entry. It never reaches the grant or a bank. The out entry's clock gate is
  enabled from registers (a valid out entry or a response in flight). A spare loads only
  when a response lands while the out entry is full, and its gate hangs below the out
  entry's, so that a spare is never clocked before the out entry that it feeds. The spares'
  count and read pointer are registered for both outcomes of the handshake, and the
  registered handshake picks one after the edge. The entry both captures ``rsp_ready`` and
  launches ``rsp_data``, so the two share its skew: the routed slice's ECO step clocks its gate
  about 20 ps later than the tree leaves it, within the port skew bound (see Floorplan and
  clocking).
- APB register block on ``pclk``. CTRL and SLICE_ID are held there and copied to the
  clk domain by a four-phase request and acknowledge handshake; counter and STATUS
  reads use a second one. A write to COUNTER_CLEAR takes the second handshake too, and
  carries the bits of the counters to clear.
- TAP on ``tck``, as in the Thelxinoe slice interface. MBIST_CTRL.RUN reaches the clk
  domain through a synchronizer, and MBIST_STATUS captures the clk-side result only
  once the synchronized DONE is 1.
- MBIST sequencer on ``clk``: March C- over 256 addresses, broadcast to all 80 macros
  through spine registers. The OR of the 80 fail bits is registered before it joins
  STATUS, because the farthest bank lies across the whole spine.
- Reset synchronizers, reset stretcher and test control, behind wrappers.

Hit latency, from port handshake to port handshake: head register, B0 to B6
(eight stages with the two-stage decompressor), grant, skid. That is 11 cycles of
the 12 allowed. A response goes straight into a free out entry, so the third skid
entry adds no cycle.

MBIST
-----

The March C- test writes and reads all zeros (0) and all ones (1), one operation a
cycle, over addresses 0 to 255:

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
   * - M0
     - up
     - w0
   * - M1
     - up
     - r0, w1
   * - M2
     - up
     - r1, w0
   * - M3
     - down
     - r0, w1
   * - M4
     - down
     - r1, w0
   * - M5
     - up
     - r0

That is 2,560 operations. The 64-row macros act only when ``addr[7:6]`` is 0, which
keeps March order for both depths. Each collar compares the data read with the
expected value and keeps a sticky fail bit.

A start (RUN rising) closes ``req_ready``, waits until every credit is back and every
queue is empty, clears the fail bits and switches the collars. The sequencer's output
registers are the spine registers of the broadcast. A collar compares only on a BIST
read, and a 64-row collar only when ``addr[7:6]`` is 0. After M5 the sequencer waits
16 cycles for the last compares, the collars return to function, DONE is set, the
banks rerun the tag and map initialization, and ``req_ready`` rises. A RUN rise that
the clk side has not taken when ``rst_n`` asserts, or that comes while the clk domain is
in reset, starts its run when the clk reset ends if RUN is still 1 then. The clk side
counts as in reset from the pin's assertion, which its synchronizer passes on at once,
until the top's copy of the stretched reset rises.

Resets
------

``rst_n`` and ``presetn`` each pass a two-stage synchronizer behind a wrapper, with
asynchronous assertion and synchronous release. The logic behind them uses
synchronous reset, because no ASAP7 scan flop has an asynchronous reset.

- The clk-domain wrapper stretches every reset to at least 16 ``clk`` cycles and feeds
  the top and all eight banks through copies of equal pipeline depth, so every clk
  register enters and leaves reset on the same edge. The bank registers its
  ``rst_n`` once before use, and the top's copy is one stage longer to match.
- ``req_ready`` and ``apb_pready`` are gated by their synchronizer's output, so a
  port closes as soon as its reset asserts, and reopen only when the stretched reset
  has ended too. The request and response ports have their own ``rst_n`` synchronizer
  and stretched copy, placed beside their pins in the middle of the south edge, since
  the one at the west edge is too far for their output budget.
- The reset is ORed into every clock-gate enable, so synchronous reset reaches gated
  registers.
- The TAP uses ``trst_n`` directly, as IEEE 1149.1 expects, and stays out of the scan
  chains.
- After ``rst_n`` the clk side asks the APB side for a fresh copy of CTRL and
  SLICE_ID, and ``req_ready`` waits for it and for the initialization. After
  ``presetn`` the APB side sends its reset values. CTRL's takes effect, and SLICE_ID's
  only while the cache is empty (section Address map), so lines stored before the
  ``presetn`` keep their addresses.
- While the clk domain is in reset, APB reads of clk registers end at once with
  ``apb_pslverr``.

Test
----

- 32 scan chains at the slice boundary. Chain ``c`` runs from ``scan_in[c]`` through a
  top segment near bank ``c / 4`` and bank ``c / 4`` chain ``c % 4`` to
  ``scan_out[c]``. Each bank has four balanced chains and the top 32 equal segments,
  so every chain holds about 1/32 of all scan flops.
- Chains are stitched by placement after the first global placement. A lockup latch
  (``DLLx1``) sits on the sending side of every partition crossing and every change
  between ``clk`` and ``pclk`` flops. In the slice, the lockup that ends a chain drives
  ``scan_out`` and so is a port register: it hangs on its flop's clock above any clock gate,
  which shift opens anyway, so that it is clocked with the other port registers.
- Left out of scan: the TAP (it must work during scan test) and the reset
  synchronizers (their asynchronous flops have no scan twin). No chain ends on a
  synchronizer's first stage.
- Clock gates are ``ICGx1`` behind a wrapper with SE on ``scan_en``.
- The macros are kept quiet while ``scan_en`` is 1. In shift the collars stay
  functional and their input registers hold shifting data, so each SRAM wrapper ANDs
  ``ce_in`` and ``we_in`` with ``!scan_en`` between the collar mux and the macro pins.
  The address is not gated, because the macro address comes from a register through
  the collar mux on the B1 path and must not gain a gate. In MBIST ``scan_en`` is 0.
  In capture the macros work from their input registers, so one load can set up a row
  write and the next capture can read the row at speed. The scan shift simulation on
  the netlist fails if any macro sees ``ce_in`` or ``we_in`` other than 0 at a shift
  edge.

Floorplan and clocking
----------------------

The slice is two rows of four banks about an east-west spine, in an outline of 400 x 500 um.
That is eight by ten bump pitches, so that every slice of an abutted array meets the bump
grid at the same phase and on the same nets (see Power grid). Banks 0 to 3 form the
north row (R0, port edge south), banks 4 to 7 the south row (MX, port edge north), so
every bank faces the spine. The bank is 98.28 um wide, the most that four banks and three
channels leave in 400 um, and the spine takes whole strap pitches of the height that the
two bank rows and the south edge rows leave. Channels between banks are at most 10 um. The APB block,
TAP, MBIST sequencer and test control sit at the spine's west end beside their pins.
The slice port pins spread along the south edge and reach the spine on M7 over the
south row, with the port registers in the spine. The clock enters at the west end of
the spine and runs along it to the eight bank clock pins and the top's registers. The
tree reaches the bank pins early by the banks' own insertion (233 to 265 ps at SS), so
that the top's registers and the banks' are clocked together. The tree builder counts a bank
by its latest register, which its timing view gives, so the banks' mean came 28 to 44 ps
before the top's (bal). An ECO step on the routed, extracted slice puts delay cells in front
of each bank's clock pin until the bank's mean, its pin's arrival plus the bank's own 260 ps
at SS, is within 8 ps of the top registers' mean. It does so only on routed wires, since the
top's mean moved by 60 ps between global and detailed routing. pclk's tree is delayed at
its root to clk's insertion, because shift mode times the crossings between the two as
paths of one clock.

About 630 request and 560 response wires run east-west along the spine. Each bank
routes on M1 to M5 in a band along its port edge (54.5 um deep, the height of the tag and
map macros), so the spine's buses run on M6 over both rows' bands. The lowest 13.5 um of
each band is free of M6; above it the band carries the bank's M6 supply pins, which the
slice reaches through M7 straps as it does above the band. The plan sized the spine by its cells, but the first global routes showed
that the spine's own wiring (the port wires dropping from M7, the climbs to the bands'
M6, the supply stacks from M5 to M8 and the cells' pins) needs about 36 um while the bands'
M6 stays about 60% used. The spine is therefore sized by its wiring, at least 36.18 um, and
in the 500 um outline it takes 41.58 um, the whole strap pitches left. The top's utilization
falls below 56%. Twenty-one rows along the south edge, below the south row, hold the port
buffers beside their pins, so that each input's long M7 wire is driven from inside the
slice. Sign-off reads these crossings' slews up to twice as slow as the router's extraction,
and the 1.26 um strip between bank 7 and the die's east edge is no channel of the M7 track
plan, so wires that end near it climbed it on M3 to M5. The ECO step on the routed slice
therefore routes every crossing net over 70% of the slew limit (on the router's extraction)
again on M6 and M7, closes the strip on every layer while the crossing nets that end within
10 um of it are routed again, and gives the crossing nets still over 70% after its repair the
strongest buffer of their threshold voltage (record of the slice clock balance). Over the
east of bank 7 every M7 track is taken, and crossing nets that climb the strip in steps between
M3, M5 and M7 read far slower at sign-off than those that run straight up one layer; the
held-read step on the routed slice routes the three that sign-off read over the limit again,
first and straight up M3 or M5 (Held read word and slow crossing nets record).

In the bank the data macros face a central logic column with the rotators,
decompressor, compressor and compactor, and the tag and map macros sit in the port
band with the compare logic between their pin edges. That neck carries every wire between
the tag and map pins and the column on M3 and M5, and is 28 um wide, which sets the bank's
least width (94.50 um). The outline of whole bump pitches sets it at 98.064 um, where the
routed cells fill 63% of the area outside the macros and halos.

Layers: banks M1 to M6, top M1 to M7, M8 and M9 power. Bank grid: M1 and M2 rails, M5
and M6 straps, supply pins on M6. Top grid: M8 and M9 across the slice, and M7 straps
over the banks that stack vias onto the banks' pins (see Power grid). Via stacks along
the whole length of the pins would close M7 over every bank, and the port wires could
not cross the south row. Bumps sit on a 50 um checkerboard over the slice.

Power grid
----------

The top grid carries the whole slice's supply from the bumps to the banks' M6 supply pins and
to the top's own rails. In the growing-write workload the slice draws 729.9 mW at the typical
corner (slice-r3, sign-off's power check): 89.35 mW in each bank and 15.1 mW in the top. At
0.70 V that is 1.043 A on each rail, fed by the 40 bumps of each net, or about 26 mA a bump.
The top's share of the static drop is 1.8% of the supply (12.6 mV) on each rail.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 16 50

   * - layer
     - direction
     - width
     - pitch per net
     - extent
   * - M9
     - vertical
     - 1.7 um
     - 5.4 um
     - whole slice; carries the slice's supply pins and the bumps
   * - M8
     - horizontal
     - 1.7 um
     - 5.4 um
     - whole slice, each strap centred on a bank M6 pin of its net
   * - M7
     - vertical
     - 0.288 um south row, 0.544 um north row
     - 2.7 um
     - over the banks, outside their port bands
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - between the banks, joining the rails to M8
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - rails of the top's rows

VDD and VSS straps on M8 and M9 stand half a pitch (2.7 um) apart. The kit allows at most
2.0 um of width on M8 and M9 and wants 1.0 um between straps wider than 1 um, so 1.7 um is the
widest pair that fits into 5.4 um. M8 must keep the banks' pin pitch, because each M8 strap lies
over a pin of its net, and the flow reads that pitch and the pins' places from the bank's
abstract.

Every bank supply pin is joined to M8 by a via stack (M6 to M7 to M8) at each M7 strap of its
net that crosses it: 35 or 36 stacks a pin in both rows, at the same points in the north row's
banks and 0.128 um east of them in the south row's. The
bank's sign-off is fed at those points, so the drop along its pins counts in the bank's share.
The cut pitches are 0.078 um between M6, M7 and M8 and from M5 to M8, and 0.114 um between M8
and M9. Over the south row the port wires cross on M7, so its straps are 0.288 um wide with
their middles where the north row's are, and every second M7 track between them is closed, so
that each crossing has a free track or a strap beside it (1,583 open tracks for 1,200 pins in
int6). The M7 straps stop at the port bands as before.

Each bump is taken as a 24 um square pad and is fed at points on every M9 strap of its net
under the pad, 4 um apart along the strap. The checkerboard starts at (25, 25) um from the
slice's origin, with VDD where row and column add up to an even number. The outline is an
even number of pitches in both directions, so in an array of abutted slices every slice has a
VDD bump 25 um from its west and south edges, and no other phase occurs. The integration notes
state that alignment. At other phases the top alone read up to 2.2%, so a slice placed off the
grid needs its grid judged again.

The drop of the M8 and M9 mesh is estimated with a resistive sheet model. Each layer's straps
become a sheet of resistance rho x pitch / width along their direction (sign-off's 0.401 ohm a
square on M7 to M9 and 0.38 on M6), the banks' current is spread over the area of their pins,
the top's over the rest of the slice, and each pad holds its net at the supply. On slice-r3's
grid the model reads 68.7 mV on VDD and 74.3 mV on VSS, against 61.0 and 74.3 mV measured, so
we take it as right to about 13% and on the safe side. The worst points are the corners that
lie farthest from a bump of their net (southwest for VSS, northwest for VDD).

.. list-table::
   :header-rows: 1
   :widths: 40 26 14 20

   * - level
     - current
     - budget
     - estimate
   * - pads into M9, and the M8 and M9 mesh
     - 26 mA a bump
     - 10.5 mV
     - 8.0 VDD, 10.0 VSS
   * - stack from M8 to a bank pin
     - 0.09 mA a stack
     - 0.5 mV
     - 0.1 mV
   * - bank M6 pin from its nearest stack
     - in the bank's share since int6
     - 0.5 mV
     - 
   * - top rails from M5
     - 21 mA in all
     - 0.5 mV
     - 0.2 mV
   * - margin
     -
     - 0.6 mV
     -
   * - total
     -
     - 12.6 mV (1.8%)
     - 10.5 mV (1.50%)

- A bank draws 130 mA a rail (90.97 mW in outline3) over its 40 VDD and 39 VSS pins, about
  3.3 mA a pin and 0.09 mA a stack. A stack on a 0.288 um strap holds 16 cuts from M6 to M7
  at 8.2 ohm a cut, so it costs under 0.1 mV. The M8 to M9 crossings hold about 200 cuts each.
- The slice drew 747.4 mW in outline3, 1.068 A a rail, or 26.7 mA a bump, and its sign-off read
  10.8 mV (1.54%) on VDD at the even parity of the bumps, against the model's 10.5 mV.
- With 16 um pads the mesh reads 10.3 mV on VDD and 12.6 mV on VSS, and the top misses its
  share. slice-r3 lost most of its drop in its 0.288 um M8 straps (7.5 ohm a square against
  1.27 now) and in its single feed point a bump.
- In the slice's run the banks are current sinks at their M6 pins. The bank's grid inside and
  its pins from the stacks are judged in the bank's own run, and its 0.6% adds to the top's
  figure.

Spare cells
-----------

Both levels carry spare cells, so that a fix after tapeout can be made in metal alone. The
clusters are put into the fill of each level's routed database by a stage of their own
(scripts/spare_cells.tcl), after the layout that they join is routed: the routed bank, and
the routed slice with the bank with spares placed in it.

Mix
~~~

The mix follows the two changes that the slice has needed after layout, both first made as
ECOs on the routed slice and now part of the RTL. The counter clear took 54 cells: for each of six counters an OR-AND gate, a strong buffer and an inverter for its
clear, for each clear bit a scan flop, a NAND2, an AOI22 and two hold buffers, and five gates
of decode. The ERRORS saturation takes a 32-bit compare of the counter with 0xFFFFFFFE (ten 4-input ORs in two levels and a
NOR2), two NAND2, two AND-OR gates, an inverter, one scan flop and hold buffers. Every cluster holds the same 23 cells in RVT, the cells of the flow's own
library (no ``xp`` sizes, which the flow does not use):

=============  =====  ==============================================
cell           count  serves
=============  =====  ==============================================
INVx2          3      polarity, small drive
NAND2x1        3      AND and OR with either polarity
NOR2x1         3
AOI22x1        2      2-input mux with an inverter, AND-OR
OAI22x1        2      OR-AND, OAI21 with one input left tied
AO21x1         2      AND-OR, AND2 with its B input left tied
OR4x1          3      wide compares, four of them per 16 bits
BUFx2          2      hold delay on a new scan link
BUFx4f         1      fan-out, such as a counter's clear
SDFHx1         2      state, with scan
=============  =====  ==============================================

The 60 inputs of a cluster are tied low by four TIELOx1 cells of the cluster, 15 inputs
each, which keeps each tie net near 12 fF against the cell's 46 fF limit at SS. Outputs
are left open. A spare flop has its clock, scan enable, scan input and data tied low, so
it holds no clock pin of the tree and no place in a chain.

Count and spread
~~~~~~~~~~~~~~~~

=======  =============================  ========  =======  ======  =====================
level    routed cells (start)           clusters  spares   share   farthest cell
=======  =============================  ========  =======  ======  =====================
bank     56,445 (routed bank)           29        667      1.18%   20 um
slice    30,250 (routed slice, top)     16        368      1.22%   55 um (south row)
=======  =============================  ========  =======  ======  =====================

Tie cells and the fill that closes the gaps come on top of these counts.

- Bank. 24 clusters in a grid of three columns (x = 27.5, 49 and 70.5 um) and eight rows
  (y = 65 to 215.5 um, 21.5 um apart) over the central column between the data macros,
  two in the channel between the map and tag macros (x = 49 um, y = 22 and 41 um), and
  three in the strip under them (x = 16.5, 49 and 81.5 um, y = 3.2 um). No standard cell
  lies farther than 20 um from a cluster's centre. A first layout with two clusters in
  the strip left the port buffers at x = 37 um 21.2 um away, and the stage stopped
  before it wrote a database. The third cluster raised the bank's goal for cells added
  from 756 to 783.
- Top. Ten clusters along the middle of the spine, 40 um apart (x = 20 to 380 um), two
  more at the west end beside the APB block (x = 20 um, 13 um above and below the
  spine's middle), which with the first two of the row also serve the TAP and the MBIST
  sequencer, and four in the south row (x = 50 to 350 um). No spine cell lies farther
  than 30 um from a cluster, and no cell of the south row farther than 55 um.

A cluster is built from the fill runs nearest its centre, in up to six rows above and
below it. The stage takes the fill out under each spare, names every cell and tie net
``spare_*``, closes the gaps with fill named ``spare_fill_*`` and routes only the tie
nets. The bank's pins, outline and timing arcs stay as they were.

Using a spare
~~~~~~~~~~~~~

A metal-only fix disconnects a spare's inputs from its tie net, connects them to the logic
and connects its output. A flop joins the clock tree as a new sink on the nearest leaf net
of its clock, and a chain between two flops of the same clock, with a spare buffer on
each new link where shift-mode hold needs one; the chain descriptions are then written
again. Cells, places and fill stay, so only metal and via layers change.

Goals
~~~~~

Set before the first run, and held by each stage's sign-off configuration:

==============  ======  ======  ==============================================
figure          bank    slice   reason
==============  ======  ======  ==============================================
cells_added     >= 783  >= 432  spares and tie cells of every cluster (fill
                                that closes the gaps comes on top)
cells_moved     0       0       start cells are not touched
cells_resized   0       0
nets_rerouted   <= 400  <= 250  116 and 64 tie nets, and neighbours that the
                                router moves
==============  ======  ======  ==============================================

Budgets
-------

- Timing at SS, 0.63 V, 100 C with 5% OCV and 30 ps setup and 8 ps hold uncertainty,
  hold also at FF. Placed timing with scan flops and clock gates in must be within
  about 5% of the period (47 ps) before routing starts.
- Port budgets: request and response 425 ps in and out, APB and TAP 50% of their
  periods, counted from the mean clock arrival at the port registers.
- Spine: one cycle from the port register to the bank input register, and from the
  bank output register to the crossbar skid. The bank's pins take 300 ps of input delay
  (400 ps on ``req_valid``) and 560 ps of output delay, so the spine keeps the larger
  share of both. The output share was 360 ps until the routed slice of int4 showed the
  spine's part to be 454 ps with up to 108 ps of skew between the levels (Thelxinoe
  constraints, Bank port budgets).
- Cells: the plan counted about 27,000 for the bank and 14,000 for the top. The first
  syntheses gave 35,082 for the bank at write-buffer depth 1 (the depth nearest the
  plan; depths 2 and 3 add about 500 registers each) and 12,875 for the top. The bank's
  7,411 registers hold its wide words: two request entries, the write-data buffer, two
  row copies, the 512-bit read and write pipeline stages and three response entries.
  Placement adds taps, scan-enable buffers and repair cells, about 7,300 a bank, so the
  slice holds about 361,500 placed instances against the 230,000 first planned. SLVT at
  most 32% of cells.
- Write rate of one bank: the storage that one write every other cycle needs, against
  the two-credit bank whose figures are above.

  .. list-table::
     :header-rows: 1

     * - storage
       - before
       - after
     * - contexts
       - 2 x 103 bits
       - 7 x 40 bits
     * - write-data buffer at depth 1
       - 1 x 512
       - 1 x 576
     * - holding entries
       - 1 x 512
       - 3 x 576
     * - row copies
       - 2 x 362
       - 4 x 362
     * - response headers
       - 3 x 40
       - 8 x 40
     * - response data
       - 3 x 512
       - 3 x 512
     * - total
       - 3,610
       - 5,888

  The bank gains about 2,280 registers (31% of 7,411) and the selects in front of the
  merge and the allocation. Synthesis of the changed bank gave 42,194 cells (41,905 in int3), 9,818
  registers and 9.4% more cell area than the 35,082 cells before, more than the 7% we
  estimated, because the allocator searches each of the four row copies for victims.
  The four 576-bit lines between the port and the merge are the least that a write
  every other cycle needs, since a write's data is held from its arrival to its merge
  in B5b, cycles 0 to 6, which at that rate overlaps three later writes.
- Utilization 56% at both levels: standard-cell area over the core less macros,
  banks and their halos. The bank meets it at 98.064 um (routed cells over the area outside
  macros and halos, the count of the outline goal). The top's spine is sized by the buses
  that run along it (at least 36.18 um, against about 11 um for its cells), so the top stays
  near 25% (Slice top utilization record).
- Static IR drop 3% per rail at 1.25 times the power of sustained line-growing writes
  across all banks. At the workload's own power the levels share 2.4%: 0.6% inside
  the bank from its pins and 1.8% in the top grid from the bumps. Each data macro
  counts 5 mW and each tag or map macro 7 mW when accessed every cycle.
- Every SRAM input needs about 50 ps of hold at every corner from the kit's
  typical-only view. Hold repair at SS and FF together put about 3,900 buffers into a
  bank, most of them on scan paths (a flop's output straight into the next scan input)
  and at the SRAM inputs.
- The bank's grid is sized for its share from the measured current: M6 supply pins on
  the whole bank but the lowest 13.5 um of the port band, where the spine's buses run,
  and M5 straps of 0.312 um. Without M6 in the band its cells and the tag and map
  macros were fed over 54 um of 0.12 um M5, and the drop there was 10.44% on VDD.

Figures that rest on the SRAMs' typical-only view are estimates.

RTL freeze
----------

The RTL under rtl/ is frozen at commit 2d16b54, its last change, after both levels were
routed to GDS and run through sign-off whole. A later change to rtl/ needs a reason from a sign-off
report, a review finding or a failing test, written in its commit message and in a record
under runs/. Sign-off's coverage check runs in CI from the freeze on.

Three review findings changed the RTL after the freeze, each with its record under runs/:
SLICE_ID in force only while the cache is empty (review L6, record of the SLICE_ID after a
pclk reset), the SRAMs' enables held off while ``scan_en`` is 1 (review T1, record of the scan
memories) and the write rate of one bank (review case 5, record of the bank write rate). The
last grew the bank's routed cells from 6,272 um2 (main2, without it) to 7,926 um2 (int3).

A fourth change came from the sign-off report of the release build rel2. The slice missed setup
at SS by 19.6 ps in func, capture and mbist on the one path from ``rsp_ready`` into the enable of
the response crossbar's out gate, which is clocked 277 ps before the port registers, and
``req_valid`` reached the enables of the steering's head and spill gates in the same way. Port
inputs now reach only flops (section Top, record of the slice port inputs). The first layout of
that change (int6) missed by 46.6 ps on ``rsp_ready`` into the out entry, whose spare gates were
clocked before it and whose data inputs carried hold buffers, and a fifth change hung the spare
gates below the out gate and made ``rsp_ready`` with the valid bit one take select (record of
the slice port crossing, fifth look).
