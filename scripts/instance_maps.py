#!/usr/bin/env python3
"""Scan and memory self-test instance maps, traced in the final netlist."""
import argparse
import glob
import gzip
import os
import re
import sys
from itertools import product

from scan_chains import Netlist, trace

MACRO_MASTER = re.compile(r"^(fakeram\w*|fakeregfile\w*)$")
FLOP_STATES = {"IQ": False, "IQN": True}
BUFFER = re.compile(r"^(BUFx|HB\d)")
INVERTER = re.compile(r"^INVx")


# Cell functions
def read_cells(paths, wanted):
    """Pins of each wanted cell: direction and function, and whether it is a flop."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) not in wanted or match.group(1) in cells:
                continue
            body = text[match.end():block_end(text, match.end())]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():block_end(body, pin.end())]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[match.group(1)] = {"pins": pins, "flop": re.search(r"\bff\s*\(", body) is not None}
    return cells


def block_end(text, start):
    depth = 1
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.start()
    raise ValueError("unbalanced braces in Liberty")


def parse_function(text):
    """A Liberty function as nested tuples: ('or'|'and'|'xor', a, b), ('not', a) or a pin name."""
    tokens = re.findall(r"\w+|[()!'*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = differ()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, differ())
        return node

    def differ():
        node = single()
        while peek() == "^":
            take()
            node = ("xor", node, single())
        return node

    def single():
        token = take()
        if token == "!":
            node = ("not", single())
        elif token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        else:
            node = token
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return tree


def evaluate(tree, values):
    if isinstance(tree, str):
        if tree in ("0", "1"):
            return tree == "1"
        return values[tree]
    if tree[0] == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[tree[0]]


class Logic:
    """Values of nets in the fan-in of a flop, with chosen values at the flops that start it."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.trees = {}
        self.drivers = {}
        for instance, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if cell["pins"].get(pin, ("",))[0] == "output":
                    self.drivers[net] = (instance, pin)
        self.sources = {target: source for source, targets in netlist.assigns.items() for target in targets}

    def value(self, net, flops, cache):
        if net in cache:
            return cache[net]
        if net in ("1'b1", "1'b0"):
            return net == "1'b1"
        if net in self.sources:
            result = self.value(self.sources[net], flops, cache)
        elif net not in self.drivers:
            raise LookupError(f"net {net} has no driver that the map can follow")
        else:
            instance, pin = self.drivers[net]
            master, pins = self.netlist.instances[instance]
            cell = self.cells[master]
            function = cell["pins"][pin][1]
            if cell["flop"]:
                if instance not in flops or function not in FLOP_STATES:
                    raise LookupError(f"the cone reaches the flop {instance}, which has no value")
                result = flops[instance] != FLOP_STATES[function]
            else:
                if function is None:
                    raise LookupError(f"{master} output {pin} has no function")
                key = (master, pin)
                if key not in self.trees:
                    self.trees[key] = parse_function(function)
                inputs = {name: self.value(pins[name], flops, cache)
                          for name in leaves(self.trees[key])}
                result = evaluate(self.trees[key], inputs)
        cache[net] = result
        return result


def leaves(tree):
    if isinstance(tree, str):
        return set() if tree in ("0", "1") else {tree}
    return set().union(*(leaves(branch) for branch in tree[1:]))


# Self-test bus layout
def bus_fields(package, type_name):
    """Bit range of each field of a packed struct, most significant field first."""
    with open(package) as handle:
        text = handle.read()
    end = re.search(r"\}\s*" + type_name + r"\s*;", text)
    starts = [match.end() for match in re.finditer(r"typedef\s+struct\s+packed\s*\{", text[:end.start()])] if end else []
    if not starts:
        sys.exit(f"maps: no packed struct {type_name} in {package}")
    fields = []
    for declaration in re.finditer(r"logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", text[starts[-1]:end.start()]):
        high, low, field = declaration.groups()
        fields.append((field, int(high) - int(low) + 1 if high else 1))
    layout = {}
    bit = sum(width for _, width in fields)
    for field, width in fields:
        bit -= width
        layout[field] = (bit, width)
    return layout


def bus_values(layout, flop_names, **fields):
    values = {}
    for field, (low, width) in layout.items():
        for offset in range(width):
            values[flop_names[low + offset]] = bool((fields.get(field, 0) >> offset) & 1)
    return values


def find_flop(netlist, pattern):
    found = [instance for instance in netlist.instances if re.fullmatch(pattern, instance)]
    if len(found) != 1:
        raise LookupError(f"{len(found)} flops match {pattern}")
    return found[0]


def fail_bit(netlist, logic, flop):
    """Bit of the controller's fail register that the collar's fail flop reaches through buffers."""
    master, pins = netlist.instances[flop]
    outputs = [net for pin, net in pins.items() if logic.cells[master]["pins"].get(pin, ("",))[0] == "output"]
    stack = list(outputs)
    seen = set()
    found = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        stack.extend(netlist.assigns.get(net, []))
        for instance, pin in netlist.loads.get(net, []):
            load_master, load_pins = netlist.instances[instance]
            bit = re.fullmatch(r"u_mbist\.macro_fail_taken\[(\d+)\]\S*", instance)
            if bit and pin == "D":
                found.add(int(bit.group(1)))
            elif (BUFFER.match(load_master) or INVERTER.match(load_master)) and pin == "A":
                stack.append(load_pins["Y"])
    if len(found) != 1:
        raise LookupError(f"{flop} reaches fail bits {sorted(found) or 'none'}")
    return found.pop()


