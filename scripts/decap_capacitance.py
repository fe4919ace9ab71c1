#!/usr/bin/env python3
import argparse
import math
import os
import pathlib
import re
import shutil
import subprocess
import sys

CELLS = ("sg13g2_decap_4", "sg13g2_decap_8")
CORNERS = (
    ("typ_1p20V_25C", "mos_tt", 1.20, 25),
    ("slow_1p08V_125C", "mos_ss", 1.08, 125),
    ("fast_1p32V_m40C", "mos_ff", 1.32, -40),
)
REFERENCE_FARADS = 20e-15
REFERENCE_TOLERANCE = 0.01
FREQUENCY = 1e6
TIMEOUT = 120

SI = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class Failure(Exception):
    pass


def number(text):
    match = re.fullmatch(r"([-+0-9.eE]+?)([fpnum]?)", text.strip().lower())
    if not match:
        raise Failure(f"FAIL cannot read the value {text}")
    return float(match.group(1)) * SI[match.group(2)]


# CELL NETLIST
# The CDL calls the kit's transistors with M lines, but sg13_lv_nmos and sg13_lv_pmos are subcircuits in the
# ngspice models, so each M line is renamed to an X instance.
def read_cell(cdl, cell):
    lines = []
    inside = False
    for line in cdl.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0].upper() == ".SUBCKT" and len(words) > 1 and words[1] == cell:
            inside = True
        if not inside:
            continue
        lines.append(line)
        if words[0].upper() == ".ENDS":
            break
    if not lines or lines[-1].split()[0].upper() != ".ENDS":
        raise Failure(f"FAIL no subcircuit {cell} in {cdl}")

    subcircuit = []
    gate_area = 0.0
    for line in lines:
        words = line.split()
        if words[0][0] in "Mm":
            values = dict(word.lower().split("=", 1) for word in words[6:] if "=" in word)
            if not {"w", "l"} <= values.keys():
                raise Failure(f"FAIL no w or l on the {cell} line: {line}")
            gate_area += number(values["w"]) * number(values["l"]) * number(values.get("m", "1"))
            line = "X" + line
        subcircuit.append(line)
    if gate_area == 0.0:
        raise Failure(f"FAIL no transistor in {cell}")
    return "\n".join(subcircuit), gate_area * 1e12


# DECK
# The OSDI models are loaded with pre_osdi in the deck, and ngspice runs with -n, so that no .spiceinit
# in the home or working directory changes the run. The NQS model serves only the kit's RF subcircuits, but
# without it ngspice warns about an unknown model type.
def write_deck(path, title, device, models, section, voltage, temperature, osdi):
    path.write_text(f"""* {title}, written by scripts/decap_capacitance.py
.lib {models} {section}
{device}
.temp {temperature}
vsupply vdd 0 dc {voltage} ac 1
.control
{osdi}
ac lin 1 {FREQUENCY:g} {FREQUENCY:g}
let capacitance = -imag(i(vsupply)) / (2 * pi * frequency)
echo CAPACITANCE $&capacitance
.endc
.end
""")


def simulate(deck):
    log = deck.with_suffix(".log")
    try:
        result = subprocess.run(["ngspice", "-b", "-n", deck.name], cwd=deck.parent, capture_output=True,
                                text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Failure(f"FAIL ngspice ran past {TIMEOUT} s on {deck}")
    log.write_text(result.stdout + result.stderr)
    errors = [line for line in log.read_text().splitlines() if re.match(r"\s*error", line, re.IGNORECASE)]
    if result.returncode != 0 or errors:
        first = errors[0].strip() if errors else "no message"
        raise Failure(f"FAIL ngspice exited {result.returncode} on {deck} ({first}), see {log}")
    values = re.findall(r"^CAPACITANCE\s+(\S+)\s*$", result.stdout, re.MULTILINE)
    if len(values) != 1:
        raise Failure(f"FAIL no capacitance in {log}")
    try:
        farads = float(values[0])
    except ValueError:
        raise Failure(f"FAIL cannot parse the capacitance {values[0]} in {log}")
    if not math.isfinite(farads) or farads <= 0:
        raise Failure(f"FAIL capacitance {values[0]} in {log}")
    return farads


def main():
    parser = argparse.ArgumentParser(
        description="VDD to VSS capacitance of the decap cells from the kit's device models.")
    parser.add_argument("--out", default="build/decap_cap")
    parser.add_argument("--models", help="MOS corner library, by default the kit's cornerMOSlv.lib")
    arguments = parser.parse_args()

    try:
        if not os.environ.get("PDK_ROOT"):
            raise Failure("FAIL PDK_ROOT is not set")
        if shutil.which("ngspice") is None:
            raise Failure("FAIL ngspice not found")
        kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
        models = pathlib.Path(arguments.models or kit / "libs.tech/ngspice/models/cornerMOSlv.lib").resolve()
        osdi = [kit / "libs.tech/ngspice/osdi" / name for name in ("psp103.osdi", "psp103_nqs.osdi")]
        cdl = kit / "libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"
        for path in (models, cdl, *osdi):
            if not path.is_file():
                raise Failure(f"FAIL missing {path}")
        out = pathlib.Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)

        # Devices under test
        reference_name = f"capacitor_{REFERENCE_FARADS * 1e15:g}fF"
        devices = [(reference_name, f"creference vdd 0 {REFERENCE_FARADS:g}", None)]
        for cell in CELLS:
            subcircuit, gate_area = read_cell(cdl, cell)
            devices.append((cell, f"{subcircuit}\nxcell vdd 0 {cell}", gate_area))

        # Simulation
        rows = []
        for corner, section, voltage, temperature in CORNERS:
            for name, device, gate_area in devices:
                deck = out / f"{name}_{corner}.cir"
                write_deck(deck, f"{name} at {corner}", device, models, section, voltage, temperature,
                           "\n".join(f"pre_osdi {path}" for path in osdi))
                rows.append((name, corner, simulate(deck), gate_area))

        # Table
        lines = [f"{'cell':<18} {'corner':<17} {'C (fF)':>8} {'gate (um2)':>11} {'fF/um2':>7}"]
        for name, corner, farads, gate_area in rows:
            femtofarads = farads * 1e15
            area = f"{gate_area:11.2f} {femtofarads / gate_area:7.2f}" if gate_area else f"{'':11} {'':7}"
            lines.append(f"{name:<18} {corner:<17} {femtofarads:8.3f} {area}")
        table = "\n".join(lines)
        print(table)
        (out / "decap_capacitance.txt").write_text(table + "\n")

        # Reference capacitor read-back
        for name, corner, farads, _ in rows:
            if name == reference_name and abs(farads / REFERENCE_FARADS - 1) > REFERENCE_TOLERANCE:
                raise Failure(f"FAIL {name} reads {farads * 1e15:.3f} fF at {corner}, more than "
                              f"{100 * REFERENCE_TOLERANCE:g}% off")
    except (Failure, OSError) as error:
        print(error if isinstance(error, Failure) else f"FAIL {error}")
        return 1
    print("PASS reference capacitor within 1% at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
