# Release 1.4's slice: the ERRORS saturation as a metal-only ECO on spare cells of the slice with
# spares.
include = ["signoff/slice.limits.toml", "signoff/slice_common.toml"]
design = "build/eco14/design.json"

[vars]
synth = "build/eco14/synth/netlist.v"
def = "build/flow/slice_metal/6_final.def"
gds = "build/flow/slice_metal/6_final.gds"
bank = "build/flow/bank_spare"
bank_slow = "build/flow/bank_spare/llc_bank_ss.lib"
bank_typical = "build/flow/bank_spare/llc_bank_tt.lib"
bank_fast = "build/flow/bank_spare/llc_bank_ff.lib"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"

# CROSSINGS
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.clear_hold"]
reason = "COUNTER_CLEAR bits, loaded with the read handshake's request and held until the acknowledge falls, taken only on the synchronized request"

# FROZEN
# The slice with spares is the start. Cells, places and fill stay, and only metal and via
# layers change: the router's signal and clock layers, M1 to M7 and the vias between them.
# The layers above them, which carry the supply straps and bumps, are held as they were. The
# spare flop that holds error_full is a new sink of the clk tree.
[frozen]
start = "build/flow/slice_spare/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_c04_sdfhx1_0"]
reason = "metal-only ECO: the spare flop for error_full joins the clock leaf of error_pulse"

# GOALS
# Set before the first run (ERRORS saturation change, section Goals).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

# HAND-OFF
# The committed views of release 1.4, renewed by make metal-handoff-update, against those that
# make metal-handoff just built.
[[rebuilt]]
committed = "handoff/llc_slice.lef"
built = "build/handoff_metal/llc_slice.lef"

[[rebuilt]]
committed = "handoff/llc_slice_*.lib"
built = "build/handoff_metal/llc_slice_*.lib"

[[rebuilt]]
committed = "handoff/*.chains"
built = "build/handoff_metal/*.chains"

[[rebuilt]]
committed = "handoff/llc_slice_mbist.pat"
built = "build/handoff_metal/llc_slice_mbist.pat"

[[rebuilt]]
committed = "doc/mbist_sequence.inc"
built = "build/handoff_metal/mbist_sequence.inc"
