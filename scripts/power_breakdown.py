#!/usr/bin/env python3
"""Splits a sign-off power measurement by group and by unit, with the macros' fixed and clock-pin parts apart."""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GROUPS = ["sequential", "combinational", "clock"]
MACRO_PARTS = ["macro fixed", "macro clock pins", "macro other"]
COLUMNS = MACRO_PARTS + GROUPS


def fail(message):
    print(f"BREAKDOWN FAIL: {message}")
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text()


def block_of(text, start):
    depth = 1
    end = start
    while depth:
        brace = re.compile(r"[{}]").search(text, end)
        if brace is None:
            fail("unbalanced braces in the macro Liberty")
        depth += 1 if brace[0] == "{" else -1
        end = brace.end()
    return text[start:end]


def liberty_cells(text):
    return {cell[1]: block_of(text, cell.end()) for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)}


# energy per transition in the Liberty's pJ, for each pin that carries internal power
def pin_energies(cell_text, cell):
    energies = {}
    counted = 0
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", cell_text):
        body = block_of(cell_text, pin.end())
        tables = []
        for power in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", body):
            group = block_of(body, power.end())
            values = []
            for edge in ("rise_power", "fall_power"):
                table = re.search(edge + r"\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"\s*\)", group)
                if table is None or table[1] != "scalar":
                    fail(f"{cell}/{pin[1]}: {edge} is not a scalar table, which this split does not weigh")
                values.append(float(table[2]))
            tables.append(values)
        if not tables:
            continue
        # a pin whose conditions differ would need the state probabilities that sign-off weighed
        if any(values != tables[0] for values in tables):
            fail(f"{cell}/{pin[1]}: its internal power depends on 'when' conditions")
        energies[pin[1]] = sum(tables[0]) / 2.0
        counted += len(tables)
    if counted != len(re.findall(r"\binternal_power\s*\(", cell_text)):
        fail(f"{cell}: internal power on a pin that this split does not read")
    return energies


