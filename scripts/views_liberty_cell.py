#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

GROUP = re.compile(r'\s*(pin|bus|pg_pin)\("([^"]+)"\) \{')


def read_kit(path, cells):
    limits = {"max_capacitance": {}, "max_transition": {}}
    defaults = {}
    found = set()
    voltage = None
    unit = None
    time_unit = None
    cell = pin = None
    cell_depth = pin_depth = None
    depth = 0
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', stripped)
            if match:
                cell = match.group(1)
                cell_depth = depth
                found.add(cell)
            match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', stripped)
            if match and cell in cells:
                pin = match.group(1)
                pin_depth = depth
            match = re.match(r"(\w+)\s*:\s*([-\d.eE+]+)\s*;", stripped)
            if match:
                name, value = match.group(1), float(match.group(2))
                if name in limits and pin is not None:
                    limits[name][(cell, pin)] = value
                elif name.startswith("default_") and name[len("default_"):] in limits and cell is None:
                    defaults[name[len("default_"):]] = value
                elif name == "nom_voltage" and cell is None:
                    voltage = value
            match = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", stripped)
            if match:
                unit = (float(match.group(1)), match.group(2).lower())
            match = re.match(r'time_unit\s*:\s*"?(\w+)"?\s*;', stripped)
            if match and cell is None:
                time_unit = match.group(1).lower()
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if unit != (1.0, "pf"):
        raise ValueError(f"{path}: capacitive_load_unit is {unit}, expected 1 pf")
    if time_unit != "1ns":
        raise ValueError(f"{path}: time_unit is {time_unit}, expected 1ns")
    if voltage is None:
        raise ValueError(f"{path}: no nom_voltage")
    missing = sorted(cells - found)
    if missing:
        raise ValueError(f"{path}: no cell {', '.join(missing)}")
    return limits, defaults, voltage


def read_drivers(path):
    drivers = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: expected port, net, driver, cell, pin and pin capacitance")
            port, net, driver, cell, pin, internal = fields
            drivers[port] = (net.replace("\\", ""), driver, cell, pin, float(internal))
    if not drivers:
        raise ValueError(f"{path}: no output")
    return drivers


def read_receivers(path):
    receivers = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: expected port, load pin, cell and pin")
            port, load, cell, pin = fields
            receivers.setdefault(port, []).append((load, cell, pin))
    if not receivers:
        raise ValueError(f"{path}: no input drives a cell")
    return receivers


def read_spef(path, nets):
    # Sign-off scales each corner's capacitance through C_UNIT, so the unit's factor is applied.
    units = {"PF": 1.0, "FF": 1e-3}
    scale = None
    names = {}
    capacitance = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                if words[2].upper() not in units:
                    raise ValueError(f"{path}: unknown capacitance unit {words[2]}")
                scale = float(words[1]) * units[words[2].upper()]
            elif words[0] == "*D_NET":
                name = names.get(words[1], words[1]).replace("\\", "")
                if name in nets:
                    if scale is None:
                        raise ValueError(f"{path}: *D_NET before *C_UNIT")
                    capacitance[name] = float(words[2]) * scale
            elif len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                names[words[0]] = words[1]
    missing = sorted(set(nets) - set(capacitance))
    if missing:
        raise ValueError(f"{path}: no *D_NET for {', '.join(missing)}")
    return capacitance


