Gate-level simulations of the placed netlists
=============================================

We simulated the slice as netlists: the top's netlist with its eight ``llc_bank`` instances, and
the bank's netlist for each of them, with the kit's cell models and our own SRAM models. Three
checks run on them, each with a case that must fail. The final netlists do not exist yet, so
these runs take the placed ones.

=============  ======================================================  =======================
netlist        written from                                            cells
=============  ======================================================  =======================
bank           the bank's legalized database (WNS +87.3 ps, no run)    39,409 and 10 macros
slice top      the slice's placed database (slice-p7)                  21,719 and 8 banks
slice, flat    both                                                    336,991 and 80 macros
=============  ======================================================  =======================

The counts leave out tap, filler and decap cells, which the netlists do not carry.

Setup
-----

The simulator runs in four states from unknown registers, with timing checks and path delays
off and no random start. The kit models its cells at RVT alone, so the LVT and SLVT cells are
copies under their own names, made from the platform's files on every build. Flop and latch
outputs get 50 ps, so that a flop behind a clock gate still takes the old value of a flop on the
ungated clock. The SRAMs are the testbench's models, whose reads are unknown after a cycle with
the macro disabled and whose ``+mbist_fault`` sticks one bit of the macros whose path contains
the given text.

The kit's clock gate model works with the timing checks off and gave the same results as a
behavioural one, so none of our own stands in for it. The placed netlists also give the same
results with and without the 50 ps, but the clock tree of the final netlists will add events
between the clock pin and the flops.

Clocks and resets follow the Thelxinoe slice interface (section Resets): ``clk`` at 0.943 ns,
``pclk`` at 10 ns and ``tck`` at 40 ns. All three resets are low from time 0. ``trst_n`` rises
after four ``tck`` cycles, then ``presetn``, then ``rst_n``.

=========================  ===============================================  ===========
make target                runs                                             wall time
=========================  ===============================================  ===========
``mbist-netlist``          clean, a fault expected in macro 52, a fault     15 s
                           not expected in macro 69
``reset-check-netlist``    slice, bank, and each reset never asserted       66 s
                           (4 runs)
``scan-shift-slice``       clean, two links swapped, bank inputs crossed    45 s
=========================  ===============================================  ===========

Each run used 4 threads and at most 1.1 GB. The slow run is the slice without ``rst_n``
(52 s), in which unknown values keep the whole slice busy. At this speed the slice needs
neither fewer shift cycles nor a compiled model.

MBIST
-----

The testbench follows the MBIST access sequence of the interface on the TAP pins: Run-Test/Idle,
IR 1000, RUN = 0, RUN = 1, then idle until ``req_ready`` rises, then IR 1001 and 81-bit reads of
MBIST_STATUS until DONE. It checks the Capture-IR value, that RUN reads 0 before the run,
that ``req_ready`` falls within 4 cycles of Update-DR and that the run ends within 4,000 cycles,
and it compares all 80 fail bits with the expected ones.

.. code-block:: text

   req_ready rose 86 cycles after rst_n
   MBIST started: Update-DR from cycle 1387 to 1429
   MBIST cycles 2677 (limit 4000)
   bank 0 pass pass pass pass pass pass pass pass pass pass
   ...
   bank 7 pass pass pass pass pass pass pass pass pass pass
   MBIST failing macros: none

The count runs from the edge that enters Update-DR to the one at which ``req_ready`` is high
again. The RTL bench measures 2,678 cycles from the same edge.

==================================  ==============  ================  ================
run                                 stuck bit       failing macros    verdict
==================================  ==============  ================  ================
clean                               none            none              pass
``u_bank_5.u_data_2``, expected     bit 0 at 0      52                pass
``u_bank_6.u_map``, not expected    bit 0 at 0      69                fail, as meant
``u_bank_0.u_tag``, trial           bit 200 at 1    8                 fail, as meant
==================================  ==============  ================  ================

The last row was a trial outside the make target. Together the faults confirm the numbering of
the interface: macro ``m`` is bank ``m / 10``, data macros 0 to 7, tag 8, map 9. A fault put in
all ten macros of bank 3 failed macros 30 to 39 and no other.

Four-state reset check
----------------------

