Slice spine sized by its wiring
===============================

With the spine sized by the top's cells (14.58 um) the slice's global route overflowed by about
112,000 tracks, all of it in the spine and at its edges (slice-g4 to slice-g6). The floorplan now
sizes the spine by the buses that run along it, and the placer spreads the cells over the whole
spine. The overflow falls to 28 tracks, which is not yet the zero we aimed at.

All runs are at SS with the constraints of func mode and ideal clocks, from the views of the bank
that the CI build placed. Trials slice-c5 to slice-c11 and slice-c18 use the top synthesized
before the crossbar change. Synthesis slice-s4 and the runs after it use the RTL with
``rsp_ready`` registered and the three-entry skid, which passes the slice's unit testbench.

Spine height
------------

Every signal pin of a bank (1,213) is one wire along the spine, of the request broadcast or of
the response chain. On M2, M4 and M6 the spine offers 64.2 horizontal tracks per um, 48.2 after
the router's 25% reserve, so the buses alone need 25.2 um. With the two 0.54 um halos that is
26.3 um, which the strap alignment rounds up to 30.78 um:

.. code-block:: text

   slice outline 357.696 x 483.300 um, spine 30.780 um, top cells 2204.4 um2
   spine needs 25.18 um for 1213 bus wires, 11.01 um for the cells at 56%

The cells at 56% would need 11.0 um. The top's utilization is therefore 20.9% at floorplan and
28.7% placed, against the target of 56%. This is a miss, because the port wires, the buses and
the climbs to the bands' M6 have to pass the banks' port edges and the spine on M2 to M7, and the
cells cannot be packed tighter than that wiring allows.

What else changed
-----------------

- **Placement density.** With the new top at a fixed target density of 0.66, global placement
  packed the cells against the south edge of the spine (about twice the mean density in its lower
  13 um, almost nothing in its upper half). About 840 port buffers then stood in the lowest row, up
  to 6 um beside their pins. Their hops ran under the south banks on M6, where there are no
  tracks, and the route overflowed by 1,001 (slice-c12). Uniform density spreads the cells over
  the spine and brought this to 28 (slice-g7). The old top had happened to spread well at 0.66.
  Spreading costs placed timing: WNS -66.2 ps against -14.8 ps, set by ``rsp_data[0]``.
- **M7 straps.** The straps that join the banks' M6 supply pins to M8 now stop where the port
  bands begin, together with their vias to M8. The bands have no M6 supply pins, and their M7 is
  the only layer on which wires cross the banks' port edges. Overflow fell from 140 to 76 at 50
  rounds (slice-c5, slice-c8), but with 100 rounds the two came out alike (26 and 28, slice-c6
  and slice-c11).
- **Route rounds.** The router stops after 50 rounds by default, with 140 tracks still over in
  slice-c5. With 100 rounds the count fell to 26 on the same placement (slice-c6).

Before and after
----------------

=========  ========  ===============  =========  ===========  ==============  ===========
Run        Spine     Placement        Overflow   Top util.    Placed WNS/TNS  Route WNS
=========  ========  ===============  =========  ===========  ==============  ===========
slice-g6   14.58 um  0.66             118,711    58.2%        -337.7 / -8264  -704.6
slice-c5   30.78 um  0.66             140        29.1%        21.9 / 0        -200.0
slice-c12  30.78 um  0.66, new top    1,001      28.9%        -14.8 / -35     -322.6
slice-g7   30.78 um  uniform          28         28.7%        -66.2 / -191    -154.2
=========  ========  ===============  =========  ===========  ==============  ===========

Trial heights. Overflow does not fall steadily with height, because each height places
differently:

=========  ========  ===================================  ========
Run        Spine     Flow                                 Overflow
=========  ========  ===================================  ========
slice-c7   25.38 um  old top, 0.66, 50 rounds             11,556
slice-c5   30.78 um  old top, 0.66, 50 rounds             140
slice-c9   36.18 um  old top, 0.66, 50 rounds             831
slice-c10  41.58 um  old top, 0.66, 50 rounds             22
slice-c13  36.18 um  new top, 0.66                        765
slice-c14  41.58 um  new top, 0.66                        68
slice-c15  46.98 um  new top, 0.66                        82
slice-c16  36.18 um  new top, uniform                     18
=========  ========  ===================================  ========

