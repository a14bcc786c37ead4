"""Placement picture of a DEF: layout_picture.py KIT_MK DEF PNG.

Macros are drawn solid, standard cells as a density map, so that the picture
stays readable at a few hundred pixels.
"""
import re
import struct
import sys
import zlib

kit_mk, def_path, png_path = sys.argv[1:4]
width_px = 900
block = 4

# cell sizes from the kit's lef files
lefs = []
for line in open(kit_mk):
    match = re.match(r"KIT_(CELL_LEF|MACRO_LEFS)\s*:=\s*(.*)", line)
    if match:
        lefs += match.group(2).split()
sizes = {}
macros = set()
for lef in lefs:
    name = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif name and words[:1] == ["CLASS"] and words[1] == "BLOCK":
            macros.add(name)
        elif name and words[:1] == ["SIZE"]:
            sizes[name] = (float(words[1]), float(words[3]))

# die and placed instances
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
instances = re.findall(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", section)

scale = width_px / (die[2] - die[0])
height_px = int((die[3] - die[1]) * scale) + 1
density = [[0.0] * width_px for _ in range(height_px)]
solid = [[False] * width_px for _ in range(height_px)]
spare = [[False] * width_px for _ in range(height_px)]

for name, master, x, y, orient in instances:
    if master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        w, h = h, w
    x0 = (float(x) / units - die[0]) * scale
    y0 = (float(y) / units - die[1]) * scale
    if master in macros:
        for row in range(int(y0), min(height_px, int(y0 + h * scale) + 1)):
            for col in range(int(x0), min(width_px, int(x0 + w * scale) + 1)):
                solid[row][col] = True
    elif name.startswith("spare_"):
        for row in range(int(y0), min(height_px, int(y0 + h * scale) + 2)):
            for col in range(int(x0), min(width_px, int(x0 + w * scale) + 2)):
                spare[row][col] = True
    elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
        row = min(height_px - 1, int(y0)) // block * block
        col = min(width_px - 1, int(x0)) // block * block
        density[row][col] += w * h * scale * scale / (block * block)

# white, blue for macros, red for spare cells, green darkening with cell density
raw = bytearray()
for row in reversed(range(height_px)):
    raw.append(0)
    for col in range(width_px):
        if spare[row][col]:
            raw += bytes((220, 30, 30))
        elif solid[row][col]:
            raw += bytes((70, 90, 150))
        else:
            level = min(1.0, density[row // block * block][col // block * block])
            raw += bytes((int(255 - 200 * level), int(255 - 120 * level), int(255 - 200 * level)))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(bytes(raw), 9))
png += chunk(b"IEND", b"")
open(png_path, "wb").write(png)
print(f"{png_path}: {width_px} x {height_px} px, {len(instances)} instances, die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um")
