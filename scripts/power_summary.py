#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict

CLASSES = [
    ("flop", "flops"),
    ("memory", "memories"),
    ("clock_gate", "clock gates"),
    ("clock_buffer", "clock tree buffers"),
    ("data_buffer", "data buffers and inverters"),
    ("logic", "other logic"),
]
SECTIONS = ["total", "by class", "by unit", "flops clocked"]
MOST_UNANNOTATED = 0.01
BUSY_CLOCK = 0.9


def fail(message):
    print(f"power_estimate: FAIL ({message})")
    sys.exit(1)


def read_facts(path):
    facts = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition(": ")
            facts[key] = value
    return facts


def check_sections(path):
    with open(path) as handle:
        text = handle.read()
    headings = [line for line in text.splitlines() if line and not line.startswith(" ")]
    missing = [section for section in SECTIONS if not any(line.startswith(section) for line in headings)]
    if missing:
        fail(f"{path} has no section {', '.join(missing)}")
    for _, title in CLASSES:
        if f"  {title} " not in text:
            fail(f"{path} has no row for {title}")


def milliwatts(value):
    return f"{value * 1000:10.3f}"


def main():
    parser = argparse.ArgumentParser(description="power by class and unit from the per-instance table")
    parser.add_argument("--instances")
    parser.add_argument("--facts", help="the annotation's counts of pins and nets")
    parser.add_argument("--activity", help="the activity file, for its run length and clock cycles")
    parser.add_argument("--out")
    parser.add_argument("--check", help="only check that a written summary has every section")
    args = parser.parse_args()
    if args.check:
        check_sections(args.check)
        print(f"power_estimate: {args.check} has every section")
        return
    if not (args.instances and args.facts and args.activity and args.out):
        parser.error("--instances, --facts, --activity and --out are needed")

    facts = read_facts(args.facts)
    with open(args.activity) as handle:
        duration_ns = float(handle.readline().split()[1])
        _, clock, cycles = handle.readline().split()

    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = defaultdict(lambda: {"cells": 0, "total": 0.0, "flops": 0, "flop_total": 0.0, "busy": 0})
    shares = []
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            entry = totals[row["class"]]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
            unit = units[row["unit"]]
            unit["cells"] += 1
            unit["total"] += values[3]
            if row["class"] == "flop":
                unit["flops"] += 1
                unit["flop_total"] += values[3]
                share = float(row["clock_share"]) if row["clock_share"] else 0.0
                shares.append(share)
                unit["busy"] += share > BUSY_CLOCK
    if not totals:
        fail(f"{args.instances} has no instance")

    pins = int(facts["pins"])
    unannotated = int(facts["unannotated"])
    total = sum(entry[4] for entry in totals.values())
    busy = sum(share > BUSY_CLOCK for share in shares)

    lines = [
        f"power at the typical corner on the workload run: {facts['stage']}, parasitics from the "
        f"{facts['parasitics']}, {facts['clocks']} clocks",
        f"activity: {duration_ns / 1000:.3f} us, {cycles} {clock} cycles; {pins - unannotated} of {pins} pins "
        f"annotated, {unannotated} not ({100.0 * unannotated / pins:.2f}%); "
        f"{facts['nets not in the run']} nets of the block not in the run",
        "",
        f"total {total * 1000:.2f} mW",
        "",
        "by class                         cells   internal  switching    leakage      total (mW)",
    ]
    for key, title in CLASSES:
        cells, internal, switching, leakage, power = totals.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        lines.append(f"  {title:<28} {cells:7d} {milliwatts(internal)} {milliwatts(switching)} "
                     f"{milliwatts(leakage)} {milliwatts(power)}")
    lines += ["", f"by unit                 cells      total (mW)   flops  flops (mW)  flops over {BUSY_CLOCK:.0%}"]
    for name, unit in sorted(units.items(), key=lambda item: -item[1]["total"]):
        lines.append(f"  {name:<20} {unit['cells']:7d} {milliwatts(unit['total'])}      {unit['flops']:6d} "
                     f"{milliwatts(unit['flop_total'])}  {unit['busy']:6d}")
    lines += [
        "",
        f"flops clocked on more than {BUSY_CLOCK:.0%} of {clock} cycles: {busy} of {len(shares)}; "
        f"on none: {sum(share == 0.0 for share in shares)}",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    check_sections(args.out)
    for key, title in (("flop", "flops"), ("memory", "memories")):
        if key not in totals:
            fail(f"no {title} in {args.instances}")
    if unannotated > MOST_UNANNOTATED * pins:
        fail(f"{unannotated} of {pins} pins unannotated, over {MOST_UNANNOTATED:.0%}")
    print(f"power_estimate: PASS ({total * 1000:.2f} mW)")


if __name__ == "__main__":
    main()
