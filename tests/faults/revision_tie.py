#!/usr/bin/env python3
import os
import re
import sys

# usage: revision_tie.py ROUTED.def..
# Moves bit 0 of the ID's revision byte from the LO pin of its tie cell to the HI pin, as a metal
# change would, so that the ID reads 0x4D444503. Each DEF that exists is rewritten in place, since
# the base and the ECO revision share the change; at least one must exist.

CELL = "u_regs.u_revision.u_bit0"


def move(path):
    with open(path) as handle:
        text = handle.read()
    pins = {pin: f"( {CELL} {pin} )" for pin in ("LO", "HI")}
    counts = {pin: len(re.findall(re.escape(token), text)) for pin, token in pins.items()}
    if counts["LO"] != 1 or counts["HI"] > 1:
        sys.exit(f"revision_tie: {path} has {counts['LO']} connections of {CELL} LO and {counts['HI']} of HI")

    # the reader's net takes HI, and the idle net, if there is one, takes LO
    text = text.replace(pins["HI"], "\0").replace(pins["LO"], pins["HI"]).replace("\0", pins["LO"])
    with open(path, "w") as handle:
        handle.write(text)
    print(f"revision_tie: {CELL} LO moved to HI in {path}")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: revision_tie.py ROUTED.def..")
    found = [path for path in sys.argv[1:] if os.path.exists(path)]
    if not found:
        sys.exit("revision_tie: none of " + ", ".join(sys.argv[1:]) + " exists")
    for path in sys.argv[1:]:
        if path in found:
            move(path)
        else:
            print(f"revision_tie: {path} is not built, left out")


if __name__ == "__main__":
    main()
