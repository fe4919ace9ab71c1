#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/xprop/srr_rx_xprop_tb.sv"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELLS = KIT / "sg13g2_stdcell/verilog"
SRAM = KIT / "sg13g2_sram/verilog"
SRAM_MODELS = [SRAM / "RM_IHPSG13_1P_256x32_c2_bm_bist.v", SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


def delayed_cells(folder):
    # Flops and latches drive Q 100 ps late in this copy of the kit's models. With no delay, Icarus can
    # let a flop behind a clock gate or a deeper clock buffer take its neighbour's new Q on the same edge.
    text = (CELLS / "sg13g2_stdcell.v").read_text()
    text, count = re.subn(r"buf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #(0.1) (\1, \2);", text)
    if count == 0:
        raise RuntimeError("no flop output found in the kit's cell models")
    path = folder / "sg13g2_stdcell_delayed.v"
    path.write_text(text)
    return path


def rtl_sources(folder, patch):
    design = json.loads((ROOT / "design.json").read_text())
    if patch is None:
        return [ROOT / name for name in design["files"]]

    copy = folder / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    for name in design["files"]:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, copy / name)
    result = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"patch {patch} does not apply:\n{result.stdout}{result.stderr}")
    return [copy / name for name in design["files"]]


def simulate(folder, top, sources):
    """Builds and runs a bench in Icarus. Returns its printed lines, or None when it did not build."""
    program = folder / f"{top}.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(program)]
                           + [str(source) for source in sources], capture_output=True, text=True)
    (folder / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        errors = [line for line in build.stderr.splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]) or build.stderr)
        return None
    run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, cwd=folder)
    (folder / "run.log").write_text(run.stdout + run.stderr)
    return [line for line in run.stdout.splitlines() if line.strip() and "$finish" not in line]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset test of srr_rx in Icarus.")
    parser.add_argument("--netlist", type=Path, help="netlist of kit cells, in place of the RTL")
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of the RTL")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/xprop")
    arguments = parser.parse_args()

    folder = arguments.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    try:
        if arguments.netlist:
            design = [arguments.netlist.resolve(), delayed_cells(folder)]
        else:
            design = rtl_sources(folder, arguments.patch) + [CELLS / "sg13g2_stdcell.v"]
    except (OSError, RuntimeError) as error:
        print(error)
        return 2

    lines = simulate(folder, "srr_rx_xprop_tb", [BENCH, CELLS / "sg13g2_udp.v"] + design + SRAM_MODELS)
    if lines is None:
        return 2
    print(f"design {arguments.netlist or 'RTL'}{f', patched by {arguments.patch}' if arguments.patch else ''}")
    print("\n".join(lines))
    if not lines or not lines[-1].startswith("XPROP"):
        print("the simulation ended without a verdict")
        return 2
    return 0 if lines[-1].startswith("XPROP PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
