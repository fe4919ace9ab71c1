#!/usr/bin/env python3
import argparse
import re
import sys

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall"}


def read_measured(path):
    measured = {}
    bounded = set()
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: expected port, clock, check, edge and value")
            port, clock, check, edge, value = fields
            if value == "bounded":
                bounded.add(port)
            else:
                measured[(port, clock, check, edge)] = float(value)
    return measured, bounded


def main():
    parser = argparse.ArgumentParser(
        description="Replace the input setup and hold checks of a write_timing_model view with values timed with OCV.")
    parser.add_argument("nominal")
    parser.add_argument("measured")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        measured, bounded = read_measured(arguments.measured)
        with open(arguments.nominal) as source:
            lines = source.read().split("\n")
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the views: {error}")
        return 2

    pin = clock = check = edge = None
    commented = False
    used = set()
    kept = []
    failures = []
    changes = []
    output = []
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)', stripped)
        if match:
            pin = match.group(1)
        if stripped == "timing() {":
            clock = check = None
        match = re.match(r'related_pin : "([^"]+)";', stripped)
        if match:
            clock = match.group(1)
        match = re.match(r"timing_type : (\w+);", stripped)
        if match:
            kind = match.group(1)
            check = CHECKS.get(kind)
            if check is None and ("setup" in kind or "hold" in kind or "recovery" in kind or "removal" in kind):
                failures.append(f"{pin}: check {kind} is not handled")
        match = re.match(r"(\w+)\((\w+)\) \{", stripped)
        if match and match.group(1) in EDGES:
            edge = EDGES[match.group(1)] if check else None
            if edge and match.group(2) != "scalar":
                failures.append(f"{pin}: {check} {edge} check is a table, not a scalar")
                edge = None
        match = re.match(r'(\s*)values\("([-\d.eE+]+)"\);', line)
        if match and edge:
            key = (pin, clock, check, edge)
            if key in measured:
                used.add(key)
                changes.append((measured[key] - float(match.group(2)), key))
                line = f'{match.group(1)}values("{measured[key]:.5f}");'
            elif pin in bounded:
                kept.append(f"{pin} {check} {edge} to {clock}")
            else:
                failures.append(f"{pin}: {check} {edge} to {clock} is in the model but no check was timed")
            edge = None
        if stripped.startswith("comment ") and not commented:
            commented = True
            line = re.sub(r'comment\s*: ".*";', 'comment : "write_timing_model, with input setup and hold checks '
                          'timed with 5% OCV by scripts/views_liberty_checks.py";', line)
        output.append(line)

    for key in sorted(set(measured) - used):
        failures.append(f"{key[0]}: {key[2]} {key[3]} to {key[1]} was timed but is not in the model")

    if not used:
        failures.append("no input check was replaced")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1

    with open(arguments.output, "w") as target:
        target.write("\n".join(output))
    change, key = max(changes, key=lambda item: abs(item[0]))
    print(f"{arguments.output}: {len(used)} input checks timed with OCV, largest change {change * 1000:+.0f} ps "
          f"({key[0]} {key[2]} {key[3]} to {key[1]})")
    for item in kept:
        print(f"  kept as written, the port is bounded by set_max_delay: {item}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
