Slice port inputs into leaf-clocked flops
=========================================

The slice's request inputs and ``rsp_ready`` now reach only plain flops, which are clocked at
the leaves of the tree. Before the change ``rsp_ready`` and ``req_valid`` also drove the
enables of three clock gates, and a gate sits near the root of its subtree. The change is in
the steering and the response crossbar. It has been synthesized, simulated and checked
statically, but not laid out or signed off.

Cause
-----

Sign-off of the release build rel2 (commit d689e74) missed setup at SS on one path, the same
in func, capture and mbist:

.. code-block:: text

   fail setup/func/SS: -0.019614 ns (at least 0), rsp_ready to u_response_xbar.u_out_gate.u_icg/ENA;
        1 of 12322 endpoints miss, by 0.01961 ns in all

``rsp_ready`` arrives 425 ps into the cycle and then crosses the south bank row on about
230 um of unbuffered M7. Its end was the enable of the out entry's gate, which feeds 563
registers and is clocked 277 ps ahead of the port registers' mean, so the path lost those
277 ps. ``req_valid`` reached the enables of the head and spill gates through ``accept`` in
the same way. The earlier attempts (wider wires, an SLVT gate, eight gates, held port drivers,
Slice port crossing record) worked on the wire and not on the endpoint.

Fix
---

We moved every port input off the gates' enables, as the plan's section Top now states.

- Steering: the head and spill registers capture the request fields whenever the registered
  ready ``ready_q`` is high, the head when it is free and the spill when it is not, whether
  or not ``req_valid`` is high. Their enables are ``head_free & (spill_valid | ready_q)`` and
  ``ready_q & !head_free``, which come from registers. ``req_valid`` only sets the valid,
  select and ready flops, so an entry captured without it stays invalid and is overwritten.
  ``ready_q`` is low whenever the spill is full, so a capture never overwrites a held request.
- Crossbar: the out entry's gate opens on ``out_valid | incoming`` (a spare is full only
  behind a valid out entry). The entry's data inputs take one AND-OR of the held entry, the
  spare to be read and the merged response, and ``rsp_ready`` is the only late term of its
  selects. The spare count and read pointer were already registered for both outcomes of the
  handshake and did not change.

Hit latency, throughput and the port protocol are unchanged. We kept the out entry on the
port rather than driving ``rsp_data`` through a select of registered entries whose pointer
alone sees ``rsp_ready``. With the out entry on the port, every ``rsp_*`` output still comes
straight from a register, so the output budget and the hand-off timing model's arcs keep
their form. The other way would put a three-way select of 563 bits between the entries and
the pins. We found no reason against the first way.

New assertions in the RTL:

==========================  ==============================================================
assertion                   property
==========================  ==============================================================
``a_head_kept``             a valid head that is not sent is not loaded
``a_spill_kept``            a full spill register is not loaded
``a_out_kept``              a valid out entry without ``rsp_ready`` keeps its value
``a_out_loaded``            on a handshake with a response available, the out entry takes
                            that response
``a_out_filled``            an empty out entry takes the response in flight
==========================  ==============================================================

Checks
------

The random run of the bench ends with seven streams, which ``+test=ports`` also runs alone
(it is not one of the twelve listed runs). Six are 256 read hits spread round robin over the
banks. Every bank answers its reads in order, the grant is round robin and the skid is first
in, first out, so their responses must leave in the order of acceptance. The streams differ
in their port patterns:

==========================  =====================================================================
stream                      pattern
==========================  =====================================================================
ready_random                ``rsp_ready`` high in half of the cycles at random
ready_even, ready_odd       ``rsp_ready`` high every other cycle, in both phases
valid_pulse_ready_odd       ``req_valid`` high for one cycle with ``req_ready`` high, low for at
                            least one cycle between requests, other values on the request
                            inputs while it is low; ``rsp_ready`` every other cycle
valid_pulse                 as above, without the gaps, ``rsp_ready`` high
valid_random_ready_random   ``req_valid`` pulses with gaps in half of the cycles, ``rsp_ready``
                            at random
head_held                   96 mixed requests, mostly to bank 3, while ``rsp_ready`` is held low
                            for 300 cycles, so that the head waits on credits and the spill
                            captures the inputs between pulses; then ``rsp_ready`` every other
                            cycle
==========================  =====================================================================

Each stream must have every request answered within 4,000 cycles of the last one sent, and a
response that overtakes others is reported when the overtaken one arrives. A response given
twice finds no outstanding request, which the bench already reported. In every cycle of every
run the bench also checks that ``req_ready`` does not move when it changes the request inputs.

