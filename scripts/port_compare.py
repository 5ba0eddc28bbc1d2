#!/usr/bin/env python3
"""Port timing of the block's timing model against the flat routed timing, one corner."""
import argparse
import csv
import re
import sys

EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")
CHECKS = (("setup_slack_ps", "setup"), ("hold_slack_ps", "hold"))
FIGURE_NAMES = {
    ("input", "setup"): "input setup requirement",
    ("input", "hold"): "input hold requirement",
    ("output", "setup"): "clock to output, late",
    ("output", "hold"): "clock to output, early",
}


def read_ports(path):
    header = {}
    with open(path) as handle:
        first = handle.readline()
        if not first.startswith("#"):
            sys.exit(f"ports: {path} has no header line")
        for word in first[1:].split():
            key, _, value = word.partition("=")
            header[key] = value
        rows = {row["port"]: row for row in csv.DictReader(handle)}
    if not rows:
        sys.exit(f"ports: {path} holds no ports")
    return header, rows


def read_constraints(path):
    """Clock of each port's delay, the ports held constant, and the exceptions that name ports."""
    with open(path) as handle:
        text = re.sub(r"\\\n", " ", handle.read())
    clocks = {}
    constants = set()
    exceptions = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        ports = {port.strip() for port in re.findall(r"get_ports \{([^}]+)\}", line)}
        if words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{?(\w+)\}?\]", line)
            for port in ports:
                clocks[port] = clock.group(1) if clock else ""
        elif words[0] == "set_case_analysis":
            constants |= ports
        elif words[0] in EXCEPTIONS and ports:
            exceptions.append({"ports": ports, "text": " ".join(words), "words": words})
    return clocks, constants, exceptions


def model_limit(words):
    """Why the model cannot carry an exception at its ports, or None where it can."""
    if "-to" in words or "-through" in words:
        return "the model writer leaves out exceptions with -to or -through"
    if "-ignore_clock_latency" in words:
        return "the bound ignores clock latency, but the model's arcs count the block's own clock tree"
    return None


