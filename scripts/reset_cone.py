#!/usr/bin/env python3
"""Where the crossing's reset synchronizers reach, in a flat netlist.

Usage: reset_cone.py NETLIST

Each synchronizer that carries one domain's reset into the other asserts at
once, so its output may change at any moment of the receiving clock. It may
therefore reach exactly one register's data input, the registered copy that the
receiving half resets on and qualifies with. The check follows the output of
each synchronizer's bypass cell through combinational cells and fails on any
other register, clock gate, memory or port that it reaches.
"""

import collections
import re
import sys

SYNCHRONIZERS = ("u_cdc.u_core_reset_sync", "u_cdc.u_fabric_reset_sync")
SEQUENTIAL = ("SDFH", "SDFL", "DFF", "DHL", "DLL", "ICG", "ASYNC", "fake")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
DATA_PINS = {"D"}

statement_re = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w\[\]\.$]+)\s*\((.*?)\);", re.S | re.M)
pin_re = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", re.S)
port_re = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)


def clean(name):
    name = name.strip()
    return name[1:].rstrip() if name.startswith("\\") else name


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [clean(part) for part in expression[1:-1].split(",") if part.strip()]
    return [clean(expression)] if expression else []


def read_netlist(path):
    text = open(path).read()
    outputs = set()
    for high, low, name in port_re.findall(text):
        if high:
            outputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
        else:
            outputs.add(name)
    masters, pins = {}, {}
    loads = collections.defaultdict(list)
    body_start = text.find(");", text.find("module"))
    for master, name, body in statement_re.findall(text[body_start:]):
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        name = clean(name)
        masters[name] = master
        connections = {}
        for pin, expression in pin_re.findall(body.strip()):
            bits = split_bits(expression)
            connections[pin] = bits
            if pin not in OUTPUT_PINS:
                for net in bits:
                    loads[net].append((name, pin))
        pins[name] = connections
    if not masters:
        sys.exit(f"error: no cells read from {path}")
    return masters, pins, loads, outputs


def sinks_of(net, masters, pins, loads, outputs):
    reached, seen, queue = [], {net}, [net]
    while queue:
        current = queue.pop()
        if current in outputs:
            reached.append(("port", current, ""))
        for cell, pin in loads.get(current, []):
            master = masters[cell]
            if master.startswith(SEQUENTIAL):
                reached.append((cell, pin, master))
                continue
            for out_pin, bits in pins[cell].items():
                if out_pin not in OUTPUT_PINS:
                    continue
                for bit in bits:
                    if bit not in seen:
                        seen.add(bit)
                        queue.append(bit)
    return reached


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    masters, pins, loads, outputs = read_netlist(sys.argv[1])
    errors = 0
    for synchronizer in SYNCHRONIZERS:
        bypass = f"{synchronizer}.u_bypass"
        if bypass not in masters or "Y" not in pins[bypass]:
            print(f"error: {bypass} is not in the netlist")
            errors += 1
            continue
        net = pins[bypass]["Y"][0]
        reached = sinks_of(net, masters, pins, loads, outputs)
        registers = [(cell, pin) for cell, pin, master in reached if cell != "port"]
        bad = [item for item in reached if item[0] == "port" or item[1] not in DATA_PINS or item[2].startswith(("ICG", "fake"))]
        if len(reached) != 1 or bad:
            errors += 1
            print(f"error: {synchronizer} reaches {len(reached)} pins, not one register's data input:")
            for cell, pin, master in sorted(reached)[:20]:
                print(f"  {cell}/{pin} {master}")
            if len(reached) > 20:
                print(f"  and {len(reached) - 20} more")
        else:
            cell, pin = registers[0]
            print(f"reset_cone: {synchronizer} reaches only {cell}/{pin}")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