A probe run (counters added to a scratch copy of the RTL, ``+test=ports`` alone) counted what
the streams reach:

.. code-block:: text

   PROBE steer spill_junk 7 spill_request 386 spill_request_after_junk 4 head_junk 1142 held_head_idle_port 7
   PROBE xbar two_spares 508 hold 1665 hold_with_incoming 251 take_from_spare 980 take_with_incoming 880

The spill captured the inputs without a request in 7 cycles and took a request after such a
capture 4 times. The head captured them without a request in 1,142 cycles. Both spares were
full in 508 cycles, and the out entry held a response while ``rsp_ready`` was low in 1,665 cycles,
251 of them with another response in flight.

The static check (``make check-port-endpoints``, scripts/port_endpoints.tcl) traces each bit of
the request inputs and ``rsp_ready`` through the synthesized slice and fails on any end that is
not a register's data pin. On this change:

.. code-block:: text

   PORT  req_valid (1 bit): 12 endpoints, 12 register
   PORT  req_wdata* (512 bits): 1024 endpoints, 1024 register
   PORT  rsp_ready (1 bit): 565 endpoints, 565 register
   PORT CHECK PASS: every port input ends on registers' data pins alone

On the steering and crossbar of commit f26b634 (``make check-port-endpoints-case``, which
must fail on exactly these three):

.. code-block:: text

   FAIL  req_valid u_request_steer.u_head_gate.u_icg/ENA (other ICGx1_ASAP7_75t_R)
   FAIL  req_valid u_request_steer.u_spill_gate.u_icg/ENA (other ICGx1_ASAP7_75t_R)
   FAIL  rsp_ready u_response_xbar.u_out_gate.u_icg/ENA (other ICGx1_ASAP7_75t_R)
   PORT CHECK FAIL: 3 endpoints are not a register's data pin

It uses OpenROAD's commands only and gave the same lists in OpenROAD and in the router.

Bad inputs
----------

Each new check was seen to fail on a broken copy of the RTL in a scratch copy of the tree,
built with scripts/run_bench.sh and run with ``+test=random +seed=1`` and ``+test=ports``.
The bench checks were built without assertions, as sign-off runs its mutants, and the
assertions in a second build with them.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - broken copy
     - change
     - first failure
   * - fixed-priority grant
     - ``pick = pick_any``
     - ports and random: ``response order: id 4 answered after requests accepted behind it``
   * - spare count on take
     - ``count_on_take = spare_count - 2'(spare_held)``
     - ports: ``stream ready_random: 209 final responses for 256 requests, 47 unanswered after 4000 cycles``; random: the order within a set, at cycle 1073
   * - ready while idle
     - ``req_ready = port_enable & (ready_q | (!req_valid & head_free))``
     - both: ``req_ready went from 1 to 0 with the request inputs (req_valid 1)``, after the existing check of the first rise
   * - spare read pointer stuck
     - ``read_on_take = spare_read``
     - both: ``DATA with id 1 ... matches no outstanding request`` (a second copy)
   * - head loads while held
     - ``head_load = (head_free & spill_valid) | ready_q``
     - ports: ``response order``; random: ``MISS with id 9 ... matches no outstanding request``; with assertions ``a_head_kept``
   * - spill loads while full
     - ``spill_load = !head_free``
     - ports: ``response order``; random: the order within a set; with assertions ``a_spill_kept``
   * - select from the capture
     - ``from_spill <= {9{spill_load}}``
     - as the spill loading while full
   * - out entry not held
     - ``out_hold = 1'b0``
     - both: ``response id 0 changed while rsp_ready was low``; with assertions ``a_out_kept``
   * - gate without the response in flight
     - ``out_enable = out_valid``
     - both: ``got DATA addr 0000000000, expected ACK``; with assertions ``a_out_filled``
   * - valid lost on take
     - ``valid_on_take = reset_n & (spare_held | (out_valid & !port_enable))``
     - with assertions ``a_out_filled``
   * - merged response beside the spare
     - ``out_from_merged = !out_hold``
     - both: wrong data in word 0; with assertions ``a_out_loaded``

The order check, the check of unanswered requests and the check of ``req_ready`` each failed
first on one of the first three copies, where no check of the bench before this change would
have. The order check also caught the broken head and spill copies first in ``+test=ports``.
The last copy of the table is the one that shows ``a_out_loaded``. The new bench on the RTL of
commit f26b634 (run bench-old-rtl) passed all twelve runs and ``+test=ports``, so the new
checks hold the interface and the plan, not the new structure.

