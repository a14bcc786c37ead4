#!/usr/bin/env python3
import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ojai_model as om

CYCLES = 60000
MASK37 = (1 << 37) - 1


def product(rng):
    return rng.getrandbits(33) - (1 << 32)


def cycle_line(rng, rst_n=1, valid=0, cal=0, pair=None, cell=None, value=None, expected=None):
    if pair is None:
        pair = rng.randrange(16)
    if cell is None:
        cell = rng.randrange(16)
    if value is None:
        value = (product(rng), product(rng))
    end = int(rng.random() < 0.1)
    discard = int(rng.random() < 0.1)
    fields = [rst_n, valid, cal, end, discard, cell, pair, value[0] & ((1 << 33) - 1), value[1] & ((1 << 33) - 1)]
    if expected is None:
        fields += [0] + [0] * 6
    else:
        fields += [1] + [part & MASK37 for part in expected]
    return " ".join("%x" % field for field in fields)


# 16 products of one cell in pair order, with idle cycles and calibration
# products between them; the beams are those of the model for one lane
def cell_run(rng, lines):
    lane = rng.randrange(2)
    cell = rng.randrange(16)
    row = [(0, 0)] * om.CHANNELS
    gap_chance = rng.choice((0.0, 0.0, 0.2, 0.6))
    cal_chance = rng.choice((0.0, 0.0, 0.1, 0.4))
    for pair in range(16):
        while rng.random() < gap_chance:
            if rng.random() < cal_chance:
                lines.append(cycle_line(rng, valid=1, cal=1))
            else:
                lines.append(cycle_line(rng))
        value = (product(rng), product(rng))
        row[2 * pair + lane] = value
        expected = om.cell_beams(row) if pair == 15 else None
        lines.append(cycle_line(rng, valid=1, pair=pair, cell=cell, value=value, expected=expected))


# products in any order, calibration products and idle cycles
def stray_run(rng, lines):
    valid_chance = rng.uniform(0.1, 1.0)
    cal_chance = rng.choice((0.0, 0.3, 0.8))
    for _ in range(rng.randint(1, 40)):
        valid = int(rng.random() < valid_chance)
        cal = int(rng.random() < cal_chance)
        lines.append(cycle_line(rng, valid=valid, cal=cal))


def write_vectors(folder, seed):
    rng = random.Random(seed)
    lines = []
    cells = resets = 0
    while len(lines) < CYCLES:
        choice = rng.random()
        if choice < 0.6:
            cell_run(rng, lines)
            cells += 1
        elif choice < 0.95:
            stray_run(rng, lines)
        else:
            for _ in range(rng.randint(1, 3)):
                lines.append(cycle_line(rng, rst_n=0, valid=rng.randrange(2), cal=rng.randrange(2)))
            resets += 1
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "cycles.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("accumulate vectors: %d cycles, %d cells with model beams, %d resets" % (len(lines), cells, resets))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    write_vectors(args.out, args.seed)


if __name__ == "__main__":
    main()
