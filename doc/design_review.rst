Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan. Each finding below has the case that fails, its
severity, the fix now in the Thelxinoe slice plan and the bench run, model or flow
run that covers it. Bench runs are named by their plusargs (``test=evict``); the
runs table in runs/ gives the flow runs. A second reading of the plan added the
case S1. The cases L6 and T1 were found after RTL freeze. The rows W, G and P come from
fresh readers who had only the requirements and the changed sections of the plan for the
write rate of one bank (W), the bank's supply grid (G) and the top's supply grid (P). The
rows C come from a fresh reader who had only the requirements, the interface's register
sections and the plan of the counter clear change (Counter clear change), before its patch
was written. The rows E come from a fresh reader who had only the requirements, the
interface's sections Registers, Counter clear and Resets, the plan of the ERRORS saturation
change (ERRORS saturation change) and the plan's sections Top, Resets and Spare cells, before
that change's patch was written. The test of rows E1, E2, E4 and E5 was extended after that
reading (ERRORS saturation change, section Test).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A FILL miss to a set of dirty RAW lines, with a read hit to the same bank one
       cycle later, needs a victim read that never happens, and its DATA, WRITEBACK
       and ACK overflow a two-entry queue. With dirty ZERO lines at the top ranks one
       RAW fill needs five WRITEBACKs.
     - blocker
     - Each victim takes its own data read on the stall path; a three-entry response
       queue admits a WRITEBACK only into an entry not reserved for a final response;
       a credit returns with the final response; when only segments are short the
       victim is the highest-ranked way that holds segments.
     - ``test=evict``, pipeline model
   * - O2
     - Round-robin writes put the next request's B1 on the cycle of the earlier
       write's row write, and read-hit rank updates meet the same conflict on the
       single-port macros.
     - major
     - A slot scheduler gives each request its B1, B3 and row-write cycles; read hits
       write the tag row in B3; the set interlock covers reads.
     - ``test=hazards``, pipeline model
   * - O3
     - A write-data buffer entry held until the merge limits a bank at depth 1 to a
       write every ten cycles, so round-robin writes drop the slice to about 0.8
       requests a cycle.
     - major
     - The entry frees when its data enters the write pipeline after B2; writes have
       their own credit count equal to the depth.
     - ``test=writes``
   * - O4
     - With one output register and a registered grant, the response popped while
       ``rsp_ready`` is low has nowhere to go.
     - major
     - Two-entry skid at the crossbar output; a grant only when a slot is free,
       counting the transfer in flight.
     - ``test=random`` and ``test=evict`` with ``rsp_ready`` backpressure
   * - O5
     - An ERROR response for a slice-ID mismatch has no path to the port.
     - minor
     - One-entry ERROR register as the crossbar's ninth source; ``req_ready`` low
       while it is full.
     - ``test=errors``
   * - L1
     - With COMPRESS_EN at 0 the fifth RAW fill to a set evicts an invalid way of the
       top rank, frees nothing and loops; a growing write could evict itself.
     - blocker
     - The victim is the highest-ranked valid way other than the line being written;
       invalid ways always hold the top ranks; at most seven victims.
     - ``test=evict`` (five RAW fills, growing writes to the LRU line)
   * - L2
     - A one-cycle ``rst_n`` releases the top and the banks on different edges, and a
       request accepted while ``req_ready`` is still high in reset is never answered.
     - major
     - The reset is stretched to at least 16 cycles and reaches top and banks through
       equal pipeline depth; ``req_ready`` is gated by the synchronizer output; the
       reset is ORed into clock-gate enables; minimum lengths are specified.
     - ``test=resets``, ``test=crossings``
   * - L3
     - Opcodes 4 to 7 reach a bank that decodes only their low bits, so opcode 5 acts
       as a WRITE.
     - major
     - Steering decodes the opcode and answers 4 to 7 with ERROR through the ERROR
       register, counted in ERRORS.
     - ``test=errors``
   * - L4
     - ``rst_n`` alone resets the clk-side SLICE_ID to 0 while the APB side keeps its
       value, so every later request gets ERROR; a counter read during the clk reset
       stalls APB.
     - major
     - After its reset the clk side fetches a fresh copy and ``req_ready`` waits for
       it; APB reads of clk registers end at once with PSLVERR during the clk reset.
     - ``test=resets``, ``test=crossings``
   * - L5
     - At MBIST start the collars switch with credits and queues live; at exit every
       map row reads zero, so the first fill evicts without end.
     - major
     - MBIST start closes ``req_ready`` and waits for every credit and queue; after the
       run the banks rerun the full initialization before ``req_ready`` rises.
     - ``test=mbist_traffic``
   * - B1
     - The top's cells fill only a spine of about 8.5 um at 56%, but about 1,196
       east-west wires need 25 to 30 um of M2, M4 and M6.
     - blocker
     - Each bank keeps M6 free in a 54.5 um band along its port edge and the spine's
       buses run on M6 over the bands. The first global routes showed the spine's own
       wiring still needs about 31 um, so the spine is sized by its buses (30.78 um)
       and the top's utilization (28.7%) stands as a miss of 56%.
     - slice-g7: 28 tracks over, listed miss (overflow was 433,412 in slice-g2)
   * - B2
     - Slice outputs were counted from the clk pin and missed 425 ps.
     - none
     - Not a fault: sign-off counts port budgets from the mean clock arrival at the
       port registers, which leaves about 488 ps.
     - slice-p7: ``rsp_ready`` +114 ps, ``req_wdata`` +6 ps, ``req_valid`` -7 ps,
       ``rsp_data`` -66 ps, listed miss
   * - B3
     - The first bank outline of 90 x 220 um cannot hold its arrangement and gives 42%.
     - major
     - The outline is sized from the synthesis at 56% with the measured placement
       growth, counting the port band.
     - bank-p8: 55.9% placed, 88 um wide
   * - B4
     - SRAM inputs need about 50 ps of hold from their typical view, about 1,100 pins
       a bank, unbudgeted.
     - minor
     - About 1,100 hold buffers a bank are counted in its cells and in the B1, B3 and
       write budgets.
     - not run yet: hold repair comes with the clock tree, listed miss
   * - S1
     - A READ misses and the mesh stop fetches the old value; a full-mask WRITE then
       stores new data, the line is evicted and written back, and the late FILL
       installs the old value as CLEAN. The slice cannot tell the fill is stale.
     - major
     - The mesh stop rule in the Thelxinoe slice interface (section Mesh stop rules).
     - message model, with the rule off (counterexample) and on (passes)
   * - L6
     - SLICE_ID is 5 and the cache holds DIRTY lines. ``presetn`` alone resets
       SLICE_ID, and its copy reaches the clk side while requests go on. Requests of
       slice 5 now get ERROR, requests of slice 0 are accepted into the same sets, and
       their evictions write the slice-5 lines back with ``addr[22:15]`` rebuilt from
       0, to other lines' addresses. An APB write of SLICE_ID with lines held does
       the same.
     - blocker
     - The clk side puts a new SLICE_ID into force only while the cache is empty,
       from ``rst_n`` or BIST until the steering first holds a request. Otherwise
       only the APB register changes, and the value goes into force at the next
       ``rst_n`` or BIST run. The slice check uses the value in force.
     - ``test=resets`` (DIRTY lines under SLICE_ID 5, ``presetn`` in mid-traffic,
       evictions), ``test=mbist`` (write with lines held, then BIST), ``test=crossings``
   * - T1
     - In scan shift the collars stay functional and nothing disables the macros, so
       every shift edge writes the SRAMs from the shifting input registers, and
       capture reads unknown data.
     - major
     - Each SRAM wrapper ANDs ``ce_in`` and ``we_in`` with ``!scan_en`` after the
       collar mux. The address is not gated, so the B1 path keeps its one mux.
     - ``scan-shift-bank`` and ``scan-shift-slice``: every macro's enables 0 at every
       shift edge, with one macro's enables tied to ``scan_en`` as the failing case
   * - 5
     - Writes that keep their length, sent to different sets of one bank at
       ``WRITE_BUFFER_DEPTH`` = 1 with ``rsp_ready`` high, are taken one every seventh
       cycle, against one every other cycle in the requirements. Two request credits
       held 13 cycles each, one holding register behind the buffer and a write credit
       returned only after B2 each bind before that rate.
     - major
     - Seven request credits and 40-bit contexts, three holding entries behind the
       buffer with the write credit returned as the data arrives when a holding entry
       is sure to be free, four row copy slots, drop and replay of writes that meet C1
       blocked behind the stall path, eight response headers beside three data
       entries, and writes issued at least two cycles apart.
     - ``test=writes`` (``bank_writes_per_kcycle``: 143 before, 500 after at depths
       1, 2 and 3), ``test=workload`` and ``test=random`` (drops)
   * - W1
     - At depth 2 or 3, writes offered every cycle issue in consecutive cycles, so their C1 and A cycles fall on both parities and close the bank: 375 and 307 writes per kcycle.
     - major
     - A write, fill or flush issues at least two cycles after the previous one.
     - ``bench-depths`` (500 per kcycle at depths 1, 2 and 3); the pipeline model passes without the rule, so it paces writes and guards no hazard
   * - W2
     - At depth 1 one disturbance (a READ in the stream, a growing write, ``rsp_ready`` low for 2 to 5 cycles) shifts the stream by a cycle; each write then waits a cycle, three holding entries cover only six cycles, and the rate settles near 350 to 400 per kcycle for the rest of the stream.
     - major
     - None needed. The drop was not reproduced at depths 1, 2 and 3, from outside the bank or inside it. After a stall the stream slips by one cycle once, and the next write gets its write credit back early again. A fourth holding entry (576 bits) was not built.
     - ``bench-depths`` at depths 1, 2 and 3: ``test=writes_disturbed`` with ``rsp_ready`` low 0 to 40 cycles, one READ, a write growing in place, a growing write that compacts its set or evicts, a fill with and without an eviction, and a FLUSH of a DIRTY line. Each run checks 500 per kcycle before and after and gave it (Write rate of one bank at write-buffer depth 1, section Rate after one disturbance); with the early write credit removed every run fails at 333
   * - W3
     - Three data entries reserved at issue for nine cycles limit reads to one bank to one every third cycle, which the interface did not state.
     - minor
     - To be stated in the interface with the change.
     - trial bench run, 333 reads per kcycle to one bank
   * - W4
     - The early write credit's wording allowed two returns in one cycle at depth 2 or more, losing a credit.
     - minor
     - The plan states the strict reading: the early return only when the buffer is empty at the start of the arrival cycle. The bench's assertions check that no entry is overwritten; no assertion yet counts returns owed per cycle.
     - bench assertions in every run; pipeline model at depths 1 to 3, which checks two returns in one cycle and the move after an early return, and fails at depth 2 without the empty-buffer condition
   * - G1
     - The bank's sign-off feeds every M6 pin as an ideal source and the slice sees each bank pin as one node, so the drop along the bank's M6 pins between the top's M7 straps (about 1.7 mV, 0.24%, at the worst phase) is measured at neither level.
     - major
     - The bank's sign-off is fed at the points where the slice's stacks land on its pins (scripts/bank_sources.py), and the south row's M7 straps stand 2.7 um apart as the north row's. A check fails when the committed points differ from the slice floorplan's.
     - bank sign-off of outline3: 0.552% VDD, 0.593% VSS at the landing points (rel2's bank read 0.604% on VSS at 5.4 um); ``make check-floorplan-slice``
   * - G2
     - An M6 blockage over the whole band, present when the grid is built, would cut the band's new supply straps away and bring back bank-r2's 10.4% drop.
     - major
     - The grid sees a blockage at the band's foot only; the router's blockage over the band is made after the grid. The floorplan check counts M6 supply shapes in the band.
     - ``check-floorplan`` and its failing case, bank-r6
   * - G3
     - The hold-buffer strips beside the tag and map macros (2 um) cannot hold about 1,300 buffers a macro.
     - minor
     - None yet; hold repair places the rest in the neck.
     - bank-r6 routed clean
   * - P1
     - The top's M7 straps stopped at the port bands, so the bank's 15 band supply pins of each net (30.9 mA a bank and rail) had no feed from the top, which neither level's analysis shows.
     - blocker
     - M7 straps run into the bands down to their foot (13.5 um), with stacks on every band pin.
     - int3: sign-off's ir check of the slice passes with each bank at its own run's power (1.50% VDD, 1.00% VSS); rel2: 1.46% VDD, 0.98% VSS at 746.4 mW
   * - P2
     - The drop budget holds only for bumps at (25, 25) um from the slice's corner; at other bump phases the top alone reads up to 2.2%.
     - major
     - The slice is 400 x 500 um, eight by ten pitches, so an array on the bump lattice sees one phase; a mirrored slice sees the other parity. Both parities were run and the committed sources are the worse one (VDD at even row and column).
     - outline3: 1.54% VDD, 1.07% VSS at even parity, 1.11% and 1.11% at odd parity (Slice supply grid record)
   * - P3
     - Pin ends of the south row's M6 pins lie up to 4.45 um beyond the outermost M7 stack, about 0.55 to 1.16 mV more than the budget's line.
     - minor
     - With stacks every 2.7 um in both rows every pin end lies within 2.1 um of a stack, and the ends count in the bank's own run.
     - bank sign-off of outline3, as G1
   * - H1
     - The spares load "whenever the out entry is full": with both spares full and ``rsp_ready`` low for three cycles, the oldest queued response is overwritten by the empty merge bus and lost.
     - blocker (as worded)
     - A spare loads only when a response lands while the out entry is full (the registered grant), and the plan says so. The RTL did this already; the wording was loose.
     - assertion ``a_skid_overflow``; bench ``test=random`` (its closing port streams, also ``+test=ports``) with random and every-other-cycle ``rsp_ready``
   * - H2
     - The head's hold was undefined: read literally, a stalled head is overwritten from the spill, and a "free" that excludes the pop halves the request rate.
     - major
     - The head loads when it is free (not valid, or sent this cycle) and the spill when it is not; both capture the fields only while the registered ready is high. Assertions check that a held head or spill is never loaded.
     - assertions ``a_head_kept``, ``a_spill_kept``; bench ``test=random`` (its closing port streams, also ``+test=ports``) with ``req_valid`` toggling and a held head that the spill stands behind
   * - H3
     - An empty out entry with ``rsp_ready`` low would never load, so a response that lands then is lost against a mesh stop that waits for ``rsp_valid``.
     - major
     - An empty out entry takes the next response whatever ``rsp_ready`` is.
     - assertion ``a_out_filled``; bench ``test=random`` (its closing port streams, also ``+test=ports``) with random ``rsp_ready``; a mesh stop that holds ready low until it sees valid is not run
   * - H4
     - A mirrored slice, or one shifted by an odd number of pitches, sees the other parity of the checkerboard, so "no other phase occurs" was false.
     - major
     - Both parities were run; the committed sources are the worse one, and the integration notes require the bump lattice.
     - outline3 at even and odd parity (Slice supply grid record)
   * - H5
     - The head and spill gates are open in every idle cycle while the port is open, and the out entry's whenever it holds a response, so the port registers cost clock power in idle.
     - minor
     - Accepted. The sustained-write workload, which sets the IR figure, clocks them in every cycle anyway.
     - sign-off power of the slice (workload)
   * - H6
     - Fields captured without ``req_valid`` sit in an invalid head; any decode not qualified by the head's valid bit would act on them.
     - minor
     - Every use of the head (bank valid, ERROR load, counters) is qualified by ``head_valid``.
     - bench ``test=random`` (its closing port streams, also ``+test=ports``) with junk on the request fields while ``req_valid`` is low; four-state runs
   * - H7
     - The spill and the spares hold only through their gates, so a gate held open in a functional mode would overwrite them.
     - minor
     - The gates' test enable is ``scan_en`` alone, held at 0 in func, capture and mbist (sign-off's modes).
     - sign-off clocks and structure checks
   * - H8
     - Banks at 98.28 um would put the origins off the site and track grids.
     - minor
     - The bank is 98.064 um wide and the origins are multiples of 0.432 um (100.224 um pitch); 1.264 um stay free at the east edge, so banks of abutted slices stand at least 1.264 um apart.
     - slice floorplan of int6
   * - H9
     - The slice's corners are fed worst, the south-east and north-west corners by two VDD bumps 50 um away.
     - minor
     - Judged: the worst VDD point of both parities is the south-east corner of the edge rows, within the share.
     - outline3 at both parities
   * - H10
     - After a clk-only reset the CTRL and SLICE_ID copies are not said to be redone.
     - minor
     - Not a change of this round. After ``rst_n`` the SLICE_ID in force follows the register until the first request is accepted, and CTRL takes effect from every copy (Thelxinoe slice interface, section SLICE_ID in force).
     - bench ``test=resets``
   * - K1
     - The slice's IR was judged at one bump phase, which an array of 407.27 x 491.40 um slices cannot give every slice (P2 restated).
     - major
     - Outline of whole bump pitches, 400 x 500 um (H4 for the parity).
     - as P2 and H4
   * - K2
     - The drop along each bank's M6 pins between the slice's stacks, and at the pin ends, was counted at neither level (G1 and P3 restated).
     - major
     - The bank is fed at the stacks' landing points; stacks every 2.7 um in both rows.
     - as G1 and P3
   * - K3
     - Port inputs drove clock-gate enables at the root of large subtrees: ``rsp_ready`` the out gate (563 registers, clocked 277 ps before the port registers' mean) and ``req_valid`` the head and spill gates. Sign-off missed by 19.6 ps in rel2, and builds that did not touch these paths moved them by 20 to 40 ps.
     - major
     - Port inputs reach only flops (Top, in the plan); ``make check-port-endpoints`` fails on a gate enable, a bank pin or an output, and fails on the RTL of rel2.
     - ``check-port-endpoints`` and its failing case; sign-off slack of the release build
   * - K4
     - Each port wire crossed the south bank row as one unbuffered M7 wire of about 230 um and 2.9 kohm, within 10% of the slew limit on the router's extraction and open to coupling along its length.
     - major
     - M7 track plan over the south row (every second track closed, so each crossing has a free track or a strap beside it) and the channels closed below M7 (Slice port crossing record).
     - cross-t3b: sign-off's electrical check passes, worst slew 276.6 ps; release build
   * - K5
     - The top is routed at about 25% against 56%, with one attempt on record.
     - minor
     - Two more attempts (the buses kept to M6 and M7, half the spine's stacks) carried no lower spine; with an outline of whole bump pitches a lower spine cannot save a pitch (Slice top utilization record).
     - slice-u1 to slice-u9 at global route; open
   * - K6
     - A delay put in front of one clock gate when the tree is built is taken back by the evening out of the tree on global routes, which delays every other branch instead: rel3's top registers spread 90 ps, and port skew, clock levels and flat timing failed together.
     - major
     - No delay at the tree; clocks that must differ are set by an ECO step on the routed, extracted slice (Floorplan and clocking, in the plan).
     - bal1 to bal12 (Slice clock balance record); port skew in sign-off's clocks check, ``make clock-levels``
   * - K7
     - The tree builder counts each bank by its latest register, which its timing view gives, so the banks' mean came 28 to 44 ps before the top's, while the port budgets and flat timing count the mean.
     - major
     - The ECO step delays each bank's clock pin until its mean (pin arrival plus 260 ps) is within 8 ps of the top registers' mean.
     - ``make clock-levels`` and ``make flat-timing`` on the release build
   * - K8
     - The slice's chain-end lockups drive ``scan_out``, so they are port registers, but they hung on gated leaves 58 ps after the port registers' mean.
     - minor
     - They hang above their flop's clock gates (Test, in the plan).
     - sign-off's clocks check (port skew)
   * - C1
     - The plan only ORs a clear decode into ``read_start``, so a write to word 10 could still take the unused-address error path, end at once with ``apb_pslverr`` and leave a handshake running behind it for the next read to end on.
     - major
     - Every load of the ``read_start`` net moves to the new OR, so the error decision, the wait for the acknowledge and the launch all take the clear (Counter clear change, section ECO on the routed slice).
     - sign-off's equiv and rtl checks on the ECO's netlist; ``test=counter_clear``
   * - C2
     - A clk-register transfer that starts right after another one waits while the handshake returns to zero, one or two more wait states than the stated bound of 4 pclk and 6 clk cycles, for reads as well as clears.
     - major
     - The interface gives 3 wait states, or up to 5 within 2 pclk cycles after an earlier transfer that took the handshake (Registers and Counter clear).
     - ``test=counter_clear`` (back-to-back clears and reads)
   * - C3
     - "In reset" for APB was not defined at the pins, and the Resets section and the register text disagreed about a transfer some 50 clk cycles after ``rst_n`` rises.
     - major
     - The window is given in pin cycles: from 3 pclk cycles after ``rst_n`` falls until 25 clk and 3 pclk cycles after it rises; a transfer in flight ends within 4 pclk cycles of the fall.
     - ``test=counter_clear`` (reset sweep)
   * - C4
     - Reset pins picked by the gates' fanout can miss an enable or clock gate shared by the six counters, so a clear would do nothing on an idle counter or clear all six.
     - major
     - The counters have no enable or clock gate; the script follows each bit's next state back to the reset tree and stops if a gate feeds anything else.
     - sign-off's equiv and rtl checks; ``test=counter_clear`` (each bit alone)
   * - C5
     - The chain that holds the new flops grows by 6 cells, so the chain description, the shift simulation and the placement order of the chain must follow.
     - major
     - The chain description is written again from the ECO's database and handed off; the flops stand beside ``read_select``; the shift simulation runs through all 32 chains.
     - ``make eco-checks`` (scan shift), sign-off's rebuilt check
   * - C6
     - If ``clear_hold`` had a reset, ``presetn`` could clear some of its bits while the clk side takes the request, and a counter would load a mix of 0 and its sum.
     - major
     - ``clear_hold`` has no reset and changes only at a launch of the handshake.
     - ``test=counter_clear`` (presetn sweep); RTL assertion ``a_clear_hold_stable``
   * - C7
     - If the copy of CTRL and SLICE_ID shared the request, a later CTRL write would clear the counters again with the old bits.
     - minor
     - The copy has its own handshake, and every launch of the read handshake loads ``clear_hold``, with 0 for a read.
     - ``test=counter_clear`` (CTRL and SLICE_ID writes after a clear)
   * - C8
     - The bound on the ``clear_hold`` paths into the counters was not shown; they are deeper than ``read_select``'s.
     - minor
     - The constraints bound every pclk to clk path by one clk period, written by clock, and the counters load 2 clk cycles after the request reaches the synchronizer at the earliest.
     - sign-off's slack and constrained checks on the ECO
   * - C9
     - Comparing the ECO's netlist with a fresh synthesis alone does not prove it equal to the patched RTL.
     - minor
     - Sign-off's rtl check compares the ECO's netlist with the patched RTL itself, besides equiv with the synthesized netlist.
     - sign-off's rtl check
   * - C10
     - Some statements (the clearing cycle, "a following read sees the cleared values" under traffic) cannot be checked at the pins.
     - minor
     - Restated in pin terms: requests accepted after the transfer are counted, those whose response left 2 clk cycles before it are cleared, and with no traffic a read returns 0.
     - ``test=counter_clear``
   * - C11
     - The bounds did not say from which edge they count.
     - minor
     - Bounds are given as wait states and as pclk and clk cycles after a pin changes.
     - ``test=counter_clear``
   * - C12
     - The frozen table and the goals might not allow a clock buffer for the new sinks, and 150 rerouted nets might be tight.
     - minor
     - The pclk leaf takes the six sinks without a buffer. The bound on rerouted nets was kept; sign-off counts 166, and the miss stays open with its attempts (Counter clear ECO record).
     - sign-off's frozen and goals checks
   * - C13
     - The bench plan missed the sweep of each reset through each cycle of the transfer.
     - minor
     - ``test=counter_clear`` sweeps ``rst_n`` and ``presetn`` at their minimum lengths over the transfer.
     - ``test=counter_clear``
   * - E1
     - The second hold round forces ERRORS to 0xFFFFFFF0 while ``error_full`` is still 1 from
       the first. That state cannot be reached: no error is counted, and a correct design reads
       0xFFFFFFF0 where the model expects 0xFFFFFFFF.
     - major
     - Every load of ERRORS follows a COUNTER_CLEAR write of 0x20, and the load module refuses
       to force while ``error_full`` or ``error_pulse`` is 1 (on the netlists, while ERRORS
       is 0xFFFFFFFF or ``error_pulse``'s QN is 0).
     - ``test=errors_saturate`` at RTL and on both netlists; the bench without the clear
       before a load fails at the refusal. The first version of the test, on a design whose
       ``error_full`` never clears, read 0xFFFFFFF0 after 20 errors
   * - E2
     - A pulse register that takes ``error_full`` instead of ``error_full_next`` (M1) differs
       only for an error in the saturating cycle, after which ERRORS wraps to 0 and stays
       there, and for an error in the clearing cycle from the top, which it loses. The test
       required neither case.
     - major
     - The ERROR register loads at most every other ``clk`` cycle, so the first case cannot be
       made at the pins. The bench adds the pulse that takes ERRORS to the top beside a real
       error, and a probe requires the case once. A second clear sweep starts from 0xFFFFFFFF,
       and the round whose error lands in the clearing cycle must read 1.
     - ``test=errors_saturate``; M1 fails at RTL and on the ECO's netlist with its pulse gate
       on ``error_full``'s QN, where the first version of the test passed both
   * - E3
     - The plan's compare of QN[31:1] leaves bit 0 out. At 0xFFFFFFFF with ``error_full`` 0,
       a state never reached in service, the netlist's D pins of ``error_full`` and
       ``error_pulse`` differ from the RTL's, so an equivalence check fails.
     - minor
     - The ECO builds the full 32-bit compare, with bit 0 from the existing inverter on its
       QN (eco/errors_saturate.tcl).
     - sign-off's equiv and rtl checks of the ECO's configuration
   * - E4
     - A compare input left on its tie net drops its bit. The test visited only 0xFFFFFFF0 to
       0xFFFFFFFE, where bits 4 to 31 are 1, so an ERRORS that stops for good at, for
       example, 0xFFEFFFFF passed.
     - minor
     - For each bit k from 1 to 31, ERRORS is forced to 0xFFFFFFFE with bit k at 0 and must
       count two errors.
     - ``test=errors_saturate``; fails on the RTL with bit 20 out of the compare and on the
       ECO's netlist with that bit's OR4 input tied low, which the first version passed
   * - E5
     - No error followed the COUNTER_CLEAR write of 0x1F at the top, so an ``error_full``
       that any clear write resets went unseen, although the next error wraps ERRORS to 0.
     - minor
     - After 0x1F and after each single-bit write from 0x01 to 0x10 at the top, one error and
       then six back to back must read 0xFFFFFFFF.
     - ``test=errors_saturate``; fails with the clear term taken from any bit of
       COUNTER_CLEAR. The clear term from ``take`` alone fails in either version at the first
       read at the top, because ``take`` also strobes every register read
   * - E6
     - Each compare input loads a counter flop's QN net, where the counter's carry path starts
       with 45 ps of slack at SS, and the plan neither bounded these stubs nor read that path.
     - major
     - None needed. Each group's OR4 sits in the cluster nearest its flops, and the edit cost
       the carry path 10.9 ps of setup at SS, from 43.5 ps to 32.6 ps (metal-d2).
     - flat timing at SS, run s14-sta, before and after the edit; sign-off's slack check of
       the ECO
   * - E7
     - Joining ``error_full`` to the nearest leaf of its clock could put it behind a gate that
       opens only in reset, so it would never set and ERRORS would wrap as in release 1.3.
     - minor
     - ``error_full`` joins the leaf net of ``error_pulse`` itself (``clknet_leaf_36_clk``).
     - ``test=errors_saturate`` on the ECO's netlist
   * - E8
     - The bank's goal of at least 756 spare cells is 28 clusters of 27, one short of the
       bank's 29, so a run that loses a cluster still meets it.
     - minor
     - The goal is 783 cells, in the plan and in the bank's spare-stage sign-off
       configuration.
     - sign-off's goals check of the bank with spares
   * - E9
     - The change had no goals, so a run that adds or resizes a cell would meet everything it
       stated and no longer be metal-only.
     - minor
     - Goals in the change's section Goals, held by the ECO's sign-off configuration.
     - sign-off's goals and frozen checks of the ECO
   * - E10
     - The interface's read rule said "errors counted", which can never pass the cap, so its
       cap said nothing.
     - minor
     - The rule counts the requests answered ERROR since the last reset or clear, up to
       0xFFFFFFFF (Thelxinoe slice interface, section Registers).
     - the bench's model, whose ERRORS is that minimum, in ``test=errors_saturate``
