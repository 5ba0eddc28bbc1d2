#!/usr/bin/env python3
"""Hold a placed DEF to the floorplan and scan targets of the flow's settings."""

import argparse
import json
import os
import re
import subprocess
import sys

SETTINGS_DUMP = r"""
source [lindex $argv 0]
set names {core_utilization core_aspect core_margin channel_width signal_layers clock_layers
           scan_chains lef_dir tech_lef memory_masters side_layers_horizontal side_layers_vertical}
set out {}
foreach name $names {
  lappend out "\"$name\": \"[set $name]\""
}
set groups {}
dict for {side patterns} $pin_groups {
  lappend groups "\"$side\": \"$patterns\""
}
lappend out "\"pin_groups\": {[join $groups {, }]}"
puts "{[join $out {, }]}"
"""

ORIENT_PINS_WEST = {"N"}
ORIENT_PINS_EAST = {"FN"}
SIDE_OF_GROUP = {"west": "west", "east": "east", "south_west": "south", "south_centre": "south"}


def read_settings(path):
    result = subprocess.run(["tclsh"], input=SETTINGS_DUMP.replace("[lindex $argv 0]", path),
                            capture_output=True, text=True, check=True)
    return json.loads(result.stdout.strip().splitlines()[-1])


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(design, section, statement)
                    statement = ""
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    if section == "COMPONENTS" and words[0] == "-":
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if match:
            design["components"][words[1]] = (words[2], float(match.group(1)), float(match.group(2)), match.group(3))
        else:
            design["components"][words[1]] = (words[2], None, None, None)
    elif section == "PINS" and words[0] == "-":
        if "+ SPECIAL" in statement:
            return
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][words[1]] = (layer.group(1) if layer else None,
                                    (float(place.group(1)), float(place.group(2))) if place else None)
    elif section == "BLOCKAGES" and "PLACEMENT" in statement:
        numbers = [float(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
        design["blockages"].append(numbers[:4])
    elif section == "NETS" and words[0] == "-":
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0])
        design["nets"][words[1]] = connections


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def check(def_path, settings, failures, notes, final):
    design = read_def(def_path)
    dbu = design["dbu"]
    lef_paths = [settings["tech_lef"]] + [
        os.path.join(settings["lef_dir"], name) for name in os.listdir(settings["lef_dir"])
        if name.endswith(".lef") and (name.startswith("asap7sc7p5t_28_") or
                                      name[:-4] in settings["memory_masters"].split())]
    sizes = read_lef_sizes(lef_paths)
    memories = set(settings["memory_masters"].split())

    # Outline
    die_x0, die_y0, die_x1, die_y1 = [value / dbu for value in design["die"]]
    margin = float(settings["core_margin"])
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    target_aspect = float(settings["core_aspect"])
    notes.append(f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}")
    if abs(aspect - target_aspect) > 0.01 * target_aspect:
        failures.append(f"outline: aspect {aspect:.3f}, target {target_aspect}")

    # Utilization
    boxes = []
    used = 0.0
    unplaced = 0
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            failures.append(f"cells: {master} has no LEF size")
            continue
        # Fillers and decaps only fill what is left, so they are not counted
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if x is None:
            unplaced += 1
            continue
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        used += width * height
        if master in memories:
            boxes.append((name, orient, x / dbu, y / dbu, x / dbu + width, y / dbu + height))
    utilization = used / (core_width * core_height)
    target_utilization = float(settings["core_utilization"])
    notes.append(f"utilization {100 * utilization:.1f}% of the core ({used:.0f} um2), target {100 * target_utilization:.0f}%")
    if unplaced:
        failures.append(f"placement: {unplaced} cells unplaced")
    # The routed layout is held to the target; a placement, which the clock trees and
    # repairs will still grow by about a tenth, only may not exceed it.
    if final and abs(utilization - target_utilization) > 0.015:
        failures.append(f"utilization: {100 * utilization:.1f}%, target {100 * target_utilization:.0f}% within 1.5 points")
    if not final and utilization > target_utilization:
        failures.append(f"utilization: {100 * utilization:.1f}% placed, over the target {100 * target_utilization:.0f}%")
    if len(boxes) != 39:
        failures.append(f"memories: {len(boxes)} placed, 39 expected")

    # Keep-outs and orientations
    channel = float(settings["channel_width"])
    blockages = [[value / dbu for value in box] for box in design["blockages"]]

    def covered(x0, y0, x1, y1):
        return any(b[0] <= x0 + 1e-3 and b[2] >= x1 - 1e-3 and b[1] <= y0 + 1e-3 and b[3] >= y1 - 1e-3
                   for b in blockages)

    for name, orient, x0, y0, x1, y1 in boxes:
        if x0 < core[0] - 1e-3 or y0 < core[1] - 1e-3 or x1 > core[2] + 1e-3 or y1 > core[3] + 1e-3:
            failures.append(f"memories: {name} leaves the core")
        east, west, north, south = core[2], core[0], core[3], core[1]
        for other, _, ox0, oy0, ox1, oy1 in boxes:
            if other == name:
                continue
            if ox0 < x1 - 1e-3 and ox1 > x0 + 1e-3 and oy0 < y1 - 1e-3 and oy1 > y0 + 1e-3:
                failures.append(f"memories: {name} overlaps {other}")
            if oy0 < y1 - 1e-3 and oy1 > y0 + 1e-3:
                if ox0 >= x1 - 1e-3:
                    east = min(east, ox0)
                if ox1 <= x0 + 1e-3:
                    west = max(west, ox1)
            if ox0 < x1 - 1e-3 and ox1 > x0 + 1e-3:
                if oy0 >= y1 - 1e-3:
                    north = min(north, oy0)
                if oy1 <= y0 + 1e-3:
                    south = max(south, oy1)
        for gap, span in ((east - x1, (x1, y0, east, y1)), (x0 - west, (west, y0, x0, y1)),
                          (north - y1, (x0, y1, x1, north)), (y0 - south, (x0, south, x1, y0))):
            if 1e-3 < gap < channel - 1e-3 and not covered(*span):
                failures.append(f"keep-out: {gap:.2f} um channel beside {name} is not blocked")
        if orient in ORIENT_PINS_WEST:
            facing = x0 - west
        elif orient in ORIENT_PINS_EAST:
            facing = east - x1
        else:
            failures.append(f"orientation: {name} is {orient}, only R0 and MY keep the pins on a side")
            continue
        if facing < channel - 0.1:
            failures.append(f"orientation: pins of {name} ({orient}) face {facing:.2f} um, not a channel")

    # Cells clear of memories and blockages
    for name, (master, x, y, orient) in design["components"].items():
        if master in memories or x is None or master not in sizes:
            continue
        width, height = sizes[master]
        cx, cy = x / dbu + width / 2, y / dbu + height / 2
        for box in blockages:
            if box[0] < cx < box[2] and box[1] < cy < box[3]:
                failures.append(f"keep-out: {name} lies in a blocked channel")
                break

    # Pin sides and layers
    for group, patterns in settings["pin_groups"].items():
        side = SIDE_OF_GROUP[group]
        allowed = settings["side_layers_vertical" if side == "south" else "side_layers_horizontal"].split()
        for pin, (layer, place) in design["pins"].items():
            bare = pin.replace("\\", "")
            if not any(re.fullmatch(pattern.replace("*", ".*"), re.sub(r"\[\d+\]$", "", bare)) or
                       re.fullmatch(pattern.replace("*", ".*"), bare) for pattern in patterns.split()):
                continue
            if place is None:
                failures.append(f"pins: {bare} is not placed")
                continue
            x, y = place[0] / dbu, place[1] / dbu
            edge = {"west": abs(x - die_x0), "east": abs(x - die_x1), "south": abs(y - die_y0)}[side]
            if edge > 0.5:
                failures.append(f"pins: {bare} is not on the {side} edge")
            if layer not in allowed:
                failures.append(f"pins: {bare} is on {layer}, not on {' or '.join(allowed)}")

    # Routing layers
    low, high = settings["signal_layers"].split("-")
    if layer_number(low) < 1 or layer_number(high) > 7:
        failures.append(f"routing: signal layers {settings['signal_layers']} leave M1 to M7")
    for pin, (layer, _) in design["pins"].items():
        if layer_number(layer) and layer_number(layer) > layer_number(high):
            failures.append(f"routing: pin {pin} on {layer}, above {high}")

    # Scan chains
    check_chains(design, int(settings["scan_chains"]), failures, notes)


