Thelxinoe slice interface
=========================

The slice ``llc_slice`` has three clock domains: ``clk`` (requests, responses and all
cache state), ``pclk`` (the APB3 register block) and ``tck`` (the IEEE 1149.1 TAP).
They are asynchronous to each other, and ``clk`` must run at least four and at most 20
times as fast as ``pclk``. This document gives what can be seen at the ports and in the
registers, fully enough to build a checker from it. The internal organization is in the
Thelxinoe slice plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - cache clock, 1.06 GHz (0.943 ns)
   * - ``rst_n``
     - in
     - 1
     - reset of the clk domain, active low, asynchronous at the pin
   * - ``req_valid``
     - in
     - 1
     - request valid
   * - ``req_ready``
     - out
     - 1
     - request accepted on a rising ``clk`` edge with ``req_valid`` high
   * - ``req_opcode``
     - in
     - 3
     - request opcode (table below)
   * - ``req_addr``
     - in
     - 46
     - byte address; ``req_addr[5:0]`` is ignored
   * - ``req_id``
     - in
     - 8
     - returned with every response to the request
   * - ``req_wdata``
     - in
     - 512
     - line data; word ``i`` is ``req_wdata[64i+63:64i]``, byte ``k`` is ``req_wdata[8k+7:8k]``
   * - ``req_mask``
     - in
     - 64
     - byte enables of a WRITE; bit ``k`` covers byte ``k``
   * - ``rsp_valid``
     - out
     - 1
     - response valid
   * - ``rsp_ready``
     - in
     - 1
     - response taken on a rising ``clk`` edge with ``rsp_valid`` high
   * - ``rsp_opcode``
     - out
     - 3
     - response opcode (table below)
   * - ``rsp_id``
     - out
     - 8
     - ``req_id`` of the request that the response belongs to
   * - ``rsp_addr``
     - out
     - 40
     - line address ``[45:6]``: the request's, or the victim's for WRITEBACK
   * - ``rsp_data``
     - out
     - 512
     - line data of DATA and WRITEBACK, zero otherwise
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - reset of the pclk domain, active low, asynchronous at the pin
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - transfer ends
   * - ``apb_pslverr``
     - out
     - 1
     - transfer ends with an error, valid with ``apb_pready``
   * - ``tck``
     - in
     - 1
     - TAP clock, 25 MHz
   * - ``trst_n``
     - in
     - 1
     - TAP reset, active low, asynchronous
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1
     - TAP mode select and data in, sampled on rising ``tck``
   * - ``jtag_tdo``
     - out
     - 1
     - TAP data out, from a register clocked on falling ``tck``
   * - ``scan_mode``
     - in
     - 1
     - 0 in function and MBIST, 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - 1 while scan chains shift
   * - ``scan_in``
     - in
     - 32
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - scan chain outputs

``scan_mode`` and ``scan_en`` must be 0 in functional use.

Request and response handshakes
-------------------------------

Both ports are valid/ready handshakes on ``clk``. Once ``req_valid`` is high it must
stay high, with the other ``req_*`` inputs unchanged, until the request is accepted.
``req_ready`` does not depend on ``req_valid`` or the other request inputs in the same
cycle. Once ``rsp_valid`` is high it stays high, with the ``rsp_*`` outputs unchanged,
until ``rsp_ready`` takes the response. ``rsp_ready`` may be held low for any time.
The slice never needs ``req_valid`` or ``req_ready`` to change before it raises
``rsp_valid``, so the mesh stop may wait for a response before it sends a request.

Every accepted request gets exactly one final response (DATA, ACK, MISS or ERROR)
carrying its ``req_id``. A request can also cause WRITEBACK responses, with the same
id, which all come before its final response. ``req_id`` is not interpreted. The
slice holds at most 32 requests at a time, each from its acceptance until its final
response is taken, so ids that are unique among the outstanding requests identify
every response.

Opcodes
-------

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - code
     - request
     - outcome
   * - 0
     - READ
     - hit: DATA with the line, the line becomes most recently used. Miss: MISS, nothing changes.
   * - 1
     - WRITE
     - hit: bytes with ``req_mask`` set are replaced, the line becomes DIRTY and most
       recently used, ACK. Miss with ``req_mask`` all ones: the line is allocated DIRTY
       with ``req_wdata``, ACK. Miss with any mask bit clear: MISS, nothing changes.
   * - 2
     - FILL
     - miss: the line is allocated CLEAN with ``req_wdata`` (the mask is ignored), ACK.
       Hit: the stored line keeps its data and state (a DIRTY line keeps its dirty
       data), becomes most recently used, ACK.
   * - 3
     - FLUSH
     - hit on a DIRTY line: WRITEBACK with the line, then the line is invalidated, ACK.
       Hit on a CLEAN line: the line is invalidated, ACK. Miss: ACK.
   * - 4 to 7
     - reserved
     - ERROR. No bank sees the request and no state changes.

