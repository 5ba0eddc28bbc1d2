#!/usr/bin/env python3
"""Fail on negative routed slack or router DRC violations that signoff/pending does not list.

Usage: routed_slack.py TIMING_CSV DRC_REPORT
"""
import csv
import re
import sys
from pathlib import Path

PENDING = Path("signoff/pending")
SCENES = ["func_slow", "func_fast", "mbist_slow", "mbist_fast", "shift_slow", "shift_fast"]


def pending_keys():
    if not PENDING.is_file():
        return set()
    return {line.split()[0] for line in PENDING.read_text().splitlines()
            if line.strip() and not line.lstrip().startswith("#")}


def judge(key, value, keys):
    if value >= 0:
        print(f"pass {key}: {value:.1f}")
        return 0
    if key in keys:
        print(f"open {key}: {value:.1f}, listed in {PENDING}")
        return 0
    print(f"FAIL {key}: {value:.1f}, not listed in {PENDING}")
    return 1


def main(args):
    if len(args) != 2:
        print(__doc__.strip())
        return 1
    timing, drc = map(Path, args)
    for path in (timing, drc):
        if not path.is_file():
            print(f"routed slack: {path} is missing")
            return 1
    rows = {}
    for row in csv.DictReader(timing.open()):
        try:
            rows[row["scene"]] = (float(row["setup_wns_ps"]), float(row["hold_wns_ps"]))
        except (KeyError, ValueError, TypeError) as error:
            print(f"routed slack: {timing} cannot be read ({error})")
            return 1
    missing = [scene for scene in SCENES if scene not in rows]
    if missing:
        print(f"routed slack: {timing} has no row for {' '.join(missing)}")
        return 1
    keys = pending_keys()
    failed = 0
    for scene in SCENES:
        setup, hold = rows[scene]
        failed += judge(f"route_setup_slack_{scene}", setup, keys)
        failed += judge(f"route_hold_slack_{scene}", hold, keys)

    # The router writes one entry per violation; an empty report means none are left
    text = drc.read_text()
    violations = len(re.findall(r"^violation type:", text, re.M))
    if text.strip() and violations == 0:
        print(f"routed slack: {drc} has text but no violation entries")
        return 1
    failed += judge("route_drc_violations", -violations, keys)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
