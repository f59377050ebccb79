# Release 1.2's slice. What it shares with the ECO's configuration stands in slice_common.toml.
include = ["signoff/slice.limits.toml", "signoff/slice_common.toml"]
design = "design.json"

[vars]
synth = "build/synth/slice/netlist.v"
def = "build/flow/slice/6_final.def"
gds = "build/flow/slice/6_final.gds"
bank = "build/flow/bank"
bank_slow = "build/flow/bank/llc_bank_ss.lib"
bank_typical = "build/flow/bank/llc_bank_tt.lib"
bank_fast = "build/flow/bank/llc_bank_ff.lib"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"

# HAND-OFF
# Release 1.2's committed views, against those that make handoff just built.
[[rebuilt]]
committed = "handoff/release-1.2/llc_slice.lef"
built = "build/handoff/llc_slice.lef"

[[rebuilt]]
committed = "handoff/release-1.2/llc_slice_*.lib"
built = "build/handoff/llc_slice_*.lib"

[[rebuilt]]
committed = "handoff/release-1.2/*.chains"
built = "build/handoff/*.chains"

[[rebuilt]]
committed = "handoff/release-1.2/llc_slice_mbist.pat"
built = "build/handoff/llc_slice_mbist.pat"

[[rebuilt]]
committed = "doc/mbist_sequence.inc"
built = "build/handoff/mbist_sequence.inc"

