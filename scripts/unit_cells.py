import collections
import re
import sys

# usage: unit_cells.py NETLIST LEF...
netlist = open(sys.argv[1]).read()
areas = {}
for path in sys.argv[2:]:
    for match in re.finditer(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S | re.M):
        areas[match.group(1)] = float(match.group(2)) * float(match.group(3))

cells = collections.Counter()
area = collections.Counter()
flops = collections.Counter()
macros = collections.Counter()
for match in re.finditer(r"^\s*(sky130_\w+)\s+\\?(\S+)\s*\(", netlist, re.M):
    master, name = match.groups()
    unit = name.split(".")[0] if re.match(r"u_\w+\.", name) else "top"
    if master.startswith("sky130_sram_"):
        macros[unit] += 1
        continue
    cells[unit] += 1
    area[unit] += areas[master]
    flops[unit] += "__df" in master or "__sdf" in master

print("%-16s %8s %8s %12s %7s" % ("unit", "cells", "flops", "cell_um2", "macros"))
for unit in sorted(cells, key=lambda unit: -cells[unit]):
    print("%-16s %8d %8d %12.0f %7d" % (unit, cells[unit], flops[unit], area[unit], macros[unit]))
print("%-16s %8d %8d %12.0f %7d" % ("total", sum(cells.values()), sum(flops.values()), sum(area.values()), sum(macros.values())))
