Hand-off views and the MBIST pattern
====================================

We built the hand-off views from the release databases of bank-r2 and slice-r3 (``make handoff``
with ``HANDOFF_BANK`` and ``HANDOFF_SLICE`` pointed at them, 4 threads) and ran the gate-level
MBIST test from the generated pattern on the same final netlists. The flow itself was not run
again.

Abstract
--------

The first abstract of the slice was 5.4 MB. The writer lists the cells' implant layers as
obstructions (118,515 rectangles of LVTN, RVTN, SLVTN and their P twins) and gives VDD and
VSS pins on M1, M2, M7 and M8 wherever a supply shape touches the die edge. We now keep only
routing and cut layers in the obstructions and only the M9 straps in the supply pins, and the
file is 270 kB. M1 to M7 are closed but for a 0.5 um strip along the south and west edges, as
in the bank's abstract.

Constraints
-----------

Each mode's constraints are written out flat, with the port budgets resolved to the reference
register of the final layout. The files keep the case analysis and derates: the mbist file
differs from the func file only in the case on the eight banks' ``mbist_mode`` pins. We first
read a truncated listing of the shift file as showing no case analysis and switched the writer
to its compatible form. The two forms came out equal, so the plain one stands.

Timing model
------------

The writer warns that it leaves out exceptions with ``-through`` or ``-to``. We wrote the SS
model a second time from the constraints without their clock-crossing section, which has the
only such exceptions. The two files are equal line for line, so the port arcs do not depend on
them.

MBIST pattern
-------------

The first pattern entered Shift-IR and Shift-DR one cycle early: it went from Capture-IR
straight to the first bit. The run failed on every strobe of the IR capture value, and the RUN
bit was shifted a cycle late, so the run started thousands of cycles after the testbench's start
mark:

.. code-block:: text

   ERROR: ... llc_slice_mbist.pat line 15 (ir_0): jtag_tdo 0, expected 1
   ERROR: ... llc_slice_mbist.pat line 16 (ir_1): jtag_tdo 1, expected 0
   MBIST cycles 8081 (limit 4000)
   clean: FAIL in 7 s (exit 1)

With the Shift-IR and Shift-DR entry cycles in place the pattern has 219 ``tck`` cycles and 91
strobes, and the three runs give the same figures as the earlier testbench that drove the TAP
from its own tasks:

==================================  =====================  =======================
run                                 first pattern          fixed pattern
==================================  =====================  =======================
clean                               fail, 8 IR strobes     pass, 2,677 cycles
``u_bank_5.u_data_2``, expected     not run                pass, macro 52 alone
``u_bank_6.u_map``, not expected    not run                fail on macro 69, as meant
==================================  =====================  =======================

The Update-DR of RUN = 1 falls in ``clk`` cycles 1,387 to 1,429, as before. Each run took 8 to
12 s. The four-state reset check on the same netlists still passes with the reworked testbench.

Sign-off comparison
-------------------

``signoff run signoff/slice.toml --only rebuilt`` compared the committed LEF, the three timing
models, both chain descriptions, the pattern and the document's MBIST tables with the ones just
built:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 7 s

Not run or not checked: a whole ``make handoff`` from a clean checkout, any chip-level tool
reading the abstract or the timing models, a comparison of the models with flat timing, and a
DRC of the slice's GDS beyond the release sign-off.
