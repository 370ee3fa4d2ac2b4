#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CLOCK_PORTS = ("clk", "cfg_clk")
SCAN_ENABLE = "scan_en"
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|\S", re.S)

# Pin roles of the kit's cells by name: the outputs, the single-input cells that pass a signal on
# (inverting or not), and the clock gates.
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.parent = {}
        self.parse(open(path).read())
        self.index()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first

    def parse(self, text):
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.tokens = tokens
        self.at = 0
        modules = 0
        while self.at < len(tokens):
            if tokens[self.at] != "module":
                raise NetlistError("expected 'module', found '%s'" % tokens[self.at])
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module: the netlist is not flat")
            self.module()
        if not modules:
            raise NetlistError("no module")

    def take(self, expected=None):
        if self.at >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        token = self.tokens[self.at]
        if expected is not None and token != expected:
            raise NetlistError("expected '%s', found '%s' after '%s'" % (expected, token, " ".join(self.tokens[self.at - 6:self.at])))
        self.at += 1
        return token

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else ""

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def module(self):
        self.take("module")
        self.top = self.take()
        while self.take() != ";":
            pass
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration()
            elif keyword == "assign":
                self.assign()
            else:
                self.instance()
        self.take("endmodule")

    def declaration(self):
        kind = self.take()
        high = low = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
        while True:
            name = self.name(self.take())
            if high is not None:
                self.widths[name] = (high, low)
            if kind != "wire":
                for bit in self.bits(name, high, low):
                    self.ports[bit] = kind
            if self.take() == ";":
                break

    @staticmethod
    def bits(name, high, low):
        if high is None:
            return [name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            nets = []
            while True:
                nets += self.expression()
                if self.take() == "}":
                    return nets
        token = self.take()
        if "'" in token:
            match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.*)", token)
            width = int(match.group(1) or 32)
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
            return ["1'b%d" % (value >> bit & 1) for bit in range(width - 1, -1, -1)]
        name = self.name(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return self.bits(name, high, low)
            self.take("]")
            return ["%s[%d]" % (name, high)]
        if name in self.widths:
            return self.bits(name, *self.widths[name])
        return [name]

    def assign(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise NetlistError("assign of %d bits to %d bits" % (len(right), len(left)))
        for target, source in zip(left, right):
            self.join(source, target)

    def instance(self):
        master = self.take()
        if self.peek() == "#":
            raise NetlistError("parameters on instance of %s" % master)
        name = self.name(self.take())
        if name in self.cells:
            raise NetlistError("instance %s appears twice" % name)
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            nets = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins["%s[%d]" % (pin, bit)] = net
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells[name] = master
        self.pins[name] = pins

    def index(self):
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for port, kind in self.ports.items():
            (self.drivers if kind == "input" else self.loads)[self.find(port)].append(("port", port))
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                net = self.find(net)
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))

    def net(self, cell, pin):
        net = self.pins[cell].get(pin)
        return None if net is None else self.find(net)

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        return drivers[0]

    def passes(self, cell):
        master = self.cells[cell]
        if BUFFER.match(master):
            return "X", 0
        if INVERTER.match(master):
            return "Y", 1
        return None

    # The cells that a net reaches through buffers and inverters, with the number of inversions.
    def reach(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in self.loads.get(net, []):
                if cell == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, parity))
                    continue
                passing = self.passes(cell)
                if passing and pin == "A":
                    output = self.net(cell, passing[0])
                    if output is not None:
                        stack.append((output, parity ^ passing[1]))
                    continue
                found.append((cell, pin, parity))
        return found

    # The port that a pin is driven from, back through buffers and inverters (and clock gates, for a
    # clock), with the number of inversions, or what stopped the search.
    def source(self, net, through_gates):
        parity = 0
        for depth in range(64):
            if net is None:
                return None, parity, "an unconnected pin"
            if net.startswith("1'b"):
                return None, parity, "the constant %s" % net
            driver = self.driver(net)
            if driver is None:
                return None, parity, "net %s with %d drivers" % (net, len(self.drivers.get(net, [])))
            cell, pin = driver
            if cell == "port":
                return pin, parity, None
            passing = self.passes(cell)
            if passing:
                parity ^= passing[1]
                net = self.net(cell, "A")
            elif through_gates and CLOCK_GATE.match(self.cells[cell]):
                net = self.net(cell, "CLK")
            else:
                return None, parity, "%s (%s) pin %s" % (cell, self.cells[cell], pin)
        return None, parity, "a path deeper than 64 cells"


# Adds the first few of a list of like problems, and their count.
def add_problems(problems, found, shown=10):
    problems += found[:shown]
    if len(found) > shown:
        problems.append("and %d more like the last" % (len(found) - shown))


