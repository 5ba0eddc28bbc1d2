#!/usr/bin/env python3
"""Register and clock-tree power by unit, from the sign-off power run's instance table.

Usage: power_by_unit.py SIGNOFF_DIR [--csv OUT]

SIGNOFF_DIR is the sign-off command's design folder (it holds power/instances.tsv
and report.json). Registers are grouped by the top-level unit in their name, and
clock buffers by the clock net that they drive; the report counts clock gates as
clock power, so they form a branch of their own. The sums must match the report's
sequential and clock power within 0.5%, or the script fails.
"""
import argparse
import collections
import json
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL)")
CLOCK_BUFFER = re.compile(r"^clkbuf_")
FLOP = re.compile(r"^(DFF|SDF)")


def unit_of(name):
    parts = name.split(".")
    return parts[0] if len(parts) > 1 else "(top)"


def clock_branch(name):
    if name.startswith("clkbuf_memory_"):
        return "memory hooks"
    if name.endswith("_hclk"):
        return "hclk"
    if name.endswith("_clk"):
        return "clk"
    return "gated branches"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("--csv")
    args = parser.parse_args()

    folder = Path(args.signoff_dir)
    table = folder / "power" / "instances.tsv"
    report = folder / "report.json"
    if not table.is_file() or not report.is_file():
        sys.exit(f"power_by_unit: {table} or {report} is missing")
    figures = json.loads(report.read_text())["figures"]

    units = collections.defaultdict(lambda: {"flops": 0, "gates": 0, "register_mw": 0.0})
    branches = collections.defaultdict(lambda: {"buffers": 0, "clock_mw": 0.0})
    with table.open() as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_by_unit: unexpected header in {table}: {header}")
        total_column = header.index("total_w")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_by_unit: {table}:{number} has {len(fields)} fields")
            name, cell = fields[0], fields[1]
            milliwatts = float(fields[total_column]) * 1e3
            if SEQUENTIAL.match(cell):
                entry = units[unit_of(name)]
                entry["register_mw"] += milliwatts
                if FLOP.match(cell):
                    entry["flops"] += 1
            elif cell.startswith("ICG"):
                units[unit_of(name)]["gates"] += 1
                entry = branches["clock gates"]
                entry["buffers"] += 1
                entry["clock_mw"] += milliwatts
            elif CLOCK_BUFFER.match(name):
                entry = branches[clock_branch(name)]
                entry["buffers"] += 1
                entry["clock_mw"] += milliwatts

    register_sum = sum(entry["register_mw"] for entry in units.values())
    clock_sum = sum(entry["clock_mw"] for entry in branches.values())
    expected = {"register": (register_sum, figures.get("sequential_power_mw")),
                "clock": (clock_sum, figures.get("clock_power_mw"))}
    for group, (measured, reported) in expected.items():
        if reported is None:
            sys.exit(f"power_by_unit: report.json has no {group} power figure")
        if abs(measured - reported) > 0.005 * reported:
            sys.exit(f"power_by_unit: {group} power sums to {measured:.2f} mW, the report says {reported:.2f} mW")

    rows = []
    print(f"{'unit':16s} {'flops':>6s} {'gates':>5s} {'registers mW':>12s}")
    for unit, entry in sorted(units.items(), key=lambda item: -item[1]["register_mw"]):
        print(f"{unit:16s} {entry['flops']:6d} {entry['gates']:5d} {entry['register_mw']:12.2f}")
        rows.append(("unit", unit, entry["flops"], entry["gates"], f"{entry['register_mw']:.3f}"))
    print(f"{'clock branch':16s} {'cells':>6s} {'':>5s} {'clock mW':>12s}")
    for branch, entry in sorted(branches.items(), key=lambda item: -item[1]["clock_mw"]):
        print(f"{branch:16s} {entry['buffers']:6d} {'':>5s} {entry['clock_mw']:12.2f}")
        rows.append(("clock", branch, entry["buffers"], "", f"{entry['clock_mw']:.3f}"))
    print(f"registers {register_sum:.2f} mW, clock trees {clock_sum:.2f} mW, together {register_sum + clock_sum:.2f} mW")

    if args.csv:
        with open(args.csv, "w") as out:
            out.write("group,name,count,gates,mw\n")
            for row in rows:
                out.write(",".join(str(value) for value in row) + "\n")


if __name__ == "__main__":
    main()
