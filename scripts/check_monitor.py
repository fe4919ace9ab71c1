#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_xprop import CELLS, SRAM_MODELS, rtl_sources

ROOT = Path(__file__).resolve().parent.parent
MODELS = [CELLS / "sg13g2_udp.v", CELLS / "sg13g2_stdcell.v"] + SRAM_MODELS

# MONITORS
# Each wraps the locked testbench with a checker beside it, and prints its verdict lines under its tag.
MONITORS = {
    "span": {
        "files": ["tests/span/srr_span_monitor.sv", "tests/span/srr_rx_span_tb.sv"],
        "top": "srr_rx_span_tb",
        "tag": "SPAN",
        "title": "sample span",
    },
    "sram_access": {
        "files": ["tests/sram_access/srr_sram_monitor.sv", "tests/sram_access/srr_rx_sram_tb.sv"],
        "top": "srr_rx_sram_tb",
        "tag": "SRAM",
        "title": "SRAM access",
    },
}


class Failure(Exception):
    pass


def build(folder, sources, top, timescale, jobs):
    binary = folder / "obj/bench"
    binary.unlink(missing_ok=True)

    # The runs are short, so an unoptimized build is the faster way through.
    command = ["verilator", "--binary", "--timing", "--timescale", timescale, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs),
               "--output-split", "5000", "--output-split-cfuncs", "500",
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
               "--Mdir", str(folder / "obj"), "--top-module", top, "-o", "bench"]
    command += [str(source) for source in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(" ".join(command) + "\n\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in result.stderr.splitlines() if line.startswith("%Error")]
        raise Failure("the bench did not build (log {}):\n{}".format(folder / "build.log", "\n".join(errors[:20])))
    return binary


def simulate(binary, plusargs, log, seconds, tag):
    """Runs one bench entry. Returns 0 for a pass, 1 for a failure reported by the bench or the
    monitor, 2 for a run that ended without a verdict, and the lines to print."""
    try:
        run = subprocess.run([str(binary)] + plusargs, capture_output=True, text=True, cwd=ROOT, timeout=seconds)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or b""
        log.write_text(output.decode(errors="replace") if isinstance(output, bytes) else output)
        return 2, [f"no verdict: the run took more than {seconds} s (log {log})"]
    log.write_text(run.stdout + run.stderr)

    lines = run.stdout.splitlines()
    bench_pass = "BENCH PASS" in lines
    failures = [line for line in lines if line.startswith(("BENCH FAIL", f"{tag} FAIL"))]
    summary = [line for line in lines if line.startswith(f"{tag} PASS")]
    if failures:
        return 1, failures
    if run.returncode != 0 or not bench_pass or not summary:
        tail = lines[-5:] + run.stderr.splitlines()[-5:]
        return 2, [f"no verdict: exit {run.returncode}, bench pass {bench_pass}, monitor summary {bool(summary)} "
                   f"(log {log})"] + tail
    return 0, ["BENCH PASS"] + summary


def main():
    parser = argparse.ArgumentParser(description="A checker beside every run of the srr_rx testbench.")
    parser.add_argument("monitor", choices=sorted(MONITORS))
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of the RTL")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    monitor = MONITORS[arguments.monitor]
    files = [ROOT / name for name in monitor["files"]]

    folder = arguments.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    jobs = max(1, min(8, os.cpu_count() or 1))

    # SOURCES AND RUNS
    try:
        for tool in ["verilator", "patch"] if arguments.patch else ["verilator"]:
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not installed")
        missing = [str(path) for path in MODELS + files if not path.is_file()]
        if arguments.patch and not arguments.patch.is_file():
            missing.append(str(arguments.patch))
        if missing:
            raise Failure("missing: " + " ".join(missing))
        design = json.loads((ROOT / "design.json").read_text())
        bench = design["bench"]
        entries = bench["plusargs"]
        if not entries:
            raise Failure("design.json lists no bench runs")
        period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")
        sources = MODELS + rtl_sources(folder, arguments.patch)
        sources += [ROOT / name for name in bench["files"]] + files
    except (OSError, KeyError, StopIteration, ValueError, RuntimeError, Failure) as error:
        print(f"FAIL {error}")
        return 2

    # BUILD
    started = time.time()
    try:
        binary = build(folder, sources, monitor["top"], bench.get("timescale", "1ns/1ps"), jobs)
    except Failure as error:
        print(f"FAIL {error}")
        return 2
    built = time.time() - started

    # RUNS
    started = time.time()
    seconds = bench.get("seconds", 60)

    def run(entry):
        log = folder / ("run_" + "_".join(entry.replace("+", "").split()) + ".log")
        return simulate(binary, entry.split() + [f"+period_ns={period}", "+verilator+seed+1"], log, seconds,
                        monitor["tag"])

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(run, entries))
    ran = time.time() - started

    # VERDICT
    design_name = f"RTL patched by {arguments.patch}" if arguments.patch else "RTL"
    print(f"design {design_name}, {len(entries)} runs, build {built:.1f} s, runs {ran:.1f} s")
    for entry, (status, lines) in zip(entries, results):
        print(f"run {entry}: {['pass', 'FAIL', 'FAIL'][status]}")
        print("\n".join(lines))
    status = max(status for status, _ in results)
    passed = sum(1 for status, _ in results if status == 0)
    print(f"{'PASS' if status == 0 else 'FAIL'} {monitor['title']}: {passed} of {len(entries)} runs passed")
    return status


if __name__ == "__main__":
    sys.exit(main())
