ERRORS saturation change
========================

The RTL of this change is now part of rtl/ and its test part of the bench, and the slice is
laid out anew with it. This document, the ECO's scripts and its patches describe and
reproduce the ECO as it was built, at commit 7b63b42; the current build does not run them.

Release 1.4 makes ERRORS saturate. The counter stops at 0xFFFFFFFF instead of wrapping, so
that a burst of errors can never read as a few. ``rst_n`` and COUNTER_CLEAR clear it as
before, and the five bank event counters (READ_HITS, MISSES, WRITES, COMPACTIONS and
WRITEBACKS) still wrap. What ERRORS does at the pins is given in the Thelxinoe slice
interface, sections Registers and Counter clear.

The change will be made as a metal-only ECO on spare cells, so its RTL is kept to one
register and a compare. It is written against release 1.3's RTL, which is release 1.2's
with the counter clear applied (Counter clear change).

RTL
---

In release 1.3, ``llc_clk_registers`` counts errors with two registers. ``error_pulse``
registers ``event_error``, the load of the ERROR register, and ``error_counter`` adds the
pulse a cycle later. In the clearing cycle of a COUNTER_CLEAR write with bit 5 set
(``take & clear_hold[5]``) the counter loads 0 instead, and in reset it is 0.

The add is a 32-bit carry chain from ``error_counter`` back to itself, with 45 ps of setup
slack at SS. A saturation in front of the counter, a compare with 0xFFFFFFFF that holds its
value, would lengthen that path. We decide the saturation a cycle ahead instead, on the
pulse register. One register is added, ``error_full``, which is 1 exactly while ERRORS
holds 0xFFFFFFFF:

