#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

import numpy

CLOCK_PORTS = ("clk", "cfg_clk")
PHYSICAL_CLASSES = ("WELLTAP", "SPACER", "ANTENNACELL", "ENDCAP")
PHYSICAL_NAMES = re.compile(r"__(tap\w*|fill|decap|diode|lpflow_decap\w*)_\d+$")
PASS_THROUGH = re.compile(r"__(buf|bufbuf|clkbuf|inv|bufinv|clkinv|clkinvlp|dlygate\w*|clkdlybuf\w*)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")


class ParseError(Exception):
    pass


def read_settings(path, names):
    text = open(path).read()
    values = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+", text, re.M):
        name = match.group(1)
        if name not in names:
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
        raise ParseError("%s sets no %s" % (path, ", ".join(missing)))
    return values


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            if not size or not kind:
                raise ParseError("%s: macro %s has no SIZE or CLASS" % (path, name))
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1).split(), "pins": pins}
    if not masters:
        raise ParseError("no macros in %s" % ", ".join(paths))
    return masters


def section(text, name):
    match = re.search(r"^%s (\d+) ;(.*?)^END %s\s*$" % (name, name), text, re.S | re.M)
    if not match:
        raise ParseError("no %s section" % name)
    entries = [entry for entry in match.group(2).split(";") if entry.strip()]
    if len(entries) != int(match.group(1)):
        raise ParseError("%s gives %s entries and holds %d" % (name, match.group(1), len(entries)))
    return entries


def read_def(path, masters):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ParseError("no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    components = {}
    entry_pattern = re.compile(r"\s*-\s+(\S+)\s+(\S+)(.*)$", re.S)
    place_pattern = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for entry in section(text, "COMPONENTS"):
        match = entry_pattern.match(entry)
        if not match:
            raise ParseError("unparsed component: %s" % entry.strip()[:80])
        name, master, rest = match.groups()
        if master not in masters:
            raise ParseError("component %s is a %s, which the LEF lacks" % (name, master))
        place = place_pattern.search(rest)
        if not place:
            raise ParseError("component %s is not placed" % name)
        size = masters[master]
        x = int(place.group(1)) / units
        y = int(place.group(2)) / units
        width, height = size["width"], size["height"]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        components[name.replace("\\", "")] = (master, x + width / 2, y + height / 2)

    ports = set()
    nets = {}
    pins = {}
    for entry in section(text, "NETS"):
        match = re.match(r"\s*-\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise ParseError("unparsed net: %s" % entry.strip()[:80])
        net = match.group(1).replace("\\", "")
        connections = []
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0]):
            inst = inst.replace("\\", "")
            if inst == "PIN":
                ports.add(pin)
            elif inst not in components:
                raise ParseError("net %s names %s, no component" % (net, inst))
            connections.append((inst, pin))
            pins[(inst, pin)] = net
        nets[net] = connections
    return components, nets, pins, ports


class Clocks:
    """Traces a clock pin's net back through buffers, inverters and clock gates to a clock port."""

    def __init__(self, components, masters, nets, pins):
        self.components = components
        self.masters = masters
        self.nets = nets
        self.pins = pins
        self.drivers = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst == "PIN" or masters[components[inst][0]]["pins"].get(pin) == "OUTPUT":
                    self.drivers.setdefault(net, []).append((inst, pin))
        self.found = {}

    def source(self, net):
        """The clock port as (port, gated), or (None, reason)."""
        start = net
        if start in self.found:
            return self.found[start]
        result = (None, "a path deeper than 64 cells")
        gated = False
        for _ in range(64):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                result = (None, "net %s with %d drivers" % (net, len(drivers)))
                break
            inst, pin = drivers[0]
            if inst == "PIN":
                result = (pin, gated) if pin in CLOCK_PORTS else (None, "port " + pin)
                break
            master = self.components[inst][0]
            if CLOCK_GATE.search(master):
                gated = True
                input_pin = "CLK"
            elif PASS_THROUGH.search(master):
                inputs = [name for name, direction in self.masters[master]["pins"].items() if direction == "INPUT"]
                input_pin = inputs[0] if len(inputs) == 1 else None
            else:
                input_pin = None
            if input_pin is None or (inst, input_pin) not in self.pins:
                result = (None, "%s (%s)" % (inst, master))
                break
            net = self.pins[(inst, input_pin)]
        self.found[start] = result
        return result


def unit_of(name):
    match = re.match(r"([^./]+)[./]", name)
    return match.group(1) if match else "top"


def reach_of(unit, reach):
    for pattern, distance in zip(reach[0::2], reach[1::2]):
        if fnmatch.fnmatchcase(unit, pattern):
            return float(distance)
    raise ParseError("spare_reach gives no distance for unit %s" % unit)


