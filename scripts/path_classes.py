#!/usr/bin/env python3
"""Sorts the failing setup endpoints of scripts/failing_paths.tcl into the classes of runs/speed-1.rst.

Each endpoint goes to the first class whose pattern matches it (or its startpoint, for classes
judged by where a path starts). Prints one row per class and unit: endpoints, worst slack, and
the startpoint and endpoint of the worst path. Fails on an unparsed line or an endpoint that no
class takes.
"""
import argparse
import fnmatch
import sys

# class, which end is matched, patterns (fnmatch on the full pin or port name)
CLASSES = [
    ("port paths", "start", ["s_axis_*", "m_axis_*", "s_axil_*", "rst_n", "cfg_rst_n", "scan_*", "test_mode"]),
    ("port paths", "end", ["s_axis_*", "m_axis_*", "s_axil_*", "scan_out*"]),
    ("SRAM half-period reads", "start", ["*.u_macro/*"]),
    ("macro address and data", "end", ["*.u_macro/*"]),
    ("lanes' accumulators", "end", ["u_array.g_lane*"]),
    ("reciprocal and its fan-out", "end", ["u_array.u_recip.*", "u_array.u_inverse.*", "u_array.u_equalizer.*"]),
    ("CORDIC and divider", "end", ["u_phase.u_cordic.*", "u_phase.u_divider.*"]),
    ("rotator multiplier", "end", ["u_back.u_rotator.*"]),
    ("FFT twiddle multipliers", "end", ["u_fft.u_twiddle*"]),
    ("FFT butterflies and delays", "end", ["u_fft.*"]),
    ("pilot and channel sums", "end", ["u_chest.*", "u_phase.*"]),
    ("EVM and egress", "end", ["u_back.*"]),
    ("ingest", "end", ["u_ingest.*"]),
    ("register block", "end", ["u_regs.*"]),
    ("reorder", "end", ["u_reorder.*"]),
]


def unit_of(name):
    if "/" not in name and "." not in name:
        return "ports"
    return name.split("/")[0].split(".")[0].split("[")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    args = parser.parse_args()
    rows = {}
    with open(args.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "startpoint", "slack", "launch", "capture"]:
            sys.exit(f"path classes: {args.table} has no header of scripts/failing_paths.tcl")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"path classes: line {number} unparsed: {line.strip()}")
            end, start, slack = fields[0], fields[1], float(fields[2])
            for name, side, patterns in CLASSES:
                pin = start if side == "start" else end
                if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
                    break
            else:
                sys.exit(f"path classes: no class takes {end} (from {start})")
            unit = unit_of(start if side == "start" and name == "port paths" else end)
            if unit == "ports":
                unit = unit_of(end)
            key = (name, unit)
            row = rows.setdefault(key, [0, slack, start, end])
            row[0] += 1
            if slack < row[1]:
                row[1:] = [slack, start, end]
    order = {name: index for index, (name, _, _) in enumerate(CLASSES)}
    print(f"{'class':28s} {'unit':10s} {'ends':>5s} {'worst':>8s}  worst path")
    total = 0
    for (name, unit), (count, worst, start, end) in sorted(rows.items(), key=lambda item: (order[item[0][0]], item[1][1])):
        total += count
        print(f"{name:28s} {unit:10s} {count:5d} {worst:8.3f}  {start} -> {end}")
    print(f"{'all':28s} {'':10s} {total:5d}")


if __name__ == "__main__":
    main()