.. code-block:: text

   error_full_next = !clear & (error_full | (error_pulse & (error_counter == 32'hFFFF_FFFE)))
   error_full     <= error_full_next
   error_pulse    <= event_error & !error_full_next
   error_counter  <= clear ? 0 : error_counter + error_pulse      (unchanged)

``clear`` is the counter's own clear, the clearing cycle or the clk-domain reset. Release
1.3's ECO built a net of this kind for each counter, for ERRORS
``reset_n & !(take & clear_hold[5])``, which is ``!clear`` and can be used as it is.

``error_full_next`` is 1 when the counter will hold 0xFFFFFFFF at the end of the cycle. The
pulse register then loads 0 whatever ``event_error`` is, so the counter never sees a pulse
while it holds 0xFFFFFFFF and never wraps. The counter's next-state logic is not touched.
The compare and the gates after it run beside the carry chain, from the counter's outputs
to the D pins of ``error_full`` and ``error_pulse``, and the only existing path that gains a
gate is ``event_error`` into ``error_pulse``. The slack of these paths is read at SS on the
edited slice.

``error_full`` needs no compare with 0xFFFFFFFF of its own. A clear or reset sets it and the
counter to 0. Without one, the counter reaches 0xFFFFFFFF only from 0xFFFFFFFE with a pulse,
which is the term that sets ``error_full``, and while ``error_full`` is 1 the pulse register
holds 0, so the counter stays. An error dropped at the pulse register is one whose count
would have gone past 0xFFFFFFFF, or would have reached the counter in a clearing cycle,
where it is lost anyway. ERRORS therefore reads what a counter without a limit would read,
capped at 0xFFFFFFFF.

An error is counted at the end of the cycle after ``event_error``, the cycle it spends in
``error_pulse``. Cycle by cycle:

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - case
     - in cycle n
     - at the end of cycle n
   * - below the top
     - ``error_pulse`` 1, ``error_counter`` c below 0xFFFFFFFE, no clear
     - ``error_counter`` c + 1, ``error_full`` 0, ``error_pulse`` takes ``event_error``
   * - reaching the top
     - ``error_pulse`` 1, ``error_counter`` 0xFFFFFFFE, no clear
     - ``error_counter`` 0xFFFFFFFF, ``error_full`` 1, ``error_pulse`` 0, so an error in
       cycle n is dropped
   * - at the top
     - ``error_full`` 1, hence ``error_pulse`` 0, no clear
     - ``error_counter`` 0xFFFFFFFF, ``error_full`` 1, ``error_pulse`` 0, so an error in
       cycle n is dropped
   * - clear from the top
     - ``error_full`` 1, ``error_pulse`` 0, clear
     - ``error_counter`` 0, ``error_full`` 0, ``error_pulse`` takes ``event_error``, so an
       error in cycle n makes the counter 1 a cycle later
   * - clear in the cycle that saturates
     - ``error_pulse`` 1, ``error_counter`` 0xFFFFFFFE, clear
     - ``error_counter`` 0, ``error_full`` 0, ``error_pulse`` takes ``event_error``. The
       pulse of cycle n is lost, as every count of a clearing cycle is.
   * - reset
     - ``reset_n`` 0
     - ``error_counter`` 0, ``error_full`` 0, ``error_pulse`` 0

An error in the cycle before a clear from the top is dropped at the pulse register. Without
saturation its count would have reached the counter in the clearing cycle and been lost,
so the clear looks the same at the pins from the top as from any other value.

Test
----

The test ``errors_saturate`` runs on the patched RTL and on netlists of the patched top, in a
run of its own that is not one of sign-off's twelve. Errors are requests with a reserved
opcode, which the slice answers ERROR without touching a bank. The bench's model stops ERRORS
at 0xFFFFFFFF and lets the other five counters wrap, and every read of a counter is compared
with it.

Counting 2^32 errors would take far too long in simulation, so the bench brings the counter
near its top with a force. With no traffic in flight, it first clears ERRORS with a
COUNTER_CLEAR write of 0x20, which leaves ``error_full`` and ``error_pulse`` at 0. It then
forces the counter's registers to the start value across one rising ``clk`` edge and releases
them. At RTL the force is on ``error_counter``, and on the netlist on the D pins of its 32
flops, so that the flops keep the value after the release. Every start value lies below
0xFFFFFFFE, so the top is reached by real errors, and the forced state (a count below the
top, ``error_full`` 0 and no pulse on its way) is one that the slice can reach. The model's
ERRORS is set to the same value. The force is bench-only, and the slice itself has no way to
load a counter.

A force from any other state builds one that the slice cannot reach. With ``error_full``
still 1 from an earlier round, a counter forced to 0xFFFFFFF0 counts no further error and
reads 0xFFFFFFF0 for good, on a correct design. The load module therefore refuses to force,
and fails the run, while ``error_full`` or ``error_pulse`` is 1. At RTL it reads both
registers by name. The netlists have no common name for ``error_full`` (the ECO's is a spare
flop), so there it takes ERRORS at 0xFFFFFFFF in its place, which is the same thing in every
state the slice can reach, and reads ``error_pulse`` at its flop's QN pin.

The forces are made by a module that the runs of this test bind into the testbench, in one
version for the RTL and one for the netlist. Sign-off's bench may not reach inside the design,
and its gate and mutant simulations flatten the design, so the names that a force needs do not
exist there. The test therefore stays out of sign-off's runs, and a run without the module
fails at its first load. At RTL a force takes a whole variable, so MISSES is loaded by forcing
all five bank counters, the other four to the values they hold. The netlist runs start from
unknown registers and take the banks' RTL.

Error in the saturating cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without a clear, ``error_full_next`` differs from ``error_full`` in one cycle only, the one
whose pulse takes ERRORS from 0xFFFFFFFE to the top. An error that arrives in that cycle must
be dropped. The slice never makes this case. The ERROR register that loads an error is offered
to the response crossbar in the next cycle, and the crossbar's registered grant pops it in the
cycle after that, which is the first cycle in which the register can load again. Errors
therefore reach ``error_pulse`` at most every other ``clk`` cycle, and the smallest gap that
the runs see is 2 cycles (``saturate_error_gap_min``).

The bench makes the case with a pulse of its own. In the first cycle with ``error_pulse`` at 1
and ERRORS at 0xFFFFFFFD, the load module holds the pulse register at 1 across the next rising
edge (at RTL ``error_pulse`` itself, on the netlist its D pin). ERRORS then steps to 0xFFFFFFFE
with the added pulse in flight, and the next error of a back-to-back burst, two cycles behind
the last, arrives beside it. The model counts the added pulse as one more error. The state
the module leaves (a pulse, 0xFFFFFFFE and ``error_full`` 0) is an ordinary one.

Probes
~~~~~~

Bench-only probes look at every falling ``clk`` edge, which sees what the next rising edge
takes. A load of the ERROR register is ``event_error`` at RTL, and on the netlist the enable
pin of that register's clock gate. ERRORS's clear is ``take & clear_hold[5]``, rebuilt on the
netlist from the flops' QN pins.

=====================  =========================================================  ====================
probe                  counts the clk edges with                                  required
=====================  =========================================================  ====================
``clear_pulse_edges``  ERRORS's clear and ``error_pulse`` 1                       its round reads 0
``clear_full_edges``   ERRORS's clear, ``error_full`` 1 and a load of ERROR       its round reads 1
``top_error_edges``    a load of ERROR, ``error_pulse`` 1, ERRORS at 0xFFFFFFFE   at least one
                       and no clear
=====================  =========================================================  ====================

Cases
~~~~~

The test checks these cases:

- Step to the top. From 0xFFFFFFF0, 14 errors sent one at a time take ERRORS to 0xFFFFFFFE,
  and one more to 0xFFFFFFFF. ERRORS is read after each error.
- Hold at the top. Further errors, one at a time and then back to back, leave 0xFFFFFFFF.
  A second round from 0xFFFFFFF0 sends 20 errors back to back, as fast as the slice accepts
  them, so that errors follow closely on the one that reaches the top and are dropped at the
  pulse register. It also reads 0xFFFFFFFF.
- Other bits. At the top, a COUNTER_CLEAR write of 0x1F and then each single-bit write from
  0x01 to 0x10 clears its bank counters, after traffic that moves all of them but
  COMPACTIONS, and leaves ERRORS at 0xFFFFFFFF. After each write one error, then six back to back, must still read
  0xFFFFFFFF. An ``error_full`` that any COUNTER_CLEAR write clears would count them.
- Clear from the top. A write of 0x20 at 0xFFFFFFFF gives 0, and one error then gives 1. An
  ``error_full`` left at 1 would read 0 here. The same is checked after ``rst_n`` from the
  top.
- Error in the saturating cycle. From 0xFFFFFFF0, 20 errors back to back with the added pulse
  at 0xFFFFFFFD must read 0xFFFFFFFF, and so must two more errors. The run fails if
  ``top_error_edges`` did not count. A pulse register that took ``error_full`` instead of
  ``error_full_next`` would pass the dropped error on and wrap ERRORS to 0.
- Each compare bit. For each bit k from 1 to 31, ERRORS is cleared, forced to 0xFFFFFFFE with
  bit k at 0, and given two errors, and must read the start value plus 2. A compare that
  misses bit k, such as an input left on its tie net, would stop ERRORS at the start value
  plus 1. Bit 0 has no round, because a compare without it differs only at 0xFFFFFFFF, where
  ``error_full`` is already 1.
- Clear in the cycle that saturates. ERRORS is brought to 0xFFFFFFFE (a force to 0xFFFFFFFC
  and two errors), and one error is sent against a write of 0x20, a ``clk`` cycle later in
  each round, from before the transfer starts to after it ends. Each round must read 0 or 1
  after the clear, as the interface's rule for requests around the transfer allows, and one
  more error must then add 1. The round that ``clear_pulse_edges`` marks must read 0.
- Clear with an error from the top. The same sweep from 0xFFFFFFFF (a force to 0xFFFFFFFC and
  three errors). An error before the clearing cycle is dropped, so its round reads 0. The round
  that ``clear_full_edges`` marks has its error in the clearing cycle, which must be counted
  and read 1.
- Another counter wraps. MISSES is forced to 0xFFFFFFF0 in the same way, and 20 READ misses
  take it to 0x00000004.

Each sweep fails if none of its rounds hits its probe. The clear crosses to ``clk`` through a
synchronizer, and the number of ``clk`` edges it takes depends on where the launching pclk edge
falls in the ``clk`` cycle. Every round therefore starts on a falling pclk edge 0.2 to 0.35 of
a ``clk`` cycle after a rising ``clk`` edge, so that the error moves by exactly one cycle
against the clearing cycle from round to round. A first version without this stepped over the
clearing cycle in both sweeps and failed with no hit.

Runs
~~~~

``make errors-bench`` runs the test at RTL, and ``make errors-bench-netlist`` on the
synthesized netlist of the patched top, or with ``ERRORS_NETLIST`` on the ECO's final netlist.
All three pass with the same figures: 84,150 ``clk`` cycles, 76 rounds in each sweep, one
hit in each, and ``top_error_edges`` 1. The RTL run takes about 4 s after a build of about a
minute, and each netlist run under 10 s.

The test must be seen to fail on each fault that it is there to find. The RTL faults below
were run without the assertion ``a_error_full``, which would stop each of them first, so that
the bench's own checks, all that a netlist run has, are seen to fail. Each run fails with the
message shown. The patch's first version of the test passed the M1, bit 20 and any-bit
faults.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - design or bench
     - first failure
   * - release 1.3's RTL, with the RTL load module taking ERRORS at 0xFFFFFFFF for
       ``error_full``, which that RTL lacks
     - ERRORS after error 1 of 3 at the top: 00000000, expected ffffffff
   * - ``error_full_next`` without its clear term
     - ERRORS after error 1 of 1 behind a clear from the top: 00000000, expected 00000001
   * - M1, ``error_pulse <= event_error & !error_full``, at RTL and on the ECO's netlist
       with the pulse gate's AO21 taking ``error_full``'s QN in place of the inverter
     - ERRORS after an error in the cycle that takes it to the top: 00000000, expected
       ffffffff; then, in the sweep from the top, ERRORS after a clear at ffffffff with an
       error in its clearing cycle, offset 18: 00000000, expected 00000001
   * - compare without bit 20, at RTL (``(error_counter | 32'h0010_0000) == 32'hFFFF_FFFE``)
       and on the ECO's netlist with that bit's OR4 input on its tie net
     - ERRORS after two errors from ffeffffe: ffefffff, expected fff00000
   * - ``error_full_next`` cleared by any bit of COUNTER_CLEAR (``!(|clear)``)
     - ERRORS after error 1 of 1 after a clear of 1f at the top: 00000000, expected ffffffff
   * - ``error_full_next`` cleared by ``take`` alone, which also strobes every register
       read (the first version also fails)
     - ERRORS after error 1 of 3 at the top: 00000000, expected ffffffff
   * - bench without the clear before a load of ERRORS
     - load of ERRORS with fffffff0 refused: error_full 1 and error_pulse 0, expected both 0
       (on both netlists: ERRORS ffffffff and error_pulse 0, expected below 0xFFFFFFFF and 0)
   * - bench without the added pulse, at RTL and on the synthesized netlist
     - no error arrived in the cycle whose pulse takes ERRORS to the top
   * - bench with the added pulse asked for at 0xFFFFFF00, which the burst never holds
     - the pulse added at 0xFFFFFFFD was not made: no clk cycle in 2000 had error_pulse 1 and
       ERRORS at ffffff00

``error_full_next`` without its clear term also shows the state that a force without the
clear builds. The first version of the test forced 0xFFFFFFF0 beside an ``error_full`` of 1 and
read 0xFFFFFFF0 after 20 errors, where the present test refuses the load.

ECO on the slice with spares
----------------------------

The change is made in metal alone on release 1.4's slice with spares (Thelxinoe slice plan,
section Spare cells), by eco/errors_saturate.tcl. The flop ``error_full`` is a spare SDFHx1
that holds ``error_full_next``, so its QN pin gives the complement. The logic is built from
spares only:

- Eight OR4 compare the counter with 0xFFFFFFFE in groups of four bits. Bit 0 comes from
  the existing inverter on its QN pin, bits 1 to 31 from the QN pins. Each group's OR4 sits
  in the cluster nearest its four flops: bits 0 to 3 in the spine cluster at x = 140 um,
  bits 4 to 11 at x = 60 um, and bits 12 to 31 in the three west-end clusters at
  x = 20 um. Two more OR4 and a NOR2 give the match ``m``, and a spare BUFx4f at
  x = 100 um repeats it on its way to x = 180 um.
- ``error_full_next`` is ``(full | m & error_pulse) & counter_reset_high``, built as two
  NAND2 and an AO21 whose third input stays tied low.
- The pulse register's data pin takes ``event & reset`` ANDed with the inverse of
  ``error_full_next``, by an inverter and an AO21.
- The flop and these gates are in the spine cluster at x = 180 um, 7 um from
  ``error_pulse``. The flop's clock joins the leaf net that clocks ``error_pulse``. It
  enters the chain just before ``error_pulse``, taking that cell's scan input, so no lockup
  is needed.

Each compare input adds one OR4 pin and a wire of up to about 20 um to a counter flop's QN
net, where the counter's carry chain starts. That chain had 45.5 ps of setup slack at SS
from ``error_pulse`` and 43.5 ps from bit 0 in release 1.3 (flat timing of the ECO'd
slice, run s14-sta). The ECO's record gives the slack after the edit.

Goals
-----

Set before the first run, and held by the ECO's sign-off configuration:

==========================  ======  ===============================================
figure                      bound   reason
==========================  ======  ===============================================
cells_added                 0       spares only, fill and tie cells stay
cells_removed               0
cells_moved                 0
cells_resized               0
nets_rerouted               200     about 70 nets change: 32 compare inputs, 10 new
                                    nets, the pulse, reset, clock, scan and tie
                                    nets that the spares join or leave, and the
                                    neighbours that the router moves
==========================  ======  ===============================================

The ECO's script stops unless it uses at most 20 spare cells (17 planned, 18 with the
repeater that the first run's slew at SS called for). The base
layers, ports, pins, pin order, outline and clock tree stay as in the slice with spares,
apart from the new clock sink.
