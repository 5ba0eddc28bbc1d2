#!/usr/bin/env python3
"""Share of each threshold flavour among the standard cells of a netlist."""
import re
import sys
from collections import Counter

LIMIT_SLVT_PCT = 25.0


def main(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"vt mix: {error}")
        return 1
    # Fillers, decaps and taps have no logic and are left out
    cells = re.findall(r"^\s*(\w+)_ASAP7_75t_(L|R|SL|SRAM)\s+\S+\s*\(", text, re.M)
    flavours = Counter(flavour for name, flavour in cells if not name.startswith(("FILLER", "DECAP", "TAPCELL")))
    total = sum(flavours.values())
    if total == 0:
        print(f"vt mix: no standard cells found in {path}")
        return 1
    for name in ("L", "R", "SL"):
        print(f"{name:>3}VT {flavours[name]:7d} cells {100.0 * flavours[name] / total:5.1f}%")
    share = 100.0 * flavours["SL"] / total
    verdict = "pass" if share <= LIMIT_SLVT_PCT else "FAIL"
    print(f"{verdict}: SLVT {share:.1f}% of {total} cells, limit {LIMIT_SLVT_PCT:.0f}%")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]) if len(sys.argv) == 2 else 1)
