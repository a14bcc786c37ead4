#!/usr/bin/env python3
"""Clock tree of a final netlist: buffers, clock gates and the levels from a
clock port to the register clock pins, with the gated and free sinks."""
import argparse
import collections
import re
import sys

BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
GATE = re.compile(r"sg13g2_s?lgcp")
SINK_PINS = {"CLK", "A_CLK", "B_CLK"}


def read_netlist(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells.append((master, name.lstrip("\\"), pins))
    if not cells:
        sys.exit("clock_tree_stats: no cells read from %s" % path)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--clock", default="clk_dsp")
    args = parser.parse_args()
    cells = read_netlist(args.netlist)

    loads = collections.defaultdict(list)
    for master, name, pins in cells:
        for pin, net in pins.items():
            loads[net].append((master, name, pin, pins))

    # walk the tree from the port through buffers, inverters and clock gates
    buffers = gates = 0
    sinks = collections.Counter()
    deepest = 0
    levels = collections.Counter()
    frontier = [(args.clock, 0, False)]
    seen = set()
    while frontier:
        net, level, gated = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for master, name, pin, pins in loads[net]:
            if BUFFER.match(master) and pin == "A":
                buffers += 1
                frontier.append((pins.get("X") or pins.get("Y"), level + 1, gated))
            elif GATE.match(master) and pin == "CLK":
                gates += 1
                frontier.append((pins["GCLK"], level + 1, True))
            elif pin in SINK_PINS:
                kind = "macro" if master.startswith("RM_") else "flop"
                sinks[(kind, gated)] += 1
                levels[level] += 1
                deepest = max(deepest, level)
    print(f"clock {args.clock}: {buffers} buffers and inverters, {gates} clock gates, up to {deepest} levels to a sink")
    for (kind, gated), count in sorted(sinks.items()):
        print(f"  {kind}s {'behind a gate' if gated else 'on the free tree'}: {count}")


if __name__ == "__main__":
    main()
