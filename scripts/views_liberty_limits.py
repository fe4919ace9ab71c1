#!/usr/bin/env python3
import argparse
import os
import re
import sys

GROUP = re.compile(r'\s*(\w+)\s*\(\s*"?([^"\)]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*([^;]+);")
LIMITS = {"input": "max_transition", "output": "max_capacitance"}
UNITS = {"max_transition": "ns", "max_capacitance": "pF"}


def read_pins(path):
    cells = []
    stack = []
    pins = []
    with open(path) as lines:
        text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), lines.read(), flags=re.S)
    for number, line in enumerate(text.split("\n"), 1):
        opening = line.count("{")
        if opening:
            match = GROUP.match(line)
            if opening != 1 or not match:
                raise ValueError(f"{path}:{number}: cannot parse '{line.strip()}'")
            kind, name = match.groups()
            record = {"kind": kind, "name": name, "attributes": {}, "children": 0}
            if kind == "cell":
                cells.append(name)
            if kind in ("pin", "bus"):
                if stack and stack[-1]["kind"] == "bus":
                    stack[-1]["children"] += 1
                pins.append(record)
            stack.append(record)
        else:
            match = ATTRIBUTE.match(line)
            if match and stack:
                stack[-1]["attributes"][match.group(1)] = match.group(2).strip().strip('"')
        for _ in range(line.count("}")):
            if not stack:
                raise ValueError(f"{path}:{number}: a closing brace without a group")
            stack.pop()
    if stack:
        raise ValueError(f"{path}: group {stack[-1]['kind']}({stack[-1]['name']}) is not closed")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected the block alone")
    # A bus with bit pins is checked through its bits
    return [pin for pin in pins if pin["kind"] == "pin" or pin["children"] == 0]


def main():
    parser = argparse.ArgumentParser(
        description="Every input of the Liberty views with max_transition and every output with max_capacitance.")
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()

    failures = []
    for path in arguments.views:
        view = os.path.basename(path)
        try:
            pins = read_pins(path)
        except (OSError, ValueError) as error:
            print(f"FAIL cannot read the views: {error}")
            return 2
        lowest = {}
        counts = {direction: 0 for direction in LIMITS}
        for pin in pins:
            direction = pin["attributes"].get("direction")
            if direction not in LIMITS:
                failures.append(f"{view}: {pin['kind']} {pin['name']} has direction {direction}, "
                                f"expected input or output")
                continue
            counts[direction] += 1
            limit = LIMITS[direction]
            value = pin["attributes"].get(limit)
            if value is None:
                failures.append(f"{view}: {direction} {pin['name']} without {limit}")
                continue
            try:
                number = float(value)
            except ValueError:
                number = 0.0
            if number <= 0:
                failures.append(f"{view}: {direction} {pin['name']} has {limit} {value}")
                continue
            if limit not in lowest or number < lowest[limit][0]:
                lowest[limit] = (number, pin["name"])
        if not counts["input"] or not counts["output"]:
            failures.append(f"{view}: {counts['input']} inputs and {counts['output']} outputs")
        summary = ", ".join(f"{counts[direction]} {direction}s with {limit}"
                            + (f", lowest {lowest[limit][0]:.4f} {UNITS[limit]} ({lowest[limit][1]})" if limit in lowest else "")
                            for direction, limit in LIMITS.items())
        print(f"{view}: {summary}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"LIBERTY LIMITS CHECK {'FAIL' if failures else 'PASS'}: {len(arguments.views)} views")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
