#!/usr/bin/env python3
import argparse
import collections
import sys

import netlist as reader

LIMIT = 0.85


def clock_source(design, bit):
    for _ in range(1000):
        driver, bit = design.driver(bit)
        if driver is None:
            return ("undriven", bit)
        instance, pin = driver
        if instance == "port":
            return ("port", pin)
        cell = design.cell_of(instance)
        if reader.BUFFER.match(cell) or reader.INVERTER.match(cell):
            bit = design.pin(instance, "A")
            continue
        return (cell, instance)
    return ("loop", bit)


def main():
    parser = argparse.ArgumentParser(
        description="Share of flops clocked by a clock gate through buffers and inverters only.")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        design = reader.read(arguments.netlist)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"cannot read {arguments.netlist}: {error}")
        return 2

    total = 0
    gated = 0
    ungated = collections.Counter()
    for instance, (cell, pins) in design.instances.items():
        if not reader.FLOP.match(cell):
            continue
        total += 1
        kind, name = clock_source(design, pins["CLK"][0])
        if kind == reader.CLOCK_GATE:
            gated += 1
        else:
            ungated[f"{kind} {name}" if kind in ("port", "undriven", "loop") else kind] += 1

    if total == 0:
        print(f"no flop in {arguments.netlist}")
        return 1
    share = gated / total
    print(f"netlist {arguments.netlist}")
    print(f"flops behind a clock gate: {gated} of {total} ({100 * share:.1f}%, at least {100 * LIMIT:.0f}%)")
    for source, count in ungated.most_common():
        print(f"  not gated, clocked from {source}: {count}")
    if share < LIMIT:
        print("FAIL too few flops behind clock gates")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