def extract(netlist, chain_count, spare_prefix=None):
    problems = []
    spare = (lambda cell: cell.startswith(spare_prefix)) if spare_prefix else (lambda cell: False)
    flops = {cell for cell, pins in netlist.pins.items() if "SCD" in pins and not spare(cell)}
    plain = sorted(cell for cell, pins in netlist.pins.items()
                   if ("CLK" in pins or "CLK_N" in pins) and "D" in pins and "SCD" not in pins and not spare(cell))
    add_problems(problems, ["flop %s (%s) has no scan input" % (cell, netlist.cells[cell]) for cell in plain])

    # clock domain of every scan flop
    domain = {}
    edge = {}
    found = []
    for cell in sorted(flops):
        clock_pin = "CLK_N" if "CLK_N" in netlist.pins[cell] else "CLK"
        port, parity, stop = netlist.source(netlist.net(cell, clock_pin), True)
        if port not in CLOCK_PORTS:
            found.append("flop %s is clocked from %s" % (cell, stop or "port " + port))
            continue
        domain[cell] = port
        edge[cell] = "fall" if parity ^ (clock_pin == "CLK_N") else "rise"
    add_problems(problems, found)

    # scan enable of every scan flop and clock gate
    gates = sorted(cell for cell, master in netlist.cells.items() if CLOCK_GATE.match(master))
    found = []
    for cell in sorted(flops) + gates:
        port, parity, stop = netlist.source(netlist.net(cell, "SCE"), False)
        if port != SCAN_ENABLE or parity:
            found.append("%s pin SCE is driven from %s" % (cell, stop or ("inverted " if parity else "") + "port " + port))
    add_problems(problems, found)

    # chains from scan_in to scan_out
    chains = []
    visited = {}
    for index in range(chain_count):
        scan_in = "scan_in[%d]" % index
        scan_out = "scan_out[%d]" % index
        if netlist.ports.get(scan_in) != "input" or netlist.ports.get(scan_out) != "output":
            problems.append("chain %d: no port %s or %s" % (index, scan_in, scan_out))
            continue
        members = []
        parity = 0
        net = netlist.find(scan_in)
        where = scan_in
        ended = False
        while True:
            reached = netlist.reach(net)
            steps = [(cell, step_parity) for cell, pin, step_parity in reached if pin == "SCD"]
            ports = [(pin, step_parity) for cell, pin, step_parity in reached if cell == "port"]
            if len(steps) + len(ports) != 1:
                targets = [cell + "/SCD" for cell, _ in steps] + [pin for pin, _ in ports]
                problems.append("chain %d: %s reaches %s" % (index, where, ", ".join(targets) or "no scan input and no scan_out"))
                break
            if ports:
                port, step_parity = ports[0]
                if port != scan_out:
                    problems.append("chain %d: %s reaches %s" % (index, where, port))
                parity ^= step_parity
                ended = port == scan_out
                break
            cell, step_parity = steps[0]
            if cell in visited:
                problems.append("chain %d: %s is already in chain %d" % (index, cell, visited[cell]))
                break
            visited[cell] = index
            members.append(cell)
            parity ^= step_parity
            net = netlist.net(cell, "Q")
            where = cell + "/Q"
            if net is None:
                problems.append("chain %d: %s has no Q net" % (index, cell))
                break
        domains = sorted({domain.get(cell, "unknown") for cell in members})
        edges = sorted({edge.get(cell, "unknown") for cell in members})
        if len(domains) > 1:
            crossing = [cell for previous, cell in zip(members, members[1:]) if domain.get(previous) != domain.get(cell)]
            problems.append("chain %d crosses domains %s, first at %s" % (index, " and ".join(domains), crossing[0]))
        if ended and not members:
            problems.append("chain %d: %s reaches %s directly" % (index, scan_in, scan_out))
        chains.append({
            "index": index,
            "length": len(members),
            "domain": "+".join(domains) if members else "none",
            "edge": "+".join(edges) if members else "none",
            "inverted": parity,
            "members": members,
        })

    add_problems(problems, ["scan flop %s is on no chain" % cell for cell in sorted(flops - set(visited))])
    return chains, problems, len(flops)


def main():
    parser = argparse.ArgumentParser(description="Extracts the scan chains of a flat gate-level netlist and checks them.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--lengths", help="file for the bench: chain, length and inversion per line")
    parser.add_argument("--order", help="file of every chain's flops in shift order: chain, position, instance")
    parser.add_argument("--spare-prefix", help="name prefix of spare cells, which are on no chain")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
    except (OSError, NetlistError, ValueError) as error:
        print("FAIL reading %s: %s" % (arguments.netlist, error))
        return 1
    chains, problems, flop_count = extract(netlist, arguments.chains, arguments.spare_prefix)

    print("%5s  %-8s  %-5s  %6s  %-8s  %s" % ("chain", "domain", "edge", "length", "inverted", "from / to"))
    for chain in chains:
        print("%5d  %-8s  %-5s  %6d  %-8s  %s / %s" % (chain["index"], chain["domain"], chain["edge"], chain["length"],
                                                         "yes" if chain["inverted"] else "no",
                                                         chain["members"][0] if chain["members"] else "",
                                                         chain["members"][-1] if chain["members"] else ""))
    per_domain = collections.Counter()
    for chain in chains:
        per_domain[chain["domain"]] += chain["length"]
    print("scan flops %d, on chains %d (%s)" % (flop_count, sum(per_domain.values()),
                                                ", ".join("%s %d" % item for item in sorted(per_domain.items()))))

    if arguments.lengths and not problems:
        with open(arguments.lengths, "w") as out:
            for chain in chains:
                out.write("%d %d %d\n" % (chain["index"], chain["length"], chain["inverted"]))
    if arguments.order:
        with open(arguments.order, "w") as out:
            for chain in chains:
                for position, cell in enumerate(chain["members"]):
                    out.write("%d %d %s\n" % (chain["index"], position, cell))
    for problem in problems:
        print("FAIL " + problem)
    if problems:
        return 1
    print("PASS %d chains" % len(chains))
    return 0


if __name__ == "__main__":
    sys.exit(main())
