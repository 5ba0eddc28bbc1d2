#!/usr/bin/env python3
"""Copy of a netlist whose top leaves out some output ports, kept as inner wires, and physical-only cells."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("--drop-cells", default=r"(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_\w+",
                        help="masters of cells without function, as a regular expression")
    parser.add_argument("--tie-scan-inputs", action="store_true",
                        help="tie every SI pin low and leave out the lockup latches, for scan_en held at 0")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"^\s*module\s+\\?" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S | re.M)
    if not header:
        sys.exit(f"no module {args.top} in {args.netlist}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"module {args.top} has no end")

    # Port list
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"{args.top} has no port {port}")
    kept = ", ".join(name for name in ports if name not in args.port)
    new_header = text[header.start():header.start(1)] + kept + ");"

    # Declarations become wires, so every connection to them stays
    body = text[header.end():body_end]
    for port in args.port:
        body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration of {port} in {args.top}")

    # Taps, fill and decoupling cells have no function and no timing view
    body, dropped = re.subn(r"^\s*(?:" + args.drop_cells + r")\s+\S+\s*\([^;]*\);[ \t]*\n", "", body, flags=re.M)
    if dropped:
        print(f"{dropped} physical-only cells left out")

    # Scan inputs are dead while scan_en is low. A lockup latch that fed more than scan
    # inputs leaves its net undriven, which the comparison refuses.
    if args.tie_scan_inputs:
        body, tied = re.subn(r"\.SI\s*\((?:\\\S+\s|[^()\s]*)\s*\)", ".SI(1'b0)", body)
        body, lockups = re.subn(r"^\s*DLLx\d+_ASAP7_75t_\w+\s+\S+\s*\([^;]*\);[ \t]*\n", "", body, flags=re.M)
        print(f"{tied} scan inputs tied low, {lockups} lockup latches left out")

    with open(args.output, "w") as handle:
        handle.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
