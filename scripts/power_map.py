#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

import netlist
from check_xprop import CELLS, SRAM_MODELS

ROOT = Path(__file__).resolve().parent.parent
BENCH_SOURCES = [ROOT / "rtl/srr_pkg.sv", ROOT / "tb/srr_rx_tb.sv", ROOT / "tests/power/srr_rx_power_tb.sv"]
TOTAL_TOLERANCE_MW = 0.005           # half the last digit of sign-off's 27.05 mW
DUTY_TOLERANCE = 0.03                # relative, simulation against the activity file
WINDOW_GATE = re.compile(r"u_lane\.u_acc_gate\.u_gate$")
DUMMY_LOAD = re.compile(r"^clkload\d+$")

UNIT_NAMES = {
    "group": "lane groups",
    "delay": "delay line",
    "input": "input conditioning",
    "sequencer": "template and sequencer",
    "keystream": "keystream",
    "drain": "drain",
    "fold": "fold",
    "check": "check",
    "result": "result",
    "ring": "configuration ring",
    "shadow": "shadow",
    "sram": "SRAM pin registers",
    "sram_macro": "SRAM macros",
    "shared": "clock cells of several units",
    "neutral": "no unit (resets, repair, ties, decap)",
}


class Failure(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise Failure(f"cannot read {path}: no such file")
    text = path.read_text()
    if not text.endswith("\n"):
        raise Failure(f"{path}: the last line is cut off")
    return text[:-1].split("\n")


def read_liberty(path):
    """A Liberty file as nested groups of (kind, arguments, attributes, groups)."""
    if not path.is_file():
        raise Failure(f"cannot read {path}: no such file")
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    position = 0

    def group_body():
        nonlocal position
        attributes = {}
        groups = []
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                attributes[name] = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
                continue
            if tokens[position + 1] != "(":
                raise Failure(f"{path}: cannot read the Liberty statement at '{name} {tokens[position + 1]}'")
            end = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if tokens[position] == "{":
                position += 1
                groups.append((name, arguments) + group_body())
                position += 1
            else:
                attributes[name] = arguments
                if tokens[position] == ";":
                    position += 1
        return attributes, groups

    if tokens[:2] != ["library", "("]:
        raise Failure(f"{path}: not a Liberty library")
    tokens.append("}")
    position = tokens.index("{") + 1
    try:
        attributes, groups = group_body()
    except (IndexError, ValueError):
        position = len(tokens)
    if position != len(tokens) - 2:
        raise Failure(f"{path}: the Liberty file ends inside a group")
    return ("library", [], attributes, groups)


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def liberty_pin(library, cell, pin):
    for cell_group in children(library, "cell"):
        if cell_group[1] == [cell]:
            for pin_group in children(cell_group, "pin"):
                if pin_group[1] == [pin]:
                    return pin_group
    raise Failure(f"no pin {cell}/{pin} in the Liberty files")


def table_value(table, slew):
    values = [float(value) for value in ",".join(table[2]["values"]).split(",")]
    if len(values) == 1:
        return values[0]
    if "index_1" not in table[2]:
        raise Failure(f"a Liberty power table ({table[1][0]}) carries no index of its own")
    index = [float(value) for value in table[2]["index_1"][0].split(",")]
    if len(index) != len(values):
        raise Failure("a Liberty power table is not one-dimensional")
    place = 1
    while place < len(index) - 1 and index[place] < slew:
        place += 1
    low, high = index[place - 1], index[place]
    return values[place - 1] + (values[place] - values[place - 1]) * (slew - low) / (high - low)


def duty_of(expression, instance, activity):
    """Probability that a Liberty condition holds, its pins taken as independent."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*&+|()']", expression)
    position = 0

    def term():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            value = 1.0 - term()
        elif token == "(":
            value = either()
            position += 1
        else:
            value = pin_activity(activity, f"{instance}.{token}")[1]
        while position < len(tokens) and tokens[position] == "'":
            value = 1.0 - value
            position += 1
        return value

    def both():
        nonlocal position
        value = term()
        while position < len(tokens) and tokens[position] in "*&":
            position += 1
            value *= term()
        return value

    def either():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] in "+|":
            position += 1
            other = both()
            value = value + other - value * other
        return value

    return either()


def pin_activity(activity, name):
    if name not in activity:
        raise Failure(f"the activity file has no pin {name}")
    return activity[name]


def clock_pin_power(library, cell, pin, instance, activity, slews):
    """Internal power of a register's clock pin, as the timer takes it from Liberty: each internal power
    group at its condition's probability, the unconditional group always."""
    rate = pin_activity(activity, f"{instance}.{pin}")[0]
    if f"{instance}/{pin}" not in slews:
        raise Failure(f"the session found no slew at {instance}/{pin}")
    rise_slew, fall_slew = slews[f"{instance}/{pin}"]
    power = 0.0
    for group in children(liberty_pin(library, cell, pin), "internal_power"):
        if "related_pin" in group[2]:
            continue
        energies = [table_value(table, slew) for kind, slew in (("rise_power", rise_slew), ("fall_power", fall_slew))
                    for table in children(group, kind)]
        duty = duty_of(group[2]["when"], instance, activity) if "when" in group[2] else 1.0
        power += sum(energies) / len(energies) * duty * rate
    return power * 1e-12


def escaped(name):
    return f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description="Power map of a routed srr_rx from sign-off's power outputs.")
    parser.add_argument("--instances", type=Path, required=True, help="sign-off's power by instance")
    parser.add_argument("--activity", type=Path, required=True, help="sign-off's workload activity")
    parser.add_argument("--figures", type=Path, required=True, help="sign-off's report.json")
    parser.add_argument("--spef", type=Path, required=True, help="typical corner parasitics")
    parser.add_argument("--db", type=Path, required=True, help="routed database")
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist of the same database")
    parser.add_argument("--liberty", type=Path, required=True, help="standard cells, typical corner")
    parser.add_argument("--sram-liberty", type=Path, required=True, help="SRAM, typical corner")
    parser.add_argument("--out", type=Path, required=True, help="work folder")
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        return power_map(arguments)
    except Failure as failure:
        print(f"FAIL {failure}")
    except Exception as error:
        traceback.print_exc()
        print(f"FAIL the power map stopped on an error: {error!r}")
    return 1


