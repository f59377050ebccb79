# Writes design.json and designs/bank.json from the RTL folders and tb/runs.txt.
# Arguments: the bench files in reading order, comma-separated, and the reference model file.
import glob, json, os, sys
os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
def files(pattern):
    return sorted(glob.glob(pattern))
pkg = "rtl/common/llc_pkg.sv"
common = [f for f in files("rtl/common/*.sv") if f != pkg]
bank_rtl = files("rtl/bank/*.sv")
slice_rtl = files("rtl/slice/*.sv")
# wrappers the bank uses
bank_common = [f for f in common if os.path.basename(f)[:-3] in ("llc_clock_gate", "llc_sram_data", "llc_sram_row")]
other_common = [f for f in common if f not in bank_common]
runs = []
if os.path.exists("tb/runs.txt"):
    runs = [l.strip() for l in open("tb/runs.txt") if l.strip() and not l.startswith("#")]
bench_files = [f for f in sys.argv[1].split(",") if f] if len(sys.argv) > 1 else []
model = sys.argv[2] if len(sys.argv) > 2 else None
macros = ["fakeram_256x64", "fakeram7_64x256"]
bank = {
  "top": "llc_bank",
  "files": [pkg] + bank_common + bank_rtl,
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": True},
  "bench": {"top": "llc_slice_tb", "files": other_common + slice_rtl + bench_files, "inc": [], "data": [],
            "instance": "dut.u_bank_0", "plusargs": runs},
  "spec": "doc/plan.rst", "model": model, "macros": macros, "platform": "asap7",
  "flow": {"config": "flow/bank/settings.tcl", "sdc": ["constraints/bank.sdc"]},
  "goal": {"figure": None, "claimed": None}, "lineage": {"kind": "own", "documents": []},
}
slice_ = {
  "top": "llc_slice",
  "files": [pkg] + bank_common + other_common + bank_rtl + slice_rtl,
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
             {"port": "pclk", "period_ns": 10, "target_ns": 10},
             {"port": "tck", "period_ns": 40, "target_ns": 40}],
  "reset": {"port": "rst_n", "active": "low", "sync": False},
  "more_resets": [{"port": "presetn", "active": "low", "sync": False},
                  {"port": "trst_n", "active": "low", "sync": False}],
  "bench": {"top": "llc_slice_tb", "files": bench_files, "inc": [], "data": [], "plusargs": runs},
  "spec": "doc/plan.rst", "model": model, "macros": ["llc_bank"] + macros, "platform": "asap7",
  "flow": {"config": "flow/slice/settings.tcl",
           "sdc": ["constraints/slice.sdc"]},
  "goal": {"figure": None, "claimed": None}, "lineage": {"kind": "own", "documents": []},
}
def dump(obj, path):
    with open(path, "w") as out:
        json.dump(obj, out, indent=2)
        out.write("\n")
dump(bank, "designs/bank.json")
dump(slice_, "design.json")
