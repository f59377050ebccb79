include = "signoff/bank.limits.toml"
design = "designs/bank.json"

[vars]
synth = "build/synth/bank/netlist.v"
def = "build/flow/bank/6_final.def"
gds = "build/flow/bank/6_final.gds"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bank.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bank.sdc"]

# PORT BUDGETS
# Spine register to bank input register, and bank output register to crossbar skid, in
# one clk cycle each.
# At speed the chain ends are not strobed: they keep a bound of one cycle less 50 ps.
[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_valid"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement"

# Lockup latches (DLLx1) on the sending side of each chain's change of clock or level, open
# while the clock is low, so that the next stage may be clocked up to half a period late.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, added by the chain stitching after global placement"
