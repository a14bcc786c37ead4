#!/usr/bin/env python3
import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ojai_model as om

CYCLES = 140000
SATURATION = 66000
RESET_EVERY = (300, 3000)

# the pass step as the registers see it between table accesses of a pass: at
# rest (0 or 70) or at a step that leaves the table free
PASS_STEPS = (0, 70) + tuple(step for step in range(70) if not om.pass_uses_table(step))

REGISTERS = (om.REG_CTRL, om.REG_STATUS, om.REG_FRAME_ERRORS, om.REG_GATE_COUNT, om.REG_FILTER_GAIN,
             om.REG_ANGLE_SCALE, om.REG_CAL_THRESHOLD, om.REG_CAL_CONFIG, om.REG_ID)


# a host address: mostly the register map, some table words, some anywhere
def host_address(rng, clear_allowed):
    pick = rng.random()
    if pick < 0.5:
        address = rng.choice(REGISTERS)
        if address == om.REG_FRAME_ERRORS and not clear_allowed:
            address = om.REG_ID
        return address
    if pick < 0.6:
        return rng.randrange(0x24, 0x1000, 4) if clear_allowed else rng.randrange(0x40, 0x1000, 4)
    if pick < 0.95:
        return rng.choice((om.TRACK_BASE, om.STEER_BASE, om.CAL_BASE)) + rng.randrange(0x1000)
    address = rng.randrange(1 << 16)
    if not clear_allowed and (address & 0x3000) == 0 and (address & 0xfc0) == 0 and (address & 0x3c) == 8:
        address ^= 4
    return address


# one cycle's inputs, in the order that the testbench reads them
def cycle_fields(rng, load, clear_allowed, framing):
    valid = rng.random() < load
    internal = rng.random() < 0.5
    return (
        int(valid), int(rng.random() < 0.5), host_address(rng, clear_allowed), rng.getrandbits(128),
        rng.getrandbits(3), int(framing), int(rng.random() < 0.2),
        int(internal and rng.random() < 0.3), rng.getrandbits(1), rng.getrandbits(8), rng.getrandbits(128),
        int(internal and rng.random() < 0.3), rng.getrandbits(8),
        int(internal and rng.random() < 0.3), rng.getrandbits(9),
        int(internal and rng.random() < 0.3), rng.getrandbits(1), rng.getrandbits(6), rng.getrandbits(64),
        rng.getrandbits(128), rng.getrandbits(64), rng.getrandbits(64),
    )


def write_vectors(folder, seed):
    rng = random.Random(seed)
    pass_rng = random.Random(seed + 1)

    # the frame error count runs up to its limit once, with no clear and no reset
    saturation_start = rng.randrange(CYCLES // 4, CYCLES - SATURATION - 1000)
    saturation_end = saturation_start + SATURATION

    resets = [cycle < 4 for cycle in range(CYCLES)]
    cycle = rng.randint(*RESET_EVERY)
    while cycle < CYCLES - 10:
        if not saturation_start - 10 <= cycle < saturation_end:
            for offset in range(rng.randint(1, 3)):
                resets[cycle + offset] = True
        cycle += rng.randint(*RESET_EVERY)

    lines = []
    load = 0.3
    framing_rate = 0.1
    for cycle in range(CYCLES):
        if cycle % 200 == 0:
            load = rng.choice((0.05, 0.3, 0.6, 1.0))
            framing_rate = rng.choice((0.0, 0.1, 0.5, 1.0))
        saturating = saturation_start <= cycle < saturation_end
        framing = saturating or rng.random() < framing_rate
        fields = (int(resets[cycle]),) + cycle_fields(rng, load, not saturating, framing)
        fields += (pass_rng.getrandbits(1), pass_rng.choice(PASS_STEPS))
        lines.append(" ".join("%x" % field for field in fields))

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "cycles.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return "%d cycles, %d resets, frame errors saturate from cycle %d" % (
        CYCLES, sum(1 for index in range(1, CYCLES) if resets[index] and not resets[index - 1]), saturation_start)


def main():
    parser = argparse.ArgumentParser(description="write the register unit test's cycles")
    parser.add_argument("--out", required=True, help="folder for cycles.hex")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    print(write_vectors(arguments.out, arguments.seed))


if __name__ == "__main__":
    main()