def check_chains(design, chains, failures, notes):
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    masters = {name: values[0] for name, values in design["components"].items()}

    def next_stage(net, end_port, seen):
        # Loads of a chain net, through buffers, delay cells and inverters: a scan input, a lockup latch or the end port
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if pin.replace("\\", "") == end_port:
                    return ("end", None)
                continue
            master = masters.get(inst, "")
            if master.startswith("SDFH") and pin == "SI":
                return ("flop", inst)
            if master.startswith("DLL") and pin == "D":
                return ("latch", inst)
        for inst, pin in design["nets"].get(net, []):
            master = masters.get(inst, "")
            # The AND gate is the test_mode gate in front of scan_out
            through = master.startswith(("BUF", "INV", "HB")) and pin == "A"
            through = through or (master.startswith("AND2") and pin in ("A", "B"))
            if through and inst not in seen:
                seen.add(inst)
                found = next_stage(pin_net.get((inst, "Y")), end_port, seen)
                if found:
                    return found
        return None

    lengths = []
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        net = next((net for net, connections in design["nets"].items()
                    if ("PIN", start) in connections or ("PIN", start.replace("[", "\\[").replace("]", "\\]")) in connections), None)
        length = 0
        visited = set()
        while net is not None:
            found = next_stage(net, end, set())
            if found is None:
                failures.append(f"scan: chain {chain} breaks after {length} flops")
                break
            kind, inst = found
            if kind == "end":
                break
            if inst in visited:
                failures.append(f"scan: chain {chain} loops at {inst}")
                break
            visited.add(inst)
            if kind == "flop":
                length += 1
                net = pin_net.get((inst, "QN"))
            else:
                net = pin_net.get((inst, "Q"))
        lengths.append(length)
    notes.append(f"scan chains: {len(lengths)}, lengths {min(lengths)} to {max(lengths)}")
    if min(lengths) == 0 or (max(lengths) - min(lengths)) > 0.1 * min(lengths):
        failures.append(f"scan: chain lengths {min(lengths)} to {max(lengths)} differ by more than 10%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--final", action="store_true", help="a routed layout, held to the utilization target")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    failures = []
    notes = []
    check(args.def_file, settings, failures, notes, args.final)
    for note in notes:
        print(note)
    for failure in failures[:50]:
        print("FAIL", failure)
    if len(failures) > 50:
        print(f"FAIL and {len(failures) - 50} more")
    print("floorplan check:", "failed" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
