#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys

# Cells without logic, which the CDL carries for LVS and the Verilog netlist leaves out
PHYSICAL = re.compile(r"sg13g2_(antennanp|fill_\d+|decap_\d+)$")


def rtl_ports(design, libraries, work):
    with open(design) as source:
        config = json.load(source)
    script = "".join(f"read_liberty -lib {library}; " for library in libraries)
    script += f"read_slang -D SYNTHESIS {' '.join(config['files'])} --top {config['top']}; "
    script += f"select -module {config['top']}; write_json -selected {work}/rtl_ports.json"
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600)
    if run.returncode != 0:
        raise RuntimeError(f"yosys read_slang failed: {(run.stdout + run.stderr).strip()[-500:]}")
    with open(f"{work}/rtl_ports.json") as source:
        module = json.load(source)["modules"][config["top"]]
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        indices = [offset + index for index in range(width)]
        if width == 1 and "offset" not in port and port.get("upto") is None:
            ports[name] = port["direction"]
        else:
            for index in indices:
                ports[f"{name}[{index}]"] = port["direction"]
    return config["top"], ports


def netlist_ports(netlist, top, constraints, work):
    result = f"{work}/netlist_ports.tsv"
    environment = dict(os.environ, VIEWS_NETLIST=netlist, VIEWS_TOP=top, VIEWS_RESULT=result,
                       VIEWS_SDC=" ".join(constraints))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_netlist.tcl")
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True,
                         env=environment, timeout=600)
    if run.returncode != 0 or not os.path.exists(result):
        raise RuntimeError(f"sta could not read {netlist}: {(run.stdout + run.stderr).strip()[-500:]}")
    unmatched = [line.strip() for line in run.stdout.splitlines() if "not found" in line]
    ports = {}
    cells = collections.Counter()
    unresolved = []
    with open(result) as lines:
        for line in lines:
            kind, name, value = line.rstrip("\n").split("\t")
            if kind == "port":
                ports[name] = value
            elif kind == "cell":
                cells[value] += 1
            else:
                unresolved.append(f"{name} ({value})")
    return ports, cells, unresolved, unmatched


def read_cdl(path):
    text = open(path).read().replace("\n+", " ")
    subcircuits = {}
    current = None
    for line in text.split("\n"):
        words = line.split()
        if not words or line.startswith("*"):
            continue
        if words[0].upper() == ".SUBCKT":
            current = words[1]
            subcircuits[current] = {"pins": words[2:], "instances": collections.Counter()}
        elif words[0].upper() == ".ENDS":
            current = None
        elif current and words[0][0] in "Xx":
            subcircuits[current]["instances"][words[-1]] += 1
    return subcircuits


def main():
    parser = argparse.ArgumentParser(
        description="The hand-off netlist read into the timer with the kit's Liberty, against the RTL and the CDL.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cdl", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="the hand-off constraints of each mode")
    parser.add_argument("--kit-cdl", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and SRAM Liberty, for read_slang")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    try:
        top, rtl = rtl_ports(arguments.design, arguments.liberty, arguments.work)
        ports, cells, unresolved, unmatched = netlist_ports(arguments.netlist, top, arguments.sdc, arguments.work)
        cdl = read_cdl(arguments.cdl)
        kit = {}
        for path in arguments.kit_cdl:
            kit.update(read_cdl(path))
    except (OSError, ValueError, KeyError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL cannot check the netlist: {error}")
        return 2

    failures = []

    def result(ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            failures.append(name)

    # TIMER
    result(not unresolved and sum(cells.values()) > 0, "link",
           f"{sum(cells.values())} cells of {len(cells)} kinds linked to Liberty, "
           f"{cells.get('RM_IHPSG13_1P_256x32_c2_bm_bist', 0)} SRAMs"
           + (f"; unresolved {', '.join(unresolved[:5])}" if unresolved else ""))

    # CONSTRAINTS
    for line in unmatched[:10]:
        print(f"  {line}")
    result(not unmatched, "sdc", f"{', '.join(os.path.basename(path) for path in arguments.sdc)} read on the netlist"
           + (f", {len(unmatched)} names not found" if unmatched else " with every name found"))

    # PORTS AGAINST THE RTL
    missing = sorted(set(rtl) - set(ports))
    extra = sorted(set(ports) - set(rtl))
    turned = sorted(f"{name} {ports[name]} (RTL {rtl[name]})" for name in set(rtl) & set(ports) if rtl[name] != ports[name])
    for name in missing[:10]:
        print(f"FAIL port {name} missing")
    for name in extra[:10]:
        print(f"FAIL port {name} not in the RTL")
    for item in turned[:10]:
        print(f"FAIL port {item}")
    result(not (missing or extra or turned), "ports",
           f"{len(ports)} netlist ports against {len(rtl)} RTL port bits, directions compared")

    # CDL
    if top not in cdl:
        result(False, "cdl", f"{arguments.cdl} has no subcircuit {top}")
    else:
        subcircuit = cdl[top]
        supplies = sorted(set(subcircuit["pins"]) - set(ports))
        absent = sorted(set(ports) - set(subcircuit["pins"]))
        unknown = sorted(set(subcircuit["instances"]) - set(kit))
        differing = sorted(f"{name} {subcircuit['instances'][name]} in the CDL, {cells[name]} in the netlist"
                           for name in set(subcircuit["instances"]) | set(cells)
                           if subcircuit["instances"][name] != cells[name] and not PHYSICAL.match(name))
        physical = sum(count for name, count in subcircuit["instances"].items() if PHYSICAL.match(name))
        for item in differing[:10]:
            print(f"  {item}")
        result(not absent and supplies == ["VDD", "VSS"] and not unknown and not differing, "cdl",
               f"{sum(subcircuit['instances'].values())} instances ({physical} without logic), pins are the "
               f"netlist's ports and {', '.join(supplies)}, every cell defined in the kit's CDL"
               + (f"; ports missing {absent[:5]}" if absent else "")
               + (f"; not in the kit {unknown[:5]}" if unknown else ""))

    print(f"NETLIST CHECK {'FAIL' if failures else 'PASS'}: {arguments.netlist}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