The rows marked new top have the straps stopped at the bands and 100 rounds. A spine of 36.18 um
is no clear gain over 30.78 um (18 against 28), so the floorplan keeps the height that the
wiring rule gives.

What is left
------------

The 28 tracks of slice-g7 fall into two groups, as the congestion report shows:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:rsp_data[428]
       comment: capacity:0 usage:1 congestion:1
       bbox = (304.9500, 0.0000) - (305.5200, 0.5700) on Layer -

- 14 at the south pins. A pin and its port buffer lie in neighbouring routing cells (for
  ``rsp_data[428]`` the pin is at 305.488 um and the buffer at 305.529 um), the lowest row of the
  spine has no horizontal track left for the hop, and the router makes it under the bank beside
  the pin instead. They appear at every height tried (15 at 36.18 um), so height does not remove
  them. Keeping the pins 0.6 um rather than 0.2 um clear of the M7 straps packed them closer and
  made more of them (197 in all, slice-c18).
- 9 on horizontal edges in the spine, one track over, near the channels between banks 0 and 1
  and between banks 2 and 3, and 5 on vertical edges at the south banks' port edge, where the port
  wires and the climbs to the band share M7.

Port paths
----------

Request and response ports against their 425 ps budgets from the mean clock arrival (design
review B2), placed with ideal clocks (slice-p7):

==========  ==============  ==========  ===============
Input       Worst slack     Output      Worst slack
==========  ==============  ==========  ===============
rsp_ready   114.3 ps        req_ready   59.5 ps
req_valid   -6.8 ps         rsp_valid   54.1 ps
req_wdata   5.7 ps          rsp_data    -66.2 ps
req_mask    22.4 ps         rsp_opcode  71.7 ps
req_addr    75.5 ps         rsp_id      52.9 ps
req_opcode  114.7 ps        rsp_addr    68.4 ps
req_id      66.6 ps
==========  ==============  ==========  ===============

``rsp_ready`` now meets with 114 ps to spare. ``req_valid`` misses by 6.8 ps into the steering
stage's ``from_spill`` flops. Three ``rsp_data`` bits miss by more than 10 ps: ``rsp_data[0]`` by
66.2 ps, because its register sits mid-spine, 395 um of wire from the pin, and repair left five
buffers on the way and a BUFx2 to drive 227 um of M7. Eight outputs and three inputs miss in all.

Placed timing and worst paths
-----------------------------

WNS -66.2 ps and TNS -190.8 ps over 15 endpoints (slice-p7). The worst path of each group:

============  ==========  ==========================================================
Group         Slack (ps)  Path
============  ==========  ==========================================================
clk           -66.2       ``u_response_xbar.out_entry[0]`` to ``rsp_data[0]``
clk           -25.3       ``u_clk_registers.bank_count`` to ``bank_counter[95]``
clk           -16.3       ``u_bank_7/scan_out`` to ``scan_out[31]``
clk           -4.3        ``u_request_steer.head_addr`` to ``u_bank_4/req_valid``
path delay    185.0       ``u_apb_regs.read_select`` to ``u_clk_registers.read_data``
asynchronous  735.0       ``rst_n`` to the port reset synchronizer
pclk          4,373.3     ``apb_paddr[9]`` to ``u_apb_regs.prdata_q``
tck           19,257.3    ``jtag_tms`` to ``u_tap.state``
============  ==========  ==========================================================

Floorplan check
---------------

The slice's floorplan check held the top's utilization between 50% and 60%, which a spine sized
by its wiring can never meet. It now checks the spine against the same bus rule and fails
utilization only above 60%. On slice-p7 it passes (``spine 30.78 um, 1213 bus wires need 26.26
um``). On a floorplan with the spine sized by the cells it fails as it should:

.. code-block:: text

   FAIL  spine_height: spine 14.58 um, 1213 bus wires need 26.26 um

Failed or not done
------------------

- The global route still overflows by 28 tracks. Zero was not reached at any height tried up to
  46.98 um. A 15% reserve on M7, which only carries straight wires over the banks, brought it to
  12 (slice-c17), but we kept the same reserve on every layer.
- Global-route timing is worse than placed timing (WNS -154.2 ps), from detours around the
  spine's edges. No repair ran after the global route.
- No detailed route, clock tree or hold repair at the top.
- The slice's CI part was not changed, so ``make ci`` was not rerun in full.
