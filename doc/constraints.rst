Thelxinoe constraints
=====================

The slice and the bank each have one SDC, ``constraints/slice.sdc`` and
``constraints/bank.sdc``, in ps and fF. Both read the mode from the variable
``SIGNOFF_MODE`` (func when it is unset), and sign-off sets it for each of the four
modes. The files are arranged by clock and by interface, and every exception carries
its reason on the line above it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - collars
     - ``clk``
     - ``pclk``
     - ``tck``
   * - func
     - 0
     - 0
     - functional
     - 943
     - 10000
     - 40000
   * - shift
     - 1
     - 1
     - functional
     - 5000
     - 5000
     - 40000
   * - capture
     - 1
     - 0
     - functional
     - 943
     - 10000
     - 40000
   * - mbist
     - 0
     - 0
     - BIST
     - 943
     - 10000
     - 40000

Periods are in ps. Every clock has 30 ps of setup and 8 ps of hold uncertainty. The
three clocks are asynchronous in func, capture and mbist. In shift the tester drives
``clk`` and ``pclk`` from one timing set, so they share one waveform there and are
timed against each other, and the lockup latches take their skew. ``tck`` stays
asynchronous in every mode.

``scan_mode`` and ``scan_en`` are held by case analysis in every mode. In mbist the
collar select is held at 1, on the ``mbist_mode`` port of the bank and on the
``mbist_mode`` pins of ``u_bank_0`` to ``u_bank_7`` at the slice, because the
sequencer keeps the collars in BIST for the whole March run.

Derates
-------

Cells and nets are derated by 5%, early and late. The SRAM macros have only a
typical view, which is also used at SS and FF, so their cell delays take 10%
(``set_timing_derate -cell_delay`` on the ``fakeram_256x64`` and ``fakeram7_64x256``
library cells). The bank's timing views at the slice are characterized at each
corner and take the ordinary 5%.

Slice port budgets
------------------

Budgets count from the mean clock arrival at the port registers
(``at_mean_arrival``). The request and response registers sit in the spine, and the
425 ps leave about 488 ps for their clock-to-output and the M7 run over the south
row.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input, max / min
     - output, max / min
     - driver
     - load
   * - ``req_*``, ``rsp_*``
     - ``clk``
     - 425 / 0
     - 425 / 0
     - ``BUFx2_ASAP7_75t_R``
     - 5 fF
   * - ``apb_*``
     - ``pclk``
     - 50% / 0
     - 50% / 0
     - ``BUFx2_ASAP7_75t_R``
     - 10 fF
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - ``tck``
     - 50% / 0
     - 50% / 0
     - ``BUFx2_ASAP7_75t_R``
     - 10 fF
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 2500 in shift, 425 otherwise / 0
     - 2500 in shift, 50 otherwise / 0
     - ``BUFx2_ASAP7_75t_R``
     - 10 fF

The locked limits hold the mesh stop's ports in func and the APB and TAP ports in func
and mbist. The slice's sign-off configuration holds the other modes and the test ports
to the same budgets, and names the driver of the clock and reset pins.

The tester strobes ``scan_out`` only in shift, at half the shift period. At speed the
chain ends still toggle but nothing strobes them, so they keep only a bound of one
cycle less 50 ps. Each chain ends on a lockup latch that opens on the falling edge, up to 390 um
from the west edge, which the request port's budget could not hold (-333 ps in the
placed run slice-p5). Both budgets of ``scan_out`` therefore count from the falling edge,
where the latch launches: the tester strobes a chain end half a period later than a flop's
output, and a bound counted from the rising edge left the latch no time at all in shift. The
bank's ``scan_out`` is bounded the same way. The clock ports have the same driver.

``jtag_tdo`` leaves a register on the falling ``tck`` edge, as IEEE 1149.1 asks, and the
master strobes it on the next rising edge, half a period later. Its output budget is counted
back from that rising edge like every other TAP port: the outside keeps 50% of the period
(20 ns) for the chip's TAP network and the next device's setup. That budget ends on the
launching edge itself, so ``jtag_tdo`` misses it by its clock-to-output, which no layout can
remove; the miss stands in signoff/pending with its figure. The chip's TAP network retimes
TDO at the pin, so the miss takes nothing from the half period that it sees.
``rst_n``, ``presetn`` and ``trst_n`` are asynchronous and have no input delay (see
below).

Bank port budgets
-----------------

The bank's ports all face the spine. A top register in the spine drives each bank
input across up to about 260 um of wire, and each bank output register drives the
crossbar merge in the spine, which ends at the skid buffer. The plan gives each of
these paths one ``clk`` cycle, 913 ps after setup uncertainty. We split that cycle
between the levels with the figures below, timed at SS with 5% derates on an LVT
scan flop (``SDFHx1``), ``BUFx8`` repeaters every 87 um on M6 and the kit's M6 RC.

.. list-table::
   :header-rows: 1

   * - spine share of a bank input
     - ps
   * - clock-to-output of the spine register
     - 57
   * - 260 um of M6 with three repeaters
     - 149
   * - skew between the spine registers and the bank's port registers
     - 50
   * - detours and coupling, about 30% of the wire
     - 44
   * - input delay at the bank
     - 300

