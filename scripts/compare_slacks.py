#!/usr/bin/env python3
"""Compares the flow's endpoint slacks with sign-off's on the same layout."""

import argparse
import sys


def read_flow(path):
    slacks = {"setup": {}, "hold": {}}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in slacks:
                sys.exit(f"{path}:{number}: not a line of side, endpoint and slack")
            slacks[fields[0]][fields[1]] = float(fields[2])
    return slacks


# Sign-off's facts file has a row 'slack, max or min, check, flag, value, endpoint, startpoint'
# for each endpoint; other rows are skipped by their first field.
def read_signoff(path, side):
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 6:
                sys.exit(f"{path}:{number}: slack row with {len(fields)} fields")
            try:
                value = float(fields[4])
            except ValueError:
                sys.exit(f"{path}:{number}: slack '{fields[4]}' is not a number")
            endpoint = fields[5]
            slacks[endpoint] = min(value, slacks.get(endpoint, value))
    if not slacks:
        sys.exit(f"{path}: no {side} slack rows")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="the flow's endpoint slacks")
    parser.add_argument("--setup", required=True, help="sign-off facts at the slow corner")
    parser.add_argument("--hold", required=True, help="sign-off facts at the fast corner")
    parser.add_argument("--window", type=float, default=0.5,
                        help="compare endpoints within this many ns of sign-off's worst slack")
    parser.add_argument("--least", type=int, default=20,
                        help="fewest endpoints in the window that make a comparison")
    parser.add_argument("--top", type=int, default=5)
    arguments = parser.parse_args()

    flow = read_flow(arguments.flow)
    signoff = {"setup": read_signoff(arguments.setup, "max"), "hold": read_signoff(arguments.hold, "min")}
    for side in ("setup", "hold"):
        bound = min(signoff[side].values()) + arguments.window
        window = {end: slack for end, slack in signoff[side].items() if slack < bound}
        missing = [end for end in window if end not in flow[side]]
        if missing:
            sys.exit(f"{side}: {len(missing)} sign-off endpoints under {bound:.3f} ns have no flow "
                     f"slack, such as {missing[0]}")
        if len(window) < arguments.least:
            sys.exit(f"{side}: only {len(window)} endpoints under {bound:.3f} ns")
        # positive where the flow reads more slack than sign-off
        differences = sorted(((flow[side][end] - slack, end) for end, slack in window.items()), reverse=True)
        values = [difference for difference, end in differences]
        worst_flow = min(flow[side].values())
        worst_signoff = min(signoff[side].values())
        print(f"{side}: {len(values)} endpoints under {bound:+.3f} ns at sign-off; flow minus sign-off "
              f"from {min(values):+.3f} to {max(values):+.3f} ns, mean {sum(values) / len(values):+.3f}; "
              f"worst {worst_flow:+.3f} in the flow, {worst_signoff:+.3f} at sign-off")
        for difference, end in differences[:arguments.top]:
            print(f"  {difference:+.3f}  {end}  flow {flow[side][end]:+.3f}  sign-off {window[end]:+.3f}")


if __name__ == "__main__":
    main()