def main():
    parser = argparse.ArgumentParser(description="Measures the distance from every standard cell to the nearest spare of each kind.")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--settings", required=True, help="the flow settings")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings, ["spare_prefix", "spare_mix", "spare_reach"])
        masters = read_lef(args.lef)
        components, nets, pins, ports = read_def(args.layout, masters)
    except (OSError, ParseError, ValueError) as error:
        print("FAIL reading: %s" % error)
        return 1
    prefix = settings["spare_prefix"]
    mix = settings["spare_mix"]
    kinds = [(mix[index], mix[index + 1]) for index in range(0, len(mix), 3)]
    missing = [port for port in CLOCK_PORTS if port not in ports]
    if missing:
        print("FAIL the layout has no port %s" % ", ".join(missing))
        return 1
    clocks = Clocks(components, masters, nets, pins)
    failures = []

    # spares by kind, flops also by clock
    name_pattern = re.compile(r"^%sC\d+_(\w+?)_\d+$" % re.escape(prefix))
    spares = collections.defaultdict(list)
    flop_kinds = set()
    clocked = 0
    for name, (master, x, y) in components.items():
        if not name.startswith(prefix):
            continue
        match = name_pattern.match(name)
        if not match:
            continue
        kind = match.group(1)
        if "CLK" in masters[master]["pins"]:
            flop_kinds.add(kind)
            net = pins.get((name, "CLK"))
            port, gated = clocks.source(net) if net else (None, "an open CLK")
            if port is None or gated:
                failures.append("spare %s is clocked from %s, not an ungated leaf" % (name, "a clock gate of " + port if port else gated))
                continue
            spares[(kind, port)].append((x, y))
            clocked += 1
        spares[kind].append((x, y))
    for kind, master in kinds:
        if not spares[kind]:
            failures.append("no spare of kind %s" % kind)

    # cells by unit, and the clock of each unit's flops
    cells = collections.defaultdict(list)
    flops = collections.defaultdict(list)
    unit_clocks = collections.defaultdict(collections.Counter)
    for name, (master, x, y) in components.items():
        lef = masters[master]
        if name.startswith(prefix) or lef["class"][0] != "CORE" or set(lef["class"][1:]) & set(PHYSICAL_CLASSES) \
                or PHYSICAL_NAMES.search(master):
            continue
        unit = unit_of(name)
        cells[unit].append((name, x, y))
        if "CLK" in lef["pins"] and not CLOCK_GATE.search(master) and (name, "CLK") in pins:
            port, gated = clocks.source(pins[(name, "CLK")])
            unit_clocks[unit][port or "other"] += 1
            flops[unit].append((name, x, y))
    if not cells:
        failures.append("no standard cells")

    # largest distance by unit and kind
    # A spare flop serves a register change, so its distance is taken from the unit's registers. A
    # unit whose flops are all on one clock counts only the spare flops of that clock. The top level
    # holds the flow's own buffers and few registers, and no spare flop is measured for it.
    reach = settings["spare_reach"]
    places_of = {unit: numpy.array([(x, y) for name, x, y in members]) for unit, members in cells.items()}
    flop_places_of = {unit: numpy.array([(x, y) for name, x, y in members]) for unit, members in flops.items()}
    table = []
    for unit in sorted(cells):
        limit = reach_of(unit, reach)
        domains = [port for port in unit_clocks[unit] if port != "other"]
        domain = domains[0] if unit != "top" and len(domains) == 1 and "other" not in unit_clocks[unit] else None
        row = [unit, len(cells[unit]), domain or "any", "%.0f" % limit]
        worst_unit = (0, "", "")
        for kind, master in kinds:
            if kind in flop_kinds and (unit == "top" or not flops[unit]):
                row.append("-")
                continue
            members = flops[unit] if kind in flop_kinds else cells[unit]
            member_places = flop_places_of[unit] if kind in flop_kinds else places_of[unit]
            places = spares[(kind, domain)] if kind in flop_kinds and domain else spares[kind]
            if not places:
                row.append("none")
                failures.append("%s: no spare %s%s" % (unit, kind, " on " + domain if kind in flop_kinds and domain else ""))
                continue
            spare_places = numpy.array(places)
            distances = numpy.concatenate([
                (numpy.abs(block[:, None, 0] - spare_places[None, :, 0])
                 + numpy.abs(block[:, None, 1] - spare_places[None, :, 1])).min(axis=1)
                for block in numpy.array_split(member_places, max(1, len(member_places) // 4096))])
            farthest = int(distances.argmax())
            worst = (float(distances[farthest]), members[farthest][0])
            row.append("%.0f" % worst[0])
            if worst[0] > limit:
                failures.append("%s: %s is %.1f um from the nearest spare %s%s, beyond %.0f um"
                                % (unit, worst[1], worst[0], kind, " on " + domain if kind in flop_kinds and domain else "", limit))
            if worst[0] > worst_unit[0]:
                worst_unit = (worst[0], kind, worst[1])
        row.append("%s %.1f" % (worst_unit[1], worst_unit[0]))
        table.append(row)

    headers = ["unit", "cells", "clock", "limit"] + [kind for kind, master in kinds] + ["largest"]
    widths = [max(len(str(row[column])) for row in [headers] + table) for column in range(len(headers))]
    for row in [headers] + table:
        print("  ".join(str(value).rjust(width) if column and column < len(headers) - 1 else str(value).ljust(width)
                        for column, (value, width) in enumerate(zip(row, widths))).rstrip())
    count = sum(len(places) for key, places in spares.items() if isinstance(key, str))
    print("distance in um between cell centres, Manhattan, flop kinds from the registers; %d spares, %d of them "
          "clocked flops; %d cells measured" % (count, clocked, sum(map(len, cells.values()))))
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print("PASS every cell within reach of every kind")
    return 0


if __name__ == "__main__":
    sys.exit(main())
