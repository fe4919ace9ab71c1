#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import netlist  # noqa: E402

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIB = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIB = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
UNPROVEN = re.compile(r"Unproven \$equiv \S+: \\(\S+)_gold \[(\d+)\]|Unproven \$equiv \S+: \\(\S+)_gold$")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
DONT_USE = ["sg13g2_lgcp_1", "sg13g2_sighold", "sg13g2_slgcp_1", "sg13g2_dfrbp_2"]


def fail(message):
    print(f"ECO PLAN FAIL {message}")
    sys.exit(1)


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys stopped, see {log}: {result.stderr.strip()[-300:]}")


# CHANGED REGISTERS
# Both RTL trees are elaborated by the flow's front end and compared signal by signal. Matched signals cut
# every proof, so only a register whose own next-state logic changed stays unproven.
def changed_registers(old_root, new_root, files, out):
    for name, root in (("old", old_root), ("new", new_root)):
        sources = " ".join(str(root / path) for path in files)
        yosys(f"read_liberty -lib {CELL_LIB}; read_liberty -lib {SRAM_LIB}; read_slang {sources} --top srr_rx; "
              f"hierarchy -top srr_rx; proc; opt_clean; write_rtlil {out / name}.il", out / f"elaborate_{name}.log")

    log = out / "equiv.log"
    yosys(f"read_liberty -lib {CELL_LIB}; read_liberty -lib {SRAM_LIB}; "
          f"read_rtlil {out}/old.il; rename srr_rx gold; read_rtlil -overwrite {out}/new.il; rename srr_rx gate; "
          "memory gold gate; opt_clean gold gate; async2sync gold gate; "
          "equiv_make gold gate equiv; equiv_struct equiv; equiv_simple -seq 1 equiv; equiv_status equiv", log)

    registers = []
    summary = None
    for line in open(log):
        match = UNPROVEN.search(line)
        if match:
            if match.group(1):
                registers.append(f"{match.group(1)}[{match.group(2)}]")
            else:
                registers.append(match.group(3))
        if "Found a total of" in line or "Equivalence successfully proven" in line:
            summary = line.strip()
    if summary is None:
        fail(f"no equiv_status summary in {log}")
    return sorted(set(registers)), summary


# FAN-IN CONES
def is_sequential(cell):
    return (netlist.FLOP.match(cell) or netlist.LATCH.match(cell) or cell.startswith("RM_")
            or cell == netlist.CLOCK_GATE)


def cones(design, registers):
    flops = {}
    for instance, (cell, _) in design.instances.items():
        if is_sequential(cell):
            flops.setdefault(instance.split("$")[0], []).append(instance)
    roots = []
    for register in registers:
        if register not in flops:
            fail(f"register {register} has no flop in the synthesized netlist")
        roots += flops[register]

    cells = {}        # instance: (cell, {pin: net reference})
    nets = {}         # bit: net reference
    leaves = collections.Counter()

    def reference(bit):
        if bit in ("1'b0", "1'b1"):
            leaves["constant"] += 1
            return f"t:{bit[-1]}"
        driver, source = design.driver(bit)
        if driver is None:
            fail(f"net {source} in the cone has no driver")
        if driver[0] == "port":
            leaves["port"] += 1
            return f"p:{driver[1]}"
        instance, pin = driver
        cell, pins = design.instances[instance]
        if is_sequential(cell):
            leaves["register"] += 1
            return f"r:{instance}/{pin}"
        if cell in TIE:
            leaves["constant"] += 1
            return f"t:{TIE[cell]}"
        if netlist.BUFFER.match(cell):
            return reference(pins["A"][0])
        if source not in nets:
            nets[source] = f"n:{len(nets)}"
            connections = {pin: nets[source]}
            cells[instance] = (cell, connections)
            for input_pin, bits in pins.items():
                if input_pin not in netlist.OUTPUT_PINS and bits:
                    connections[input_pin] = reference(bits[0])
        return nets[source]

    sys.setrecursionlimit(20000)
    root_nets = [(root, reference(design.instances[root][1]["D"][0])) for root in roots]
    return roots, root_nets, cells, leaves


