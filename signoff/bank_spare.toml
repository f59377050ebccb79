# The bank that the slice places: the routed bank with spare clusters in its fill.
include = ["signoff/bank.limits.toml", "signoff/bank_common.toml"]
design = "designs/bank.json"

[vars]
synth = "build/synth/bank/netlist.v"
def = "build/flow/bank_spare/6_final.def"
gds = "build/flow/bank_spare/6_final.gds"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"

# FROZEN
# The routed bank is the start. Its cells keep their places
# and its clock tree every cell and sink. The spares, their tie cells and the fill that closes
# the gaps are new, and the fill under the clusters is taken out.
[frozen]
start = "build/flow/bank/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "spare clusters in the fill: new cells named spare_*, fill taken out under them"

# GOALS
# Set before the first run (Thelxinoe slice plan, section Spare cells).
[[goal]]
figure = "cells_added"
min = 783

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

# HAND-OFF
[[rebuilt]]
committed = "handoff/llc_bank.chains"
built = "build/flow/bank_spare/llc_bank.chains"
