#!/usr/bin/env python3
import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ojai_model as om

LANE_BITS = 37
LANE_MIN = -(1 << (LANE_BITS - 1))
LANE_MAX = (1 << (LANE_BITS - 1)) - 1
PARTS = 6
# cycles between two beams: at least 16, and now and then exactly 16
SPACING_MIN = 16


def twos(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError("%d does not fit %d bits" % (value, bits))
    return value & ((1 << bits) - 1)


# the peak rule of GateResult: a later cell replaces the peak only with a
# strictly larger key
def peak_of(cells):
    peak = cells[0]
    for cell in cells[1:]:
        if cell.key() > peak.key():
            peak = cell
    return peak


# lane l takes channel 2k + l, so each lane's beams are the model's beams of
# the row with the other lane's channels at zero
def lane_beams(row):
    lanes = []
    for lane in range(2):
        masked = [p if channel % 2 == lane else (0, 0) for channel, p in enumerate(row)]
        lanes.append(om.cell_beams(masked))
    return lanes


def random_lane(rng):
    width = rng.randint(1, LANE_BITS)
    return rng.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1)


def full_scale(rng):
    return rng.choice((LANE_MIN, LANE_MAX, LANE_MIN, LANE_MAX, -1, 0, 1))


class Writer:
    def __init__(self, path, rng):
        self.out = open(path, "w")
        self.rng = rng
        self.cells = 0
        self.gates = 0
        self.resets = 0
        self.shifts = set()

    def gap(self):
        if self.rng.random() < 0.3:
            return SPACING_MIN - 1
        return self.rng.randint(SPACING_MIN - 1, SPACING_MIN + 12)

    # lanes: nine pairs of six-part lane beams; reset_at: (cell, cycles after
    # its beam) for a gate cut by a reset, which gives no peak
    def gate(self, lanes, reset_at=None, discard=None):
        if discard is None:
            discard = self.rng.random() < 0.2
        cells = []
        for index, (lane0, lane1) in enumerate(lanes):
            cell = om.Cell(index, tuple(a + b for a, b in zip(lane0, lane1)))
            cells.append(cell)
            self.shifts.add(cell.shift)
            reset = 0
            if reset_at is not None and reset_at[0] == index:
                reset = reset_at[1]
            fields = [0, self.gap(), reset, index, int(index == 8), int(discard)]
            fields += [twos(v, LANE_BITS) for v in lane0 + lane1]
            fields += [cell.shift, twos(cell.norm[0], 18), twos(cell.norm[1], 18), cell.power]
            self.out.write(" ".join("%x" % f for f in fields) + "\n")
            self.cells += 1
            if reset:
                self.resets += 1
                return
        peak = peak_of(cells)
        fields = [1, peak.index, peak.shift, peak.power] + [twos(v, 18) for v in peak.norm] + [int(discard)]
        self.out.write(" ".join("%x" % f for f in fields) + "\n")
        self.gates += 1
        return peak


def model_gate(rng):
    samples = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(om.CHANNELS)]
               for _ in range(om.CELLS)]
    weights = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(om.CHANNELS)]
    # smaller samples in some gates, for shifts below the full-scale ones
    if rng.random() < 0.5:
        scale = rng.randint(0, 15)
        samples = [[(re >> scale, im >> scale) for re, im in row] for row in samples]
    result = om.GateResult(samples, weights, 8192, 8192)
    return [lane_beams(row) for row in result.products], result.peak.index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--gates", type=int, default=1500)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    writer = Writer(os.path.join(args.out, "cells.txt"), rng)

    def same(parts):
        return [(tuple(parts), tuple(parts)) for _ in range(9)]

    zero = (0,) * PARTS

    # edge cases: zero cells, full scale of both signs, ties
    writer.gate([(zero, zero)] * 9)
    writer.gate([((LANE_MIN,) * PARTS, (LANE_MIN,) * PARTS)] * 9)
    writer.gate([((LANE_MAX,) * PARTS, (LANE_MAX,) * PARTS)] * 9)
    writer.gate([((LANE_MIN,) * PARTS, (LANE_MAX,) * PARTS)] * 9)
    for _ in range(40):
        writer.gate([(tuple(full_scale(rng) for _ in range(PARTS)), tuple(full_scale(rng) for _ in range(PARTS)))
                     for _ in range(9)])
    for _ in range(20):
        # one cell repeated, so every key ties, and one cell turned by j, which
        # mostly ties too
        base = tuple(random_lane(rng) >> 2 for _ in range(PARTS))
        turned = (-base[1], base[0]) + base[2:]
        lanes = same(base)
        lanes[rng.randint(1, 8)] = (turned, turned)
        writer.gate(lanes)
    for _ in range(20):
        # a smaller power with a larger shift wins
        small = tuple(rng.randint(-(1 << 20), 1 << 20) for _ in range(PARTS))
        big = (rng.randint(-3, 3), rng.randint(-3, 3), rng.randint(1 << 24, 1 << 30), 0, 0, 0)
        lanes = [(small, zero)] * 9
        lanes[rng.randint(1, 8)] = (big, zero)
        writer.gate(lanes)
    writer.gate(same(zero))

    # gates from the model's own products, checked against its peak
    for _ in range(args.gates // 5):
        lanes, peak_index = model_gate(rng)
        peak = writer.gate(lanes)
        if peak.index != peak_index:
            raise SystemExit("peak rule differs from the model's gate result")

    # random lane beams of every width, some gates cut by a reset
    for number in range(args.gates):
        lanes = [(tuple(random_lane(rng) for _ in range(PARTS)), tuple(random_lane(rng) for _ in range(PARTS)))
                 for _ in range(9)]
        reset_at = None
        if number % 25 == 7:
            reset_at = (rng.randint(0, 8), rng.randint(1, 5))
        writer.gate(lanes, reset_at=reset_at)

    writer.out.close()
    print("merge vectors: %d cells, %d gates with a peak, %d resets, shifts %d to %d (%d values)"
          % (writer.cells, writer.gates, writer.resets, min(writer.shifts), max(writer.shifts), len(writer.shifts)))


if __name__ == "__main__":
    main()
