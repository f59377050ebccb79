#!/usr/bin/env python3
import argparse
import re
import sys


def read_groups(path):
    text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
    tokens = re.finditer(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(\s*"([^"]*)"\s*\)\s*;', text)
    stack = [{"type": "root", "name": "", "attrs": {}, "groups": [], "values": []}]
    for token in tokens:
        if token.group(1):
            group = {"type": token.group(1), "name": token.group(2).strip().strip('"'), "attrs": {}, "groups": [], "values": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            if len(stack) == 1:
                sys.exit(f"{path}: unbalanced braces")
            stack.pop()
        elif token.group(3):
            stack[-1]["attrs"][token.group(3)] = token.group(4).strip().strip('"')
        elif token.group(5) == "values":
            stack[-1]["values"] += [float(value) for value in re.findall(r'-?[\d.]+(?:e-?\d+)?', token.group(6))]
    if len(stack) != 1:
        sys.exit(f"{path}: unbalanced braces")
    return stack[0]


def cell_view(path):
    root = read_groups(path)
    cells = [group for library in root["groups"] for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        sys.exit(f"{path}: {len(cells)} cells, expected one")
    pins = {}
    tables = {}

    def visit(group, owner):
        for child in group["groups"]:
            if child["type"] in ("pin", "bus"):
                pins[child["name"]] = child["attrs"].get("direction", "")
                visit(child, child["name"])
            elif child["type"] == "timing":
                kinds = " ".join(sorted(table["type"] for table in child["groups"]))
                attrs = child["attrs"]
                arc = (owner, attrs.get("related_pin", ""), attrs.get("timing_type", "combinational"),
                       attrs.get("timing_sense", ""), attrs.get("when", attrs.get("sdf_cond", "")), kinds)
                if arc in tables:
                    sys.exit(f"{path}: arc {arc} appears twice")
                tables[arc] = {table["type"]: table["values"] for table in child["groups"]}
            else:
                visit(child, owner)

    visit(cells[0], "")
    return cells[0]["name"], pins, tables


# Pins, directions and arcs must match; delays may differ, and the largest change is printed.
parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
args = parser.parse_args()

name_before, pins_before, arcs_before = cell_view(args.before)
name_after, pins_after, arcs_after = cell_view(args.after)
failures = []
if name_before != name_after:
    failures.append(f"cell {name_before} became {name_after}")
for pin in sorted(set(pins_before) | set(pins_after)):
    if pins_before.get(pin) != pins_after.get(pin):
        failures.append(f"pin {pin}: {pins_before.get(pin, 'missing')} -> {pins_after.get(pin, 'missing')}")
for arc in sorted(set(arcs_before) - set(arcs_after)):
    failures.append(f"arc lost: {arc}")
for arc in sorted(set(arcs_after) - set(arcs_before)):
    failures.append(f"arc added: {arc}")

# The model writer may pick other index points for a table, which is no change of the arc.
largest = (0.0, None)
reshaped = 0
for arc in set(arcs_before) & set(arcs_after):
    for table, values in arcs_before[arc].items():
        other = arcs_after[arc].get(table)
        if other is None:
            failures.append(f"arc {arc}: table {table} lost")
            continue
        if len(other) != len(values):
            reshaped += 1
            continue
        for old, new in zip(values, other):
            if abs(new - old) > largest[0]:
                largest = (abs(new - old), (arc, table))

for failure in failures:
    print(f"FAIL  {failure}")
print(f"{args.after}: {len(pins_after)} pins, {len(arcs_after)} arcs; largest table change {largest[0]:.4g}"
      + (f" in {largest[1][0]} {largest[1][1]}" if largest[1] else "") + f"; {reshaped} tables with other index points")
if failures:
    print("ARCS DIFFER")
    sys.exit(1)
print("ARCS EQUAL")