def mbist_rows(netlist, logic, layout):
    bus = {}
    for instance in netlist.instances:
        match = re.fullmatch(r"u_mbist\.bist\[(\d+)\]\S*", instance)
        if match:
            bus[int(match.group(1))] = instance
    width = sum(field_width for _, field_width in layout.values())
    if sorted(bus) != list(range(width)):
        raise LookupError(f"the controller's bus has flops for bits {sorted(bus)}, not 0 to {width - 1}")

    rows = []
    macros = sorted(instance for instance, (master, _) in netlist.instances.items() if MACRO_MASTER.match(master))
    for macro in macros:
        wrapper = macro.rsplit(".", 1)[0]
        collar = wrapper + ".u_collar"
        prefix = re.escape(collar)
        fail = find_flop(netlist, prefix + r"\.fail\$\S*")
        write = find_flop(netlist, prefix + r"\.test_write\$\S*")
        low = find_flop(netlist, prefix + r"\.test_data_low\$\S*")
        write_data = netlist.instances[write][1]["D"]
        low_data = netlist.instances[low][1]["D"]

        # Session: the one whose write at address 0 reaches the collar
        sessions = [session for session in range(4)
                    if logic.value(write_data, bus_values(layout, bus, run=1, session=session, ce=1, we=1), {})]
        # Index: the one whose injected fault inverts the collar's low data bit
        indices = [index for index in range(1 << layout["inject_macro"][1])
                   if logic.value(low_data, bus_values(layout, bus, run=1, inject=1, inject_macro=index), {})]
        if len(sessions) != 1 or len(indices) != 1:
            raise LookupError(f"{collar} answers sessions {sessions} and indices {indices}")
        rows.append({"index": indices[0], "macro": macro, "master": netlist.instances[macro][0],
                     "collar": collar, "session": sessions[0], "fail_bit": fail_bit(netlist, logic, fail)})
    return sorted(rows, key=lambda row: row["index"])


def apply_case(netlist, path):
    """Swap the inputs of two fail register bits, as a case file asks, to see the map refused."""
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] != "swap" or len(words) != 3:
                sys.exit(f"maps: cannot read '{line.strip()}' in {path}")
            flops = [find_flop(netlist, r"u_mbist\.macro_fail_taken\[" + bit + r"\]\S*") for bit in words[1:]]
            nets = [netlist.instances[flop][1]["D"] for flop in flops]
            for flop, old, new in zip(flops, nets, reversed(nets)):
                netlist.instances[flop][1]["D"] = new
                netlist.loads[old].remove((flop, "D"))
                netlist.loads[new].append((flop, "D"))
            print(f"maps: inputs of fail bits {words[1]} and {words[2]} swapped")


def liberty_files(directory):
    paths = []
    for group, flavour in product(("AO", "INVBUF", "OA", "SIMPLE", "SEQ"), ("L", "R", "SL")):
        paths += sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_{flavour}VT_SS_nldm_2*.lib*")))[:1]
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--top", default="tinikling_otg")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--package", default="rtl/otg_pkg.sv")
    parser.add_argument("--liberty-dir",
                        default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--case", help="edits that break the netlist read, for a bad case")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    if args.case:
        apply_case(netlist, args.case)
    errors = []

    # Scan map
    chains, scan_errors = trace(netlist, args.chains)
    errors += [f"scan: {error}" for error in scan_errors]
    scan_path = os.path.join(args.out_dir, f"{args.top}_scan.csv")
    with open(scan_path + ".new", "w") as handle:
        handle.write("chain,position,instance\n")
        for entry in chains:
            for position, flop in enumerate(entry["flops"]):
                handle.write(f"{entry['chain']},{position},{flop}\n")
    flops = sum(entry["length"] for entry in chains)
    print(f"maps: {len(chains)} scan chains, {flops} flops")

    # Self-test map
    paths = liberty_files(args.liberty_dir)
    if not paths:
        sys.exit(f"maps: no Liberty files in '{args.liberty_dir}' (is FLOW_HOME set?)")
    cells = read_cells(paths, {master for master, _ in netlist.instances.values()})
    logic = Logic(netlist, cells)
    try:
        rows = mbist_rows(netlist, logic, bus_fields(args.package, "otg_bist_t"))
    except LookupError as error:
        rows = []
        errors.append(f"self-test: {error}")
    for row in rows:
        if row["fail_bit"] != row["index"]:
            errors.append(f"self-test: macro {row['index']} ({row['macro']}) reports on fail bit {row['fail_bit']}")
    if rows and [row["index"] for row in rows] != list(range(len(rows))):
        errors.append("self-test: macro indices are not 0 to " + str(len(rows) - 1))
    mbist_path = os.path.join(args.out_dir, f"{args.top}_mbist.csv")
    with open(mbist_path + ".new", "w") as handle:
        handle.write("index,macro,master,collar,session,fail_bit\n")
        for row in rows:
            handle.write(f"{row['index']},{row['macro']},{row['master']},{row['collar']},"
                         f"{row['session']},{row['fail_bit']}\n")
    sessions = sorted({row["session"] for row in rows})
    print(f"maps: {len(rows)} macros in self-test sessions {sessions}")

    for error in errors:
        print(f"error: {error}")
    if errors:
        return 1
    os.replace(scan_path + ".new", scan_path)
    os.replace(mbist_path + ".new", mbist_path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
