#!/usr/bin/env python3
# Power figures of the hand-off set

import argparse
import re
import sys
from pathlib import Path

# Runs of the own power check, in the order of the figures
RUNS = (
    ("workload", "Full load", "two 640x96 frames at the 60 frames/s line timing"),
    ("idle", "Idle", "no input after the trailer of one small frame"),
    ("quarter", "Quarter frame rate", "two small frames at a quarter of the frame rate"),
)


def fail(message):
    print(f"FAIL power figures: {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    return path.read_text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check-log", type=Path, required=True, help="output of the own power check")
    parser.add_argument("--bench-logs", type=Path, required=True, help="folder of the bench runs' logs")
    parser.add_argument("--odb", type=Path, required=True, help="database that the figures must come from")
    parser.add_argument("--liberty", type=Path, required=True, help="first Liberty file of the check's corner")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # Tie the log to the database
    log = read(args.check_log)
    if not args.odb.is_file():
        fail(f"cannot read {args.odb}")
    databases = re.findall(r"^Reading (\S+\.odb)$", log, re.MULTILINE)
    if [Path(path).resolve() for path in databases] != [args.odb.resolve()]:
        fail(f"{args.check_log} reads {databases[:3] or 'no database'}, not {args.odb}")
    if args.check_log.stat().st_mtime < args.odb.stat().st_mtime:
        fail(f"{args.check_log} is older than {args.odb}")
    parasitics = re.findall(r"^Reading (\S+\.spef)$", log, re.MULTILINE)
    if len(parasitics) != 1:
        fail(f"{args.check_log} names no extracted parasitics")

    # Corner of the check's Liberty
    library = read(args.liberty)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", library, re.MULTILINE)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[0-9.]+)\s*;", library, re.MULTILINE)
    if not voltage or not temperature:
        fail(f"{args.liberty} gives no nominal voltage and temperature")
    corner = f"typical, {float(voltage.group(1)):.2f} V, {float(temperature.group(1)):.0f} C"

    lines = [
        "pde standard-cell power",
        "",
        f"From the project's own power check on {args.odb.name} with {Path(parasitics[0]).name}.",
        "Standard cells only, macros listed apart, with the activity of gate-level testbench runs.",
        "",
    ]
    figures = {}
    for run, title, workload in RUNS:
        match = re.search(rf"^{run}\s+window from ([0-9.]+) us, ([0-9.]+)% of pins annotated: "
                          rf"cells ([0-9.]+) mW .*, macros ([0-9.]+) mW$", log, re.MULTILINE)
        if not match:
            fail(f"{args.check_log} has no {run} figure")
        start, coverage, cells, macros = match.groups()

        # Take the clocks and the window's end from the bench run that made the activity
        bench = read(args.bench_logs / f"power_{run}.log")
        clocks = re.search(r"^case \S+, seed \d+, clk_core ([0-9.]+) ns from [0-9.]+ ns, "
                           r"clk_pix ([0-9.]+) ns from [0-9.]+ ns", bench, re.MULTILINE)
        opened = re.search(r"^\s*([0-9.]+) us\s+activity window opens", bench, re.MULTILINE)
        closed = re.search(r"^\s*([0-9.]+) us\s+activity window closes", bench, re.MULTILINE)
        if not clocks or not opened or not closed or "BENCH PASS" not in bench:
            fail(f"power_{run}.log lacks its clocks, its window or BENCH PASS")
        if opened.group(1) != start:
            fail(f"the {run} bench log opens its window at {opened.group(1)} us, the check at {start} us")
        core, pixel = clocks.groups()
        figures[title] = float(cells)
        lines += [
            f"{title}: {cells} mW",
            f"  corner: {corner}",
            f"  workload: bench case {run}, {workload}",
            f"  period: clk_core {core} ns, clk_pix {pixel} ns, activity from {start} us to {closed.group(1)} us",
            f"  macros: {macros} mW, not included",
            "",
        ]
        print(f"{title}: {cells} mW ({run}, {start} to {closed.group(1)} us)")

    full = figures["Full load"]
    for title in ("Idle", "Quarter frame rate"):
        lines.append(f"{title} is {100 * figures[title] / full:.1f}% of full load.")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"Wrote {args.out}")


if __name__ == "__main__":
    main()
