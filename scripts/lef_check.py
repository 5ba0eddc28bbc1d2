#!/usr/bin/env python3
"""Pins and size of the block's abstract against the routed DEF."""
import argparse
import re
import sys

# DEF orientations as (x, y) -> (x', y') on a pin's own shapes
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_lef(path, macro):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    scale = int(units.group(1)) if units else 1000
    body = re.search(r"^\s*MACRO\s+" + re.escape(macro) + r"\b(.*?)^\s*END\s+" + re.escape(macro) + r"\b",
                     text, re.S | re.M)
    if not body:
        sys.exit(f"lef: no macro {macro} in {path}")
    body = body.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        sys.exit(f"lef: macro {macro} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        shapes = set()
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (round(float(value) * scale) for value in words[1:5])
                shapes.add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        pins[name] = {"direction": direction.group(1) if direction else "", "shapes": shapes}
    width, height = (round(float(value) * scale) for value in size.groups())
    return (width, height), pins, scale


def read_def(path):
    """Die size and pins of a DEF, read up to the end of its PINS section."""
    die = None
    pins = {}
    scale = 1000
    text = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line)
    if die is None or not text:
        sys.exit(f"def: no DIEAREA or PINS in {path}")
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        pin = pins.setdefault(name, {"direction": "", "shapes": set()})
        if "DIRECTION" in words:
            pin["direction"] = words[words.index("DIRECTION") + 1]
        layers = []
        place = None
        for index, word in enumerate(words):
            if word == "LAYER":
                x1, y1, x2, y2 = (int(value) for value in
                                  (words[index + 3], words[index + 4], words[index + 7], words[index + 8]))
                layers.append((words[index + 1], x1, y1, x2, y2))
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if place is None:
            sys.exit(f"def: pin {name} is not placed")
        px, py, orientation = place
        if orientation not in ORIENTATIONS:
            sys.exit(f"def: pin {name} has orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in layers:
            (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
            pin["shapes"].add((layer, px + min(ax, bx) - die[0], py + min(ay, by) - die[1],
                               px + max(ax, bx) - die[0], py + max(ay, by) - die[1]))
    return (die[2] - die[0], die[3] - die[1]), pins, scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--macro", default="tinikling_otg")
    args = parser.parse_args()

    lef_size, lef_pins, lef_scale = read_lef(args.lef, args.macro)
    def_size, def_pins, def_scale = read_def(args.def_file)
    if lef_scale != def_scale:
        sys.exit(f"lef: the LEF counts {lef_scale} units a micron, the DEF {def_scale}")

    errors = []
    if lef_size != def_size:
        errors.append(f"size {lef_size[0] / lef_scale} x {lef_size[1] / lef_scale} um in the LEF, "
                      f"{def_size[0] / def_scale} x {def_size[1] / def_scale} um in the DEF")
    for name in sorted(set(def_pins) - set(lef_pins)):
        errors.append(f"pin {name} is in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        errors.append(f"pin {name} is in the LEF only")
    shapes = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            errors.append(f"pin {name} is {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        for shape in sorted(lef_pin["shapes"] - def_pin["shapes"]):
            errors.append(f"pin {name}: {shape[0]} box {[value / lef_scale for value in shape[1:]]} "
                          "is in the LEF only")
        for shape in sorted(def_pin["shapes"] - lef_pin["shapes"]):
            errors.append(f"pin {name}: {shape[0]} box {[value / def_scale for value in shape[1:]]} "
                          "is in the DEF only")
        shapes += len(lef_pin["shapes"] & def_pin["shapes"])

    print(f"lef: {len(lef_pins)} pins and {shapes} pin shapes in the LEF, {len(def_pins)} pins in the DEF, "
          f"size {lef_size[0] / lef_scale} x {lef_size[1] / lef_scale} um")
    for error in errors:
        print(f"error: {error}")
    if errors:
        print(f"lef: FAIL, {len(errors)} differences")
        return 1
    print("lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
