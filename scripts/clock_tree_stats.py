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
    parser.add_argument("--def", dest="def_file", help="final DEF, to list each clock gate with its place and sinks")
    parser.add_argument("--match", default="", help="list only the gates whose name holds this")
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

    if args.def_file:
        text = open(args.def_file).read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        places = {name.replace("\\", ""): (int(x) / units, int(y) / units)
                  for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+sg13g2_s?lgcp\S*.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)}
        print("gate, place in um, flops behind it")
        for master, name, pins in cells:
            if not GATE.match(master) or args.match not in name:
                continue
            flops = []
            frontier = [pins["GCLK"]]
            while frontier:
                net = frontier.pop()
                for load_master, load_name, pin, load_pins in loads[net]:
                    if BUFFER.match(load_master) and pin == "A":
                        frontier.append(load_pins.get("X") or load_pins.get("Y"))
                    elif pin in SINK_PINS:
                        flops.append(load_name)
            x, y = places.get(name, (float("nan"), float("nan")))
            print(f"  {name:48} ({x:7.1f}, {y:7.1f})  {len(flops):4d}")


if __name__ == "__main__":
    main()