Results
-------

Runs: ports-s0 and ports-s1 are ``make synth-slice`` in this branch's build folder on commit
f26b634 and on this change, with the bank's SS view of rel2. bench-base and bench-ports are
scripts/run_bench.sh on the same two commits, each with its own bench. The estimate
is synthesis's own layout estimate with ideal clocks, written with four paths of each kind by
a copy of the synthesis script in the build folder.

.. list-table::
   :header-rows: 1
   :widths: 30 24 28 18

   * - figure
     - f26b634
     - this change
     - runs
   * - top's own cells after synthesis
     - 13,028
     - 12,860
     - ports-s0, ports-s1
   * - top's own cell area
     - 1,959.8 um2
     - 1,976.8 um2
     - ports-s0, ports-s1
   * - registers, clock gates
     - 3,660, 8
     - 3,660, 8
     - ports-s0, ports-s1
   * - clock-gate enables reached by port inputs
     - 3
     - 0
     - check-port-endpoints and its case
   * - worst register path in the estimate
     - +3.0 ps, ``grant`` to ``out_entry``
     - +0.9 ps, ``bank_counter`` (no path of the grant among the worst four)
     - ports-s0, ports-s1
   * - worst path from ``rsp_ready`` in the estimate
     - to the out gate's enable, which the estimate does not list
     - +48.2 ps to ``out_entry`` D
     - ports-s0, ports-s1
   * - hit latency
     - 11 cycles
     - 11 cycles
     - workload
   * - read hits, requests per kcycle
     - 1000, 1000
     - 1000, 1000
     - workload
   * - writes, one bank's writes per kcycle
     - 1000, 500
     - 1000, 500
     - writes
   * - cycles of the random run
     - 9,007
     - 12,697
     - random
   * - twelve runs together
     - 22.2 s
     - 16.5 s
     - bench-base, bench-ports

The run times were measured beside other work on the machine and are not a comparison. All
twelve runs and both four-state runs passed in bench-ports. The cycles of every run but the
random one are the same as in bench-base, and so are all their figures.

Sign-off's bench, coverage and mutant checks on commit bc64baf (``signoff run -j 2
signoff/slice.toml --only lock,design,bench,coverage,mutants``, own ``--out``) passed:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 220 s
   PASS  coverage     3 of 3 items passed, 242 s
   PASS  mutants      2 of 2 items passed, 1296 s
   all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Coverage left no line or branch uncovered. Five of the fifty mutants lie in the two modules
(13 and 100 in the crossbar, 28, 93 and 106 in the steering), and all five were caught. The
survivors are 18, 90 and 101, as before this change. Two more draws (``--seed 2`` and
``--seed 3``) put five more mutants into the two modules, and all were caught. Their
survivors lie in the bank and the APB block (Surviving mutants record, section After the
port change).

Not done
--------

- Neither level was laid out and no sign-off timing was run, so the setup miss of rel2 is not
  yet shown to be closed. ``rsp_ready`` now fans out to 565 flops, and its buffer tree stands
  behind the 230 um wire. Against that, its ends are clocked at the port registers' mean
  rather than 277 ps before it.
- flow/slice/settings.tcl still gives ``rsp_ready`` wires of twice the width and spacing, with
  a comment that describes the gate path. Whether that setting still helps is for the next
  layout.
- The head and spill registers (about 1,200 flops) are now clocked in every cycle with
  ``ready_q`` high, with or without a request, and the out entry (563 flops) in every cycle
  that it holds a response. No power run was made.
- The slice unit bench (tb/unit/slice/run.sh) fails its three seeded runs in the section
  ``presetn alone`` (``configuration copy not taken``, then 900 errors). It failed in the same
  way, with the same output, on commit f26b634, because it expects SLICE_ID to be copied
  while lines are held, which review L6 forbids. Its two BIST runs pass. It stays as it is,
  a listed miss. The sections before it, with ``rsp_ready`` at 100, 30 and 3%, passed.
- The integration notes and the committed hand-off views still describe rel2, where
  ``rsp_ready`` reaches a clock gate. They change with the next hand-off.
- The CI lane with the port check was not run whole, since it lays out the bank. Both make
  targets were run by hand with the bank's views of rel2 copied into the build folder.
- Gate-level simulation, equivalence of the netlist and the other sign-off checks were not
  run.
