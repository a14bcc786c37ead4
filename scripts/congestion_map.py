#!/usr/bin/env python3
"""Congestion map of a global route from its guides: each net's guide spans
on Metal2 to Metal5 counted once per gcell and layer, against the tracks that
the route's layer adjustments leave. Single-gcell guides (pin and via access)
are not counted, so the map reads the wires' demand only."""
import argparse
import re
import struct
import sys
import zlib

LAYERS = {"Metal2": (0.48, 0.25), "Metal3": (0.42, 0.20), "Metal4": (0.48, 0.10), "Metal5": (0.42, 0.10)}


def png(path, pixels, width, height):
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        raw += pixels[row]

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    data += chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(data)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gcell", type=float, default=7.2, help="gcell size in um")
    parser.add_argument("--window", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"))
    parser.add_argument("--png")
    args = parser.parse_args()

    text = open(args.def_file).read(200000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    gcell = int(round(args.gcell * units))
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    usage = [[0.0] * columns for _ in range(rows)]
    capacity = sum(args.gcell / pitch * (1 - adjustment) for pitch, adjustment in LAYERS.values())

    net = None
    seen = set()
    for line in open(args.guides):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net, seen = words[0], set()
            continue
        if len(words) != 5 or words[4] not in LAYERS:
            continue
        x0, y0, x1, y1 = (int(v) for v in words[:4])
        c0, c1 = (x0 - die[0]) // gcell, (x1 - die[0] - 1) // gcell
        r0, r1 = (y0 - die[1]) // gcell, (y1 - die[1] - 1) // gcell
        if c0 == c1 and r0 == r1:
            continue
        for row in range(max(r0, 0), min(r1, rows - 1) + 1):
            for column in range(max(c0, 0), min(c1, columns - 1) + 1):
                key = (row, column, words[4])
                if key not in seen:
                    seen.add(key)
                    usage[row][column] += 1
    if net is None:
        sys.exit("congestion_map: no guides in %s" % args.guides)

    ratio = [[value / capacity for value in row] for row in usage]
    every = [value for row in ratio for value in row]
    print("congestion_map: %d x %d gcells of %.1f um, capacity %.1f tracks a gcell on Metal2 to Metal5" % (
        columns, rows, args.gcell, capacity))
    print("%-16s %8s %8s %8s %10s" % ("window", "gcells", "mean", "max", "over 80%"))
    windows = [("die", 0, 0, (die[2] - die[0]) / units, (die[3] - die[1]) / units)] + \
        [(name, *(float(v) for v in box)) for name, *box in args.window]
    for name, x0, y0, x1, y1 in windows:
        values = [ratio[row][column]
                  for row in range(int(y0 / args.gcell), min(rows, int(y1 / args.gcell) + 1))
                  for column in range(int(x0 / args.gcell), min(columns, int(x1 / args.gcell) + 1))]
        print("%-16s %8d %7.0f%% %7.0f%% %10d" % (name, len(values), 100 * sum(values) / len(values),
                                                  100 * max(values), sum(v > 0.8 for v in values)))
    if args.png:
        scale = 3
        pixels = []
        for row in reversed(range(rows)):
            line = bytearray()
            for column in range(columns):
                level = min(1.0, ratio[row][column])
                if level < 0.5:
                    colour = (int(255 * level * 2), int(255 * level * 2), 255)
                else:
                    colour = (255, int(255 * (1 - level) * 2), int(255 * (1 - level) * 2))
                line += bytes(colour) * scale
            pixels += [line] * scale
        png(args.png, pixels, columns * scale, rows * scale)
        print("congestion_map: %s, white at half the capacity, red at full" % args.png)


if __name__ == "__main__":
    main()
