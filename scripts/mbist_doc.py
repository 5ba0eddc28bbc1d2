#!/usr/bin/env python3
"""Instance table of the memory self-test map document, written from the generated map."""
import argparse
import csv
import sys

BEGIN = ".. Generated from the self-test map view by scripts/mbist_doc.py; do not edit."
END = ".. End of the generated table."


def table(map_path):
    with open(map_path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"mbist doc: {map_path} holds no macros")
    lines = [BEGIN, "", ".. list-table::", "   :header-rows: 1", ""]
    lines += ["   * - Bit", "     - Macro instance", "     - Master", "     - Session"]
    for row in rows:
        if row["fail_bit"] != row["index"]:
            sys.exit(f"mbist doc: macro {row['index']} reports on bit {row['fail_bit']}")
        lines += [f"   * - {row['fail_bit']}", f"     - ``{row['macro']}``",
                  f"     - {row['master']}", f"     - {row['session']}"]
    lines += ["", END]
    return lines


def rows_of(lines):
    rows = []
    for line in lines:
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
    return [tuple(row) for row in rows[1:]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("map")
    parser.add_argument("doc")
    parser.add_argument("--check", action="store_true", help="fail where the document differs, and leave it")
    args = parser.parse_args()

    with open(args.doc) as handle:
        lines = handle.read().splitlines()
    if BEGIN not in lines or END not in lines:
        sys.exit(f"mbist doc: {args.doc} has no generated table")
    start, end = lines.index(BEGIN), lines.index(END)
    wanted = table(args.map)
    current = lines[start:end + 1]

    if args.check:
        if current == wanted:
            print(f"mbist doc: {args.doc} agrees with {args.map}")
            return 0
        current_rows, wanted_rows = rows_of(current), rows_of(wanted)
        for row in wanted_rows:
            if row not in current_rows:
                print(f"error: the map has bit {row[0]} as {', '.join(row[1:])}, which the document lacks")
        for row in current_rows:
            if row not in wanted_rows:
                print(f"error: the document has bit {row[0]} as {', '.join(row[1:])}, which the map lacks")
        print(f"mbist doc: FAIL, {args.doc} differs from {args.map}; run scripts/mbist_doc.py to update it")
        return 1

    with open(args.doc, "w") as handle:
        handle.write("\n".join(lines[:start] + wanted + lines[end + 1:]) + "\n")
    print(f"mbist doc: {len(wanted)} lines written to {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
