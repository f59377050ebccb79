# Compares the [power] sources committed in the sign-off configurations with those that the
# generators give for the current slice floorplan, so that a floorplan change cannot leave the
# IR analysis of either level fed at stale points.
import argparse
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("bank_lef")
parser.add_argument("--bank-config", default="signoff/bank_common.toml")
parser.add_argument("--slice-config", default="signoff/slice_common.toml")
args = parser.parse_args()

scripts = Path(__file__).parent
generated = {
    args.bank_config: [sys.executable, scripts / "bank_sources.py", args.def_file, args.bank_lef],
    args.slice_config: [sys.executable, scripts / "bump_sources.py", args.def_file],
}

failed = False
for config, command in generated.items():
    expected = subprocess.run(command, check=True, capture_output=True, text=True).stdout.splitlines()
    committed = [line for line in Path(config).read_text().splitlines() if line.startswith("sources.")]
    for net_line in expected:
        net = net_line.split(" = ")[0]
        found = [line for line in committed if line.split(" = ")[0] == net]
        if not found:
            print(f"FAIL  {config}: no {net}")
            failed = True
        elif found[0] != net_line:
            print(f"FAIL  {config}: {net} differs from the generator's for {args.def_file}")
            failed = True
        else:
            print(f"PASS  {config}: {net}, {net_line.count('[') - 1} points")
    if len(committed) != len(expected):
        print(f"FAIL  {config}: {len(committed)} source lists, the generator gives {len(expected)}")
        failed = True

print("CHECK FAIL" if failed else "CHECK PASS")
sys.exit(1 if failed else 0)