def figure(direction, check, slack, period):
    """A port's requirement (inputs) or clock-to-output time (outputs), in ps."""
    if check == "setup":
        return period - slack
    return -slack if direction == "input" else slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("flat")
    parser.add_argument("sdc")
    # The model interpolates its tables at the port's slew and load, where the flat run
    # sees the real wires, so a few ps apart is normal. 5 ps stays under the 8 ps hold
    # uncertainty, and 2% of the longest figure (about 960 ps) under the 22 ps setup one.
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--tolerance-pct", type=float, default=2.0)
    parser.add_argument("--figures", help="CSV of the worst figures of this corner")
    args = parser.parse_args()

    model_header, model = read_ports(args.model)
    flat_header, flat = read_ports(args.flat)
    corner = flat_header.get("corner", "?")
    if model_header.get("corner") != corner:
        sys.exit(f"ports: the model is of corner {model_header.get('corner')}, the flat timing of {corner}")
    periods = {}
    for item in flat_header.get("clocks", "").split(","):
        name, _, period = item.partition(":")
        if period:
            periods[name] = float(period)
    if not periods:
        sys.exit(f"ports: {args.flat} names no clocks")
    clocks, constants, exceptions = read_constraints(args.sdc)

    def tolerance(flat_figure):
        return max(args.tolerance_ps, abs(flat_figure) * args.tolerance_pct / 100)

    def within(flat_text, model_text):
        flat_slack = float(flat_text)
        flat_figure = figure(flat[port]["direction"], check, flat_slack, period)
        return abs(float(model_text) - flat_slack) <= tolerance(flat_figure)

    excepted = set().union(*(exception["ports"] for exception in exceptions))
    reasons = {}
    for exception in exceptions:
        reason = model_limit(exception["words"])
        if reason:
            for port in exception["ports"]:
                reasons.setdefault(port, (reason, exception["text"]))

    errors = []
    pessimistic = []
    bounded = []
    untimed = {}
    matched = 0
    worst = {}

    for port in sorted(set(flat) - set(model)):
        errors.append(f"{port}: a port of the routed netlist that the model lacks")
    for port in sorted(set(model) - set(flat)):
        errors.append(f"{port}: a port of the model that the routed netlist lacks")

    for port in sorted(set(flat) & set(model)):
        direction = flat[port]["direction"]
        clock = clocks.get(port, "")
        period = periods.get(clock, 0.0)
        for column, check in CHECKS:
            flat_text, model_text = flat[port][column], model[port][column]
            label = f"{port} {check}"
            if not flat_text and not model_text:
                if flat[port]["pins"] == "0":
                    untimed.setdefault("not connected inside the block", []).append(label)
                elif port in constants:
                    untimed.setdefault("held constant in this mode", []).append(label)
                elif any(port in exception["ports"] and exception["words"][0] == "set_false_path"
                         for exception in exceptions):
                    untimed.setdefault("no check under set_false_path", []).append(label)
                else:
                    untimed.setdefault("no path under the constraints", []).append(label)
                continue
            if port in reasons and not (flat_text and model_text and within(flat_text, model_text)):
                bounded.append((label, flat_text, model_text, *reasons[port]))
                continue
            if not model_text:
                errors.append(f"{label}: slack {flat_text} ps flat, but the model does not time it")
                continue
            if not flat_text:
                errors.append(f"{label}: slack {model_text} ps in the model, but it is not timed flat")
                continue

            # A model that asks more of the top than the layout needs costs margin only,
            # so it is listed. One that promises more than the layout gives fails.
            flat_slack, model_slack = float(flat_text), float(model_text)
            flat_figure = figure(direction, check, flat_slack, period)
            limit = tolerance(flat_figure)
            difference = model_slack - flat_slack
            text = (f"{label}: slack {flat_slack:.1f} ps flat, {model_slack:.1f} ps in the model "
                    f"({difference:+.1f}, limit {limit:.1f})")
            if difference > limit:
                errors.append(text + ", the model is optimistic")
            elif difference < -limit:
                pessimistic.append(text)
            else:
                matched += 1
            # The early clock to output is worst where it is shortest
            if clock and port not in excepted:
                key = (direction, check, clock)
                sign = -1 if (direction, check) == ("output", "hold") else 1
                if key not in worst or sign * flat_figure > sign * worst[key][0]:
                    worst[key] = (flat_figure, figure(direction, check, model_slack, period), port)

    # Report
    checked = matched + len(pessimistic) + len([error for error in errors if "optimistic" in error])
    print(f"ports {corner}: {matched} of {checked} port checks agree within "
          f"{args.tolerance_ps:g} ps or {args.tolerance_pct:g}%, whichever is larger")
    for reason, labels in sorted(untimed.items()):
        print(f"ports {corner}: untimed in both, {reason}: {', '.join(labels)}")
    for label, flat_text, model_text, reason, text in bounded:
        print(f"ports {corner}: {label} is not timed as constrained by the model "
              f"(slack {flat_text or 'none'} ps flat, {model_text or 'none'} ps in the model), "
              f"because {reason}: {text[:110]}")
    for text in pessimistic:
        print(f"ports {corner}: pessimistic, {text}")
    rows = []
    for (direction, check, clock), (flat_figure, model_figure, port) in sorted(worst.items()):
        print(f"ports {corner}: worst {FIGURE_NAMES[(direction, check)]} against {clock}: "
              f"{flat_figure:.1f} ps flat, {model_figure:.1f} ps in the model ({port})")
        rows.append([corner, clock, FIGURE_NAMES[(direction, check)], f"{flat_figure:.1f}", f"{model_figure:.1f}", port])
    if args.figures:
        with open(args.figures, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["corner", "clock", "figure", "flat_ps", "model_ps", "port"])
            writer.writerows(rows)

    for error in errors:
        print(f"error: {error}")
    if errors:
        print(f"ports {corner}: FAIL, {len(errors)} errors")
        return 1
    print(f"ports {corner}: PASS, {len(pessimistic)} checks pessimistic in the model, "
          f"{len(bounded)} bounded by exceptions that the model cannot carry")
    return 0


if __name__ == "__main__":
    sys.exit(main())
