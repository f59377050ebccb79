# The routed bank before its spare stage. Everything that the bank with spares shares with it
# stands in the included files.
include = ["signoff/bank.limits.toml", "signoff/bank_common.toml"]
design = "designs/bank.json"

[vars]
synth = "build/synth/bank/netlist.v"
def = "build/flow/bank/6_final.def"
gds = "build/flow/bank/6_final.gds"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"
