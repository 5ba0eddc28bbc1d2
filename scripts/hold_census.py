#!/usr/bin/env python3
"""Hold buffers of a routed netlist by the class of the endpoint they protect.

Usage: hold_census.py NETLIST [--lef LEF ...] [--json OUT]

Each buffer that hold repair inserted (named hold<N>) is followed through the
buffers after it to the pins it finally drives: a memory input, the scan input of
a chain stitch, a flop's data input directly or through logic, or other. The scan
stitches are also counted by whether they join flops on one leaf clock net.
"""

import argparse
import collections
import glob
import json
import os
import re

SEQUENTIAL = ("SDFH", "DFF", "DHL", "DLL", "ICG", "ASYNC")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
LOGIC_DEPTH = 8

statement_re = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w\[\]\.$]+)\s*\((.*?)\);", re.S | re.M)
pin_re = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", re.S)
port_re = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)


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
    for direction, high, low, name in port_re.findall(text):
        if direction != "output":
            continue
        if high:
            outputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
        else:
            outputs.add(name)
    masters, pins = {}, {}
    driver = {}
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
            is_output = pin in OUTPUT_PINS or (master.startswith("fake") and pin.startswith("rd_out"))
            for net in bits:
                if is_output:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        pins[name] = connections
    return masters, pins, driver, loads, outputs


