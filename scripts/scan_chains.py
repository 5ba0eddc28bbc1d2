#!/usr/bin/env python3
"""Scan chains of a stitched netlist: trace, comparison with the scan map, and broken copies for tests."""
import argparse
import json
import re
import sys
from collections import defaultdict

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)

# Cells that a chain passes through: input pin, output pin, inverting. The AND is the
# output gate, whose other pin takes test_mode; repair may swap its pins.
PASS_CELLS = (
    (re.compile(r"^(BUFx|HB\d)"), "A", "Y", False),
    (re.compile(r"^INVx"), "A", "Y", True),
    (re.compile(r"^(DLL|DHL)x"), "D", "Q", False),
    (re.compile(r"^AND2x"), "A", "Y", False),
    (re.compile(r"^AND2x"), "B", "Y", False),
)
SCAN_FLOP = re.compile(r"^SDF[HL]x")


def name(text):
    return text.strip().lstrip("\\")


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            self.text = handle.read()
        header = re.search(r"^\s*module\s+\\?" + re.escape(top) + r"\b", self.text, re.M)
        if not header:
            sys.exit(f"scan: no module {top} in {path}")
        self.instances = {}
        self.spans = {}
        self.loads = defaultdict(list)
        for match in INSTANCE.finditer(self.text, header.end()):
            master, instance, body = match.group(1), name(match.group(2)), match.group(3)
            if master in KEYWORDS:
                continue
            pins = {pin: name(net) for pin, net in PIN.findall(body) if name(net)}
            self.instances[instance] = (master, pins)
            self.spans[instance] = match.span()
            for pin, net in pins.items():
                self.loads[net].append((instance, pin))
        self.assigns = defaultdict(list)
        for target, source in ASSIGN.findall(self.text):
            self.assigns[name(source)].append(name(target))
        if not self.instances:
            sys.exit(f"scan: no instances in {top} of {path}")

    def scan_flops(self):
        return [instance for instance, (master, _) in self.instances.items() if SCAN_FLOP.match(master)]

    def follow(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers, inverters, latches and output gates."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port:
                found.append(("out", int(port.group(1)), inversions))
            for target in self.assigns.get(current, []):
                stack.append((target, inversions))
            for instance, pin in self.loads.get(current, []):
                master, pins = self.instances[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inversions))
                    continue
                for pattern, input_pin, output_pin, inverting in PASS_CELLS:
                    if pattern.match(master) and pin == input_pin and output_pin in pins:
                        stack.append((pins[output_pin], inversions + inverting))
        return found

    def output_gate(self, net, chain):
        """The AND between a chain's last flop and scan_out[chain], and its pin on the chain's side."""
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            stack += self.assigns.get(current, [])
            for instance, pin in self.loads.get(current, []):
                master, pins = self.instances[instance]
                if master.startswith("AND2x") and pin in ("A", "B") and "Y" in pins:
                    if any(kind == "out" and target == chain for kind, target, _ in self.follow(pins["Y"])):
                        return instance, pin
                for pattern, input_pin, output_pin, _ in PASS_CELLS:
                    if not master.startswith("AND2x") and pattern.match(master) and pin == input_pin \
                            and output_pin in pins:
                        stack.append(pins[output_pin])
        return None, None


def trace(netlist, chains):
    """Each chain from scan_in[n] to scan_out[n]: its flops and the inversions on the way."""
    errors = []
    result = []
    owner = {}
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        while True:
            found = netlist.follow(net)
            where = f"after {flops[-1]}" if flops else "at its scan input"
            if not found:
                errors.append(f"chain {chain} is cut {where} (position {len(flops)})")
                break
            if len(found) > 1:
                errors.append(f"chain {chain} forks {where}: " + ", ".join(str(item[1]) for item in found[:4]))
                break
            kind, target, passed = found[0]
            inversions += passed
            if kind == "out":
                if target != chain:
                    errors.append(f"chain {chain} ends on scan_out[{target}]")
                break
            if target in owner:
                errors.append(f"chain {chain} reaches {target} again, which chain {owner[target]} holds")
                break
            owner[target] = chain
            flops.append(target)
            inversions += 1
            net = netlist.instances[target][1].get("QN", "")
            if not net:
                errors.append(f"chain {chain}: {target} drives nothing")
                break
        result.append({"chain": chain, "length": len(flops), "inversions": inversions, "flops": flops})

    left = [flop for flop in netlist.scan_flops() if flop not in owner]
    if left:
        errors.append(f"{len(left)} scan flops are on no chain, such as {left[0]}")
    return result, errors


def read_map(path):
    """Rows of chain, position and instance, in any of the usual separators."""
    chains = defaultdict(dict)
    row = re.compile(r"^\s*(\d+)[\s,;|]+(\d+)[\s,;|]+(\S+)")
    with open(path) as handle:
        for line in handle:
            match = row.match(line)
            if match:
                chains[int(match.group(1))][int(match.group(2))] = name(match.group(3).strip("`'\""))
    if not chains:
        sys.exit(f"scan: no rows of chain, position and instance in {path}")
    return {chain: [positions[key] for key in sorted(positions)] for chain, positions in chains.items()}


