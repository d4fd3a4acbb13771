#!/usr/bin/env python3
# Standard-cell power by workload

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

NUMBER = r"[-+]?\d+\.\d+e[-+]\d+"
GROUP_ROW = re.compile(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+[\d.]+%$")
INSTANCE_ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)$")
REPORT_FRAME = [
    re.compile(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total$"),
    re.compile(r"^\s*Internal\s+Switching\s+Leakage\s+Total$"),
    re.compile(r"^\s*Power\s+Power\s+Power\s+Power \(Watts\)$"),
    re.compile(r"^-+$"),
    re.compile(r"^\s+[\d.]+%\s+[\d.]+%\s+[\d.]+%$"),
    re.compile(r"^$"),
]
COLUMNS = ("internal", "switching", "leakage", "total")


class CheckError(Exception):
    pass


def note(text):
    print(f"power: {text}", flush=True)


# Run one command into a log, and fail on a nonzero exit
def run(command, log, environment=None):
    started = time.time()
    with open(log, "w") as output:
        status = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT, env=environment)
    if status != 0:
        raise CheckError(f"exit {status}, see {log}")
    return time.time() - started


# Judge a bench log and return its window in ns
def bench_window(log):
    lines = open(log, errors="replace").read().splitlines()
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line or line.startswith("ERROR") for line in lines):
        raise CheckError(f"the bench did not pass (see {log})")
    window = {}
    for key in ("window_start_ns", "window_end_ns"):
        values = [int(line.split()[2]) for line in lines if re.match(rf"^FIGURE {key} \d+$", line)]
        if len(values) != 1:
            raise CheckError(f"{len(values)} lines give FIGURE {key} in {log}, exactly one expected")
        window[key] = values[0]
    if window["window_end_ns"] <= window["window_start_ns"]:
        raise CheckError(f"the window of {log} is empty")
    return window["window_start_ns"], window["window_end_ns"]


# Read a power report: design groups or instance rows, in W; any other line fails
def read_report(path):
    groups = {}
    instances = {}
    for line in open(path).read().splitlines():
        group = GROUP_ROW.match(line)
        instance = INSTANCE_ROW.match(line)
        if group:
            groups[group.group(1)] = dict(zip(COLUMNS, map(float, group.groups()[1:])))
        elif instance:
            instances[instance.group(5)] = dict(zip(COLUMNS, map(float, instance.groups()[:4])))
        elif not any(frame.match(line) for frame in REPORT_FRAME):
            raise CheckError(f"unparsed line in {path}: '{line}'")
    return groups, instances


