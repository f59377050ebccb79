# The routed slice before its spare stage. What it shares with the slice with spares stands in
# slice_common.toml.
include = ["signoff/slice.limits.toml", "signoff/slice_common.toml"]
design = "design.json"

[vars]
synth = "build/synth/slice/netlist.v"
def = "build/flow/slice/6_final.def"
gds = "build/flow/slice/6_final.gds"
bank = "build/flow/bank_spare"
bank_slow = "build/flow/bank_spare/llc_bank_ss.lib"
bank_typical = "build/flow/bank_spare/llc_bank_tt.lib"
bank_fast = "build/flow/bank_spare/llc_bank_ff.lib"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"
