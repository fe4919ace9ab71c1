#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

import check_xprop
import netlist as reader

PATTERN_BITS = 64
HALF_PERIOD_NS = 25


def trace(design, chain, scan_in, scan_out):
    """Follows a chain back from its scan output to its flops, lockup latches and inversions."""
    flops = []
    latches = 0
    inversions = 0
    bit = scan_out
    while True:
        driver, bit = design.driver(bit)
        if driver is None:
            raise ValueError(f"chain {chain} ends on a constant" if bit.startswith("1'b") else
                             f"chain {chain}: {bit} is undriven")
        instance, pin = driver
        if instance == "port":
            if bit != scan_in:
                raise ValueError(f"chain {chain} starts at {bit}, not at {scan_in}")
            return flops[::-1], latches, inversions
        cell = design.cell_of(instance)
        if reader.BUFFER.match(cell) or reader.INVERTER.match(cell):
            inversions += bool(reader.INVERTER.match(cell))
            bit = design.pin(instance, "A")
        elif reader.SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
            if instance in flops:
                raise ValueError(f"chain {chain} loops through {instance}")
            flops.append(instance)
            inversions += pin == "Q_N"
            bit = design.pin(instance, "SCD")
        elif reader.LATCH.match(cell) and pin == "Q":
            latches += 1
            bit = design.pin(instance, "D")
        else:
            raise ValueError(f"chain {chain} passes through {cell} {instance}/{pin}")
        if bit is None:
            raise ValueError(f"chain {chain}: {instance} has its scan input open")


def recorded_lengths(path):
    """Flops per chain in the stitching record, whose lines read 'chain position instance clock'."""
    lengths = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit() and fields[1].isdigit():
            lengths[int(fields[0])] = lengths.get(int(fields[0]), 0) + 1
    return lengths


def bench(design, cycles):
    ports = []
    drives = []
    for name, (direction, bits) in design.ports.items():
        width = f"[{len(bits) - 1}:0] " if name in design.widths else ""
        if direction == "output":
            ports.append(f"  wire {width}{name};")
        elif name.endswith("clk"):
            ports.append(f"  wire {width}{name} = shift_clock;")
        elif name.endswith("rst_n"):
            ports.append(f"  wire {width}{name} = reset_n;")
        elif name in ("scan_en", "test_mode"):
            ports.append(f"  wire {width}{name} = 1'b1;")
        elif name == "scan_in":
            ports.append(f"  reg {width}{name} = '0;")
        else:
            ports.append(f"  wire {width}{name} = '0;")
        drives.append(f".{name}({name})")
    width = len(design.ports["scan_in"][1])
    return f"""`timescale 1ns / 1ps
module srr_rx_scan_tb;
  reg shift_clock = 1'b0;
  reg reset_n = 1'b0;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
{chr(10).join(ports)}

  srr_rx dut ({", ".join(drives)});

  always #{HALF_PERIOD_NS} shift_clock = !shift_clock;

  initial begin
    $readmemb("pattern.txt", pattern);
    repeat (2) @(negedge shift_clock);
    reset_n = 1'b1;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge shift_clock);
      $display("out %b", scan_out);
      scan_in = pattern[cycle];
    end
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain in a netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--record", type=Path, help="stitching record to compare the chain lengths with")
    parser.add_argument("--out", type=Path, default=check_xprop.ROOT / "build/checks/scan")
    arguments = parser.parse_args()

    folder = arguments.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    try:
        design = reader.read(arguments.netlist)
        scan_in = design.ports["scan_in"][1][::-1]
        scan_out = design.ports["scan_out"][1][::-1]
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"cannot read the scan ports of {arguments.netlist}: {error}")
        return 2

    # CHAINS
    failures = []
    chains = []
    for chain, (first, last) in enumerate(zip(scan_in, scan_out)):
        try:
            flops, latches, inversions = trace(design, chain, first, last)
        except ValueError as error:
            failures.append(str(error))
            chains.append(([], 0))
            continue
        chains.append((flops, inversions))
        print(f"chain {chain}: {len(flops)} flops and {latches} lockup latches")
        if not flops:
            failures.append(f"chain {chain} holds no flop")

    chained = {flop for flops, _ in chains for flop in flops}
    unchained = [name for name, (cell, _) in design.instances.items()
                 if reader.FLOP.match(cell) and name not in chained]
    if unchained:
        failures.append(f"{len(unchained)} flops are on no chain, for example {unchained[0]}")

    if arguments.record:
        recorded = recorded_lengths(arguments.record)
        for chain, (flops, _) in enumerate(chains):
            if recorded.get(chain, 0) != len(flops):
                failures.append(f"chain {chain} has {len(flops)} flops, the record {recorded.get(chain, 0)}")

    # SHIFT
    cycles = max(len(flops) for flops, _ in chains) + PATTERN_BITS
    generator = random.Random(1)
    pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    (folder / "pattern.txt").write_text("".join("".join(map(str, bits[::-1])) + "\n" for bits in pattern))
    (folder / "srr_rx_scan_tb.v").write_text(bench(design, cycles))

    sources = [folder / "srr_rx_scan_tb.v", check_xprop.CELLS / "sg13g2_udp.v", check_xprop.delayed_cells(folder),
               arguments.netlist.resolve()] + check_xprop.SRAM_MODELS
    lines = check_xprop.simulate(folder, "srr_rx_scan_tb", sources)
    if lines is None:
        return 2
    outputs = [line.split()[1][::-1] for line in lines if line.startswith("out ")]
    if len(outputs) != cycles:
        print(f"the simulation gave {len(outputs)} of {cycles} cycles")
        return 2

    # Bit b enters at cycle b and must leave the chain at cycle b plus its length.
    for chain, (flops, inversions) in enumerate(chains):
        if not flops:
            continue
        wrong = [bit for bit in range(PATTERN_BITS)
                 if outputs[bit + len(flops)][chain] != str(pattern[bit][chain] ^ (inversions % 2))]
        if wrong:
            failures.append(f"chain {chain}: {len(wrong)} of {PATTERN_BITS} bits wrong after {len(flops)} "
                            f"shifts, the first is bit {wrong[0]}")
        else:
            print(f"chain {chain}: {PATTERN_BITS} bits out after {len(flops)} shifts")

    print(f"netlist {arguments.netlist}: {len(chains)} chains, {len(chained)} flops on chains")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
