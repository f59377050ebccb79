# Release 1.3's slice: the counter clear as an ECO on release 1.2's routed slice. The locked limits
# and everything the two share stand in the included files.
include = ["signoff/slice.limits.toml", "signoff/slice_common.toml"]
design = "build/eco/design.json"

[vars]
synth = "build/eco/synth/netlist.v"
def = "build/flow/slice_eco/6_final.def"
gds = "build/flow/slice_eco/6_final.gds"
bank = "build/flow/bank"
bank_slow = "build/flow/bank/llc_bank_ss.lib"
bank_typical = "build/flow/bank/llc_bank_tt.lib"
bank_fast = "build/flow/bank/llc_bank_ff.lib"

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
# Release 1.2's routed slice is the start. Its cells keep their places, and its clock tree keeps
# every cell and sink. The six clear registers are new sinks of the pclk tree, and the cells
# removed are fill under the new cells and reset buffers whose loads moved to the counters' own
# resets.
[frozen]
start = "build/flow/slice/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_apb_regs.clear_hold*", "rebuffer8720", "rebuffer8721", "rebuffer8725", "rebuffer8726"]
reason = "functional ECO: six new registers on the pclk tree, fill taken out under the new cells, and four reset buffers left without a load"

# GOALS
# The size of the ECO, bounded before its first run (Counter clear change, section Goals).
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

# HAND-OFF
# The committed views of release 1.3 in handoff/release-1.3, renewed by make eco-handoff-update,
# against those that make eco-handoff just built.
[[rebuilt]]
committed = "handoff/release-1.3/llc_slice.lef"
built = "build/handoff_eco/llc_slice.lef"

[[rebuilt]]
committed = "handoff/release-1.3/llc_slice_*.lib"
built = "build/handoff_eco/llc_slice_*.lib"

[[rebuilt]]
committed = "handoff/release-1.3/*.chains"
built = "build/handoff_eco/*.chains"

[[rebuilt]]
committed = "handoff/release-1.3/llc_slice_mbist.pat"
built = "build/handoff_eco/llc_slice_mbist.pat"

[[rebuilt]]
committed = "doc/mbist_sequence.inc"
built = "build/handoff_eco/mbist_sequence.inc"