.. list-table::
   :header-rows: 1

   * - spine share of a bank output
     - ps
   * - 260 um of M6 with three repeaters
     - 149
   * - merge in the crossbar (AND2, two OR3)
     - 119
   * - setup of the skid register
     - 37
   * - skew between the levels
     - 50
   * - output delay at the bank, rounded up (plan; 560 in the constraints, below)
     - 360

The bank then has 613 ps from an input pin to its register, setup included, and
553 ps from its clock to an output pin. Both are ample for the bank's input
registers and registered outputs, and the spine keeps the larger share because its
wires are longer and less certain.

The routed slice took more than this share. In build int4, with the output delay at 360 ps, the
worst path from a bank's ``rsp_opcode`` pin to the crossbar's out entry took 454 ps of merge,
select, wire and one hold buffer, and the bank's launching register (a response queue header
field) was clocked 108 ps after the out entry: 51 ps after the bank's own mean arrival, which lay
28 ps after the top's mean in flat timing, whose out entry register was early again. The slice
missed by 51.7 ps on 502 such endpoints, while the bank met its 360 ps with 104 ps to spare on
that path: its outputs left registers through chains of INVx1 with slews of 200 to 250 ps.
The output delay at the bank is therefore 560 ps. The bank keeps 383 ps from its mean clock
arrival to its pins, for up to 51 ps of its own skew, clock to output and one strong buffer.

``req_valid`` is the exception, with 400 ps at the bank. The steering decodes each bank's
``req_valid`` from the head register's address in the spine, which the shares above do not
include: in int2 the decode took 232 ps of XOR and AND gates and the path missed by 15 ps
into the request queue's issue logic. The bank then has 513 ps from that pin to its
registers, and its flow sizes the queue's input logic for it.

Every other bank port has these budgets, including ``rst_n``, ``compress_en``, ``rsp_pop``,
the MBIST ports and the scan ports, because every one of them comes from or goes to a
spine register. The minimum delays are 0 in both directions. The spine register's
clock-to-output at FF (25 ps) is left as margin against the skew between the levels
at hold. Inputs are driven by ``BUFx4_ASAP7_75t_R``, the spine's repeater, and
outputs see 5 fF.

Sign-off holds the bank's SDC to these budgets with its own ``[[timing.port]]``
entry, which the bank's locked limits do not contain.

Asynchronous resets
-------------------

``rst_n``, ``presetn`` and ``trst_n`` are asserted asynchronously. ``rst_n`` and
``presetn`` are released through two-stage reset synchronizers, and the TAP takes
``trst_n`` directly. Each pin has a ``set_max_delay -ignore_clock_latency`` of one
period of its clock and a ``set_false_path -hold``, with no input delay. Scan test
drives the reset pins as function does, through the same synchronizers.

The bank's ``rst_n`` is a synchronous input. It comes from the top's reset tree,
already synchronized and stretched, and is timed like every other bank input.

Clock crossings
---------------

Every crossing between ``clk``, ``pclk`` and ``tck`` passes a synchronizer, or is held
data whose use follows a synchronized strobe. Each direction gets
``set_max_delay -ignore_clock_latency`` of the faster clock's period, so a held word
has settled before its strobe is sampled, and ``set_false_path -hold``. There are no
clock groups and no false paths inside one clock. In shift the ``clk`` and ``pclk``
bounds are left out, since the two clocks are timed together there.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - bound
     - crossing
   * - ``pclk``
     - ``clk``
     - 943
     - CTRL and SLICE_ID copy, counter and status request
   * - ``clk``
     - ``pclk``
     - 943
     - counter and status words, handshake acknowledge
   * - ``tck``
     - ``clk``
     - 943 (5000 in shift)
     - MBIST_CTRL.RUN
   * - ``clk``
     - ``tck``
     - 943 (5000 in shift)
     - MBIST done and fail bits into MBIST_STATUS

Views for the slice
-------------------

The bank's timing views are written from ``constraints/bank.sdc`` with
``SDC_DRIVERS=0``, which leaves out the driving cells. Otherwise the view would count
the clock port's driving cell into every arc.

Sign-off configuration
----------------------

Each level runs the four modes from its one SDC. The SRAMs are simulated with the
project's own models, because the kit's model of ``fakeram_256x64`` ORs writes into the
array and ``fakeram7_64x256`` has none. At the slice the bank is a hardened block with
its abstract LEF and one timing view for each corner. Scan ports are declared in the
RTL with ``scan_out`` tied low, so sign-off compares the netlists with ``scan_en`` and
``scan_mode`` at 0 until the chains are stitched.

Every crossing is listed in the slice's configuration with its scheme: the
four-phase requests and acknowledges, ``clk_active``, MBIST_CTRL.RUN and the
sequencer's done as synchronizers, and the configuration word, the read select, the
read data and the banks' fail bits as qualified data. ``rst_n`` and ``presetn`` are
reset synchronizers in every mode. ``trst_n`` goes straight to the TAP, so it is
listed with a reason only.

The slice's supply is fed from the bumps, on a 50 um checkerboard from (25, 25) um
with VDD where row and column add up to an even number. Each bump feeds the M9 strap of
its net nearest to it. The list follows the slice's outline and its M9 pitch, and is
made again when either changes. The bank is fed over its M6 supply pins.
