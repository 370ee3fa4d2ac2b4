#!/usr/bin/env python3
"""Share of clk cycles in the power window in which each RTL register variable holds its value."""

import argparse
import json
import math
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_window import ROOT, clock_period, run_probe, workload_plusargs  # noqa: E402

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
CELLS = ["sky130_fd_sc_hd__mux2_1", "sky130_fd_sc_hd__sdlclkp_1", "sky130_sram_1kbyte_1rw1r_32x256_8",
         "sky130_sram_2kbyte_1rw1r_32x512_8"]


def fail(message):
    print(f"REGISTERS FAIL: {message}")
    sys.exit(1)


def elaborate(design, out):
    netlist = out / "rtl.json"
    blackboxes = " ".join(f"--blackboxed-module {cell}" for cell in CELLS)
    models = " ".join(sorted(str(path.relative_to(ROOT)) for folder in ("tb/models", "tests/models")
                             for path in (ROOT / folder).glob("*.v")))
    script = (f"read_slang {' '.join(design['files'])} {models} --top {design['top']} {blackboxes}; "
              f"hierarchy -top {design['top']}; proc; flatten; opt_clean; write_json {netlist}")
    log = out / "yosys.log"
    with open(log, "w") as output:
        status = subprocess.run(["yosys", "-p", script], cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not netlist.is_file():
        fail(f"the RTL did not elaborate, see {log}")
    return json.loads(netlist.read_text())["modules"][design["top"]]


def parent_name(name):
    return re.sub(r"(\.[A-Za-z_]\w*|\[\d+(:\d+)?\])$", "", name)


def register_bits(module):
    clocks = {module["ports"][port]["bits"][0]: port for port in ("clk", "cfg_clk")}
    for name, cell in module["cells"].items():
        if cell["type"].startswith("sky130_fd_sc_hd__sdlclkp"):
            clocks[cell["connections"]["GCLK"][0]] = "gated"
    flops = []
    for name, cell in module["cells"].items():
        if cell["type"] in FLOPS:
            if not name.startswith("$driver$"):
                fail(f"register cell {name} names no variable")
            clock = clocks.get(cell["connections"]["CLK"][0], "other")
            flops.append((name[len("$driver$"):], int(cell["parameters"]["WIDTH"], 2), clock))
    for name, memory in module.get("memories", {}).items():
        writes = [cell for cell in module["cells"].values()
                  if cell["type"].startswith("$memwr") and cell["parameters"]["MEMID"] == "\\" + name]
        if not writes:
            continue
        clock = clocks.get(writes[0]["connections"]["CLK"][0], "other")
        for word in range(memory["size"]):
            flops.append((f"{name}[{memory.get('start_offset', 0) + word}]", memory["width"], clock))
    return flops


def vcd_header(path):
    names = {}
    scopes = set()
    scope = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
                scopes.add(".".join(scope))
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names[".".join(scope + [words[4]])] = (words[3], int(words[2]))
            elif words[0] == "$enddefinitions":
                break
    return names, scopes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/bergamot_mde.toml", help="its [power] workload is run")
    parser.add_argument("--out", default="build/power/registers")
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    design = json.loads((ROOT / "design.json").read_text())
    with open(ROOT / args.config, "rb") as file:
        config = tomllib.load(file)
    plusargs = workload_plusargs(config, design)
    period = clock_period(plusargs, design)

    # variables the trace shows, found by trimming fields and indices off each register's name
    module = elaborate(design, out)
    first = out / "names.vcd"
    found = run_probe(ROOT, [*plusargs, f"+trace={first}"], out / "names.log")
    dut = "window_probe.bench.dut."
    names, scopes = vcd_header(first)
    traced = {name[len(dut):]: code for name, code in names.items() if name.startswith(dut)}
    scopes = {scope[len(dut):] for scope in scopes if scope.startswith(dut)}
    first.unlink()
    groups = {}
    mirrors = {}
    for name, width, clock in register_bits(module):
        variable = name
        while variable and variable not in traced:
            variable = parent_name(variable) if parent_name(variable) != variable else ""
        if variable:
            group = groups.setdefault(variable, {"bits": 0, "clock": clock, "signals": {variable}})
        else:
            # unpacked arrays are left out of a trace, so each element is copied onto a wire that is traced
            segments = name.split(".")
            depth = 0
            while depth < len(segments) and ".".join(segments[:depth + 1]) in scopes:
                depth += 1
            element = ".".join(segments[:depth + 1])
            variable = re.sub(r"(\[\d+\])+$", "", element)
            if variable == element:
                fail(f"{name} is neither traced nor an element of an array")
            mirrors[element] = mirrors.get(element, 0) + width
            group = groups.setdefault(variable, {"bits": 0, "clock": clock, "signals": set()})
            group["signals"].add(f"hold_mirror.copy_{list(mirrors).index(element)}")
        group["bits"] += width
        if group["clock"] != clock:
            group["clock"] = "mixed"

    mirror = out / "hold_mirror.sv"
    lines = ["module hold_mirror;"]
    for index, (element, width) in enumerate(mirrors.items()):
        lines.append(f"  wire [{width - 1}:0] copy_{index} = {element};")
    lines += ["endmodule", "", f"bind {design['top']} hold_mirror hold_mirror ();", ""]
    mirror.write_text("\n".join(lines))

    trace = out / "dut.vcd"
    found = run_probe(ROOT, [*plusargs, f"+trace={trace}"], out / "trace.log", [mirror])
    start, end, edge = found["first_sample_ns"], found["last_result_ns"], found["first_edge_ns"]
    header = {name[len(dut):]: code for name, code in vcd_header(trace)[0].items() if name.startswith(dut)}
    watched = defaultdict(list)
    for variable, group in groups.items():
        for signal in group["signals"]:
            if signal not in header:
                fail(f"{signal} is not in the trace")
            watched[header[signal][0]].append(variable)

    # a change is charged to the clk edge at or after it; edges in (start, end] count, as sign-off counts toggles
    with open(trace) as file:
        scale = re.search(r"\$timescale\s+(\d+)\s*(\w+)", file.read(4096))
    if scale is None:
        fail("the trace has no timescale")
    unit_ps = float(scale[1]) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[scale[2]]
    first_edge = math.floor((start - edge) / period + 1e-6) + 1
    last_edge = math.floor((end - edge) / period + 1e-6)
    cycles = last_edge - first_edge + 1
    changed = defaultdict(set)
    value = {}
    now = 0
    with open(trace) as lines:
        for line in lines:
            if line.startswith("$enddefinitions"):
                break
        for line in lines:
            head = line[0]
            if head == "#":
                now = int(line[1:]) * unit_ps / 1000.0
                continue
            if head in "bBrR":
                bits, code = line[1:].split()
            elif head in "01xXzZ":
                bits, code = head, line[1:].strip()
            else:
                continue
            if code not in watched or value.get(code) == bits:
                continue
            had = code in value
            value[code] = bits
            index = math.ceil((now - edge) / period - 1e-6)
            if had and first_edge <= index <= last_edge:
                for variable in watched[code]:
                    changed[variable].add(index)

    rows = []
    for variable, group in groups.items():
        hold = 1.0 - len(changed[variable]) / cycles
        unit = variable.split(".", 1)[0] if "." in variable else "top"
        rows.append((group["bits"] * hold, variable, unit, group["bits"], hold, group["clock"]))
    rows.sort(key=lambda row: (-row[0], row[1]))
    with open(out / "hold_shares.tsv", "w") as table:
        table.write("variable\tunit\tbits\thold_share\tbits_x_hold\tclock\n")
        for score, variable, unit, bits, hold, clock in rows:
            table.write(f"{variable}\t{unit}\t{bits}\t{hold:.4f}\t{score:.1f}\t{clock}\n")

    print(f"workload {' '.join(plusargs)}, clk {period} ns, window {start:.3f} to {end:.3f} ns, {cycles} clk edges")
    print(f"{len(groups)} register variables, {sum(group['bits'] for group in groups.values())} bits, "
          f"{len(mirrors)} array elements copied for the trace")
    print("hold share: clk edges in the window at which the variable keeps its value; its enable may still be high, "
          "so this bounds the enable-low share from above")
    print()
    print(f"{'rank':>4} {'variable':52} {'bits':>5} {'hold':>6} {'bits*hold':>9}  clock")
    for rank, (score, variable, unit, bits, hold, clock) in enumerate(rows[:args.top], 1):
        print(f"{rank:4} {variable:52} {bits:5} {hold:6.3f} {score:9.1f}  {clock}")
    print()
    units = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for score, variable, unit, bits, hold, clock in rows:
        units[unit][0] += bits
        units[unit][1] += score
        if clock != "gated":
            units[unit][2] += bits
            units[unit][3] += score
    print(f"{'unit':14} {'bits':>6} {'bits*hold':>10} {'mean hold':>9} {'ungated bits':>12} {'ungated bits*hold':>17}")
    for unit, (bits, score, free_bits, free_score) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:14} {bits:6} {score:10.1f} {score / bits:9.3f} {free_bits:12} {free_score:17.1f}")
    bits = sum(value[0] for value in units.values())
    score = sum(value[1] for value in units.values())
    print(f"{'total':14} {bits:6} {score:10.1f} {score / bits:9.3f} {sum(value[2] for value in units.values()):12} "
          f"{sum(value[3] for value in units.values()):17.1f}")
    trace.unlink()
    print("REGISTERS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
