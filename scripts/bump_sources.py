#!/usr/bin/env python3
"""Power feed points for the static IR check, from the chip's bumps over the block.

Usage: bump_sources.py DEF
Prints the [power] sources lines of the sign-off configuration. The bumps of each
rail stand on a 50 um grid, VSS offset by half a pitch in both axes, and each bump
feeds the M9 straps of its net under its 16 um pad at three points along each.
"""
import re
import sys

PITCH = 50.0
PAD = 16.0


def main(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not special:
        sys.exit("no SPECIALNETS section")
    straps = {}
    for net_text in special.group(0).split("\n    - ")[1:]:
        net = net_text.split()[0]
        for x0, y0, x1, y1 in re.findall(
                r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", net_text):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps.setdefault(net, []).append(
                (int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
    if set(straps) != {"VDD", "VSS"}:
        sys.exit(f"M9 straps found on {sorted(straps)}, expected VDD and VSS")

    for net, offset in (("VDD", 0.0), ("VSS", PITCH / 2)):
        points = []
        bump_x = die[0] + offset + PITCH / 4
        while bump_x < die[2]:
            bump_y = die[1] + offset + PITCH / 4
            while bump_y < die[3]:
                for x0, y0, x1, y1 in straps[net]:
                    # Vertical straps under the pad
                    if x0 == x1 and abs(x0 - bump_x) <= PAD / 2:
                        for y in (bump_y - PAD / 2, bump_y, bump_y + PAD / 2):
                            if y0 <= y <= y1:
                                points.append((x0, round(y, 3)))
                bump_y += PITCH
            bump_x += PITCH
        if not points:
            sys.exit(f"no feed point on {net}")
        print(f"# {net}: {len(points)} points")
        print(f"sources.{net} = [" + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points) + "]")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip())
    main(sys.argv[1])