def energy_unit_pj(text):
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r"voltage_unit\s*:\s*\"1(m?V)\"", text)
    if capacitance is None or voltage is None:
        fail("the macro Liberty gives no capacitance or voltage unit")
    farads = float(capacitance[1]) * {"ff": 1e-15, "pf": 1e-12}[capacitance[2].lower()]
    volts = {"V": 1.0, "mV": 1e-3}[voltage[1]]
    return farads * volts * volts / 1e-12


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def stem_of(name):
    words = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", name.split(".")[-1])
    return words[0] if words else "(numbered)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="a sign-off output folder that holds power/ and report.json")
    parser.add_argument("--limits", default=str(ROOT / "signoff/bergamot_mde.limits.toml"))
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    args = parser.parse_args()
    folder = Path(args.folder)

    report = json.loads(read_text(folder / "report.json"))
    figures = report["figures"]
    power_check = report["checks"].get("power", {})
    if power_check.get("status") != "pass" or "power_mw" not in figures:
        fail(f"the power check of {folder} did not pass")
    with open(args.limits, "rb") as file:
        fixed_mw = tomllib.load(file).get("power", {}).get("macro_mw", {})
    macros = set(json.loads(read_text(Path(args.design)))["macros"])
    if not macros or set(fixed_mw) - macros:
        fail("power.macro_mw and the design's macros do not agree")

    # groups as sign-off assigns them: a later line wins, macros over all
    group_of = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", read_text(folder / "power/clocks.log"), re.M):
        group_of[name] = group

    rows = []
    for line in read_text(folder / "power/instances.tsv").splitlines()[1:]:
        name, cell, internal, switching, leakage, total = line.split("\t")
        rows.append((name, cell, float(internal), float(switching), float(leakage), float(total)))
    if not rows:
        fail("instances.tsv is empty")

    # clock-pin energy of each macro from the Liberty that sign-off read
    energies = {}
    for library in sorted((folder / "power").glob("macro*.lib")):
        text = library.read_text()
        unit = energy_unit_pj(text)
        for cell, body in liberty_cells(text).items():
            energies[cell] = {pin: energy * unit for pin, energy in pin_energies(body, cell).items()}
    placed = {name: cell for name, cell, *_ in rows if cell in macros}
    if set(placed.values()) - set(energies):
        fail(f"no Liberty in {folder / 'power'} for {', '.join(sorted(set(placed.values()) - set(energies)))}")

    wanted = {f"{name}.{pin}" for name, cell in placed.items() for pin in energies[cell]}
    density = {}
    with open(folder / "activity/activity.tcl") as lines:
        for line in lines:
            found = re.match(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
            if found and found[1].replace("\\", "") in wanted:
                density[found[1].replace("\\", "")] = float(found[2])
    if wanted - set(density):
        fail(f"sign-off's activity has no rate for {', '.join(sorted(wanted - set(density)))}")

    table = defaultdict(lambda: defaultdict(float))
    stems = defaultdict(float)
    clock_pins = {}
    for name, cell, internal, switching, leakage, total in rows:
        unit = unit_of(name)
        if cell in macros:
            pins_w = sum(density[f"{name}.{pin}"] * energy * 1e-12 for pin, energy in energies[cell].items())
            clock_pins[name] = (cell, pins_w, internal)
            table[unit]["macro fixed"] += fixed_mw.get(cell, 0.0) / 1e3
            table[unit]["macro clock pins"] += pins_w
            table[unit]["macro other"] += total - pins_w
        else:
            table[unit][group_of.get(name, "combinational")] += total
        if unit == "top" and cell not in macros:
            stems[stem_of(name)] += total

    # the Liberty's clock-pin figure must be what the timer charged the macros
    for name, (cell, pins_w, internal) in clock_pins.items():
        if abs(pins_w - internal) > 1e-3 * internal + 1e-9:
            fail(f"{name}: clock pins give {pins_w * 1e3:.4f} mW from the Liberty, the timer {internal * 1e3:.4f} mW internal")

    totals = {column: sum(table[unit][column] for unit in table) for column in COLUMNS}
    total = sum(totals.values())
    expected = {"power_mw": total, "macro_power_mw": sum(totals[part] for part in MACRO_PARTS),
                **{f"{group}_power_mw": totals[group] for group in GROUPS}}
    for key, watts in expected.items():
        if abs(watts * 1e3 - figures[key]) > 1e-4 * figures[key] + 1e-6:
            fail(f"{key}: the split gives {watts * 1e3:.4f} mW, sign-off {figures[key]:.4f} mW")

    window = [note for note in power_check.get("notes", []) if "counted from" in note]
    print(f"{folder}: {figures['power_mw']:.3f} mW over {figures['workload_ns']:.1f} ns"
          + (f" ({window[0]})" if window else " (whole run)"))
    print()
    print(f"{'group':18} {'mW':>9} {'share':>7}")
    for column in COLUMNS:
        print(f"{column:18} {totals[column] * 1e3:9.3f} {100 * totals[column] / total:6.1f}%")
    print(f"{'total':18} {total * 1e3:9.3f} {100.0:6.1f}%")
    print()
    heads = ["unit", "fixed", "clk pins", "m other", "seq", "comb", "clock", "total", "share"]
    print(f"{heads[0]:14}" + "".join(f"{head:>10}" for head in heads[1:]))
    order = sorted(table, key=lambda unit: -sum(table[unit].values()))
    for unit in order:
        values = [table[unit][column] * 1e3 for column in COLUMNS]
        print(f"{unit:14}" + "".join(f"{value:10.3f}" for value in values)
              + f"{sum(values):10.3f}{100 * sum(values) / (total * 1e3):9.1f}%")
    print(f"{'total':14}" + "".join(f"{totals[column] * 1e3:10.3f}" for column in COLUMNS) + f"{total * 1e3:10.3f}{100.0:9.1f}%")
    print()
    print("macro clock pins")
    print(f"{'instance':34} {'cell':36} {'pJ/edge':>8} {'mW':>8}")
    for name in sorted(clock_pins):
        cell, pins_w, _ = clock_pins[name]
        energy = sum(energies[cell].values()) / len(energies[cell])
        print(f"{name:34} {cell:36} {energy:8.3f} {pins_w * 1e3:8.3f}")
    print()
    print("top-level cells by name")
    for stem, watts in sorted(stems.items(), key=lambda item: -item[1])[:8]:
        print(f"{stem:34} {watts * 1e3:9.3f}")
    print("BREAKDOWN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
