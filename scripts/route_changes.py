#!/usr/bin/env python3
"""Compares the signal routing of two DEF files of one design, net by net and layer by layer."""
import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
START = re.compile(r"^\s*(?:\+\s*ROUTED|NEW)\s+(\S+)\s+(.*)$")


def read_nets(path):
    """Each net's wiring as a sorted tuple of its segment lines, and the design's units."""
    nets = {}
    units = None
    name = None
    wiring = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                wiring = []
                nets[name] = wiring
            match = START.match(line)
            if match and name is not None:
                wiring.append(f"{match.group(1)} {match.group(2).rstrip(' ;')}")
    if units is None or not nets:
        raise SystemExit(f"{path}: no units or no nets")
    return {net: tuple(sorted(lines)) for net, lines in nets.items()}, units


def lengths(lines, units):
    """Wire length in um on each layer; a via counts one on its lower layer."""
    result = collections.Counter()
    for line in lines:
        layer, rest = line.split(" ", 1)
        points = POINT.findall(rest)
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            result[layer] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / units
        else:
            result[layer + " vias"] += 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--nets", help="file to list the changed nets in")
    arguments = parser.parse_args()

    before, units = read_nets(arguments.before)
    after, _ = read_nets(arguments.after)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(net for net in set(before) & set(after) if before[net] != after[net])
    print(f"nets: {len(before)} before, {len(after)} after, {len(added)} added, {len(removed)} removed, "
          f"{len(changed)} rerouted")

    per_layer_before = collections.Counter()
    per_layer_after = collections.Counter()
    nets_on_layer = collections.Counter()
    for net in changed + added:
        old = lengths(before.get(net, ()), units)
        new = lengths(after[net], units)
        per_layer_before.update(old)
        per_layer_after.update(new)
        for layer in set(old) | set(new):
            if old[layer] != new[layer]:
                nets_on_layer[layer] += 1
    print(f"{'layer':<12} {'nets':>5} {'before':>12} {'after':>12}")
    for layer in sorted(set(per_layer_before) | set(per_layer_after)):
        unit = "" if layer.endswith("vias") else " um"
        print(f"{layer:<12} {nets_on_layer[layer]:>5} {per_layer_before[layer]:>9.1f}{unit:<3} "
              f"{per_layer_after[layer]:>9.1f}{unit}")
    if arguments.nets:
        with open(arguments.nets, "w") as handle:
            for net in added:
                handle.write(f"added {net}\n")
            for net in removed:
                handle.write(f"removed {net}\n")
            for net in changed:
                handle.write(f"rerouted {net}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