def power_map(arguments):
    start = time.time()
    folder = arguments.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    for path in (arguments.figures, arguments.spef, arguments.db, arguments.netlist, arguments.liberty,
                 arguments.sram_liberty):
        if not path.is_file():
            raise Failure(f"cannot read {path}: no such file")

    # SIGN-OFF POWER BY INSTANCE
    lines = read_lines(arguments.instances)
    if lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        raise Failure(f"{arguments.instances} line 1: not the header of sign-off's power table")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{arguments.instances} line {number}: {len(fields)} fields, expected 6")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise Failure(f"{arguments.instances} line {number}: a power figure is not a number")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
            raise Failure(f"{arguments.instances} line {number}: internal, switching and leakage do not add to "
                          f"the total")
        if fields[0] in power:
            raise Failure(f"{arguments.instances} line {number}: {fields[0]} is listed twice")
        power[fields[0]] = (fields[1], internal, switching, leakage, total)

    # WORKLOAD ACTIVITY
    lines = read_lines(arguments.activity)
    activity = {}
    setting = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    number = 0
    for number, line in enumerate(lines, 1):
        match = setting.match(line)
        if match is None:
            break
        try:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise Failure(f"{arguments.activity} line {number}: the toggle rate or duty is not a number")
    loop = lines[number - 1:]
    if not activity or not loop[0].startswith("foreach {objects setter}") \
            or sum(line.count("{") - line.count("}") for line in loop) != 0 \
            or any(setting.match(line) for line in loop):
        raise Failure(f"{arguments.activity} line {number}: neither a pin's activity nor the loop that applies them")
    for port in ("core_clk", "ring_clk"):
        if port not in activity:
            raise Failure(f"{arguments.activity}: no activity for the port {port}")

    # Ports have no dot in their names, every other pin belongs to a cell of the power table.
    strangers = sorted(name for name in activity if "." in name and name.rsplit(".", 1)[0] not in power)
    if strangers:
        raise Failure(f"{arguments.activity} names {len(strangers)} pins of cells that sign-off's power table lacks "
                      f"({', '.join(strangers[:3])}), so it belongs to another netlist")

    # SIGN-OFF FIGURES
    try:
        figures = json.loads(arguments.figures.read_text()).get("figures", {})
    except json.JSONDecodeError as error:
        raise Failure(f"{arguments.figures}: {error}")
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{arguments.figures}: no figure {key}")

    # DATABASE SESSION
    session = dict(os.environ, POWER_OUT=str(folder), POWER_DB=str(arguments.db.resolve()),
                   POWER_SPEF=str(arguments.spef.resolve()), POWER_LIBERTY=str(arguments.liberty.resolve()),
                   POWER_SRAM_LIBERTY=str(arguments.sram_liberty.resolve()))
    for name in ("units.tsv", "clock.tsv", "slews.tsv"):
        (folder / name).unlink(missing_ok=True)
    log = folder / "openroad.log"
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/power_map.tcl")],
                                stdout=output, stderr=subprocess.STDOUT, env=session).returncode
    if status != 0:
        print("\n".join(log.read_text().splitlines()[-15:]))
        raise Failure(f"the openroad session ended with status {status} (log {log})")
    tables = {}
    for name in ("units.tsv", "clock.tsv", "slews.tsv"):
        lines = read_lines(folder / name)
        if lines[-1] != "end":
            raise Failure(f"{folder / name} does not end where the session closes it")
        tables[name] = [line.split("\t") for line in lines[:-1]]

    # Units against the power table
    unit = {}
    for fields in tables["units.tsv"]:
        if len(fields) != 2 or fields[1] not in UNIT_NAMES:
            raise Failure(f"units.tsv: cannot read '{' '.join(fields)}'")
        unit[fields[0]] = fields[1]
    only_database = sorted(set(unit) - set(power))
    only_table = sorted(set(power) - set(unit))
    if only_database or only_table:
        raise Failure(f"the database and sign-off's power table hold different cells: {len(only_database)} only in "
                      f"the database ({', '.join(only_database[:3])}), {len(only_table)} only in the table "
                      f"({', '.join(only_table[:3])})")

    # Clock nets and slews
    nets = {}
    sinks = collections.defaultdict(list)
    driven = {}
    for fields in tables["clock.tsv"]:
        if fields[0] == "net" and len(fields) == 6:
            nets[fields[1]] = (fields[2], fields[3], fields[4], float(fields[5]))
            if fields[2] != "port":
                driven[fields[2]] = fields[1]
        elif fields[0] == "sink" and len(fields) == 5:
            sinks[fields[1]].append((fields[2], fields[3], fields[4]))
        else:
            raise Failure(f"clock.tsv: cannot read '{' '.join(fields)}'")
    slews = {}
    for fields in tables["slews.tsv"]:
        try:
            slews[fields[0]] = (float(fields[1]), float(fields[2]))
        except (IndexError, ValueError):
            raise Failure(f"slews.tsv: cannot read '{' '.join(fields)}'")

    # LIBRARIES
    library = read_liberty(arguments.liberty)
    sram_library = read_liberty(arguments.sram_liberty)
    if library[2].get("capacitive_load_unit") != ["1", "pf"] or library[2].get("voltage_unit") != "1V":
        raise Failure(f"{arguments.liberty}: capacitance not in pF or voltage not in V")
    voltage = float(library[2]["nom_voltage"])
    libraries = ("library", [], {}, children(library, "cell") + children(sram_library, "cell"))

    # PARASITICS
    # Total capacitance of every net, coupling included. The file carries no pin capacitance.
    names = {}
    wire_capacitance = {}
    scale = None
    ends = 0
    with open(arguments.spef) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*C_UNIT"):
                parts = line.split()
                if len(parts) != 3 or parts[2].upper() not in ("PF", "FF"):
                    raise Failure(f"{arguments.spef} line {number}: capacitance unit neither pF nor fF")
                scale = float(parts[1]) * (1.0 if parts[2].upper() == "PF" else 1e-3)
            elif line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) != 3 or scale is None:
                    raise Failure(f"{arguments.spef} line {number}: cannot read the net's header")
                name = re.sub(r"\\(.)", r"\1", names.get(parts[1], parts[1]))
                wire_capacitance[name] = float(parts[2]) * scale
            elif line.startswith("*END"):
                ends += 1
            elif line[:1] == "*" and line[1:2].isdigit() and not wire_capacitance:
                key, _, name = line.rstrip("\n").partition(" ")
                names[key] = name
    if not wire_capacitance or ends != len(wire_capacitance):
        raise Failure(f"{arguments.spef}: {len(wire_capacitance)} nets but {ends} net ends")

    # CLOCK NETWORK
    # Every cell that the walk from the clock pins passes: buffers, inverters, clock gates and the tree
    # builder's dummy loads, which drive nothing. These are what sign-off counts as its clock group.
    root_of = {}
    for port in ("core_clk", "ring_clk"):
        pending = [port]
        while pending:
            net = pending.pop()
            root_of[net] = port
            for instance, pin, master in sinks[net]:
                if instance in driven and driven[instance] not in root_of:
                    pending.append(driven[instance])
    clock_cells = {}
    registers_on = collections.defaultdict(list)
    unclassified = []
    for net, loads in sinks.items():
        for instance, pin, master in loads:
            if (master == netlist.CLOCK_GATE and pin == "CLK") or re.match(r"sg13g2_(buf|inv|dlygate)", master):
                clock_cells[instance] = (master, net)
            elif netlist.FLOP.match(master) or netlist.LATCH.match(master) or master.startswith("RM_IHPSG13"):
                registers_on[net].append((instance, pin, master))
            else:
                unclassified.append(f"{net}: {instance}/{pin} ({master})")
    for net, (driver, pin, master, length) in nets.items():
        if driver != "port" and driver not in clock_cells:
            raise Failure(f"clock net {net} is driven by {driver} ({master}), which the walk did not pass")
    for instance, (master, net) in clock_cells.items():
        if instance not in driven and not DUMMY_LOAD.match(instance):
            unclassified.append(f"{net}: {instance} ({master}) drives nothing but is no dummy load")

    # Walks below a net
    below = {}

    def registers_below(net):
        if net not in below:
            found = list(registers_on[net])
            for instance, pin, master in sinks[net]:
                if instance in driven:
                    found += registers_below(driven[instance])
            below[net] = found
        return below[net]

    def register_unit(instance, master):
        return "sram" if master.startswith("RM_IHPSG13") else unit[instance]

    def branch_nets(net):
        found = [net]
        for instance, pin, master in sinks[net]:
            if instance in driven and master != netlist.CLOCK_GATE:
                found += branch_nets(driven[instance])
        return found

    # GROUPS
    group_of = {}
    for instance, (master, internal, switching, leakage, total) in power.items():
        if instance in clock_cells:
            group_of[instance] = "clock network"
        elif netlist.FLOP.match(master) or netlist.LATCH.match(master):
            group_of[instance] = "sequential"
        elif master.startswith("RM_IHPSG13"):
            group_of[instance] = "SRAMs"
        else:
            group_of[instance] = "combinational"
    group_sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for instance, group in group_of.items():
        sums = group_sums[group]
        sums[0] += 1
        for place in range(1, 5):
            sums[place] += power[instance][place] * 1e3
    signoff_group = {"clock network": figures["clock_power_mw"], "sequential": figures["sequential_power_mw"],
                     "combinational": figures["combinational_power_mw"], "SRAMs": figures["macro_power_mw"]}

    # SIMULATION PROBE
    # One bit a cycle for each gate's opening, and one for a change of any register below it, sampled 1 ns
    # after the rising edge of its clock, when the gated clock is high only if the gate opened. A ring_clk
    # line also gives the number of core_clk cycles before it.
    gates = sorted(instance for instance, (master, net) in clock_cells.items() if master == netlist.CLOCK_GATE)
    by_clock = {port: [gate for gate in gates if root_of[clock_cells[gate][1]] == port]
                for port in ("core_clk", "ring_clk")}
    bank = {gate: [instance for instance, pin, master in registers_below(driven[gate]) if netlist.FLOP.match(master)]
            for gate in gates}
    empty = [gate for gate in gates if not bank[gate]]
    if empty:
        raise Failure(f"clock gates with no flop below them: {', '.join(empty)}")
    dut = "srr_rx_power_tb.bench.dut."
    probe = ["`timescale 1ns/1ps", "module srr_rx_power_probe;", "", "  integer trace;", "  string name;", "",
             "  initial begin",
             '    if (!$value$plusargs("power_trace=%s", name)) name = "power_trace.txt";',
             '    trace = $fopen(name, "w");', "  end", "", "  integer core_cycles = 0;", ""]
    for port, letter in (("core_clk", "c"), ("ring_clk", "r")):
        members = by_clock[port]
        if not members:
            continue
        opens = ",\n    ".join(f"{dut}{escaped(gate)}.GCLK" for gate in members)
        probe.append(f"  wire [{len(members) - 1}:0] {letter}_open = {{\n    {opens}}};")
        for index, gate in enumerate(members):
            flops = ", ".join(f"{dut}{escaped(flop)}.Q" for flop in bank[gate])
            probe.append(f"  wire [{len(bank[gate]) - 1}:0] {letter}_bank_{index} = {{{flops}}};")
            probe.append(f"  logic [{len(bank[gate]) - 1}:0] {letter}_last_{index};")
        changes = ", ".join(f"{letter}_bank_{index} != {letter}_last_{index}" for index in range(len(members)))
        probe += [f"  logic [{len(members) - 1}:0] {letter}_changed;", "",
                  f"  always @(posedge srr_rx_power_tb.bench.{port}) begin", "    #1;",
                  f"    {letter}_changed = {{{changes}}};"]
        probe += [f"    {letter}_last_{index} = {letter}_bank_{index};" for index in range(len(members))]
        if port == "core_clk":
            probe += ['    $fwrite(trace, "c %b %b\\n", c_open, c_changed);', "    core_cycles = core_cycles + 1;"]
        else:
            probe += ['    $fwrite(trace, "r %0d %b %b\\n", core_cycles, r_open, r_changed);']
        probe += ["  end", ""]
    probe += ["  final $fclose(trace);", "", "endmodule", ""]
    (folder / "probe.sv").write_text("\n".join(probe))

    # SIMULATION BUILD
    # The locked testbench needs Verilator: Icarus rejects its case inside. The build is kept while the
    # hash of its sources and options stays the same.
    simulation = folder / "simulation"
    simulation.mkdir(exist_ok=True)

    # Verilator ignores the specify blocks, and with them the delayed copies of the pins that $setuphold and
    # $recrem drive, which would leave a flop's reset undriven. The copy ties each delayed signal to its pin.
    # Flops and latches drive Q 100 ps late, as in the four-state run, so that a register behind a deeper
    # clock buffer does not take its neighbour's new Q on the same edge.
    models = (CELLS / "sg13g2_stdcell.v").read_text()
    models, blocks = re.subn(r"\bspecify\b.*?\bendspecify\b", "", models, flags=re.S)
    models, wires = re.subn(r"wire\s+delayed_\w+(\s*,\s*delayed_\w+)*\s*;",
                            lambda match: match.group(0) + "".join(
                                f"\n\tassign delayed_{name} = {name};"
                                for name in re.findall(r"delayed_(\w+)", match.group(0))), models)
    models, outputs = re.subn(r"buf (#\(0\.1\) )?\((Q|Q_N), (int_fwire_IQN?)\);", r"assign #0.1 \2 = \3;", models)
    if blocks == 0 or wires == 0 or outputs == 0:
        raise Failure("the kit's cell models have no specify block, delayed pin or flop output to adapt")
    (simulation / "sg13g2_stdcell_verilator.v").write_text(models)
    sources = BENCH_SOURCES + [folder / "probe.sv", CELLS / "sg13g2_udp.v", simulation / "sg13g2_stdcell_verilator.v"] \
        + SRAM_MODELS + [arguments.netlist.resolve()]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "-j", "8", "--output-split", "20000",
               "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1", "--Mdir", str(simulation / "obj"),
               "--top-module", "srr_rx_power_tb", "-o", "bench"] + [str(source) for source in sources]
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(source.read_bytes())
    stamp = simulation / "bench.sha256"
    binary = simulation / "obj/bench"
    built = time.time()
    reused = binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest()
    if not reused:
        stamp.unlink(missing_ok=True)
        build = subprocess.run(command, capture_output=True, text=True)
        (simulation / "build.log").write_text(build.stdout + build.stderr)
        if build.returncode != 0 or not binary.is_file():
            print("\n".join([line for line in build.stderr.splitlines() if "%Error" in line][:20]))
            raise Failure(f"the netlist simulation did not build (log {simulation / 'build.log'})")
        stamp.write_text(digest.hexdigest())
    built = time.time() - built

    # SIMULATION RUN
    # The testbench reads its cases from the checkout.
    trace_path = simulation / "trace.txt"
    trace_path.unlink(missing_ok=True)
    ran = time.time()
    run = subprocess.run([str(binary), "+test=workload", "+verilator+seed+1", f"+power_trace={trace_path}"],
                         capture_output=True, text=True, cwd=ROOT)
    ran = time.time() - ran
    (simulation / "run.log").write_text(run.stdout + run.stderr)
    bench_lines = [line for line in run.stdout.splitlines() if line.startswith(("case ", "workload ", "test "))]
    if run.returncode != 0 or "BENCH PASS" not in run.stdout:
        print("\n".join(run.stdout.splitlines()[-10:]))
        raise Failure(f"the workload did not pass on the netlist (log {simulation / 'run.log'})")

    # PER-CYCLE COUNTS
    cycles = collections.Counter()
    opened = collections.Counter()
    changed = collections.Counter()
    changed_shut = collections.Counter()
    outside = collections.Counter()
    window = []
    core_lines = []
    ring_lines = []
    for number, line in enumerate(read_lines(trace_path), 1):
        fields = line.split(" ")
        port = {"c": "core_clk", "r": "ring_clk"}.get(fields[0])
        if port == "ring_clk" and len(fields) == 4 and fields[1].isdigit():
            ring_lines.append(fields)
            fields = fields[:1] + fields[2:]
        if port is None or len(fields) != 3 or len(fields[1]) != len(by_clock[port]) \
                or len(fields[2]) != len(by_clock[port]) or set(fields[1] + fields[2]) - {"0", "1"}:
            raise Failure(f"{trace_path} line {number}: cannot read '{line[:60]}'")
        cycles[port] += 1
        if port == "core_clk":
            core_lines.append(fields)
        for gate, open_bit, change_bit in zip(by_clock[port], fields[1], fields[2]):
            if open_bit == "1":
                opened[gate] += 1
                changed[gate] += change_bit == "1"
            elif change_bit == "1":
                changed_shut[gate] += 1

    # Accumulation window
    window_gates = [gate for gate in by_clock["core_clk"] if WINDOW_GATE.search(gate)]
    if not window_gates:
        raise Failure("no lane accumulator gate to take the accumulation window from")
    reference = by_clock["core_clk"].index(window_gates[0])
    agreeing = 0
    positions = [by_clock["core_clk"].index(gate) for gate in window_gates]
    for fields in core_lines:
        window.append(fields[1][reference] == "1")
        agreeing += all(fields[1][place] == fields[1][reference] for place in positions)
    for fields, inside in zip(core_lines, window):
        if not inside:
            for gate, open_bit in zip(by_clock["core_clk"], fields[1]):
                outside[gate] += open_bit == "1"
    for fields in ring_lines:
        core_cycle = int(fields[1]) - 1
        if not (0 <= core_cycle < len(window) and window[core_cycle]):
            for gate, open_bit in zip(by_clock["ring_clk"], fields[2]):
                outside[gate] += open_bit == "1"
    # Window lengths and starts
    runs = []
    for cycle, inside in enumerate(window):
        if inside and (cycle == 0 or not window[cycle - 1]):
            runs.append([cycle, 0])
        if inside:
            runs[-1][1] += 1
    spacing = collections.Counter(later[0] - earlier[0] for earlier, later in zip(runs, runs[1:]))
    lengths = collections.Counter(length for _, length in runs)

    # BRANCHES
    branch = {}
    for gate in gates:
        branch_net_list = branch_nets(driven[gate])
        buffers = [instance for net in branch_net_list for instance, pin, master in sinks[net]
                   if instance in clock_cells]
        registers = [entry for net in branch_net_list for entry in registers_on[net]]
        pin_power = sum(clock_pin_power(library, master, pin, instance, activity, slews) * 1e3
                        for instance, pin, master in registers if not master.startswith("RM_IHPSG13"))
        buffer_power = sum(power[instance][4] for instance in buffers) * 1e3
        gate_power = power[gate][4] * 1e3
        port = root_of[driven[gate]]
        branch[gate] = {
            "port": port,
            "flops": sum(1 for instance, pin, master in registers if netlist.FLOP.match(master)),
            "buffers": len(buffers),
            "buffer_power": buffer_power,
            "wire": sum(nets[net][3] for net in branch_net_list),
            "sinks": len(registers),
            "gate_power": gate_power,
            "pin_power": pin_power,
            "power": gate_power + buffer_power + pin_power,
            "open": opened[gate] / cycles[port] if cycles[port] else 0.0,
            "open_activity": pin_activity(activity, f"{gate}.GCLK")[0] / activity[port][0],
            "changed": changed[gate] / opened[gate] if opened[gate] else 0.0,
        }

    # CLOCK PIN ESTIMATE AGAINST SIGN-OFF
    # Registers whose data pins never toggle spend their internal power on the clock pin alone.
    quiet = []
    for net, registers in registers_on.items():
        for instance, pin, master in registers:
            data_rates = [activity.get(f"{instance}.{data}", (1.0, 0.0))[0] for data in ("D", "Q", "SCD", "SCE")]
            if netlist.FLOP.match(master) and power[instance][1] > 0.0 and not any(data_rates):
                estimate = clock_pin_power(library, master, pin, instance, activity, slews)
                quiet.append(estimate / power[instance][1])
    if not quiet:
        raise Failure("no flop without data toggles to hold the clock pin estimate to sign-off")

    # CLOCK CATEGORIES
    category_of = {}
    free_running = set()
    for instance in clock_cells:
        if re.match(r"clkbuf_regs_", instance):
            free_running.add(instance)
            free_running.update(member for net in branch_nets(driven[instance]) for member, pin, master in sinks[net]
                                if member in clock_cells)
    for instance, (master, net) in clock_cells.items():
        if instance in ("clock_root", "clock_trunk_end", "ring_clock_root") or re.match(r"ring_clock_delay_", instance):
            category_of[instance] = "root"
        elif instance in free_running:
            category_of[instance] = "free"
        elif master == netlist.CLOCK_GATE:
            category_of[instance] = "gate"
        elif instance not in driven:
            category_of[instance] = "dummy"
        elif registers_on[driven[instance]]:
            category_of[instance] = "leaf"
        else:
            category_of[instance] = "branch"
    categories = [("root", "root and trunk"), ("free", "free-running tree"), ("gate", "clock gates"),
                  ("branch", "branch buffers"), ("leaf", "leaf buffers"), ("dummy", "dummy loads")]

    # WIRE AND PIN SHARES
    # The switching power of a clock net is shared by its SPEF capacitance and its load pins' Liberty
    # capacitance. Their sum against the power, at the driver's toggle rate, checks the split.
    pin_capacitance = {}
    split = {}
    deviations = []
    unloaded = []
    for net, (driver, driver_pin, master, length) in nets.items():
        if driver == "port":
            continue
        if net not in wire_capacitance and not sinks[net]:
            # A buffer left without loads drives a net that extraction leaves out.
            unloaded.append(f"{driver} ({net})")
            split[driver] = (power[driver][2] * 1e3, 0.0)
            continue
        if net not in wire_capacitance:
            raise Failure(f"{arguments.spef}: no parasitics for the clock net {net}")
        pins = 0.0
        for instance, pin, load_master in sinks[net]:
            if (load_master, pin) not in pin_capacitance:
                found = liberty_pin(libraries, load_master, pin)[2].get("capacitance")
                if found is None:
                    raise Failure(f"no capacitance for {load_master}/{pin} in the Liberty files")
                pin_capacitance[(load_master, pin)] = float(found)
            pins += pin_capacitance[(load_master, pin)]
        wire = wire_capacitance[net]
        switching = power[driver][2] * 1e3
        split[driver] = (switching * wire / (wire + pins), switching * pins / (wire + pins))
        rate = pin_activity(activity, f"{driver}.{driver_pin}")[0]
        expected = 0.5 * (wire + pins) * 1e-12 * voltage ** 2 * rate * 1e3
        if switching > 1e-6:
            deviations.append((expected / switching - 1.0, net))

    # UNITS
    # Registers of no unit, the lockup latches and reset synchronizers, make no cell shared.
    clock_units = {}
    for instance, (master, net) in clock_cells.items():
        found = {register_unit(register, register_master) for register, pin, register_master in
                 registers_below(driven.get(instance, net))} or {"neutral"}
        if len(found) > 1:
            found.discard("neutral")
        clock_units[instance] = found.pop() if len(found) == 1 else "shared"
    unit_rows = collections.defaultdict(lambda: collections.Counter())
    for instance, (master, internal, switching, leakage, total) in power.items():
        if instance in clock_cells:
            row = unit_rows[clock_units[instance]]
            row["gate power" if master == netlist.CLOCK_GATE else "buffer power"] += total * 1e3
            row["gates" if master == netlist.CLOCK_GATE else "buffers"] += 1
        elif group_of[instance] == "sequential":
            row = unit_rows[unit[instance]]
            row["flop power"] += total * 1e3
            row["flops"] += bool(netlist.FLOP.match(master))
        else:
            row = unit_rows[unit[instance]]
            row["logic power"] += total * 1e3
        row["total"] += total * 1e3

    # REPORT
    total_mw = sum(entry[4] for entry in power.values()) * 1e3
    leakage_mw = sum(entry[3] for entry in power.values()) * 1e3
    report = []
    write = report.append
    write("srr_rx power map")
    write(f"sign-off power: {arguments.instances}, activity {arguments.activity}, figures {arguments.figures}")
    write(f"database: {arguments.db}, netlist {arguments.netlist}, parasitics {arguments.spef}")
    write(f"typical corner, {voltage:g} V, the workload's activity (+test=workload); power in mW, leakage included "
          f"unless a column shows it apart")
    write("")

    # Totals by group
    write("1. TOTALS BY GROUP")
    write("Each group's power is its internal and switching power; the leakage of every cell is a row of its own.")
    write(f"{'Group':<16} {'Cells':>7} {'Internal':>9} {'Switching':>9} {'Power':>9}")
    internal_mw = sum(entry[1] for entry in power.values()) * 1e3
    switching_mw = sum(entry[2] for entry in power.values()) * 1e3
    for group in ("clock network", "sequential", "combinational", "SRAMs"):
        count, internal, switching, leakage, total = group_sums[group]
        write(f"{group:<16} {count:>7} {internal:>9.3f} {switching:>9.3f} {internal + switching:>9.3f}")
    write(f"{'leakage':<16} {len(power):>7} {'':>9} {'':>9} {leakage_mw:>9.3f}")
    write(f"{'total':<16} {len(power):>7} {internal_mw:>9.3f} {switching_mw:>9.3f} {total_mw:>9.3f}")
    write("")
    write("Sign-off reports each group with its own leakage:")
    write(f"{'Group':<16} {'Leakage':>9} {'With it':>9} {'Sign-off':>9}")
    for group in ("clock network", "sequential", "combinational", "SRAMs"):
        count, internal, switching, leakage, total = group_sums[group]
        write(f"{group:<16} {leakage:>9.4f} {total:>9.3f} {signoff_group[group]:>9.3f}")
    write(f"{'total':<16} {leakage_mw:>9.4f} {total_mw:>9.3f} {figures['power_mw']:>9.3f}")
    misses = [group for group in signoff_group if abs(group_sums[group][4] - signoff_group[group]) > TOTAL_TOLERANCE_MW]
    total_miss = abs(total_mw - figures["power_mw"])
    verdict = "PASS" if total_miss <= TOTAL_TOLERANCE_MW and not misses else "FAIL"
    write(f"{verdict} the groups and leakage add to {total_mw:.3f} mW against sign-off's total of "
          f"{figures['power_mw']:.3f} mW (difference {total_miss:.4f} mW, allowed {TOTAL_TOLERANCE_MW}); groups "
          f"further than that from sign-off's own: {', '.join(misses) or 'none'}")
    write("")

    # By unit
    write("2. BY UNIT")
    write("Units and their name patterns are those of flow/unit_picture.tcl, logic by its nearest register. Clock "
          "buffers, dummy loads and gates go to the unit whose registers they clock, found by walking down to the "
          "registers (an SRAM clock pin counts with the SRAM pin registers); a cell above registers of several "
          "units goes to the shared row.")
    write(f"{'Unit':<44} {'Flops':>6} {'Flop pwr':>9} {'Gates':>6} {'Gate pwr':>9} {'Buffers':>8} {'Buf pwr':>9} "
          f"{'Logic pwr':>9} {'Total':>9}")
    order = ["group", "delay", "input", "sequencer", "keystream", "drain", "fold", "check", "result", "ring",
             "shadow", "sram", "sram_macro", "shared", "neutral"]
    for key in order:
        row = unit_rows[key]
        write(f"{UNIT_NAMES[key]:<44} {row['flops']:>6} {row['flop power']:>9.3f} {row['gates']:>6} "
              f"{row['gate power']:>9.3f} {row['buffers']:>8} {row['buffer power']:>9.3f} {row['logic power']:>9.3f} "
              f"{row['total']:>9.3f}")
    unit_total = collections.Counter()
    for row in unit_rows.values():
        unit_total.update(row)
    write(f"{'total':<44} {unit_total['flops']:>6} {unit_total['flop power']:>9.3f} {unit_total['gates']:>6} "
          f"{unit_total['gate power']:>9.3f} {unit_total['buffers']:>8} {unit_total['buffer power']:>9.3f} "
          f"{unit_total['logic power']:>9.3f} {unit_total['total']:>9.3f}")
    if abs(unit_total["total"] - total_mw) > 1e-6:
        raise Failure(f"the units add to {unit_total['total']:.6f} mW, not to the total {total_mw:.6f} mW")
    shared = [instance for instance, key in clock_units.items() if key == "shared"]
    shared_parts = collections.Counter(category_of[instance] for instance in shared)
    write(f"The shared row holds {len(shared)} cells: "
          + ", ".join(f"{shared_parts[key]} {label}" for key, label in categories if shared_parts[key])
          + " (parts of section 4); its gates: "
          + (", ".join(instance.removesuffix(".u_gate") for instance in sorted(shared)
                       if power[instance][0] == netlist.CLOCK_GATE) or "none") + ".")
    write("")

    # Clock gates
    write("3. CLOCK GATES")
    write("Open: share of its clock's cycles in which the gate opens, simulated and from the activity file. "
          "Change: share of the opening cycles in which at least one flop below it takes a new value. "
          "Buffers include dummy loads; wire is the routed length of the gated clock net and every net below it; "
          "sinks are register clock pins. Branch power is the gate, its buffers and its flops' clock pin internal "
          "power (estimated from Liberty, see the notes), sorted by it.")
    width = max(len(gate) for gate in gates) - len(".u_gate") + 1
    write(f"{'Gate (.u_gate)':<{width}} {'Clock':<5} {'Flops':>5} {'Open':>6} {'Act':>6} {'Change':>6} {'Bufs':>4} "
          f"{'Buf pwr':>7} {'Wire um':>8} {'Sinks':>5} {'Gate':>6} {'Pins':>6} {'Branch':>7}")
    for gate in sorted(gates, key=lambda gate: -branch[gate]["power"]):
        entry = branch[gate]
        write(f"{gate.removesuffix('.u_gate'):<{width}} {entry['port'].removesuffix('_clk'):<5} {entry['flops']:>5} "
              f"{100 * entry['open']:>5.1f}% {100 * entry['open_activity']:>5.1f}% {100 * entry['changed']:>5.1f}% "
              f"{entry['buffers']:>4} {entry['buffer_power']:>7.3f} {entry['wire']:>8.0f} {entry['sinks']:>5} "
              f"{entry['gate_power']:>6.3f} {entry['pin_power']:>6.3f} {entry['power']:>7.3f}")
    branch_total = sum(entry["power"] for entry in branch.values())
    write(f"{len(gates)} gates, {sum(entry['flops'] for entry in branch.values())} flops below them; branches "
          f"{branch_total:.3f} mW, of which flops' clock pins {sum(e['pin_power'] for e in branch.values()):.3f} mW")
    write("")

    # Clock network split
    write("4. CLOCK NETWORK")
    write("Root and trunk: clock_root and clock_trunk_end, ring_clock_root and its delay buffers. Free-running "
          "tree: clkbuf_regs_*, their delay buffers and the tree below them, which clocks the registers without a "
          "gate. Branch buffers drive only buffers or gates, leaf buffers drive flops, latches or SRAM clock pins "
          "(with or without gates beside them), dummy loads of the tree builder drive nothing. Switching power is "
          "shared between wire and pins by each net's SPEF capacitance against its load pins' Liberty capacitance. "
          "Nets and wire count the nets that the cells drive.")
    write(f"{'Clock and part':<30} {'Cells':>5} {'Nets':>5} {'Wire um':>8} {'Internal':>8} {'Sw wire':>8} "
          f"{'Sw pins':>8} {'Leakage':>8} {'Total':>8}")
    network = collections.Counter()
    for port in ("core_clk", "ring_clk"):
        port_sum = collections.Counter()
        for key, label in categories:
            members = [instance for instance, (master, net) in clock_cells.items()
                       if category_of[instance] == key and root_of[net] == port]
            if not members:
                continue
            row = collections.Counter()
            for instance in members:
                master, internal, switching, leakage, total = power[instance]
                wire_part, pin_part = split.get(instance, (0.0, 0.0))
                row.update({"cells": 1, "internal": internal * 1e3, "wire": wire_part, "pins": pin_part,
                            "leakage": leakage * 1e3, "total": total * 1e3})
                if instance in driven:
                    row.update({"nets": 1, "length": nets[driven[instance]][3]})
            port_sum.update(row)
            write(f"{port + ' ' + label:<30} {row['cells']:>5} {row['nets']:>5} {row['length']:>8.0f} "
                  f"{row['internal']:>8.3f} {row['wire']:>8.3f} {row['pins']:>8.3f} {row['leakage']:>8.4f} "
                  f"{row['total']:>8.3f}")
        write(f"{port + ' tree':<30} {port_sum['cells']:>5} {port_sum['nets']:>5} {port_sum['length']:>8.0f} "
              f"{port_sum['internal']:>8.3f} {port_sum['wire']:>8.3f} {port_sum['pins']:>8.3f} "
              f"{port_sum['leakage']:>8.4f} {port_sum['total']:>8.3f}")
        network.update(port_sum)
    write(f"{'clock network':<30} {network['cells']:>5} {network['nets']:>5} {network['length']:>8.0f} "
          f"{network['internal']:>8.3f} {network['wire']:>8.3f} {network['pins']:>8.3f} {network['leakage']:>8.4f} "
          f"{network['total']:>8.3f}")
    port_nets = [net for net, entry in nets.items() if entry[0] == "port"]
    write(f"The port nets ({', '.join(port_nets)}) have no driving cell, so their power is no cell's and not "
          f"in sign-off's total.")
    if abs(network["total"] - group_sums["clock network"][4]) > 1e-6:
        raise Failure("the clock network's parts do not add to its group")
    worst = max(deviations, key=lambda entry: abs(entry[0]))
    write(f"Check of the split: (wire + pins) x V^2 / 2 x toggle rate against sign-off's switching power of "
          f"{len(deviations)} clock nets: within {100 * abs(worst[0]):.1f}% (worst {worst[1]})")
    write("")

    # SRAMs
    write("5. SRAMS")
    clock_when = {}
    for group in children(liberty_pin(libraries, "RM_IHPSG13_1P_256x32_c2_bm_bist", "A_CLK"), "internal_power"):
        state = {name: not negated for negated, name in re.findall(r"(!?)\s*(A_MEN|A_WEN|A_REN)",
                                                                    group[2].get("when", ""))}
        energy = [float(value) for table in children(group, "rise_power") for value in table[2]["values"][0].split(",")]
        if len(state) == 3 and energy:
            clock_when[(state["A_MEN"], state["A_WEN"], state["A_REN"])] = energy[0]
    if len(clock_when) != 8:
        raise Failure("the SRAM Liberty has no clock energy for every state of A_MEN, A_WEN and A_REN")
    selected = max(energy for (select, *rest), energy in clock_when.items() if select)
    deselected = max(energy for (select, *rest), energy in clock_when.items() if not select)
    write_energy = clock_when[(True, True, False)]
    read_energy = clock_when[(True, False, True)]
    idle_energy = clock_when[(True, False, False)]
    write(f"In the kit's Liberty a clock edge costs {write_energy:.1f} pJ with A_MEN and A_WEN high, "
          f"{read_energy:.1f} pJ with A_MEN and A_REN high, {idle_energy:.1f} pJ with only A_MEN high and at most "
          f"{deselected:.1f} pJ with A_MEN low. So A_MEN selects the macro when "
          f"{'high' if selected > deselected else 'low'} and A_WEN writes when "
          f"{'high' if write_energy > idle_energy else 'low'}, as in the kit's behavioral model (an access when "
          f"A_MEN is 1, a write when A_WEN is also 1). Duty is the share of time the pin is high.")
    write(f"{'SRAM':<28} {'Internal':>8} {'Switching':>9} {'Leakage':>8} {'Total':>8} {'A_CLK MHz':>9} "
          f"{'A_MEN':>6} {'A_WEN':>6} {'A_REN':>6}")
    srams = sorted(instance for instance, entry in power.items() if entry[0].startswith("RM_IHPSG13"))
    if len(srams) != 6:
        raise Failure(f"{len(srams)} SRAMs in sign-off's power table, expected 6")
    for sram in srams:
        master, internal, switching, leakage, total = power[sram]
        duties = []
        for pin in ("A_CLK", "A_MEN", "A_WEN", "A_REN"):
            if f"{sram}.{pin}" not in activity:
                raise Failure(f"the activity file has no pin {sram}.{pin}")
            duties.append(activity[f"{sram}.{pin}"])
        write(f"{sram:<28} {internal * 1e3:>8.3f} {switching * 1e3:>9.3f} {leakage * 1e3:>8.4f} {total * 1e3:>8.3f} "
              f"{duties[0][0] / 2e6:>9.1f} {100 * duties[1][1]:>5.1f}% {100 * duties[2][1]:>5.1f}% "
              f"{100 * duties[3][1]:>5.1f}%")
    write("")

    # Sub-burst timing
    write("6. SUB-BURST TIMING")
    write(f"The accumulation window is the set of cycles in which {window_gates[0].removesuffix('.u_gate')} opens; "
          f"all {len(window_gates)} lane accumulator gates open in the same cycles in {agreeing} of "
          f"{len(core_lines)} cycles. The simulation finds "
          f"{', '.join(f'{count} windows of {length} cycles' for length, count in sorted(lengths.items()))}; "
          f"from one window's start to the next: "
          + ", ".join(f"{gap} cycles " + ("once" if count == 1 else f"{count} times")
                      for gap, count in spacing.most_common(4)) + ".")
    write("Outside: share of the gate's opening cycles that fall outside the window (for a ring_clk gate, the "
          "core_clk cycle in which its clock edge falls). Cost is the branch power times that share, an estimate "
          "that takes every opening to cost the same.")
    write(f"{'Gate (.u_gate)':<{width}} {'Openings':>8} {'Outside':>8} {'Share':>6} {'Branch':>7} {'Cost':>7}")
    cost = {gate: branch[gate]["power"] * (outside[gate] / opened[gate] if opened[gate] else 0.0) for gate in gates}
    for gate in sorted(gates, key=lambda gate: -cost[gate]):
        share = outside[gate] / opened[gate] if opened[gate] else 0.0
        write(f"{gate.removesuffix('.u_gate'):<{width}} {opened[gate]:>8} {outside[gate]:>8} {100 * share:>5.1f}% "
              f"{branch[gate]['power']:>7.3f} {cost[gate]:>7.3f}")
    write(f"outside the window: {sum(cost.values()):.3f} mW of the branches' {branch_total:.3f} mW (estimate)")
    write("")

    # Notes
    write("NOTES")
    build_note = "build of an earlier run from the same sources" if reused else f"build {built:.0f} s"
    write(f"Simulated: the final netlist {arguments.netlist} with the kit's cell models and SRAM models in "
          f"Verilator, driven by tb/srr_rx_tb.sv +test=workload through tests/power/srr_rx_power_tb.sv, from time 0 "
          f"to the bench's end: {cycles['core_clk']} core_clk and {cycles['ring_clk']} ring_clk cycles "
          f"({build_note}, run {ran:.0f} s).")
    for line in bench_lines:
        write(f"  bench: {line}")
    disagreeing = [gate for gate in gates if abs(branch[gate]["open"] - branch[gate]["open_activity"])
                   > DUTY_TOLERANCE * max(branch[gate]["open_activity"], 1e-12)
                   and abs(branch[gate]["open"] - branch[gate]["open_activity"]) * cycles[branch[gate]["port"]] > 2]
    worst_gate = max(gates, key=lambda gate: abs(branch[gate]["open"] - branch[gate]["open_activity"]))
    write(f"Enable duty, simulation against the activity file: {len(gates) - len(disagreeing)} of {len(gates)} "
          f"gates within {100 * DUTY_TOLERANCE:.0f}% (or two cycles); the largest difference is "
          f"{100 * abs(branch[worst_gate]['open'] - branch[worst_gate]['open_activity']):.3f} points "
          f"({worst_gate.removesuffix('.u_gate')}).")
    for gate in disagreeing:
        write(f"  differs: {gate} simulated {100 * branch[gate]['open']:.2f}%, activity "
              f"{100 * branch[gate]['open_activity']:.2f}%")
    shut = sum(changed_shut.values())
    write(f"Flops that changed in a cycle in which their gate stayed shut: {shut} gate-cycles "
          f"({', '.join(f'{gate} {count}' for gate, count in changed_shut.most_common(3)) or 'none'}).")
    write(f"Flops' clock pin power is estimated from the Liberty clock pin tables at each pin's slew on sign-off's "
          f"typical parasitics, each condition at its probability from the pins' duties and the unconditional table "
          f"always, at the pin's toggle rate. For the {len(quiet)} flops whose D, Q, SCD and SCE never toggle, "
          f"where sign-off's internal power is the clock pin's alone, the estimate is {100 * min(quiet):.1f}% to "
          f"{100 * max(quiet):.1f}% of it.")
    write(f"Clock sinks that are no buffer, gate or register: {len(unclassified)}"
          + "".join(f"\n  {entry}" for entry in unclassified))
    write(f"Clock buffers that drive no load: {len(unloaded)}" + "".join(f"\n  {entry}" for entry in unloaded))
    write(f"Run time {time.time() - start:.0f} s.")

    # Sections present
    sections = ["1. TOTALS BY GROUP", "2. BY UNIT", "3. CLOCK GATES", "4. CLOCK NETWORK", "5. SRAMS",
                "6. SUB-BURST TIMING", "NOTES"]
    missing = [section for section in sections if section not in report]
    if missing:
        raise Failure(f"the report lacks {', '.join(missing)}")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"report written to {arguments.report}")
    if verdict != "PASS":
        raise Failure("the groups do not add to sign-off's total")
    return 0


if __name__ == "__main__":
    sys.exit(main())
