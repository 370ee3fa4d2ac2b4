#!/usr/bin/env python3
"""Derives the power window of each sign-off configuration from the workload run and holds its [power] times to it."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PROBE = ROOT / "tests/power/window_probe.sv"
CONFIGS = ["signoff/bergamot_mde.toml", "signoff/bergamot_mde_eco.toml", "signoff/bergamot_mde_fast.toml"]
TIMES = ["first_edge_ns", "first_descriptor_ns", "first_sample_ns", "last_sample_ns", "first_result_ns",
         "last_result_ns", "end_ns"]


def simulate_command():
    command = os.environ.get("SIMULATE_COMMAND", "")
    if not command:
        asked = subprocess.run(["make", "-s", "-C", str(ROOT), "-f", "tools/tools.mk", "--eval",
                                "command: ; @echo $(call SIMULATE,window_probe,1)", "command"],
                               capture_output=True, text=True)
        command = asked.stdout.strip()
    if not command:
        sys.exit("WINDOW FAIL: no simulator command")
    return shlex.split(command)


def workload_plusargs(config, design):
    asked = config.get("power", {}).get("workload", "").split()
    if asked and asked[0].startswith("+"):
        return asked
    runs = design["bench"]["plusargs"]
    if asked:
        named = [run for run in runs if run.replace("+", "").replace(" ", ",") == asked[0]]
        if not named:
            sys.exit(f"WINDOW FAIL: power.workload names no bench run: {asked[0]}")
        return named[0].split() + asked[1:]
    workload = [run for run in runs if "workload" in run] or runs[:1]
    return workload[0].split()


def clock_period(plusargs, design):
    for word in plusargs:
        if word.startswith("+period_ns="):
            return float(word.split("=", 1)[1])
    return next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")


def run_probe(source, plusargs, log, extra=()):
    design = json.loads((source / "design.json").read_text())
    models = [path for folder in ("tb/models", "tests/models") for path in (source / folder).glob("*.v")]
    files = [*design["files"], *sorted(str(path.relative_to(source)) for path in models),
             *design["bench"]["files"], str(PROBE), *map(str, extra)]
    missing = [name for name in files if not (source / name).is_file()]
    if missing:
        sys.exit(f"WINDOW FAIL: missing sources {' '.join(missing)}")
    command = [*simulate_command(), *files, *plusargs]
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=source, stdout=output, stderr=subprocess.STDOUT).returncode
    text = Path(log).read_text()
    if status != 0 or "BENCH PASS" not in text:
        sys.exit(f"WINDOW FAIL: the workload run failed (exit {status}), see {log}")
    found = {name: float(value) for name, value in re.findall(r"^WINDOW (\w+) (\S+)$", text, re.M)}
    lost = [name for name in TIMES if found.get(name, -1.0) < 0.0]
    if lost:
        sys.exit(f"WINDOW FAIL: the run gave no {', '.join(lost)}, see {log}")
    figure = re.search(r"^FIGURE symbol_cycles (\d+)$", text, re.M)
    found["symbol_cycles"] = int(figure[1]) if figure else None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", action="append", help="sign-off configuration; default: both revisions")
    parser.add_argument("--revision", help="take the RTL, testbench and cases from this commit")
    parser.add_argument("--out", default="build/power/window")
    parser.add_argument("--derive-only", action="store_true", help="print the windows without comparing")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    source = ROOT
    if args.revision:
        source = out / f"source_{args.revision}"
        subprocess.run(["rm", "-rf", str(source)], check=True)
        source.mkdir()
        archive = subprocess.run(["git", "-C", str(ROOT), "archive", args.revision, "design.json", "rtl", "tb",
                                  "tests/cases"], capture_output=True)
        if archive.returncode != 0:
            sys.exit(f"WINDOW FAIL: no tree at {args.revision}")
        subprocess.run(["tar", "-x", "-C", str(source)], input=archive.stdout, check=True)
    design = json.loads((source / "design.json").read_text())

    faults = []
    rows = []
    for name in args.config or CONFIGS:
        with open(ROOT / name, "rb") as file:
            config = tomllib.load(file)
        plusargs = workload_plusargs(config, design)
        period = clock_period(plusargs, design)
        log = out / f"{Path(name).stem}.log"
        found = run_probe(source, plusargs, log)
        if abs(found["period_ns"] - period) > 1e-6:
            faults.append(f"{name}: the bench ran clk at {found['period_ns']} ns, not {period} ns")
        window = {"from_ns": found["first_sample_ns"], "to_ns": found["last_result_ns"]}
        length = window["to_ns"] - window["from_ns"]
        rows.append((name, " ".join(plusargs), period, window, found, length))
        if args.derive_only:
            continue
        given = config.get("power", {})
        for key, derived in window.items():
            value = given.get(key)
            if value is None:
                faults.append(f"{name}: [power] has no {key}; derived {derived:.3f}")
            elif isinstance(value, bool) or not isinstance(value, (int, float)):
                faults.append(f"{name}: [power] {key} = {value!r} is not a time in ns; derived {derived:.3f}")
            elif abs(value - derived) > period:
                faults.append(f"{name}: [power] {key} = {value} is {value - derived:+.3f} ns off the derived "
                              f"{derived:.3f}, more than one clk period ({period} ns)")

    print(f"{'configuration':32} {'period':>7} {'from_ns':>11} {'to_ns':>12} {'cycles':>7} {'run_ns':>12} {'share':>6}")
    for name, plusargs, period, window, found, length in rows:
        print(f"{name:32} {period:7.3f} {window['from_ns']:11.3f} {window['to_ns']:12.3f} {length / period:7.0f} "
              f"{found['end_ns']:12.3f} {100 * length / found['end_ns']:5.1f}%")
    for name, plusargs, period, window, found, length in rows:
        print(f"{name}: {plusargs}")
        print(f"  descriptor beats {found['descriptor_beats']:.0f}, sample beats {found['sample_beats']:.0f}, "
              f"result beats {found['result_beats']:.0f}, symbol_cycles {found['symbol_cycles']}")
        print(f"  first descriptor {found['first_descriptor_ns']:.3f} ns, first sample {found['first_sample_ns']:.3f}, "
              f"last sample {found['last_sample_ns']:.3f}, first result {found['first_result_ns']:.3f}, "
              f"last result {found['last_result_ns']:.3f}, end {found['end_ns']:.3f}")
        print(f"  head {(window['from_ns']) / period:.1f} cycles, tail {(found['end_ns'] - window['to_ns']) / period:.1f} cycles")
    for fault in faults:
        print(f"MISMATCH {fault}")
    if faults:
        print("WINDOW FAIL")
        return 1
    print("WINDOW PASS" if not args.derive_only else "WINDOW DERIVED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
