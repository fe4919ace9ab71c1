#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import netlist as reader

LIMIT = 0.85
CELL_STATEMENT = re.compile(r"^\s*(sg13g2_\w+)\s+(?:#\s*\([^;]*?\)\s*)?(?:\\\S+|\w+)\s*\(", re.M)


def clock_source(design, bit, traversed):
    for _ in range(1000):
        driver, bit = design.driver(bit)
        if driver is None:
            return ("undriven", bit)
        instance, pin = driver
        if instance == "port":
            return ("port", pin)
        cell = design.cell_of(instance)
        if reader.BUFFER.match(cell) or reader.INVERTER.match(cell):
            traversed[instance] = cell
            bit = design.pin(instance, "A")
            continue
        return (cell, instance)
    return ("loop", bit)


def register_name(instance):
    name = re.sub(r"\$_\w+$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


def cell_list(counter):
    return ", ".join(f"{cell} {count}" for cell, count in sorted(counter.items()))


def main():
    parser = argparse.ArgumentParser(
        description="Share of flops clocked by a clock gate through buffers and inverters only.")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        design = reader.read(arguments.netlist)
        text = open(arguments.netlist).read()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", text, flags=re.S)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"cannot read {arguments.netlist}: {error}")
        return 2

    # Sequential cells in the text against those read
    written = collections.Counter(cell for cell in CELL_STATEMENT.findall(text)
                                  if reader.FLOP.match(cell) or reader.LATCH.match(cell)
                                  or cell == reader.CLOCK_GATE)
    parsed = collections.Counter(cell for cell, _ in design.instances.values()
                                 if reader.FLOP.match(cell) or reader.LATCH.match(cell)
                                 or cell == reader.CLOCK_GATE)
    if written != parsed:
        print(f"cannot read {arguments.netlist}: sequential cells written {cell_list(written)}, "
              f"read {cell_list(parsed)}")
        return 2

    flops = collections.Counter()
    latches = collections.Counter()
    latch_names = []
    traversed = {}
    gated = 0
    ungated = collections.defaultdict(collections.Counter)
    for instance, (cell, pins) in sorted(design.instances.items()):
        if reader.LATCH.match(cell):
            latches[cell] += 1
            latch_names.append(instance)
            continue
        if not reader.FLOP.match(cell):
            continue
        flops[cell] += 1
        if not pins.get("CLK"):
            print(f"FAIL flop {instance} has no clock pin connection")
            return 1
        kind, name = clock_source(design, pins["CLK"][0], traversed)
        if kind == reader.CLOCK_GATE:
            gated += 1
        else:
            source = f"{kind} {name}" if kind in ("port", "undriven", "loop") else kind
            ungated[source][register_name(instance)] += 1

    total = sum(flops.values())
    print(f"netlist {arguments.netlist}")
    if total == 0:
        print("FAIL no flop in the netlist")
        return 1
    print(f"counted as flops: {total} ({cell_list(flops)})")
    gates = parsed[reader.CLOCK_GATE]
    if latches:
        names = ", ".join(latch_names[:4]) + (" and more" if len(latch_names) > 4 else "")
        print(f"not counted: {gates} clock gates, {sum(latches.values())} latches "
              f"({cell_list(latches)}: {names})")
    else:
        print(f"not counted: {gates} clock gates, no latch")
    if traversed:
        print(f"clock paths traced back through {len(traversed)} buffers and inverters "
              f"({cell_list(collections.Counter(traversed.values()))})")
    else:
        print("clock paths traced back through no buffer or inverter")

    share = gated / total
    print(f"flops behind a clock gate: {gated} of {total} ({100 * share:.1f}%, at least {100 * LIMIT:.0f}%)")
    for source, registers in sorted(ungated.items(), key=lambda item: -sum(item[1].values())):
        print(f"  not gated, clocked from {source}: {sum(registers.values())}")
        for register, count in sorted(registers.items()):
            print(f"    {register}: {count}")
    if share < LIMIT:
        print("FAIL too few flops behind clock gates")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