After the resets and 20 more cycles, the slice testbench requires known values on ``req_ready``,
``rsp_valid``, ``apb_pready``, ``apb_pslverr`` and ``jtag_tdo`` and on each bank's
``rsp_valid``, ``wbuf_free``, ``init_done``, ``event_*`` and ``mbist_fail``, seen at the bank
instances. It checks again after five TMS ones and one zero. The interface gives the TAP no
output enable, so ``jtag_tdo`` itself is checked. ``scan_out`` is left out because in function
mode it shows the last flop of each chain, most of which hold data that no reset clears. The
data outputs are left out as well.

The bank testbench holds ``rst_n`` low for 20 cycles and waits for ``init_done`` (65 cycles).
Its ``mbist_clear`` is held high, as the slice holds it through reset and until a BIST result is
kept: the fail flags of the bank have no reset of their own, and with ``mbist_clear`` low they
stay unknown after ``rst_n`` (our first bank run failed so).

=======================  =====================================================  ================
run                      unknown after the resets                               verdict
=======================  =====================================================  ================
slice                    none (``req_ready`` rose 86 cycles after ``rst_n``)    pass
bank                     none                                                   pass
slice, no ``rst_n``      ``req_ready``, ``rsp_valid`` and every bank output     fail, as meant
slice, no ``presetn``    ``req_ready``, ``apb_pready``, ``apb_pslverr``         fail, as meant
slice, no ``trst_n``     ``req_ready``, ``jtag_tdo``, every bank's              fail, as meant
                         ``init_done`` and ``mbist_fail``
bank, no ``rst_n``       ``rsp_valid``, ``wbuf_free``, ``init_done``,           fail, as meant
                         ``event_*``
=======================  =====================================================  ================

A reset that is never asserted must not start low, even for no time. Our first failing case
began at 0 and was set to 1 at time 0, and the slice came out fully known: the reset
synchronizers took the zero-width pulse and the stretcher did the rest.

Scan shift of the slice
-----------------------

The shift check of the bank (Scan chains, section Shift test) runs unchanged on the slice's
chain description, which expands every bank's chains: 32 chains of 1,961 to 1,963 cells, 62,795
in all, each shifted for 3,926 cycles with every cell compared after every edge from the
1,963rd on.

=================================================  ==========================================
netlist                                            result
=================================================  ==========================================
slice and bank, placed                             32 passed
cells 10 and 11 of chain 0 swapped (in the top)    failed on cells 10 and 11 of chain 0
scan inputs 0 and 1 of ``u_bank_1`` crossed        failed on chains 4 and 5, from the first
                                                   bank cell on
=================================================  ==========================================

The crossing keeps every chain length and inversion, since the bank's chains 0 and 1 both hold
1,853 cells, so only the bits show it. The check's summary line counts failed chains among its
first 40 messages alone, and these all name chain 4, so it reads ``31 passed, 1 failed``. A run
without the limit listed chains 4 and 5 and no other.

The bank netlist and the bank's chain description must come from the same bank database. The
bank netlist and description that stood in the flow's folder had been written an hour apart,
from two placements. With them all 32 slice chains failed from their first bank cell on, while
every top segment passed. MBIST and the reset check passed on that older bank netlist too.

Not checked
-----------

- The final netlists. The make variables ``NETSIM_BANK_NETLIST``, ``NETSIM_SLICE_NETLIST`` and
  ``NETSIM_SLICE_CHAINS`` take them once they exist.
- Timing. Every run is zero-delay apart from the 50 ps at flop and latch outputs.
- Each reset alone, and resets during traffic or BIST. The RTL bench covers these, in four states
  for the reset run alone.
- MBIST with requests outstanding, and faults other than a single stuck bit.

Final netlists
--------------

``make netlist-sims`` on the final netlists (``6_final.v``) of bank-r2 and slice-r3, with the
slice's chain description from its final layout, in 3 minutes 6 seconds on 4 threads:

- ``mbist-netlist``: all 80 macros pass in 2,677 cycles (limit 4,000); the stuck bit in
  ``u_bank_5.u_data_2`` is reported as macro 52 alone, and the unexpected one in
  ``u_bank_6.u_map`` fails the run on macro 69 alone.
- ``reset-check-netlist``: every control output of the slice and of the bank is known after
  the resets, and each of the four runs without one reset fails.
- ``scan-shift-slice``: all 32 chains shift (1,961 to 1,963 cells each through their bank),
  and the swapped pair and the crossed bank inputs fail.

``make scan-shift-bank`` on the bank's final netlist: 4 of 4 chains pass, and the swapped
pair fails on exactly those two cells.
