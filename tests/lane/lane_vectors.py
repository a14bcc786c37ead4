#!/usr/bin/env python3
import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ojai_model as om

CYCLES = 60000
SNAP_WORDS = 512
WEIGHT_WORDS = 256
RESET_EVERY = (300, 3000)
PHASE = (100, 1500)
EDGES = (-32768, -32767, -1, 0, 1, 32767)


# a complex word, often at the edges and now and then -32768 in both parts
def complex_word(rng):
    pick = rng.random()
    if pick < 0.1:
        return om.pack_complex((-32768, -32768))
    if pick < 0.4:
        return om.pack_complex((rng.choice(EDGES), rng.choice(EDGES)))
    return om.pack_complex((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))


def product(sample_word, weight_word):
    x = om.unpack_complex(sample_word)
    w = om.unpack_complex(weight_word)
    return x[0] * w[0] - x[1] * w[1], x[0] * w[1] + x[1] * w[0]


def phase_rates(rng):
    return {
        "read": rng.choice((1.0, 1.0, 0.9, 0.5, 0.1)),
        "snap_write": rng.choice((0.0, 0.3, 1.0)),
        "weight_write": rng.choice((0.0, 0.1, 0.5)),
    }


# a write address other than the one read in the same cycle, so that the
# macro models never see a read and a write of one word together
def write_address(rng, words, read, read_address):
    address = rng.randrange(words)
    while read and address == read_address:
        address = rng.randrange(words)
    return address


def write_vectors(folder, seed):
    rng = random.Random(seed)

    resets = [cycle < 4 for cycle in range(CYCLES)]
    cycle = rng.randint(*RESET_EVERY)
    while cycle < CYCLES - 10:
        for offset in range(rng.randint(1, 3)):
            resets[cycle + offset] = True
        cycle += rng.randint(*RESET_EVERY)

    snap = [None] * SNAP_WORDS
    weights = [None] * WEIGHT_WORDS
    beat_last = None
    lines = []
    reads = 0
    rates = phase_rates(rng)
    phase_end = SNAP_WORDS + 2 + rng.randint(*PHASE)
    for cycle in range(CYCLES):
        if cycle == phase_end:
            rates = phase_rates(rng)
            phase_end += rng.randint(*PHASE)
        chance = lambda name: rng.random() < rates[name]

        # preload every word, then random traffic
        preload = cycle <= SNAP_WORDS
        if preload:
            read = False
            read_address = 0
            weight_read_address = 0
            snap_write = 1 <= cycle
            snap_address = (cycle - 1) % SNAP_WORDS
            weight_write = 1 <= cycle <= WEIGHT_WORDS
            weight_address = (cycle - 1) % WEIGHT_WORDS
        else:
            read = chance("read")
            read_address = rng.randrange(SNAP_WORDS)
            weight_read_address = rng.randrange(WEIGHT_WORDS)
            snap_write = chance("snap_write")
            snap_address = write_address(rng, SNAP_WORDS, read, read_address)
            weight_write = chance("weight_write")
            weight_address = write_address(rng, WEIGHT_WORDS, read, weight_read_address)

        beat = complex_word(rng)
        weight_data = complex_word(rng)

        # reads see the words written before this edge
        expected = (0, 0)
        if read:
            expected = product(snap[read_address], weights[weight_read_address])
            reads += 1

        # the snapshot macro writes the beat of the cycle before
        if snap_write:
            snap[snap_address] = beat_last
        if weight_write:
            weights[weight_address] = weight_data
        beat_last = beat

        fields = (
            int(resets[cycle]),
            beat, int(snap_write), snap_address,
            int(weight_write), weight_address, weight_data,
            int(read), read_address, weight_read_address,
            rng.getrandbits(4), rng.getrandbits(4), rng.getrandbits(1), rng.getrandbits(1), rng.getrandbits(1),
            expected[0] & ((1 << 33) - 1), expected[1] & ((1 << 33) - 1),
        )
        lines.append(" ".join("%x" % field for field in fields))

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "cycles.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    resets_count = sum(1 for index in range(1, CYCLES) if resets[index] and not resets[index - 1])
    return "%d cycles, %d reads, %d resets" % (CYCLES, reads, resets_count)


def main():
    parser = argparse.ArgumentParser(description="write the lane unit test's cycles")
    parser.add_argument("--out", required=True, help="folder for cycles.hex")
    parser.add_argument("--seed", type=int, default=3)
    arguments = parser.parse_args()
    print(write_vectors(arguments.out, arguments.seed))


if __name__ == "__main__":
    main()