# OLD LOGIC
# The start netlist's fan-in of the changed registers that drives nothing else, which the stage removes, and
# the nets that keep a driver but lose or gain loads.
def dead_logic(design, roots):
    loads = collections.defaultdict(list)
    for instance, (cell, pins) in design.instances.items():
        for pin, bits in pins.items():
            if pin not in netlist.OUTPUT_PINS and bits:
                loads[design.driver(bits[0])[1]].append((instance, pin))

    cone = set()
    stack = [design.instances[root][1]["D"][0] for root in roots]
    while stack:
        driver, source = design.driver(stack.pop())
        if driver is None or driver[0] == "port":
            continue
        instance = driver[0]
        cell, pins = design.instances[instance]
        if instance in cone or is_sequential(cell):
            continue
        cone.add(instance)
        stack += [bits[0] for pin, bits in pins.items() if pin not in netlist.OUTPUT_PINS and bits]

    root_pins = {(root, "D") for root in roots}
    dead = set(cone)
    changed = True
    while changed:
        changed = False
        for instance in sorted(dead):
            outputs = [bits[0] for pin, bits in design.instances[instance][1].items()
                       if pin in netlist.OUTPUT_PINS and bits]
            if any(load not in root_pins and load[0] not in dead for bit in outputs for load in loads[bit]):
                dead.discard(instance)
                changed = True
    kept_inputs = set()
    for instance in dead:
        for pin, bits in design.instances[instance][1].items():
            if pin not in netlist.OUTPUT_PINS and bits:
                driver, source = design.driver(bits[0])
                if driver is None or driver[0] == "port" or driver[0] not in dead:
                    kept_inputs.add(source)
    return sorted(dead), kept_inputs


# CORRECTION LOGIC
# A fix module takes the old next state of the changed registers and unchanged registers' outputs, and gives
# their new next state. Its ports name the start netlist's registers and pins (eco/saturated_fix.json), so
# the old logic stays and only the fix's cells are added.
def synthesize_fix(fix, out):
    fix_netlist = out / "fix.v"
    dont_use = " ".join(f"-dont_use {cell}" for cell in DONT_USE)
    yosys(f"read_slang {fix['source']} --top {fix['module']}; hierarchy -top {fix['module']}; "
          f"synth -flatten -top {fix['module']}; abc -liberty {CELL_LIB} {dont_use}; opt_clean -purge; "
          f"write_verilog -noattr -noexpr {fix_netlist}", out / "fix_synth.log")
    return netlist.read(fix_netlist, fix["module"])


