#!/usr/bin/env python3
import argparse
import sys


def fail(message):
    print(f"power_activity: FAIL ({message})")
    sys.exit(1)


def read_counts(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    header = {}
    for line in lines[:2]:
        fields = line.split()
        if len(fields) == 2 and fields[0] in ("timeunit", "duration"):
            header[fields[0]] = int(fields[1])
    if set(header) != {"timeunit", "duration"} or header["duration"] <= 0:
        fail(f"{path} has no time unit and duration")
    last = lines[-1].split() if len(lines) > 2 else []
    if len(last) != 2 or last[0] != "end":
        fail(f"{path} is truncated: no end line")
    rows = lines[2:-1]
    if int(last[1]) != len(rows):
        fail(f"{path} is truncated: {len(rows)} nets of {last[1]}")

    counts = {}
    duration = header["duration"]
    for number, line in enumerate(rows, start=3):
        fields = line.split()
        if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
            fail(f"{path} line {number} is malformed: {line!r}")
        toggles, high = int(fields[1]), int(fields[2])
        if high > duration:
            fail(f"{path} line {number}: {fields[0]} is high longer than the run")
        counts[fields[0]] = (toggles, high)
    return header, counts


def main():
    parser = argparse.ArgumentParser(description="toggle counts of the activity run as transition density and duty")
    parser.add_argument("--counts", required=True)
    parser.add_argument("--clock", default="clk_dsp", help="net whose cycles the flops' clocking is measured in")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, counts = read_counts(args.counts)
    if args.clock not in counts or counts[args.clock][0] == 0:
        fail(f"{args.clock} does not toggle in {args.counts}")
    duration_ns = header["duration"] * 10.0 ** (header["timeunit"] + 9)
    cycles = counts[args.clock][0] // 2

    with open(args.out, "w") as out:
        out.write(f"duration_ns {duration_ns:.3f}\n")
        out.write(f"clock {args.clock} {cycles}\n")
        for name, (toggles, high) in sorted(counts.items()):
            out.write(f"{name} {toggles / duration_ns:.6e} {high / header['duration']:.6f}\n")
    quiet = sum(1 for toggles, _ in counts.values() if toggles == 0)
    print(f"power_activity: {len(counts)} nets over {duration_ns / 1000:.3f} us, {cycles} {args.clock} cycles, "
          f"{quiet} nets never toggle")


if __name__ == "__main__":
    main()
