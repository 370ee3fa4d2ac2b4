import argparse
import re

# usage: break_netlist.py NETLIST ORDER OUT
# Writes broken copies of a stitched netlist into OUT, each with one fault that the scan check must
# find; ORDER is the chain order file of the unbroken netlist.


def instance_span(text, name):
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
    start = text.find(" " + escaped + " ")
    if start < 0:
        raise SystemExit("instance %s not found" % name)
    return start, text.index(";", start)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    body, count = re.subn(r"\.%s\((?:\\\S+ |[^)])*\)" % pin, lambda match: ".%s(%s)" % (pin, net), text[start:end])
    if count != 1:
        raise SystemExit("instance %s has no pin %s" % (name, pin))
    return text[:start] + body + text[end:]


def get_pin(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\.%s\(((?:\\\S+ |[^)])*)\)" % pin, text[start:end])
    if not match:
        raise SystemExit("instance %s has no pin %s" % (name, pin))
    return match.group(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("order")
parser.add_argument("out")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
chains = {}
for line in open(arguments.order):
    chain, position, name = line.split()
    chains.setdefault(int(chain), []).append(name)

# a chain cut: a flop in chain 3 shifts in a constant
with open(arguments.out + "/cut.v", "w") as out:
    out.write(set_pin(text, chains[3][10], "SCD", "1'b0"))

# two chains of different clocks swap their tails
core, config = chains[14][5], chains[15][5]
crossed = set_pin(text, core, "SCD", get_pin(text, config, "SCD"))
with open(arguments.out + "/crossing.v", "w") as out:
    out.write(set_pin(crossed, config, "SCD", get_pin(text, core, "SCD")))

# a flop whose scan enable is tied off
with open(arguments.out + "/enable.v", "w") as out:
    out.write(set_pin(text, chains[7][20], "SCE", "1'b0"))

# a netlist cut short
with open(arguments.out + "/truncated.v", "w") as out:
    out.write(text[:len(text) // 2])