def fix_cells(design, fix, start, registers):
    flops = {}
    for instance, (cell, _) in start.instances.items():
        if is_sequential(cell):
            flops.setdefault(instance.split("$")[0], []).append(instance)

    def flop(register, bit):
        name = f"{register}{bit[len(bit.split('[')[0]):]}"
        if len(flops.get(name, [])) != 1:
            fail(f"register {name} has {len(flops.get(name, []))} flops in the start netlist")
        return flops[name][0]

    cells = {}
    nets = {}
    leaves = collections.Counter()

    def reference(bit):
        driver, source = design.driver(bit)
        if driver is None:
            fail(f"net {source} of the fix has no driver")
        if driver[0] == "port":
            target = fix["inputs"].get(driver[1])
            if target is None:
                fail(f"input {driver[1]} of the fix names no register")
            leaves[f"register {target['pin']}"] += 1
            instance = flop(target["register"], source)
            return f"{'d' if target['pin'] == 'D' else 'r'}:{instance}" + ("" if target["pin"] == "D" else f"/{target['pin']}")
        instance, pin = driver
        if source not in nets:
            nets[source] = f"n:{len(nets)}"
            cell, pins = design.instances[instance]
            connections = {pin: nets[source]}
            cells[instance] = (cell, connections)
            for input_pin, bits in pins.items():
                if input_pin not in netlist.OUTPUT_PINS and bits:
                    connections[input_pin] = reference(bits[0])
        return nets[source]

    root_nets = []
    for port, target in fix["outputs"].items():
        for bit in design.ports[port][1]:
            if design.driver(bit)[0][0] == "port":
                fail(f"output {bit} of the fix is an input")
            root_nets.append((flop(target["register"], bit), reference(bit)))
    roots = [root for root, _ in root_nets]
    changed = sorted(instance for register in registers for instance in flops.get(register, []))
    if sorted(roots) != changed:
        fail(f"the fix drives {sorted(roots)}, the patch changes {changed}")

    leaf_nets = set()
    for _, connections in cells.values():
        for value in connections.values():
            kind, _, name = value.partition(":")
            if kind == "r":
                instance, pin = name.rsplit("/", 1)
                leaf_nets.add(start.driver(start.instances[instance][1][pin][0])[1])
            elif kind == "d":
                leaf_nets.add(start.driver(start.instances[name][1]["D"][0])[1])
    return roots, root_nets, cells, leaves, leaf_nets


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-root", type=Path, required=True, help="tree of the frozen RTL")
    parser.add_argument("--new-root", type=Path, required=True, help="tree of the patched RTL")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--netlist", type=Path, required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--start-netlist", type=Path, required=True, help="the start database's netlist")
    parser.add_argument("--fix", type=Path, help="fix module and its port map; without it the whole cones are copied")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    files = json.load(open(arguments.design))["files"]
    registers, summary = changed_registers(arguments.old_root, arguments.new_root, files, arguments.out)
    if not registers:
        fail(f"the patch changes no register ({summary})")

    start = netlist.read(arguments.start_netlist)
    if arguments.fix:
        fix = json.load(open(arguments.fix))
        roots, root_nets, cells, leaves, leaf_nets = fix_cells(synthesize_fix(fix, arguments.out), fix, start, registers)
        dead, kept_inputs = [], set()
        source = f"the fix module {fix['module']}"
    else:
        design = netlist.read(arguments.netlist)
        roots, root_nets, cells, leaves = cones(design, registers)
        dead, kept_inputs = dead_logic(start, roots)
        leaf_nets = set()
        for _, connections in cells.values():
            for reference in connections.values():
                if reference.startswith("r:"):
                    instance, pin = reference[2:].rsplit("/", 1)
                    leaf_nets.add(start.driver(start.instances[instance][1][pin][0])[1])
                elif reference.startswith("p:"):
                    leaf_nets.add(reference[2:])
        source = "the patched RTL's synthesized netlist"

    names = {instance: f"eco_gate_{index}" for index, instance in enumerate(sorted(cells))}
    lines = [f"# Written by flow/eco_plan.py from {source}.",
             f"set eco_registers {tcl_list('{' + root + '}' for root in roots)}",
             "set eco_roots {"]
    lines += [f"  {{{{{root}}} D {net}}}" for root, net in root_nets]
    lines += ["}", "set eco_cells {"]
    for instance in sorted(cells, key=lambda name: names[name]):
        cell, connections = cells[instance]
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
        lines.append(f"  {{{names[instance]} {cell} {{{pins}}}}}")
    lines.append("}")
    (arguments.out / "eco_cone.tcl").write_text("\n".join(lines) + "\n")

    (arguments.out / "eco_removed.txt").write_text("".join(f"{name}\n" for name in dead))
    # The nets that the old logic drives go with it.
    removed_nets = {start.driver(bits[0])[1] for name in dead
                    for pin, bits in start.instances[name][1].items() if pin in netlist.OUTPUT_PINS and bits}
    changed_nets = leaf_nets | kept_inputs

    by_cell = collections.Counter(cell for cell, _ in cells.values())
    report = [f"rtl comparison: {summary}",
              f"changed registers: {len(registers)} ({', '.join(registers)})",
              f"flops: {len(roots)}",
              f"cone cells: {len(cells)} ({', '.join(f'{cell} {count}' for cell, count in by_cell.most_common())})",
              f"cone nets: {len(cells)} driven by cone cells, {len(roots)} register inputs",
              f"leaf pins: {', '.join(f'{kind} {count}' for kind, count in sorted(leaves.items()))}",
              f"old logic to remove: {len(dead)} cells (eco_removed.txt)",
              f"nets whose pins change: {len(cells) + len(changed_nets)} ({len(cells)} new, "
              f"{len(leaf_nets)} that gain loads, {len(kept_inputs)} that lose loads to the old logic, "
              f"{len(leaf_nets & kept_inputs)} of them both)",
              f"nets removed with the old logic: {len(removed_nets)}",
              f"targets: cells_added {len(cells)}, cells_removed {len(dead)}, cells_moved 0, cells_resized 0, "
              f"nets_rerouted {len(cells) + len(changed_nets) + len(removed_nets)} (the nets whose pins change "
              f"and the removed ones; every other net keeps its wire)"]
    (arguments.out / "eco_plan.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