def main():
    parser = argparse.ArgumentParser(
        description="Supply pins, die area, output load and input transition limits for a write_timing_model view.")
    parser.add_argument("--liberty", required=True, help="the view with its input checks timed")
    parser.add_argument("--output", required=True)
    parser.add_argument("--kit-liberty", required=True, help="the kit's standard-cell Liberty of the corner")
    parser.add_argument("--drivers", required=True,
                        help="port, net, driving pin, cell, cell pin and internal pin capacitance in pF")
    parser.add_argument("--receivers", required=True, help="input port, load pin, cell and cell pin, a line a load")
    parser.add_argument("--spef", required=True, help="sign-off's SPEF of the corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--power", required=True)
    parser.add_argument("--ground", required=True)
    arguments = parser.parse_args()

    try:
        drivers = read_drivers(arguments.drivers)
        receivers = read_receivers(arguments.receivers)
        wires = read_spef(arguments.spef, {net for net, _, _, _, _ in drivers.values()})
        limits, defaults, voltage = read_kit(arguments.kit_liberty,
                                             {cell for _, _, cell, _, _ in drivers.values()}
                                             | {cell for loads in receivers.values() for _, cell, _ in loads})
        with open(arguments.liberty) as source:
            lines = source.read().split("\n")
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot read the views: {error}")
        return 2

    failures = []
    supplies = {arguments.power: "primary_power", arguments.ground: "primary_ground"}
    kit = os.path.basename(arguments.kit_liberty)

    # OUTPUT LOAD LIMITS
    # The driving cell's own limit. write_timing_model puts the port net's capacitance into the output pin's
    # capacitance, and a timer adds that to the SoC's load, so the block's share must not be taken off
    # again. Floored to the view's four decimals, so that rounding never lets the SoC load a driver past its
    # limit. A pin without a limit of its own has the library's default_max_capacitance.
    loads = {}
    for port, (net, driver, cell, pin, internal) in sorted(drivers.items()):
        wire = wires[net]
        limit = limits["max_capacitance"].get((cell, pin), defaults.get("max_capacitance"))
        if limit is None:
            failures.append(f"{port}: {kit} gives no max_capacitance for {cell} pin {pin}")
            continue
        load = math.floor(limit * 1e4 + 1e-6) / 1e4
        if load <= wire + internal:
            failures.append(f"{port}: {driver} ({cell}) allows {limit} pF, the block already puts "
                            f"{wire + internal:.4f} pF on it")
            continue
        loads[port] = (load, driver, cell, limit, wire + internal)

    # INPUT TRANSITION LIMITS
    # The kit's limit at the cell pin that the port drives, the tightest where it drives several, or the
    # library's default_max_transition where the pin states none. Floored like the load limits.
    transitions = {}
    for port, receiving in sorted(receivers.items()):
        candidates = []
        for load, cell, pin in receiving:
            limit = limits["max_transition"].get((cell, pin))
            source = "pin"
            if limit is None:
                limit = defaults.get("max_transition")
                source = "default_max_transition"
            if limit is None:
                failures.append(f"{port}: {kit} gives no max_transition for {cell} pin {pin} and no default")
                continue
            candidates.append((limit, load, cell, pin, source))
        if len(candidates) == len(receiving):
            limit, load, cell, pin, source = min(candidates)
            transitions[port] = (math.floor(limit * 1e4 + 1e-6) / 1e4, load, cell, pin, source)

    # REWRITE
    output = []
    skip_depth = None
    depth = 0
    group = None
    seen_supplies = set()
    seen_outputs = set()
    seen_inputs = set()
    nominal = None
    own = {}
    for line in lines:
        stripped = line.strip()
        opening = line.count("{") - line.count("}")
        if skip_depth is not None:
            depth += opening
            if depth <= skip_depth:
                skip_depth = None
            continue
        match = GROUP.match(line)
        if match:
            group = match.group(1), match.group(2)
            if group[0] == "pin" and group[1] in supplies:
                seen_supplies.add(group[1])
                skip_depth = depth
                depth += opening
                continue
        depth += opening
        indent = line[:len(line) - len(line.lstrip())]

        if stripped.startswith("comment :"):
            line = line.replace('";', ', supply pins, die area, output max_capacitance and input '
                                      'max_transition by scripts/views_liberty_cell.py";')
            output.append(line)
            output.append(f"{indent}/* max_capacitance of an output is that of the kit cell pin that drives the port "
                          f"inside the block ({kit}). The pin's capacitance is the port net's inside the block, "
                          f"extracted in sign-off's {arguments.corner} SPEF, and counts against that limit together "
                          f"with the SoC's load. max_transition of an input is that of the kit cell pin that the "
                          f"port drives inside the block, or the library's default_max_transition where the pin "
                          f"states none. */")
            continue
        match = re.match(r"nom_voltage\s*:\s*([\d.]+)\s*;", stripped)
        if match:
            nominal = float(match.group(1))
            output.append(line)
            output.append(f"{indent}voltage_map ({arguments.power}, {voltage:.2f});")
            output.append(f"{indent}voltage_map ({arguments.ground}, 0.00);")
            continue
        if re.match(r"area\s*:", stripped):
            output.append(f"{indent}area : {arguments.die[0] * arguments.die[1]:.4f};")
            continue
        output.append(line)
        match = re.match(r"capacitance\s*:\s*([\d.]+)\s*;", stripped)
        if match and group and group[0] == "pin" and group[1] in loads:
            own[group[1]] = float(match.group(1))
        if stripped == "is_macro_cell : true;":
            for name, kind in supplies.items():
                output += [f'{indent}pg_pin("{name}") {{', f"{indent}  pg_type : {kind};",
                           f"{indent}  voltage_name : {name};", f"{indent}}}"]
        match = re.match(r"direction\s*:\s*(\w+)\s*;", stripped)
        if match and group and group[0] == "pin":
            output.append(f"{indent}related_power_pin : {arguments.power};")
            output.append(f"{indent}related_ground_pin : {arguments.ground};")
            if match.group(1) == "output":
                seen_outputs.add(group[1])
                if group[1] in loads:
                    output.append(f"{indent}max_capacitance : {loads[group[1]][0]:.4f};")
            elif match.group(1) == "input":
                seen_inputs.add(group[1])
                if group[1] in transitions:
                    output.append(f"{indent}max_transition : {transitions[group[1]][0]:.4f};")
            else:
                failures.append(f"{group[1]}: direction {match.group(1)} is not handled")

    # CONSISTENCY
    if nominal is None or abs(nominal - voltage) > 1e-6:
        failures.append(f"the view's nom_voltage {nominal} is not {kit}'s {voltage}")
    for name in sorted(set(supplies) - seen_supplies):
        failures.append(f"supply {name} is not a pin of the view")
    for port in sorted(seen_outputs ^ set(drivers)):
        failures.append(f"{port}: output {'without a driver' if port in seen_outputs else 'not in the view'}")
    for port in sorted(seen_inputs ^ set(receivers)):
        failures.append(f"{port}: input {'that drives no cell' if port in seen_inputs else 'not in the view'}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1

    with open(arguments.output, "w") as target:
        target.write("\n".join(output))
    tightest = min(loads.items(), key=lambda item: item[1][0])
    port, (load, driver, cell, limit, block) = tightest
    print(f"{arguments.output}: {voltage:.2f} V supply on {arguments.power} and {arguments.ground}, area "
          f"{arguments.die[0]:.2f} x {arguments.die[1]:.2f} um, {len(loads)} outputs with max_capacitance, "
          f"lowest {load:.4f} pF ({port}: {cell}, {block:.4f} pF of it in the block)")
    port, (limit, load, cell, pin, source) = min(transitions.items(), key=lambda item: item[1][0])
    stated = sum(1 for *_, source in transitions.values() if source == "pin")
    print(f"  {len(transitions)} inputs with max_transition, lowest {limit:.4f} ns ({port}: {cell} pin {pin}), "
          f"{stated} from the cell pin's own limit and {len(transitions) - stated} from default_max_transition")

    # A timer adds an output's own pin capacitance to the SoC's load, and write_timing_model puts the port
    # net's capacitance there. An output whose pin capacitance reaches its limit is listed, since no load meets it.
    for port, capacitance in sorted(own.items()):
        if capacitance >= loads[port][0]:
            print(f"  {port}: pin capacitance {capacitance:.4f} pF in the view is not below its max_capacitance "
                  f"{loads[port][0]:.4f} pF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
