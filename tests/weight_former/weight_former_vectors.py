#!/usr/bin/env python3
import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ojai_model as om

CYCLES = 150000
RESET_EVERY = (200, 2500)
PHASE = (100, 1500)
EDGES = (-32768, -32767, -1, 0, 1, 32767)


# a complex word, with edge values often enough to saturate the products
def complex_word(rng):
    if rng.random() < 0.3:
        return om.pack_complex((rng.choice(EDGES), rng.choice(EDGES)))
    return om.pack_complex((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))


def data_word(rng):
    return complex_word(rng) | (complex_word(rng) << 32)


# rates of one phase: jobs, grants, pass handshakes and shared multiplies
def phase_rates(rng):
    return {
        "enable": rng.choice((1.0, 1.0, 0.98, 0.5, 0.0)),
        "cal_enable": rng.choice((0.0, 1.0, 1.0)),
        "bank_switch": rng.choice((0.0, 0.002, 0.05)),
        "job": rng.choice((0.05, 0.5, 1.0)),
        "reference": rng.choice((0.0, 0.5, 1.0, 1.0)),
        "grant": rng.choice((1.0, 0.9, 0.5)),
        "release": rng.choice((0.02, 0.1, 0.5)),
        "result": rng.choice((0.02, 0.1)),
        "discard": rng.choice((0.0, 0.3)),
        "ready": rng.choice((0.1, 0.5, 1.0)),
        "centre": rng.choice((0.5, 1.0)),
        "done": rng.choice((0.005, 0.02, 0.3)),
        "multiply": rng.choice((0.0, 0.3, 0.9)),
    }


def write_vectors(folder, seed):
    rng = random.Random(seed)

    resets = [cycle < 4 for cycle in range(CYCLES)]
    cycle = rng.randint(*RESET_EVERY)
    while cycle < CYCLES - 10:
        for offset in range(rng.randint(1, 3)):
            resets[cycle + offset] = True
        cycle += rng.randint(*RESET_EVERY)

    lines = []
    rates = phase_rates(rng)
    phase_end = rng.randint(*PHASE)
    bank = 0
    for cycle in range(CYCLES):
        if cycle == phase_end:
            rates = phase_rates(rng)
            phase_end += rng.randint(*PHASE)
        if rng.random() < rates["bank_switch"]:
            bank ^= 1
        chance = lambda name: int(rng.random() < rates[name])
        fields = (
            int(resets[cycle]),
            chance("enable"), chance("cal_enable"), bank,
            chance("job"), rng.getrandbits(2), rng.getrandbits(5), chance("reference"),
            rng.getrandbits(1), rng.getrandbits(1), chance("release"), rng.getrandbits(2),
            chance("result"), chance("discard"),
            chance("grant"), data_word(rng), chance("grant"), data_word(rng),
            chance("ready"), chance("centre"), chance("done"),
            rng.getrandbits(1), rng.getrandbits(1), rng.getrandbits(6), rng.getrandbits(64),
            chance("multiply"), rng.getrandbits(1), complex_word(rng), complex_word(rng),
        )
        lines.append(" ".join("%x" % field for field in fields))

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "cycles.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return "%d cycles, %d resets" % (CYCLES, sum(1 for index in range(1, CYCLES) if resets[index] and not resets[index - 1]))


def main():
    parser = argparse.ArgumentParser(description="write the weight former unit test's cycles")
    parser.add_argument("--out", required=True, help="folder for cycles.hex")
    parser.add_argument("--seed", type=int, default=5)
    arguments = parser.parse_args()
    print(write_vectors(arguments.out, arguments.seed))


if __name__ == "__main__":
    main()