def compare(traced, mapped):
    errors = []
    for entry in traced:
        expected = mapped.get(entry["chain"], [])
        flops = entry["flops"]
        if flops == expected:
            continue
        position = next((index for index, (a, b) in enumerate(zip(flops, expected)) if a != b),
                        min(len(flops), len(expected)))
        errors.append(f"chain {entry['chain']} differs from the map at position {position}: netlist "
                      f"{flops[position] if position < len(flops) else 'end'}, map "
                      f"{expected[position] if position < len(expected) else 'end'} "
                      f"(lengths {len(flops)} and {len(expected)})")
    for chain in sorted(set(mapped) - {entry["chain"] for entry in traced}):
        errors.append(f"the map has chain {chain}, which the netlist lacks")
    return errors


def command_trace(args):
    netlist = Netlist(args.netlist, args.top)
    traced, errors = trace(netlist, args.chains)
    if args.map:
        errors += compare(traced, read_map(args.map))

    lengths = [entry["length"] for entry in traced]
    for entry in traced:
        print(f"chain {entry['chain']:2d}: {entry['length']} flops, {entry['inversions']} inversions")
    if lengths and min(lengths) > 0:
        print(f"{sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)} "
              f"({100 * (max(lengths) - min(lengths)) / min(lengths):.1f}% apart)")
    if not args.map:
        print("note: no scan map given, so each chain is judged against its own trace")

    with open(args.json, "w") as handle:
        json.dump(traced, handle, indent=1)
    # Length and inversion parity of each chain, for the simulation
    with open(args.table, "w") as handle:
        for entry in traced:
            handle.write(f"{entry['length']:x}\n{entry['inversions'] % 2:x}\n")

    for error in errors:
        print(f"error: {error}")
    return 1 if errors else 0


def command_break(args):
    """Apply the edits of a case file to a copy of the netlist, by chain and position."""
    netlist = Netlist(args.netlist, args.top)
    traced, errors = trace(netlist, args.chains)
    if errors:
        sys.exit("scan: the netlist to break is already broken: " + errors[0])

    def flop(chain, position):
        flops = traced[int(chain)]["flops"]
        if int(position) >= len(flops):
            sys.exit(f"scan: chain {chain} has no position {position}")
        return flops[int(position)]

    edits = {}
    with open(args.case) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "cut" and len(words) == 3:
                edits[flop(*words[1:3])] = {"SI": "1'b0"}
            elif words[0] == "hold" and len(words) == 3:
                edits[flop(*words[1:3])] = {"SE": "1'b0"}
            elif words[0] == "data" and len(words) == 3:
                first, second = flop(*words[1:3]), flop(words[1], int(words[2]) + 1)
                edits[first] = {"D": netlist.instances[second][1]["D"]}
                edits[second] = {"D": netlist.instances[first][1]["D"]}
            elif words[0] == "swap" and len(words) == 5:
                first, second = flop(*words[1:3]), flop(*words[3:5])
                edits[first] = {"SI": netlist.instances[second][1]["SI"]}
                edits[second] = {"SI": netlist.instances[first][1]["SI"]}
            elif words[0] == "ungate" and len(words) > 1:
                for chain in words[1:]:
                    flops = traced[int(chain)]["flops"]
                    gate, pin = netlist.output_gate(netlist.instances[flops[-1]][1]["QN"], int(chain))
                    if gate is None:
                        sys.exit(f"scan: chain {chain} has no output gate")
                    edits[gate] = {"B" if pin == "A" else "A": "1'b1"}
            else:
                sys.exit(f"scan: cannot read '{line.strip()}' in {args.case}")

    text = netlist.text
    for instance in sorted(edits, key=lambda item: netlist.spans[item][0], reverse=True):
        start, end = netlist.spans[instance]
        statement = text[start:end]
        for pin, net in edits[instance].items():
            net_text = net if net.startswith("1'b") or re.fullmatch(r"[\w\[\]$]+", net) else f"\\{net} "
            statement, count = re.subn(r"\." + pin + r"\s*\((?:\\\S+\s|[^()\s]*)\s*\)", f".{pin}({net_text})", statement)
            if count != 1:
                sys.exit(f"scan: {instance} has no pin {pin}")
        text = text[:start] + statement + text[end:]
        print(f"{instance}: " + ", ".join(f"{pin} to {net}" for pin, net in edits[instance].items()))
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="tinikling_otg")
    parser.add_argument("--chains", type=int, default=16)
    commands = parser.add_subparsers(dest="command", required=True)

    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("netlist")
    trace_parser.add_argument("--map")
    trace_parser.add_argument("--json", required=True)
    trace_parser.add_argument("--table", required=True)

    break_parser = commands.add_parser("break")
    break_parser.add_argument("netlist")
    break_parser.add_argument("case")
    break_parser.add_argument("output")

    args = parser.parse_args()
    return command_trace(args) if args.command == "trace" else command_break(args)


if __name__ == "__main__":
    sys.exit(main())
