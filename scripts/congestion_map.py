#!/usr/bin/env python3
"""Congestion map of a global route from its guides: each net's guide spans
on Metal2 to Metal5 counted once per gcell and layer, against the tracks that
the route's layer adjustments leave. Single-gcell guides (pin and via access)
are not counted, so the map reads the wires' demand only. With --routed the
spans are the routed wires of the DEF instead, counted the same way."""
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


def guide_spans(path):
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            yield words
        elif len(words) == 5:
            yield words


def routed_spans(path):
    """each net's name, then its wire segments as guide-like boxes"""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit("congestion_map: no NETS in %s" % path)
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        yield [words[1]]
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            points = []
            position = 1
            while position < len(tokens):
                if tokens[position] == "(":
                    end = tokens.index(")", position)
                    x = tokens[position + 1]
                    y = tokens[position + 2]
                    x = points[-1][0] if x == "*" else int(x)
                    y = points[-1][1] if y == "*" else int(y)
                    points.append((x, y))
                    position = end + 1
                elif tokens[position] == "RECT":
                    position = tokens.index(")", position + 1) + 1
                else:
                    position += 1
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                yield [str(min(xa, xb)), str(min(ya, yb)), str(max(xa, xb) + 1), str(max(ya, yb) + 1), tokens[0]]


def legend(width, scale):
    """a colour bar from 0 to 100% with its ticks and figures"""
    glyphs = {"0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "5": "111100111001111",
              "7": "111001001001001", "%": "101001010100101"}
    rows = [bytearray(b"\x20\x20\x20" * width) for _ in range(12 * scale)]
    left, right = 4 * scale, width - 24 * scale
    for column in range(left, right):
        colour = level_colour((column - left) / (right - left))
        for row in range(scale, 4 * scale):
            rows[row][3 * column:3 * column + 3] = bytes(colour)
    for share in (0, 25, 50, 75, 100):
        column = left + (right - left) * share // 100
        text = "%d%%" % share
        for row in range(4 * scale, 5 * scale):
            rows[row][3 * column:3 * column + 3] = b"\xff\xff\xff"
        for index, char in enumerate(text):
            for bit, value in enumerate(glyphs[char]):
                if value == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            x = column + (index * 4 + bit % 3) * scale + dx
                            y = (6 + bit // 3) * scale + dy
                            if x < width:
                                rows[y][3 * x:3 * x + 3] = b"\xff\xff\xff"
    return rows


def level_colour(level):
    level = min(1.0, max(0.0, level))
    if level < 0.5:
        return (int(255 * level * 2), int(255 * level * 2), 255)
    return (255, int(255 * (1 - level) * 2), int(255 * (1 - level) * 2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides")
    parser.add_argument("--routed", action="store_true", help="count the DEF's routed wires, not guides")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gcell", type=float, default=7.2, help="gcell size in um")
    parser.add_argument("--window", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"))
    parser.add_argument("--png")
    args = parser.parse_args()
    if not args.routed and not args.guides:
        sys.exit("congestion_map: give --guides or --routed")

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
    for words in (routed_spans(args.def_file) if args.routed else guide_spans(args.guides)):
        if len(words) == 1:
            net, seen = words[0], set()
            continue
        if words[4] not in LAYERS:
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
        sys.exit("congestion_map: no spans in %s" % (args.def_file if args.routed else args.guides))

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
                line += bytes(level_colour(ratio[row][column])) * scale
            pixels += [line] * scale
        pixels += legend(columns * scale, scale)
        png(args.png, pixels, columns * scale, len(pixels))
        print("congestion_map: %s, white at half the capacity, red at full, scale below" % args.png)


if __name__ == "__main__":
    main()
