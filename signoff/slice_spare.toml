# The slice as released: the routed slice, with the bank with spares placed in it, brought to
# the RTL of rtl/ by the held-read step, and spare clusters in the top's fill.
include = ["signoff/slice.limits.toml", "signoff/slice_common.toml"]
design = "design.json"

[vars]
synth = "build/synth/slice/netlist.v"
def = "build/flow/slice_spare/6_final.def"
gds = "build/flow/slice_spare/6_final.gds"
bank = "build/flow/bank_spare"
bank_slow = "build/flow/bank_spare/llc_bank_ss.lib"
bank_typical = "build/flow/bank_spare/llc_bank_tt.lib"
bank_fast = "build/flow/bank_spare/llc_bank_ff.lib"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"

# FROZEN
# The routed slice is the start, and two stages follow it: the held-read step, which adds the
# clk registers' request_armed and three gates, and the spare stage. Cells keep their places
# and the clock tree every cell and sink but request_armed, a new sink of the clk tree. The
# spares and their tie cells are new; the check does not count the fill taken out under them.
[frozen]
start = "build/flow/slice/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*", "u_clk_registers.request_armed*"]
reason = "spare clusters in the fill, named spare_*; the held-read step's register u_clk_registers.request_armed, a new sink of the clk tree"

# GOALS
# Set before the first run (Thelxinoe slice plan, section Spare cells).
[[goal]]
figure = "cells_added"
min = 432

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250

# HAND-OFF
# The committed views, against those that make handoff just built.
[[rebuilt]]
committed = "handoff/llc_slice.lef"
built = "build/handoff/llc_slice.lef"

[[rebuilt]]
committed = "handoff/llc_slice_*.lib"
built = "build/handoff/llc_slice_*.lib"

[[rebuilt]]
committed = "handoff/*.chains"
built = "build/handoff/*.chains"

[[rebuilt]]
committed = "handoff/llc_slice_mbist.pat"
built = "build/handoff/llc_slice_mbist.pat"

[[rebuilt]]
committed = "doc/mbist_sequence.inc"
built = "build/handoff/mbist_sequence.inc"
