#!/usr/bin/env python3
import argparse
import re
import sys

# the plan's estimates, cells a unit
PLAN = {
    "ojai_snap_port": 600, "ojai_snap_ctrl": 600, "ojai_lane": 4500, "ojai_accumulate": 1000,
    "ojai_weight_former": 5000, "ojai_merge": 1800, "ojai_monopulse": 4000, "ojai_filter": 2500,
    "ojai_sequencer": 1200, "ojai_calibrator": 2000, "ojai_report": 800, "ojai_regs": 1000,
    "ojai_ahb_slave": 1000, "ojai_cdc_handshake": 300,
}
FLOP = re.compile(r"sg13g2_(s?df|dl)")


def parse(path):
    units = {}
    module = None
    for line in open(path):
        heading = re.match(r"=== (.+?) ===", line)
        if heading:
            module = heading.group(1).lstrip("\\").replace("design hierarchy", "total")
            units[module] = {"cells": None, "flops": 0, "area": None}
            continue
        fields = line.split()
        if module is None or len(fields) < 2:
            continue
        if fields[-1] == "cells" and len(fields) == 3:
            units[module]["cells"] = int(fields[0])
            units[module]["area"] = float(fields[1])
        elif len(fields) == 3 and FLOP.match(fields[2]):
            units[module]["flops"] += int(fields[0])
        elif len(fields) == 3 and fields[2].startswith("RM_IHPSG13_"):
            # memories are counted apart from the logic
            units[module]["cells"] -= int(fields[0])
            units[module]["area"] -= float(fields[1])
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()
    units = parse(args.report)
    if "total" not in units or not units["total"]["cells"]:
        sys.exit("unit_table: no design total in %s" % args.report)
    print("%-24s %8s %7s %12s %8s" % ("unit", "cells", "flops", "area_um2", "plan"))
    # logic only: memories are left out of every row
    for name, unit in units.items():
        if unit["cells"] is None:
            sys.exit("unit_table: no cell count for %s" % name)
        base = name.split("$")[0]
        plan = PLAN.get(base, "")
        print("%-24s %8d %7d %12.0f %8s" % (name, unit["cells"], unit["flops"], unit["area"], plan))


if __name__ == "__main__":
    main()
