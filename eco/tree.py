#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "tools", "scripts/run_bench.sh", "design.json"]


def build_tree(out, patches, design_out):
    tree = Path(out)
    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        target = tree / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)

    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(tree), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            sys.exit(f"eco tree: {patch} does not apply\n{result.stderr}")

    # Paths in the copy's description point into the copy, from the project's root.
    design = json.loads((tree / "design.json").read_text())
    def inside(path):
        return str(tree / path) if (tree / path).exists() else path

    design["files"] = [inside(path) for path in design["files"]]
    design["bench"]["files"] = [inside(path) for path in design["bench"]["files"]]
    design["model"] = inside(design["model"])
    Path(design_out).write_text(json.dumps(design, indent=2) + "\n")


def list_files(design_path, skip):
    files = json.loads(Path(design_path).read_text())["files"]
    print(" ".join(path for path in files if not any(path.startswith(prefix) for prefix in skip)))


parser = argparse.ArgumentParser()
parser.add_argument("--out", help="folder of the patched copy")
parser.add_argument("--design", help="design description of the copy to write")
parser.add_argument("--files", help="print the RTL files of this description")
parser.add_argument("--skip", action="append", default=[], help="leave out files under this prefix")
parser.add_argument("patches", nargs="*")
args = parser.parse_args()

if args.files:
    list_files(args.files, args.skip)
else:
    build_tree(args.out, args.patches, args.design)
