#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys


def read_settings(path, names, optional=()):
    text = open(path).read()
    values = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+", text, re.M):
        name = match.group(1)
        if name not in names and name not in optional:
            continue
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            values[name] = text[start + 1:end].split()
        else:
            values[name] = text[start:text.index("\n", start)].strip()
    missing = [name for name in names if name not in values]
    if missing:
        raise ValueError("%s sets no %s" % (path, ", ".join(missing)))
    return values


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
    return masters


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise ValueError("no %s section" % name)
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            place = (int(x) / units, int(y) / units) if x is not None else None
            components[name.replace("\\", "")] = (master, place)
    pins = {}
    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        nets[net] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
        for inst, pin in nets[net]:
            pins[(inst, pin)] = net
    return components, nets, pins


def simple_table(headers, rows, align):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.rjust(width) if side == "r" else value.ljust(width)
                         for value, width, side in zip(row, widths, align)).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in cells[1:]] + [rule]


def main():
    parser = argparse.ArgumentParser(description="Lists the spare cells of a layout by cluster and checks their ties and counts.")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for sizes and pin directions")
    parser.add_argument("--settings", required=True, help="the flow settings")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    settings = read_settings(args.settings, ["spare_prefix", "spare_mix", "spare_clusters", "tie_cell"], ["revision_cells"])
    prefix = settings["spare_prefix"]
    tie_cell = settings["tie_cell"]
    mix = settings["spare_mix"]
    kinds = {mix[index]: (mix[index + 1], int(mix[index + 2])) for index in range(0, len(mix), 3)}
    masters = read_lef(args.lef)
    components, nets, pins = read_def(args.layout)
    failures = []

    # clusters by name
    name_pattern = re.compile(r"^%sC(\d+)_(?:(tie)|(\w+?)_(\d+))$" % re.escape(prefix))
    clusters = collections.defaultdict(list)
    for name, (master, place) in components.items():
        if not name.startswith(prefix):
            continue
        match = name_pattern.match(name)
        if not match:
            failures.append("%s does not follow the spare naming" % name)
            continue
        number, tie, kind, index = match.groups()
        kind = "tie" if tie else kind
        if place is None:
            failures.append("%s is not placed" % name)
        if master not in masters:
            failures.append("%s is a %s, which the LEF lacks" % (name, master))
            continue
        clusters[int(number)].append((name, kind, master, place))

    # ties, clocks and outputs
    clocked = []
    for key, cells in clusters.items():
        ties = [name for name, kind, master, place in cells if kind == "tie"]
        if len(ties) != 1 or components[ties[0]][0] != tie_cell:
            failures.append("cluster C%d has %d tie cells of %s" % (key, len(ties), tie_cell))
        low = {pins.get((tie, "LO")) for tie in ties} - {None}
        high = {pins.get((tie, "HI")) for tie in ties} - {None}
        tie_nets = low | high
        for name, kind, master, place in cells:
            if kind == "tie":
                for net in tie_nets:
                    strangers = sorted({inst for inst, pin in nets[net]} - {cell[0] for cell in cells})
                    if strangers:
                        failures.append("tie %s also drives %s" % (name, ", ".join(strangers[:3])))
                continue
            if kind not in kinds:
                failures.append("%s is of kind %s, which the mix lacks" % (name, kind))
            elif kinds[kind][0] != master:
                failures.append("%s is a %s, not the %s of the mix" % (name, master, kinds[kind][0]))
            for pin, direction in masters[master]["pins"].items():
                net = pins.get((name, pin))
                if direction != "INPUT":
                    pass
                elif pin == "CLK":
                    if net is None or net in tie_nets:
                        failures.append("%s/CLK is %s, not clocked" % (name, "open" if net is None else "on " + net))
                    else:
                        clocked.append(name)
                elif pin == "RESET_B":
                    if net not in high:
                        failures.append("%s/RESET_B is %s, not tied high in its cluster" % (name, "open" if net is None else "on " + net))
                elif net not in low:
                    failures.append("%s/%s is %s, not tied low in its cluster" % (name, pin, "open" if net is None else "on " + net))
                if direction == "OUTPUT" and net is not None and len(nets[net]) > 1:
                    loads = ["%s/%s" % connection for connection in nets[net] if connection != (name, pin)]
                    failures.append("%s/%s drives %s" % (name, pin, ", ".join(loads[:3])))

    # counts against the settings
    per_cluster = sum(count for master, count in kinds.values()) + 1
    if len(clusters) != int(settings["spare_clusters"]):
        failures.append("%d clusters, the settings give %s" % (len(clusters), settings["spare_clusters"]))
    for key, cells in sorted(clusters.items()):
        counted = collections.Counter(kind for name, kind, master, place in cells)
        for kind, (master, count) in kinds.items():
            if counted[kind] != count:
                failures.append("cluster C%d has %d of %s, the mix gives %d" % (key, counted[kind], kind, count))
    total = sum(len(cells) for cells in clusters.values())
    if total != per_cluster * int(settings["spare_clusters"]):
        failures.append("%d spare cells, the settings give %d" % (total, per_cluster * int(settings["spare_clusters"])))

    # map
    lines = [".. Generated by scripts/spare_map.py from %s. Change the spare settings of the flow, not this file." % args.layout, "",
             "Spare cells", "===========", "",
             "The layout holds %d spare cells in %d clusters of %d, each with its own tie cell. The %d spare "
             "flip-flops are clocked, and every other input is tied. A cluster's box and a cell's place are given in "
             "um, a place as the lower left corner of the cell."
             % (total, len(clusters), per_cluster, len(clocked)), ""]
    summary = [(kind, master, count, sum(1 for cells in clusters.values() for cell in cells if cell[1] == kind))
               for kind, (master, count) in kinds.items()]
    summary.append(("tie", tie_cell, 1, len(clusters)))
    lines += ["Cells by kind", "-------------", ""]
    lines += simple_table(["Kind", "Master", "Per cluster", "Count"], summary, "llrr")
    lines += ["", "Clusters", "--------", ""]
    boxes = []
    rows = []
    for key, cells in sorted(clusters.items()):
        placed = sorted((cell for cell in cells if cell[3] is not None), key=lambda cell: (cell[3][1], cell[3][0]))
        if not placed:
            continue
        boxes.append(("C%d" % key,
                      "%.2f" % min(place[0] for name, kind, master, place in placed),
                      "%.2f" % min(place[1] for name, kind, master, place in placed),
                      "%.2f" % max(place[0] + masters[master]["width"] for name, kind, master, place in placed),
                      "%.2f" % max(place[1] + masters[master]["height"] for name, kind, master, place in placed),
                      len(cells),
                      " ".join(sorted({pins.get((name, "CLK")) or "open" for name, kind, master, place in cells
                                       if "CLK" in masters[master]["pins"]}))))
        rows += [("C%d" % key, name, master, "%.2f" % place[0], "%.2f" % place[1]) for name, kind, master, place in placed]
    lines += simple_table(["Cluster", "x0", "y0", "x1", "y1", "Cells", "Flop clock net"], boxes, "lrrrrrl")
    lines += ["", "Cells", "-----", ""]
    lines += simple_table(["Cluster", "Cell", "Master", "x", "y"], rows, "lllrr")

    # revision-ID tie cells
    if "revision_cells" in settings:
        patterns = settings["revision_cells"]
        patterns = patterns.split() if isinstance(patterns, str) else patterns
        revision = sorted((name, master, place) for name, (master, place) in components.items()
                          if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
        if not revision:
            failures.append("no instance matches revision_cells %s" % " ".join(patterns))
        for name, master, place in revision:
            if place is None:
                failures.append("%s is not placed" % name)
        lines += ["", "Revision ID cells", "-----------------", "",
                  "The tie cells that set the revision ID, for a metal change of the ID.", ""]
        lines += simple_table(["Cell", "Master", "x", "y"],
                              [(name, master, "%.2f" % place[0] if place else "", "%.2f" % place[1] if place else "")
                               for name, master, place in revision], "llrr")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    for failure in failures[:20]:
        print("FAIL " + failure)
    if len(failures) > 20:
        print("and %d more" % (len(failures) - 20))
    print("%d spare cells in %d clusters, %d failures; map in %s" % (total, len(clusters), len(failures), args.out))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