A request whose address belongs to another slice also gets ERROR and touches no
bank. The slice of an address is
``addr[22:15] ^ addr[30:23] ^ addr[38:31] ^ {1'b0, addr[45:39]}``, compared with
the SLICE_ID in force (section SLICE_ID in force). Allocating a line can evict other lines of its set. Each evicted DIRTY
line leaves as a WRITEBACK with its own address and data; a CLEAN one leaves
silently. Which lines are evicted follows from the replacement and allocation rules
of the Thelxinoe slice plan (section Allocation, compaction and eviction), which a
checker must model exactly, since the COMPACTIONS counter and the WRITEBACK
sequence depend on them.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - code
     - response
     - fields
   * - 0
     - DATA
     - ``rsp_data`` holds the line, ``rsp_addr`` the request's line address
   * - 1
     - ACK
     - ``rsp_data`` zero, ``rsp_addr`` the request's line address
   * - 2
     - MISS
     - as ACK
   * - 3
     - WRITEBACK
     - ``rsp_data`` holds the victim's line, ``rsp_addr`` the victim's line address
   * - 4
     - ERROR
     - ``rsp_data`` zero, ``rsp_addr`` is ``req_addr[45:6]`` as received

Order and meeting requests
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two requests to one line
     - they take effect and complete in arrival order
   * - two requests to one set of one bank (same ``addr[14:9]`` and bank)
     - they take effect and complete in arrival order; the later one waits in the bank
   * - requests to different sets or banks
     - the order of their responses is free
   * - an ERROR and any other request
     - the order of their responses is free
   * - WRITEBACKs of one request
     - in eviction order (the order of the plan's rules), all before its final response
   * - a bank's write-data buffer full
     - ``req_ready`` can stay low while the port register holds a WRITE or FILL for that bank; requests are never lost or reordered within a set
   * - ``rsp_ready`` held low
     - every bank stops when its response queue is full and the slice stops accepting requests once it holds 32 or a bank's credits run out; no response is lost, and traffic resumes when ``rsp_ready`` rises
   * - ``CTRL`` written while requests are outstanding
     - each request sees the old or the new value; the new value is in force for every request accepted after the clk side has taken the copy (within 20 ``clk`` and 4 ``pclk`` cycles of the write's end)
   * - ``SLICE_ID`` written, or ``presetn``, after a request was accepted
     - only the register changes; the SLICE_ID in force stays until the next ``rst_n`` or BIST run (section SLICE_ID in force)
   * - MBIST started with requests outstanding
     - ``req_ready`` falls within 4 ``clk`` cycles of the start; every accepted request still completes, including its responses, before BIST touches a macro

Sustained rates: with requests spread round robin over the eight banks and
``rsp_ready`` high, the slice accepts one request and returns one read hit each
cycle. One bank alone accepts a WRITE that keeps its length every other cycle, at
any ``WRITE_BUFFER_DEPTH``, as long as each WRITE goes to another set than the four
before it. A bank is also limited by its seven request credits (a WRITE holds one for
13 cycles) and by the crossbar, which takes at most one response every other cycle
from one bank. READs to one bank alone return one every third cycle, because each READ
holds one of the bank's three data entries for nine cycles. With requests spread round
robin, a bank accepts one WRITE every
eight cycles while other banks take the cycles between. A WRITE that grows a line past its free neighbours stalls
its bank while the set is compacted or lines are evicted.

Hit latency: a READ hit accepted on edge ``n`` with no other traffic returns
``rsp_valid`` with ``rsp_ready`` high by edge ``n + 12`` at the latest.

Mesh stop rules
---------------

The slice cannot tell a stale fill from a fresh one, and a WRITEBACK can overwrite
bytes written around it in memory, so the mesh stop keeps these rules:

- When the mesh stop sends a WRITE, it drops every fill of that line that it has
  fetched or is fetching, and it does not fetch for a MISS of that line that answers
  a request sent before the WRITE. To get the line it repeats the READ.
- Memory applies a WRITEBACK before any later fetch of the same line.
- On a MISS for a partial WRITE the mesh stop writes the masked bytes to memory, after
  every WRITEBACK of that line that came before the MISS.
- The mesh stop takes responses whatever its own resources; a MISS that finds no
  free fetch slot is simply not fetched.

Without the first rule a late FILL can install old data as CLEAN over a line that was
written and then evicted, and a later partial WRITE would carry the old data back to
memory. The message model checks every rule but the third (Protocol and pipeline
models, section Left out).

Registers
---------

The APB block answers only at word addresses. Registers marked clk are held in the
clk domain and read through a handshake, which adds wait states.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4C4C4331
     - design identifier
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - bit 0 COMPRESS_EN: 0 stores every line written or filled from then on as RAW. Bits 31:1 read 0.
   * - 0x008
     - SLICE_ID
     - RW
     - 0x00000000
     - bits 7:0, this slice's number in the address hash. Bits 31:8 read 0. A read returns the register, which can differ from the SLICE_ID in force.
   * - 0x00C
     - STATUS
     - RO, clk
     - 0x00000000
     - bit 0 READY (the request port is open: the banks are initialized, a CTRL and SLICE_ID copy has been taken since ``rst_n``, and no BIST run is on; a later copy in flight leaves it at 1), bit 1 MBIST_BUSY, bit 2 MBIST_DONE, bit 3 MBIST_FAIL (DONE and any macro failed)
   * - 0x010
     - READ_HITS
     - RO, clk
     - 0
     - READ requests answered DATA
   * - 0x014
     - MISSES
     - RO, clk
     - 0
     - MISS responses
   * - 0x018
     - WRITES
     - RO, clk
     - 0
     - WRITE requests answered ACK
   * - 0x01C
     - COMPACTIONS
     - RO, clk
     - 0
     - set compactions
   * - 0x020
     - WRITEBACKS
     - RO, clk
     - 0
     - WRITEBACK responses
   * - 0x024
     - ERRORS
     - RO, clk
     - 0
     - requests answered ERROR, counted when they enter the ERROR register; stops at 0xFFFFFFFF
   * - 0x028
     - COUNTER_CLEAR
     - WO, clk
     - none
     - bits 5:0, one for each counter in address order (READ_HITS, MISSES, WRITES,
       COMPACTIONS, WRITEBACKS, ERRORS). Writing 1 clears that counter, 0 leaves it
       alone. Bits 31:6 are ignored.

The counters are 32 bits. READ_HITS, MISSES, WRITES, COMPACTIONS and WRITEBACKS
wrap. ERRORS saturates: an error that would take it past 0xFFFFFFFF is not counted.
The error that finds ERRORS at 0xFFFFFFFE takes it to 0xFFFFFFFF, and ERRORS then
reads 0xFFFFFFFF under any number of further errors until ``rst_n`` or a
COUNTER_CLEAR write with bit 5 set. A read of ERRORS therefore returns the number of
requests answered ERROR since the last reset or clear, or 0xFFFFFFFF if that number
is 0xFFFFFFFF or more. The counters count two cycles after the event happens in its
bank, which can be before the response leaves the slice; read them once traffic has
drained. ``rst_n`` clears the counters and STATUS, ``presetn`` clears CTRL and
SLICE_ID. COUNTER_CLEAR clears chosen counters without a reset (section Counter
clear).

APB transfers:

- The outputs come from registers. A transfer to ID, CTRL or SLICE_ID ends in its
  first access cycle (no wait state).
- A read of a clk register ends after a handshake with the clk domain. It has 3 wait
  states, or up to 5 when it starts within 2 ``pclk`` cycles after the end of an
  earlier transfer that took the handshake, or is the first after ``presetn``, since
  the handshake must first return to zero.
- A read of a clk register while the clk domain is in reset ends at once with
  ``apb_pslverr`` high and ``apb_prdata`` zero. A read in flight when ``rst_n``
  asserts ends in one of three ways: the same way, with the value from before the
  reset if the clk side answered first, or with the value after the reset if the clk
  side leaves reset before the pclk side sees it.
- Any other address, and any write to a read-only register, ends at once with
  ``apb_pslverr`` high; a write is then ignored and a read returns zero.
- A write to CTRL or SLICE_ID changes the pclk-side register when the transfer ends
  and is then copied to the clk domain.

Counter clear
-------------

A write to COUNTER_CLEAR clears the selected counters without a reset. The write
takes the same handshake with the clk domain as a counter read, with the same wait
states (section Registers), and ends after the clk side has cleared the counters.
COUNTER_CLEAR holds no value, and only its write uses the handshake.

- The clear takes effect at the end of one ``clk`` cycle, the clearing cycle, which
  lies after the first cycle of the transfer and before its last. A selected counter
  is 0 at the end of that cycle, and the count that would have reached it in that
  cycle is lost. Later counts are added as usual.
- At the pins this means: every request accepted after the transfer ends is
  counted, and every request whose response left the slice at least 2 ``clk``
  cycles before the transfer started is cleared. Requests in between may go either
  way. Compactions have no response; with no traffic in flight every count is
  cleared, and a read after the write returns 0.
- Counters whose bit is 0 go on counting without a gap, and ERRORS at 0xFFFFFFFF
  stays there. Writing 0 to every bit takes the handshake and changes nothing.
- ERRORS clears from 0xFFFFFFFF as from any other value. It is 0 at the end of the
  clearing cycle and counts the errors after that cycle from 1 on, as after
  ``rst_n``. This also holds when the count that would take ERRORS from 0xFFFFFFFE
  to 0xFFFFFFFF arrives in the clearing cycle: that count is lost like any other of
  the cycle, so ERRORS reads 0, not 0xFFFFFFFF, and the first error counted after
  the clear makes it 1.
- COUNTER_CLEAR is write-only. A read ends at once with ``apb_pslverr`` high and
  ``apb_prdata`` zero, as for any address that a read does not reach.
  ``apb_prdata`` is not defined at the end of a write, as APB3 allows.
- A write while the clk domain is in reset ends at once with ``apb_pslverr`` high
  and is ignored; the counters are zero then anyway. For APB the clk domain is in
  reset from 3 ``pclk`` cycles after ``rst_n`` falls until 25 ``clk`` and 3
  ``pclk`` cycles after it rises. A transfer that starts outside that window, and
  not within 3 ``pclk`` cycles of its start, is served. A transfer that starts inside
  the window ends at once with ``apb_pslverr`` high or is served with at most 5 wait
  states. The same holds for reads of the clk registers.
- During a BIST run the clk domain is out of reset, so a write clears as usual.
  BIST itself neither counts nor clears.
- If ``rst_n`` falls during the transfer, the transfer ends within its normal
  bound or 4 ``pclk`` cycles after the fall, with ``apb_pslverr`` high or normally.
  In both cases every counter is zero after the reset and counts every request
  accepted after it.
- If ``presetn`` falls during the transfer, the transfer is abandoned as any other.
  The clear then takes effect or not, for all selected counters alike, and if it
  does, within 1 ``pclk`` and 4 ``clk`` cycles after the pin falls.
- The copy of CTRL and SLICE_ID to the clk domain has a handshake of its own and
  never clears a counter.

SLICE_ID in force
-----------------

The slice check of every request and every address that the slice rebuilds use the
SLICE_ID in force, which is not always the register. Lines keep no ``addr[22:15]``, so
``rsp_addr`` of DATA, ACK, MISS and WRITEBACK is rebuilt from the line's tag, set and
bank and the SLICE_ID in force. The value in force therefore changes only while the
cache is empty:

- After ``rst_n``, and after a BIST run, the value in force follows the register
  until the first request is accepted.
- From the first accepted request on, neither a write of SLICE_ID nor ``presetn``
  changes the value in force. The register takes the new value, reads it back, and the
  value goes into force at the next ``rst_n`` or BIST run.

A write or ``presetn`` that ends at least 20 ``clk`` and 4 ``pclk`` cycles before the
first request is accepted is in force for that request. This holds for writes at any
spacing, back to back included, and for a write that ends while the clk side leaves
``rst_n`` and fetches its copy. One that ends later may come into force either before
that request or at the next ``rst_n`` or BIST run. Requests of any opcode, ERRORs
included, count as accepted.

Every response therefore carries the address of its request, and every WRITEBACK the
address of its own line.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads
``0101``. Test-Logic-Reset, entered by ``trst_n`` or five TMS ones, selects IDCODE
and sets RUN to 0.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - IR
     - instruction
     - DR bits
     - function
   * - 0000
     - EXTEST
     - 1
     - selects BYPASS; the boundary register belongs to the chip's pads
   * - 0001
     - IDCODE
     - 32
     - captures 0x4C4CC001
   * - 0010
     - SAMPLE/PRELOAD
     - 1
     - selects BYPASS
   * - 1000
     - MBIST_CTRL
     - 1
     - bit 0 RUN. Capture-DR loads RUN, Update-DR writes it on the rising ``tck`` edge that leaves Update-DR. A change of RUN from 0 to 1 starts one BIST run; while a run is going on it starts nothing.
   * - 1001
     - MBIST_STATUS
     - 81
     - captures DONE in bit 0 (shifted out first) and the fail bit of macro ``m`` in bit ``1 + m``; what is shifted in is dropped
   * - 1111
     - BYPASS
     - 1
     - captures 0
   * - others
     - BYPASS
     - 1
     - as BYPASS

Macro ``m`` is bank ``m / 10``, and within the bank ``m % 10``: 0 to 7 the data
macros, 8 the tag macro, 9 the segment-map macro. DONE and the fail bits read 0 from
the start of a run until it ends, and then hold the result until the next run or
``rst_n``. STATUS bit 2 follows DONE.

The TAP takes ``jtag_tms`` and ``jtag_tdi`` on rising ``tck``, and every register but
the one that drives ``jtag_tdo`` works on that edge. ``jtag_tdo`` comes from a register
clocked on falling ``tck``, as IEEE 1149.1 asks. A bit appears on the falling edge after
the rising edge that brings it to bit 0 of its register, and holds until the next
falling edge, so a tester or the next TAP in the chain samples it on the rising edge in
between. From the first falling ``tck`` edge outside Shift-IR and Shift-DR ``jtag_tdo``
is 0; ``trst_n`` does not change it before that edge.

MBIST access sequence
---------------------

1. Take the TAP to Run-Test/Idle (``trst_n`` or five TMS ones, then one zero).
2. Load IR with 1000 (MBIST_CTRL) and shift in RUN = 0, then RUN = 1. Update-DR of
   RUN = 1 starts the run. ``req_ready`` falls, outstanding requests complete, and
   the March C- test runs on all 80 macros in parallel.
3. Load IR with 1001 (MBIST_STATUS) and shift 81 bits until bit 0 (DONE) reads 1.
   Bits 1 to 80 are then the fail bits.
4. When the run ends the banks rewrite every tag and map row and ``req_ready`` rises
   again, within 4,000 ``clk`` cycles of the Update-DR; cycles in which ``rsp_ready``
   holds back a response outstanding at the start add to that bound. BIST erases the
   cache: every line is invalid afterwards.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - reset
     - minimum low time
     - what it does alone
   * - ``rst_n``
     - 2 ``clk`` cycles
     - Clears all clk-domain state at once: every line is invalid, outstanding requests
       are dropped without a response, counters and STATUS are zero, a BIST run is
       aborted. ``req_ready`` and ``rsp_valid`` are low from the first ``clk`` edge of
       the reset, and ``req_ready`` stays low until the banks have rewritten every tag
       and map row (64 cycles) and the clk side has fetched CTRL and SLICE_ID from the
       APB side: ``req_ready`` rises at most 100 ``clk`` cycles and 6 ``pclk`` cycles
       after the pin rises while ``presetn`` is high (86 ``clk`` cycles at the rated
       clocks in the slice bench, run rel15). APB and TAP go on; APB transfers to clk
       registers end with ``apb_pslverr`` while the clk domain is in reset for APB,
       which ends 25 ``clk`` and 3 ``pclk`` cycles after the pin rises at the latest
       (section Counter clear).
   * - ``presetn``
     - 2 ``pclk`` cycles
     - Sets CTRL and SLICE_ID to their reset values; a transfer in progress is
       abandoned and ``apb_pready`` stays low until 2 ``pclk`` cycles after the pin
       rises. The reset values are then copied to the clk domain, within 20 ``clk``
       and 4 ``pclk`` cycles. CTRL takes effect then. SLICE_ID's reset value comes
       into force only as a write would (section SLICE_ID in force), so after any
       accepted request the SLICE_ID in force is kept. Cache contents, counters and
       the TAP are kept; requests go on.
   * - ``trst_n``
     - 1 ``tck`` cycle
     - Takes the TAP to Test-Logic-Reset, IR to IDCODE and RUN to 0. A BIST run goes on
       to its end and its result stays readable. A RUN rise that the clk side has not
       taken when ``rst_n`` asserts, or that comes while the clk domain is in reset,
       starts its run when the clk reset ends if RUN is still 1 then. A RUN rise that
       ``trst_n`` cuts within 4 ``clk`` cycles of its Update-DR may or may not start a
       run. Release ``trst_n`` with ``jtag_tms`` high.

Resets may come in any order and overlap. A transfer in the first cycle after a port
is ready again is served normally. During scan test (``scan_mode`` 1) resets are
controlled by the tester.
