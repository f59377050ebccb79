# Release 1.4's slice with spares: release 1.3's slice, with the bank with spares placed in it
# and spare clusters in the top's fill.
include = ["signoff/slice.limits.toml", "signoff/slice_common.toml"]
design = "build/eco/design.json"

[vars]
synth = "build/eco/synth/netlist.v"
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

# CROSSINGS
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.clear_hold"]
reason = "COUNTER_CLEAR bits, loaded with the read handshake's request and held until the acknowledge falls, taken only on the synchronized request"

# FROZEN
# Release 1.3's routed slice is the start. Its cells keep their places and its clock tree every
# cell and sink. The spares and their tie cells are new; the check does not count the fill
# taken out under them.
[frozen]
start = "build/flow/slice_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "spare clusters in the fill: new cells named spare_*"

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
