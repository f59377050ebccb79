Bank long paths shortened in the RTL
====================================

Every bank synthesis up to bank-s3 reported the clock out of reach: the layout estimate
missed 943 ps by 180 to 268 ps, so synthesis relaxed the whole clock and built every
adder as a ripple chain (the decompressor's 64-bit adds in B5b ran through 40 full-adder
levels). Placement repair closed the bank at -10.0 ps (bank-p7), with no margin left for
the clock tree and routing. A build for the least period named four paths:

- compress select, ``c1_line`` to ``c2_encoding``: seven 64-bit subtractions, range checks
  on their upper bits and the encoding choice in one stage;
- victim choice, ``dec_valid`` to ``dec_victim``: about 40 levels of control logic in C2;
- compress pack, ``c2_line`` to ``a_payload``;
- decompressor add, ``b5b_base`` to the response queue and to ``c1_line``.

Fix
---

- The range checks test the upper bits of each delta bit by bit without a carry; only
  the sign needs one, from short compares of the low 7, 15 or 31 bits.
- Each allocation context finds its own victim candidates from its row copy, and the
  decision selects one context late.
- The pack and the decompressor use 32-bit prefix adders; the upper half of each word is
  the base's upper half, or one more or one less, shared by all words.

Ports, slot schedule and latency did not change. The bank and slice bring-up benches pass,
port traces of 16 bank runs match the earlier RTL cycle for cycle, and the three changed
units were proved equal to their earlier versions.

Result
------

==========================  ===============  ===============
Figure                      before (s3, p7)  after (s4, p8)
==========================  ===============  ===============
Cells at synthesis          34,573           35,082
Least period (estimate)     1,201 ps         610 ps
Synthesis layout estimate   -268 ps          +1 ps (met)
Placed WNS, SS, derates     -10.0 ps         +71.7 ps
Placed instances            41,968           42,349
Placed utilization          55.36%           55.86%
==========================  ===============  ===============

SLVT cells are 1,195 of 35,082 in bank-s4 (3.4%). The slowest paths after placement are now
the compaction pick (``a_ptr`` to ``move_length``) and the tag macro's clock-gate enable.
No clock tree, hold repair or routing was run on bank-p8.
