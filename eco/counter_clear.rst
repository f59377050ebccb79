Counter clear change
====================

The RTL of this change is now part of rtl/ and its test part of the bench, and the slice is
laid out anew with it. This document, the ECO's scripts and its patches describe and
reproduce the ECO as it was built, at commit 7b63b42; the current build does not run them.

Release 1.3 adds one register, COUNTER_CLEAR at 0x028, through which software clears the
six event counters between measurements without ``rst_n``, which would also empty the
cache. What the register does at the pins is given in the Thelxinoe slice interface,
section Counter clear. The change reaches the slice as an ECO on the routed database of
release 1.2. That release stays as it is: its RTL, bench, constraints and scripts are
unchanged, and ``make signoff`` still rebuilds and signs it off. The change is a patch in
eco/ that make applies to a copy of the tree, and a script on release 1.2's routed slice.

RTL
---

Both halves reuse the read handshake of the clk registers. A write to COUNTER_CLEAR is
started like a counter read, so the pclk side's request, the clk side's acknowledge and
their two synchronizers (``llc_sync``) carry it unchanged, and the transfer ends when the
acknowledge returns.

- pclk side (``llc_apb_regs``). ``read_start`` also fires for a write to word 10 while
  the clk domain is active. Everything that ``read_start`` decides follows: the write
  waits for the acknowledge, is no error and ends with ``apb_pslverr`` low. A 6-bit
  register ``clear_hold`` is loaded at every launch of the handshake with the write
  data's bits 5:0 for a clear, or 0 for a read, and is otherwise held. It has no reset,
  so ``presetn`` cannot change it while the clk side may take it, and it is stable from
  the request until the acknowledge falls, as ``read_select`` is. A read of word 10
  stays an error, as for any unused address.
- clk side (``llc_clk_registers``). In the cycle that takes the request (``take``), each
  counter whose ``clear_hold`` bit is 1 loads 0 in place of its sum. The count of that
  cycle is lost. Only a launch of the read handshake loads ``clear_hold``; the copy of
  CTRL and SLICE_ID has a handshake of its own.
- ``llc_slice`` connects ``clear_hold`` from the APB block to the clk registers.

``clear_hold`` crosses from pclk to clk as held data, qualified by the synchronized
request, in the same way as ``read_select``. The constraints bound every path from pclk
to clk by one clk period (943 ps) and are written by clock, so they cover the new paths
unchanged. The counters load 2 clk cycles after the request reaches the synchronizer at
the earliest, so the bound leaves a cycle to spare.

ECO on the routed slice
-----------------------

The script starts from release 1.2's ``6_final.odb`` as make rebuilds it. The banks and
every existing cell stay where they are. The edit is small because synthesis built each
counter bit's next state as a gate that ANDs the sum with the clk-domain reset:

- Counters. Each counter bit's next state is followed back from its register to other
  registers and to the reset tree. The counters have no enable and no clock gate, so
  the reset pins found there (35 or 36 per counter, of both polarities) are all that
  sets the bit to 0. They move from the reset tree to a counter reset of their own,
  ``reset_n & !(take & clear_hold[k])``: one OA21 per counter, with a BUFx4f for the
  pins that are high out of reset and an inverter for the others. A gate of one
  counter's logic that feeds anything else stops the script. Reset buffers left with no
  load are removed.
- pclk side. Every load of the net that is ``read_start`` moves to an OR of that net
  with a decode of a clear write (four gates), so that the error decision, the wait for
  the acknowledge and the launch all take the clear. Each ``clear_hold`` bit is one scan
  flop with a NAND2 and an AOI22 that hold it outside a launch, and two buffers in front
  of its data pin for hold.
- Scan. The six flops join the chain that holds ``read_select``, right after
  ``read_select[1]`` and between two pclk flops, so no lockup is needed. That chain
  grows from 2,564 to 2,570 cells, against a mean of 2,564.2. The chain description is
  written again from the ECO's database and handed off, and the shift simulation runs
  through all 32 chains of the ECO's netlist. The project delivers no ATPG patterns.
- Placement. Each new cell is placed at the mean of the existing cells on its nets, so
  the six flops stand beside ``read_select`` in the APB block. Fill is taken out in a
  window around each new cell, the new cells are legalized with every existing cell
  locked, fill that no new cell overlaps goes back as it was, and new fill closes the
  gaps.
- Routing. Only nets whose pins changed lose their wires, and the router runs
  incrementally from the existing global routes. Extraction, GDS and the hand-off views
  follow as in the release flow, and a second run of the ECO must give the same layout
  byte for byte.

The two thin paths of release 1.2, ``rsp_ready`` into the out entry (setup +19.4 ps at
SS) and ``req_wdata`` into the spill register (hold +0.5 ps at FF), lie at the south edge,
far from the APB block and the clk registers. No cell or net of theirs is edited, and
their slack is read before and after.

Goals
-----

Set before the first run, and held by the ECO's sign-off configuration:

==========================  ======  ===============================================
figure                      bound   reason
==========================  ======  ===============================================
cells_added                 250     about 45 logic cells, and fill for the gaps
cells_removed               300     fill under the new cells and dead reset buffers
cells_moved                 0       existing cells are locked
cells_resized               0       no existing cell changes size
nets_rerouted               150     about 40 new nets, 20 with changed loads, the
                                    rest moved by the router
==========================  ======  ===============================================

Sign-off
--------

The ECO has its own configuration with the slice's locked limits unchanged. Its [frozen]
table starts from release 1.2's ``6_final.odb`` and keeps ports, pins, pin order, outline,
placement and the clock tree, with the six ``clear_hold`` flops listed as new sinks of the
pclk tree and the removed fill and buffers listed under except. The equivalence check
compares the ECO's netlist with the patched RTL synthesized, and the RTL check with the
patched RTL itself. ``clear_hold`` is listed as a qualified crossing.

The bench gets a test for each case of the interface's section Counter clear, run on the
patched RTL and by sign-off's gate simulation on the ECO's final netlist. Mutants and
coverage run on the patched RTL at the slice's bars.