def cell_areas(lef_globs):
    areas = {}
    for pattern in lef_globs:
        for path in glob.glob(pattern):
            master = None
            for line in open(path):
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    areas[master] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", default=[
        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                     "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")])
    parser.add_argument("--json", default="hold_census.json")
    args = parser.parse_args()

    masters, pins, driver, loads, outputs = read_netlist(args.netlist)
    areas = cell_areas(args.lef)
    if not areas:
        raise SystemExit(f"hold_census: no cell areas in {args.lef}")

    def is_hold(name):
        return re.fullmatch(r"hold\d+", name) is not None

    def is_buffer(name):
        return masters.get(name, "").startswith("BUF")

    def out_net(name):
        for pin in ("Y",):
            if pin in pins[name] and pins[name][pin]:
                return pins[name][pin][0]
        return None

    def sequential(master):
        return master.startswith(SEQUENTIAL) or master.startswith("fake")

    # Flops and memories fed by a logic gate, within a few levels
    def logic_fanout(name):
        reached, frontier, seen = [], [name], {name}
        for _ in range(LOGIC_DEPTH):
            following = []
            for gate in frontier:
                net = out_net(gate)
                if net is None:
                    continue
                if net in outputs:
                    reached.append(("port", net))
                for load, pin in loads.get(net, []):
                    master = masters[load]
                    if sequential(master):
                        reached.append((load, pin))
                    elif load not in seen:
                        seen.add(load)
                        following.append(load)
            frontier = following
            if not frontier:
                break
        return reached

    def sink_class(load, pin):
        master = masters[load]
        if master.startswith("SDFH") and pin == "SI":
            return "scan_in"
        if master.startswith("DLL") and pin == "D":
            return "scan_in"
        if master.startswith(("SDFH", "DFF")) and pin == "D":
            return "data"
        if master.startswith("fake"):
            return "memory"
        if master.startswith("SDFH") and pin == "SE":
            return "other:scan_enable"
        if master.startswith("ICG"):
            return "other:clock_gate_" + pin
        return f"other:{master.split('_')[0]}.{pin}"

    # Final loads of a net, through hold and plain buffers
    def final_loads(net, buffers):
        found = []
        if net in outputs:
            found.append(("port", net, "port"))
        for load, pin in loads.get(net, []):
            if is_hold(load) or is_buffer(load):
                buffers.append(load)
                found.extend(final_loads(out_net(load), buffers))
                continue
            master = masters[load]
            if sequential(master):
                found.append((load, pin, sink_class(load, pin)))
                continue
            reached = logic_fanout(load)
            classes = {sink_class(*end) if end[0] != "port" else "port" for end in reached}
            if "data" in classes:
                label = "data_logic"
            elif "memory" in classes:
                label = "memory_logic"
            elif "port" in classes:
                label = "port_logic"
            elif "scan_in" in classes:
                label = "scan_in_logic"
            else:
                label = "other:logic_" + ("+".join(sorted(classes)) or "none")
            found.append((load, pin, label))
        return found

    # Roots: hold buffers whose input is not driven by a hold or plain buffer in a chain
    holds = [name for name in masters if is_hold(name)]
    def upstream_root(name):
        while True:
            net = pins[name]["A"][0]
            source = driver.get(net, (None, None))[0]
            if source is not None and (is_hold(source) or (is_buffer(source) and is_hold_fed(source))):
                name = source
                continue
            return name, net, source
    hold_fed_cache = {}
    def is_hold_fed(name):
        # a plain buffer counts as part of a chain when a hold buffer drives it
        if name not in hold_fed_cache:
            source = driver.get(pins[name]["A"][0], (None, None))[0]
            hold_fed_cache[name] = source is not None and is_hold(source)
        return hold_fed_cache[name]

    roots = collections.defaultdict(list)
    for name in holds:
        root, net, source = upstream_root(name)
        roots[root].append(name)

    major = {"scan_in": "scan_in", "data": "data", "data_logic": "data_logic",
             "memory": "memory", "memory_logic": "memory", "port": "port", "port_logic": "port"}
    by_class = collections.defaultdict(lambda: {"count": 0, "area": 0.0, "chains": 0, "mixed_chains": 0,
                                                "masters": collections.Counter(), "depth": collections.Counter()})
    chains = []
    mixed_examples = collections.Counter()
    for root, members in roots.items():
        buffers = [root]
        ends = final_loads(out_net(root), buffers)
        labels = collections.Counter(major.get(label, "other") for _, _, label in ends)
        label = labels.most_common(1)[0][0] if labels else "other"
        hold_buffers = [name for name in buffers if is_hold(name)]
        plain = [name for name in buffers if not is_hold(name)]
        source = driver.get(pins[root]["A"][0], (None, None))
        # longest run of hold buffers from the root to any end
        def depth(name):
            net = out_net(name)
            below = [depth(load) for load, _ in loads.get(net, []) if is_hold(load)]
            return 1 + max(below, default=0)
        entry = by_class[label]
        entry["count"] += len(hold_buffers)
        entry["area"] += sum(areas.get(masters[name], 0.0) for name in hold_buffers)
        entry["chains"] += 1
        entry["masters"].update(masters[name] for name in hold_buffers)
        entry["depth"][depth(root)] += 1
        if len(labels) > 1:
            entry["mixed_chains"] += 1
            mixed_examples["+".join(sorted(labels))] += 1
        chains.append({
            "root": root, "class": label, "classes": dict(labels),
            "holds": hold_buffers, "plain": plain,
            "source": list(source), "source_master": masters.get(source[0], "port"),
            "ends": [[load, pin, end_label] for load, pin, end_label in ends],
            "input_net": pins[root]["A"][0],
        })

    covered = sum(entry["count"] for entry in by_class.values())
    print(f"hold buffers {len(holds)}, in chains {covered}, chains {len(chains)}")
    print(f"{'class':12s} {'buffers':>8s} {'area_um2':>9s} {'chains':>7s} {'mixed':>6s}  masters")
    for label, entry in sorted(by_class.items(), key=lambda item: -item[1]["count"]):
        top = ", ".join(f"{master.replace('_ASAP7_75t', '')} {count}" for master, count in entry["masters"].most_common(4))
        print(f"{label:12s} {entry['count']:8d} {entry['area']:9.2f} {entry['chains']:7d} {entry['mixed_chains']:6d}  {top}")
        print(f"{'':12s} chain depth: " + ", ".join(f"{d}:{n}" for d, n in sorted(entry["depth"].items())))
    print("mixed chains:", dict(mixed_examples))

    # Leaf clock nets of every flop and memory
    leaf = {}
    for name, master in masters.items():
        if master.startswith(("SDFH", "DFF", "DLL", "DHL")) and "CLK" in pins[name]:
            leaf[name] = pins[name]["CLK"][0] if pins[name]["CLK"] else None
        elif master.startswith("fake"):
            for pin in ("clk", "wclk", "rclk"):
                if pins[name].get(pin):
                    leaf[name] = pins[name][pin][0]
                    break

    # Scan stitches: flop or latch output to the next SI
    stitches = []
    for name, master in masters.items():
        if not (master.startswith("SDFH") and pins[name].get("SI")):
            continue
        net = pins[name]["SI"][0]
        source = driver.get(net, (None, None))[0]
        path = []
        while source is not None and (is_hold(source) or is_buffer(source)):
            path.append(source)
            source = driver.get(pins[source]["A"][0], (None, None))[0]
        if source is None or source not in leaf:
            continue
        stitches.append({"from": source, "to": name, "from_leaf": leaf[source], "to_leaf": leaf[name],
                         "holds": sum(1 for item in path if is_hold(item)), "buffers": len(path)})
    same = sum(1 for item in stitches if item["from_leaf"] == item["to_leaf"])
    print(f"scan stitches {len(stitches)}: same leaf net {same}, different {len(stitches) - same}")
    for kind, test in (("same", lambda item: item["from_leaf"] == item["to_leaf"]),
                       ("different", lambda item: item["from_leaf"] != item["to_leaf"])):
        group = [item for item in stitches if test(item)]
        with_holds = sum(1 for item in group if item["holds"])
        total = sum(item["holds"] for item in group)
        print(f"  {kind}: {len(group)} stitches, {with_holds} with hold buffers, {total} hold buffers")

    with open(args.json, "w") as handle:
        json.dump({"chains": chains, "stitches": stitches, "leaf": leaf,
                   "summary": {label: {key: (dict(value) if isinstance(value, collections.Counter) else value)
                                       for key, value in entry.items()} for label, entry in by_class.items()}},
                  handle)


if __name__ == "__main__":
    main()
