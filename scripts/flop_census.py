#!/usr/bin/env python3
"""Flops by unit: how many load under an enable, and how many sit behind a clock gate.

Usage: flop_census.py NETLIST [--csv OUT]

NETLIST is a flat gate-level netlist of the block (synthesized or routed). Synthesis
names each register cell by its kind ($_DFF_P_ plain, $_DFFE_PP_ with an enable,
$_SDFF_ with a synchronous reset, $_SDFFE_ with both). A flop's clock is traced back
through buffers and inverters to a clock gate's output or to a port.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KIND = re.compile(r"\$_(DFFE|SDFFE|SDFF|DFF)_")
FLOP = re.compile(r"^(DFF|SDF)")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--csv")
    args = parser.parse_args()

    text = open(args.netlist).read()
    driver = {}
    flops = []
    gates = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        pins = dict(CONNECTION.findall(body))
        if FLOP.match(master):
            if "CLK" not in pins:
                sys.exit(f"flop_census: flop {name} has no clock pin")
            flops.append((name, pins["CLK"]))
        elif master.startswith("ICG"):
            gates[name] = pins.get("CLK")
            driver[pins["GCLK"]] = ("gate", name, None)
        elif PASS_THROUGH.match(master) and "Y" in pins and "A" in pins:
            driver[pins["Y"]] = ("buffer", name, pins["A"])
    if not flops:
        sys.exit(f"flop_census: no flops found in {args.netlist}")

    def gate_of(net):
        for _ in range(64):
            kind = driver.get(net)
            if kind is None:
                return None
            if kind[0] == "gate":
                return kind[1]
            net = kind[2]
        sys.exit(f"flop_census: clock net {net} does not end in 64 buffers")

    units = collections.defaultdict(collections.Counter)
    for name, clock in flops:
        parts = name.split(".")
        unit = parts[0] if len(parts) > 1 else "(top)"
        match = KIND.search(name)
        kind = match.group(1) if match else "other"
        gate = gate_of(clock)
        units[unit]["flops"] += 1
        units[unit][kind] += 1
        if kind in ("DFFE", "SDFFE"):
            units[unit]["enabled"] += 1
        if gate is not None:
            units[unit]["gated"] += 1
            units[unit]["gates:" + gate] += 0

    rows = []
    total = collections.Counter()
    print(f"{'unit':16s} {'flops':>6s} {'enable':>6s} {'gated':>6s} {'gates':>5s}")
    for unit, counts in sorted(units.items(), key=lambda item: -item[1]["flops"]):
        gate_count = sum(1 for key in counts if key.startswith("gates:"))
        print(f"{unit:16s} {counts['flops']:6d} {counts['enabled']:6d} {counts['gated']:6d} {gate_count:5d}")
        rows.append((unit, counts["flops"], counts["enabled"], counts["gated"], gate_count))
        for key in ("flops", "enabled", "gated"):
            total[key] += counts[key]
    print(f"{'all':16s} {total['flops']:6d} {total['enabled']:6d} {total['gated']:6d} {len(gates):5d}")

    if args.csv:
        with open(args.csv, "w") as out:
            out.write("unit,flops,enable_flops,gated_flops,gates\n")
            for row in rows:
                out.write(",".join(str(value) for value in row) + "\n")


if __name__ == "__main__":
    main()
