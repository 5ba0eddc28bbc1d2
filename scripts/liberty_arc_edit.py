#!/usr/bin/env python3
"""Copy of a Liberty model with one timing arc shifted, for the port timing check's bad case."""
import re
import sys


def block_end(text, start):
    depth = 1
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.start()
    sys.exit("arc edit: unbalanced braces")


def main(model, case, output):
    settings = {}
    with open(case) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) == 2:
                settings[words[0]] = words[1]
    for key in ("pin", "related_pin", "timing_type", "add"):
        if key not in settings:
            sys.exit(f"arc edit: {case} does not give {key}")
    with open(model) as handle:
        text = handle.read()

    pin = re.search(r'\bpin\s*\(\s*"?' + re.escape(settings["pin"]) + r'"?\s*\)\s*\{', text)
    if not pin:
        sys.exit(f"arc edit: no pin {settings['pin']} in {model}")
    pin_end = block_end(text, pin.end())
    for group in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[pin.end():pin_end]):
        start = pin.end() + group.end()
        end = block_end(text, start)
        body = text[start:end]
        if (re.search(r'related_pin\s*:\s*"' + re.escape(settings["related_pin"]) + '"', body)
                and re.search(r"timing_type\s*:\s*" + settings["timing_type"] + r"\s*;", body)):
            break
    else:
        sys.exit(f"arc edit: {settings['pin']} has no {settings['timing_type']} arc to {settings['related_pin']}")

    shift = float(settings["add"])
    edited = re.sub(r"values\(([^)]*)\)",
                    lambda match: "values(" + re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                                                     lambda number: f"{float(number.group()) + shift:.2f}",
                                                     match.group(1)) + ")",
                    body)
    with open(output, "w") as handle:
        handle.write(text[:start] + edited + text[end:])
    print(f"arc edit: {settings['timing_type']} of {settings['pin']} to {settings['related_pin']} "
          f"shifted by {shift:+g} ps in {output}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: liberty_arc_edit.py MODEL CASE OUTPUT")
    sys.exit(main(*sys.argv[1:]))