# Share of pins whose activity came from the dump
def annotated_share(path):
    counts = {}
    for line in open(path).read().splitlines():
        match = re.match(r"^(\w+)\s+(\d+)$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
        elif line.strip():
            raise CheckError(f"unparsed line in {path}: '{line}'")
    total = sum(counts.values())
    if total == 0 or "vcd" not in counts:
        raise CheckError(f"no pin took its activity from the dump ({path})")
    return counts["vcd"], total


def measure(name, plusargs, arguments):
    folder = os.path.join(arguments.folder, name)
    os.makedirs(folder, exist_ok=True)
    simulator = shlex.split(arguments.simulator) + shlex.split(plusargs)

    # Run the bench once for its verdict and window
    note(f"{name}: simulating {plusargs} for its window")
    seconds = run(simulator, os.path.join(folder, "bench.log"))
    start_ns, end_ns = bench_window(os.path.join(folder, "bench.log"))
    note(f"{name}: bench passed in {seconds:.0f} s, window {start_ns} to {end_ns} ns")

    # Run it again, dumping over that window alone
    note(f"{name}: simulating {plusargs} with the dump")
    vcd = os.path.join(folder, "activity.vcd")
    dump = [f"+power_vcd={vcd}", f"+power_from_ns={start_ns}", f"+power_to_ns={end_ns}"]
    seconds = run(simulator + dump, os.path.join(folder, "dump.log"))
    if bench_window(os.path.join(folder, "dump.log")) != (start_ns, end_ns):
        raise CheckError(f"{name}: the second run printed another window")
    dump_log = open(os.path.join(folder, "dump.log"), errors="replace").read()
    if not re.search(r"^POWER DUMP to ", dump_log, re.MULTILINE) or not os.path.getsize(vcd):
        raise CheckError(f"{name}: the dump did not close its window")
    note(f"{name}: dumped {os.path.getsize(vcd) / 1e6:.0f} MB in {seconds:.0f} s")

    # Time the power of the window. It ends a picosecond early, because the dump closes with every net unknown
    # at the window's end, which would count as a transition.
    note(f"{name}: timing the power of the window")
    environment = dict(os.environ, POWER_VCD=vcd, POWER_BEGIN_PS=str(start_ns * 1000),
                       POWER_END_PS=str(end_ns * 1000 - 1), POWER_REPORTS=folder)
    seconds = run(shlex.split(arguments.power), os.path.join(folder, "power.log"), environment)
    warnings = re.findall(r"^\[WARNING (\S+)\]", open(os.path.join(folder, "power.log")).read(), re.MULTILINE)
    unexpected = sorted(set(warnings) - set(arguments.allow_warning))
    if unexpected:
        raise CheckError(f"{name}: the power session warns {', '.join(unexpected)} (see {folder}/power.log)")
    annotated, pins = annotated_share(os.path.join(folder, "annotation.txt"))
    if annotated < arguments.annotated_minimum / 100 * pins:
        raise CheckError(f"{name}: the dump covers {annotated} of {pins} pins, "
                         f"under {arguments.annotated_minimum}%")
    groups, _ = read_report(os.path.join(folder, "power.txt"))
    _, srams = read_report(os.path.join(folder, "sram.txt"))
    if "Total" not in groups or "Macro" not in groups:
        raise CheckError(f"{name}: the design report has no Total or Macro row")
    if len(srams) != arguments.srams:
        raise CheckError(f"{name}: {len(srams)} SRAMs reported, {arguments.srams} expected")

    # Take the SRAMs off the total to leave the standard cells
    sram = {column: sum(row[column] for row in srams.values()) for column in COLUMNS}
    cells = {column: (groups["Total"][column] - sram[column]) * 1e3 for column in COLUMNS}
    if abs(groups["Macro"]["total"] - sram["total"]) > 0.01 * groups["Total"]["total"]:
        raise CheckError(f"{name}: the Macro group ({groups['Macro']['total']:.4e} W) is not the SRAMs' "
                         f"({sram['total']:.4e} W)")
    if cells["total"] <= 0:
        raise CheckError(f"{name}: no standard-cell power")
    note(f"{name}: {cells['total']:.3f} mW in standard cells, {sram['total'] * 1e3:.3f} mW in SRAMs, "
         f"{annotated} of {pins} pins from the dump, {seconds:.0f} s")
    return {"window": (start_ns, end_ns), "cells": cells, "sram": sram["total"] * 1e3, "pins": (annotated, pins)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--simulator", required=True, help="bench command line, without plusargs")
    parser.add_argument("--power", required=True, help="power session command line")
    parser.add_argument("--workload", nargs=2, action="append", required=True, metavar=("NAME", "PLUSARGS"),
                        help="the first is full load")
    parser.add_argument("--limit", nargs=2, action="append", default=[], metavar=("NAME", "PERCENT"),
                        help="highest standard-cell power of a workload, in percent of full load")
    parser.add_argument("--srams", type=int, required=True, help="SRAM instances expected")
    parser.add_argument("--annotated-minimum", type=float, default=90, help="percent of pins")
    parser.add_argument("--allow-warning", action="append", default=[], metavar="CODE",
                        help="a warning of the power session that is expected")
    arguments = parser.parse_args()

    results = {}
    try:
        for name, plusargs in arguments.workload:
            results[name] = measure(name, plusargs, arguments)
    except (CheckError, OSError) as error:
        note(str(error))
        print("POWER FAIL")
        sys.exit(1)

    # Table of the workloads against full load
    full = results[arguments.workload[0][0]]["cells"]["total"]
    rows = [("workload", "window ns", "pins dumped", "internal mW", "switching mW", "leakage mW", "cells mW",
             "SRAM mW", "of full load")]
    for name, result in results.items():
        cells = result["cells"]
        dumped = 100 * result["pins"][0] / result["pins"][1]
        rows.append((name, "{} to {}".format(*result["window"]), f"{dumped:.1f}%",
                     *(f"{cells[column]:.3f}" for column in COLUMNS), f"{result['sram']:.3f}",
                     f"{100 * cells['total'] / full:.1f}%"))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    summary = ["  ".join(text.rjust(width) for text, width in zip(row, widths)) for row in rows]

    # Judge each limit
    failed = False
    for name, percent in arguments.limit:
        if name not in results:
            summary.append(f"{name}: no such workload was measured FAIL")
            failed = True
            continue
        share = 100 * results[name]["cells"]["total"] / full
        verdict = "PASS" if share <= float(percent) else "FAIL"
        failed = failed or verdict == "FAIL"
        summary.append(f"{name}: standard cells at {share:.1f}% of full load, limit {percent}% {verdict}")
    summary.append("POWER FAIL" if failed or not arguments.limit else "POWER PASS")
    print("\n".join(summary))
    with open(os.path.join(arguments.folder, "summary.txt"), "w") as output:
        output.write("\n".join(summary) + "\n")
    sys.exit(1 if failed or not arguments.limit else 0)


if __name__ == "__main__":
    main()
