#!/usr/bin/env python3
"""Compare two value-change traces of the same testbench, time step by time step.

Usage: trace_compare.py BASE.vcd NEW.vcd [--skip-while SIGNAL=VALUE]

Both traces must declare the same signals. After every time step in which
either trace changes, the values of all signals must be equal, so neither the
order in which a simulator lists the changes of one step nor a value passed
within a step counts. --skip-while leaves out the steps in which the base
trace holds SIGNAL at VALUE. The first difference is printed with its time.
Exit status 0 means equal, 1 different, 2 unreadable.
"""
import argparse
import sys


def fail(message):
    print(f"trace_compare: FAIL: {message}")
    sys.exit(2)


def read_header(handle, path):
    names = {}
    scopes = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            code = words[3]
            name = ".".join(scopes + [words[4]])
            names.setdefault(code, name)
        elif words[0] == "$enddefinitions":
            return names
    fail(f"{path} ends before its declarations do")


def steps(handle, names, path):
    """Yield (time, {signal: value}) for every time step after the declarations."""
    time = 0
    settled = {}
    for number, line in enumerate(handle, 1):
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            if settled:
                yield time, settled
            time = int(line[1:])
            settled = {}
            continue
        if line[0] in "bBrR":
            value, _, code = line.partition(" ")
        else:
            value, code = line[0], line[1:]
        if code not in names:
            fail(f"{path}: change {number} names an undeclared code {code!r}")
        settled[names[code]] = value
    if settled:
        yield time, settled


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--skip-while", default=None)
    args = parser.parse_args()

    skip_signal = skip_value = None
    if args.skip_while:
        skip_signal, _, skip_value = args.skip_while.partition("=")
        if not skip_value:
            fail(f"--skip-while {args.skip_while} is not SIGNAL=VALUE")

    try:
        base = open(args.base)
        new = open(args.new)
    except OSError as error:
        fail(str(error))
    with base, new:
        base_names = read_header(base, args.base)
        new_names = read_header(new, args.new)
        if sorted(base_names.values()) != sorted(new_names.values()):
            only_base = sorted(set(base_names.values()) - set(new_names.values()))
            only_new = sorted(set(new_names.values()) - set(base_names.values()))
            print(f"trace_compare: DIFFERENT signals: only in base {only_base[:5]}, only in new {only_new[:5]}")
            sys.exit(1)
        if skip_signal is not None and skip_signal not in base_names.values():
            fail(f"--skip-while names {skip_signal}, which the traces do not hold")

        base_state = {}
        new_state = {}
        base_steps = steps(base, base_names, args.base)
        new_steps = steps(new, new_names, args.new)
        base_next = next(base_steps, None)
        new_next = next(new_steps, None)
        compared = 0
        skipped = 0
        while base_next is not None or new_next is not None:
            times = [step[0] for step in (base_next, new_next) if step is not None]
            time = min(times)
            if base_next is not None and base_next[0] == time:
                base_state.update(base_next[1])
                base_next = next(base_steps, None)
            if new_next is not None and new_next[0] == time:
                new_state.update(new_next[1])
                new_next = next(new_steps, None)
            if skip_signal is not None and base_state.get(skip_signal) == skip_value:
                skipped += 1
                continue
            if base_state != new_state:
                print(f"trace_compare: DIFFERENT at {time}, after {compared} equal time steps")
                for name in sorted(set(base_state) | set(new_state)):
                    if base_state.get(name) != new_state.get(name):
                        print(f"  {name}: base {base_state.get(name)}, new {new_state.get(name)}")
                sys.exit(1)
            compared += 1
        if compared == 0:
            fail("the traces hold no change")
        note = f", {skipped} skipped while {skip_signal} is {skip_value}" if skip_signal else ""
        print(f"trace_compare: EQUAL, {len(base_names)} signals, {compared} time steps{note}")


if __name__ == "__main__":
    main()
