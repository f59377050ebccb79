First synthesis of the bank and the top
=======================================

The bank was synthesized at full size as soon as ``llc_bank`` and all its units were in place,
once for each write-data buffer depth. The depth trials read a copy of the package with
``WRITE_BUFFER_DEPTH`` changed (``make bank-depths``); the package itself was left at 2. The
synthesis script, its libraries and its rules are the ones of the flow: SS Liberty of LVT, RVT
and SLVT, registers kept under their names with the same polarity, no flop without a scan twin.

The RTL changed while the first runs were made, so two snapshots are recorded: bank-s1 (first
complete bank) and bank-s2 (the response queue and request queue rewritten).

Cell counts
-----------

========  ======  ===========  =========  ===============  ========  =================
Run       Depth   Cells        Registers  Cell area (um2)  SLVT      Estimated slack
========  ======  ===========  =========  ===============  ========  =================
bank-s1   1       35,343       7,906      4,959.9          9.6%      -17 ps
bank-s1   2       35,506       8,420      5,136.6          9.0%      -179 ps
bank-s1   3       35,876       8,932      5,284.2          6.7%      -147 ps
bank-s2   1       34,573       7,411      4,770.8          8.1%      -224 ps
bank-s2   2       34,668       7,925      4,935.6          6.6%      -261 ps
bank-s2   3       35,999       8,437      5,140.2          8.2%      -245 ps
========  ======  ===========  =========  ===============  ========  =================

Cells include the ten macros. Each step of depth adds about 514 registers (one 512-bit entry
with its mask and state) and 160 to 1,300 cells, depending on how the netlist shifts. The
cell area excludes the macros (8,538.6 um2).

The top, synthesized with the bank as a hardened cell (its placed timing model), has 9,826 cells
of its own (1,605.5 um2, 3,070 registers, 0.8% SLVT). The slice at depth 2 therefore holds about
8 x 34,668 + 9,826 = 287,170 cells before placement, against about 230,000 planned: the bank
is 28% over its 27,000 and the top 30% under its 14,000. After placement a bank holds 43,188
instances (taps, end caps, port and repair buffers included).

SLVT stays under 10% in every run, well inside the 32% limit.

Timing at synthesis
-------------------

Every run reports the clock out of reach (the estimate misses 943 ps by 15% or more), so
synthesis relaxes the whole clock and builds every path only as fast as the worst one. The
paths named are therefore symptoms; a build for the least period (``-tradeoff 100``, bank-s1)
names the two that limit:

- ``u_write_pipeline.c1_line`` to ``c2_encoding`` and ``c2_length`` (compress select): a 64-bit
  subtraction, three range checks over its upper bits and the encoding choice in one stage, with
  the base word fanning out to seven subtractors (1,025 ps by the estimate).
- ``u_allocator.dec_valid`` to ``dec_victim_dirty`` and ``dec_victim`` (victim choice): about
  40 levels of control logic.

In bank-s2 the estimate names ``u_read_pipeline.b5b_base`` to the response queue data (the
decompressor's base addition) as the latest path.

Placement repair closes all of these at placement (see the first placement record), but the
synthesis netlist carries the relaxed build, and the compress select and victim choice remain the
worst paths after placement.

Not done
--------

No run used the depth set by the integrator: the package still holds 2.
