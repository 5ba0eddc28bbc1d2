#!/usr/bin/env python3
"""Insertion delay, port-register skew and memory clock offset from the clock report."""
import csv
import math
import sys
from pathlib import Path

HEADER = ["corner", "clock", "period_ps", "kind", "pin", "arrival_ps", "def", "parasitics"]
CORNERS = ("slow", "fast")
KINDS = ("register", "port", "memory")

# The specification's skew limit at port registers for ASAP7
SKEW_SHARE = 0.05
SKEW_FLOOR_PS = 30.0


class ReportError(Exception):
    pass


def read_report(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    arrivals = {}
    periods = {}
    sources = {}
    with path.open(newline="") as report:
        rows = csv.reader(report)
        if next(rows, None) != HEADER:
            raise ReportError(f"{path}: the header is not {','.join(HEADER)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                raise ReportError(f"{path} line {number}: {len(row)} fields, expected {len(HEADER)}")
            corner, clock, period, kind, pin, arrival, def_file, parasitics = row
            try:
                period = float(period)
                arrival = float(arrival)
            except ValueError:
                raise ReportError(f"{path} line {number}: period or arrival is not a number")
            if corner not in CORNERS or kind not in KINDS or not clock or not pin:
                raise ReportError(f"{path} line {number}: cannot read {','.join(row)}")
            if not (math.isfinite(period) and period > 0 and math.isfinite(arrival)):
                raise ReportError(f"{path} line {number}: period or arrival out of range")
            if periods.setdefault(clock, period) != period:
                raise ReportError(f"{path} line {number}: {clock} has two periods")
            arrivals.setdefault((corner, clock), {}).setdefault(kind, []).append((arrival, pin))
            sources.setdefault(corner, set()).add((def_file, parasitics))
    return arrivals, periods, sources


def figures(points):
    values = [arrival for arrival, _ in points]
    return min(values), sum(values) / len(values), max(values)


def check(arrivals, periods, sources):
    missing = [corner for corner in CORNERS if corner not in sources]
    if missing:
        raise ReportError(f"no arrivals at {' or '.join(missing)}")
    for corner in CORNERS:
        if len(sources[corner]) != 1:
            raise ReportError(f"{corner} comes from more than one layout")
    layouts = {corner: next(iter(sources[corner])) for corner in CORNERS}
    if layouts["slow"] != layouts["fast"]:
        raise ReportError("slow and fast come from different layouts")
    clocks = sorted(periods)
    for corner in CORNERS:
        for clock in clocks:
            if not arrivals.get((corner, clock), {}).get("port"):
                raise ReportError(f"{clock} has no port registers at {corner}")
    for corner in CORNERS:
        def_file, parasitics = layouts[corner]
        print(f"{corner}: {def_file}, parasitics {parasitics}")

    print(f"{'corner':6} {'clock':5} {'pins':9} {'count':>6} {'min':>7} {'mean':>7} {'max':>7}  ps")
    failed = 0
    results = []
    for corner in CORNERS:
        for clock in clocks:
            groups = arrivals.get((corner, clock), {})
            ports = groups.get("port", [])
            registers = groups.get("register", []) + ports
            memories = groups.get("memory", [])
            for name, points in (("registers", registers), ("port", ports), ("memories", memories)):
                if points:
                    low, mean, high = figures(points)
                    print(f"{corner:6} {clock:5} {name:9} {len(points):6} {low:7.1f} {mean:7.1f} {high:7.1f}")

            port_mean = figures(ports)[1]
            skew, pin = max((abs(arrival - port_mean), pin) for arrival, pin in ports)
            limit = max(SKEW_SHARE * periods[clock], SKEW_FLOOR_PS)
            if memories:
                offset = f"{figures(memories)[1] - figures(registers)[1]:+.1f} ps"
            else:
                offset = "none (no memories)"
            verdict = "pass" if skew <= limit else "FAIL"
            failed += skew > limit
            results.append(f"{verdict} {corner} {clock}: port-register skew {skew:.1f} ps at {pin}, "
                           f"limit {limit:.1f} ps; memory clock offset {offset}")
    for line in results:
        print(line)
    return 1 if failed else 0


def main(paths):
    paths = paths or ["build/finish/clock_report.csv"]
    if len(paths) != 1:
        print("clock check: give one report")
        return 1
    try:
        return check(*read_report(Path(paths[0])))
    except ReportError as error:
        print(f"clock check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
