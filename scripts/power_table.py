#!/usr/bin/env python3
"""Power of a block by class, by unit and by register, from a per-instance
power table (instance, cell, internal, switching, leakage, total in W) and the
per-pin activity that it was computed with."""
import argparse
import collections
import re
import sys

CLASSES = ("flops", "memories", "clock tree buffers", "combinational logic",
           "buffers and inverters of the data nets", "clock gates")


def cell_class(name, cell):
    if cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_df"):
        return "flops"
    if cell.startswith("RM_IHPSG13_"):
        return "memories"
    if "lgcp" in cell:
        return "clock gates"
    if name.startswith("clk"):
        return "clock tree buffers"
    if re.match(r"sg13g2_(buf|inv)_", cell):
        return "buffers and inverters of the data nets"
    return "combinational logic"


def unit_of(name):
    if name.startswith("spare_"):
        return "spare cells"
    return name.split(".")[0] if "." in name else "top"


def register_of(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--period", type=float, required=True, help="clk_dsp period in ns")
    parser.add_argument("--source", required=True, help="the run that made the tables")
    parser.add_argument("--hold-share", type=float, default=0.9, help="least share of clock edges on which a listed register holds")
    args = parser.parse_args()

    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(args.activity):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        sys.exit("power_table: no activity read")
    edges = 1e9 / args.period

    classes = collections.Counter()
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    total = 0.0
    rows = 0
    with open(args.instances) as table:
        if not table.readline().startswith("instance\tcell\t"):
            sys.exit("power_table: not a power table")
        for line in table:
            name, cell, _, _, _, power = line.rstrip("\n").split("\t")
            power = float(power)
            rows += 1
            total += power
            kind = cell_class(name, cell)
            classes[kind] += power
            unit = units[unit_of(name)]
            unit[2] += power
            if kind != "flops":
                continue
            unit[0] += 1
            unit[1] += power
            clock = activity.get(name + ".CLK")
            change = activity.get(name + ".Q")
            if clock is None or change is None:
                sys.exit(f"power_table: no activity on {name}")
            register = registers[register_of(name)]
            register[0] += 1
            register[1] += power
            register[2] = max(register[2], clock / 2 / edges)
            register[3] = max(register[3], change / edges)
    if not rows:
        sys.exit("power_table: empty power table")

    print(f"Power by class, {args.source}, {total * 1e3:.2f} mW in all")
    print()
    for kind in CLASSES:
        print(f"  {kind:42} {classes[kind] * 1e3:6.2f} mW")
    print()
    print("Flops by unit: flops, their mW, uW a flop; the unit's whole mW")
    print()
    for unit, (flops, power, whole) in sorted(units.items(), key=lambda item: -item[1][1]):
        if flops:
            print(f"  {unit:18} {flops:5d} {power * 1e3:6.2f} {power / flops * 1e6:5.1f}   {whole * 1e3:6.2f}")
    print()
    print(f"Registers clocked on every clk_dsp edge that hold on at least {args.hold_share:.0%} of them:")
    print("flops, mW, share of edges with a change (most of any bit)")
    print()
    listed = 0.0
    for register, (flops, power, clocked, changed) in sorted(registers.items(), key=lambda item: -item[1][1]):
        if clocked < 0.99 or changed > 1.0 - args.hold_share:
            continue
        listed += power
        print(f"  {register:40} {flops:4d} {power * 1e3:6.3f} {changed:7.2%}")
    print()
    print(f"  listed registers {listed * 1e3:.2f} mW")


if __name__ == "__main__":
    main()
