#!/usr/bin/env python3
import argparse
import importlib.util
import os
import random
import sys
from types import SimpleNamespace

ROOT = os.path.dirname(os.path.abspath(__file__))

# the pass schedule and the held writes as the interface document gives them
FREE_STEPS = (1, 3, 5, 64, 66, 68)
PASS_END = 70
HELD = {1: (0,), 3: (0, 1), 5: (0, 1, 2), 64: (29, 30, 31), 66: (30, 31), 68: (31,)}
LONGEST_HOLD = 63
LONGEST_HOLD_STEPS = (-1, 0)
STEPS = range(-3, PASS_END + 3)
# the model's default must hold, and release 2.1's outcome is kept as an option
OUTCOMES = (("release 2.1", False, False), ("default", None, True))


def load_model(path):
    spec = importlib.util.spec_from_file_location("ojai_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def expected_step(channel, step, in_pass_bank, hold):
    made = step + 1
    while 0 <= made < PASS_END:
        if made in FREE_STEPS and not (hold and in_pass_bank and channel in HELD[made]):
            break
        made += 1
    return made


def expected_outcome(om, channel, made, in_pass_bank):
    if not in_pass_bank:
        return om.OUTSIDE_PASS
    if made < 2 * channel:
        return om.READ_BY_PASS
    if made < 2 * channel + 7:
        return om.LOST
    return om.KEPT


# a model with both banks loaded and one pass of bank `bank` ready to run
class Setup:
    def __init__(self, om, seed):
        rng = random.Random(seed)
        self.om = om
        self.table = [[rng.getrandbits(32), rng.getrandbits(32)] for _ in range(2 * om.CHANNELS)]
        self.products = [(rng.randrange(-60000, 60000), rng.randrange(-60000, 60000))
                         for _ in range(om.CHANNELS)]
        self.host = [rng.getrandbits(32) for _ in range(2 * om.CHANNELS)]

    def model(self, bank, option, cal_enable=True):
        om = self.om
        mpt = om.OjaiMpt() if option is None else om.OjaiMpt(cal_write_hold=option)
        mpt.write(om.REG_CTRL, (int(cal_enable) << 1) | (bank << 2))
        mpt.write(om.REG_CAL_CONFIG, 0x4001)
        for word, halves in enumerate(self.table):
            for half in range(2):
                mpt.write(om.CAL_BASE + 8 * word + 4 * half, halves[half])
        mpt.passes[0] = om.CalibrationRecord(SimpleNamespace(bank=bank), 1, (9000, -4000), self.products)
        mpt.next_pass = 0
        return mpt


def table_of(mpt):
    return [list(word) for word in mpt.cal]


def check(om):
    setup = Setup(om, 5)
    failures = []
    lines = []

    def fail(text):
        failures.append(text)
        if len(failures) <= 20:
            print("ERROR %s" % text)

    # the table after the pass alone, and after a host write made before it
    alone = {}
    before = {}
    for bank in range(2):
        mpt = setup.model(bank, False)
        mpt.run_passes(0)
        alone[bank] = table_of(mpt)
        for word in range(2 * om.CHANNELS):
            for half in range(2):
                mpt = setup.model(bank, False)
                mpt.write(om.CAL_BASE + 8 * word + 4 * half, setup.host[word])
                mpt.run_passes(0)
                before[bank, word, half] = table_of(mpt)
                if word // om.CHANNELS == bank:
                    kept = list(alone[bank][word])
                    kept[half] = setup.host[word]
                    if len({tuple(alone[bank][word]), tuple(before[bank, word, half][word]), tuple(kept)}) != 3:
                        fail("bank %d word %d %s half: outcomes that look alike" % (bank, word, half))

    made_steps = {}
    counts = {False: {}, True: {}}
    for name, option, hold in OUTCOMES:
        failed_before = len(failures)
        for bank in range(2):
            for word in range(2 * om.CHANNELS):
                written_bank, channel = divmod(word, om.CHANNELS)
                in_pass_bank = written_bank == bank
                for half in range(2):
                    for step in STEPS:
                        mpt = setup.model(bank, option)
                        address = om.CAL_BASE + 8 * word + 4 * half
                        try:
                            made, outcome = mpt.pass_write(address, setup.host[word], step)
                        except om.ModelError as error:
                            fail("%s: word %d, request at step %d: %s" % (name, word, step, error))
                            continue
                        where = "%s: channel %d %s, %s half, request at step %d" % (
                            name, channel, "in the pass's bank" if in_pass_bank else "in the other bank",
                            "high" if half else "low", step)
                        counts[hold][outcome] = counts[hold].get(outcome, 0) + 1
                        want_made = expected_step(channel, step, in_pass_bank, hold)
                        want_outcome = expected_outcome(om, channel, want_made, in_pass_bank)
                        if (made, outcome) != (want_made, want_outcome):
                            fail("%s: made at %d, %s; expected at %d, %s"
                                 % (where, made, outcome, want_made, want_outcome))
                            continue
                        if in_pass_bank and half == 0:
                            made_steps[hold, channel, step] = made

                        if outcome == om.READ_BY_PASS:
                            expected = before[bank, word, half]
                        else:
                            expected = [list(words) for words in alone[bank]]
                            if outcome != om.LOST:
                                expected[word][half] = setup.host[word]
                        if table_of(mpt) != expected:
                            fail("%s: table differs from the %s outcome" % (where, outcome))
        total = sum(counts[hold].values())
        lines.append("%s: %d writes, %s: %s" % (
            name, total, ", ".join("%d %s" % (counts[hold].get(outcome, 0), outcome)
                                   for outcome in (om.READ_BY_PASS, om.LOST, om.KEPT, om.OUTSIDE_PASS)),
            "PASS" if len(failures) == failed_before else "FAIL"))

    # no write lost by default, and the longest wait that the hold adds
    lost = counts[True].get(om.LOST, 0)
    if lost or not counts[False].get(om.LOST, 0):
        fail("%d writes lost by default and %d in release 2.1" % (lost, counts[False].get(om.LOST, 0)))
    waits = {}
    for (hold, channel, step), made in made_steps.items():
        if hold and (False, channel, step) in made_steps:
            waits[channel, step] = made - made_steps[False, channel, step]
    longest = max(waits.values()) if waits else None
    at = sorted(key for key, wait in waits.items() if wait == longest)
    want_at = [(0, step) for step in LONGEST_HOLD_STEPS]
    verdict = "PASS" if longest == LONGEST_HOLD and at == want_at and not lost else "FAIL"
    if verdict == "FAIL":
        fail("default: longest added wait %s cycles at %s, expected %d at %s"
             % (longest, at, LONGEST_HOLD, want_at))
    places = ", ".join("channel %d at step %d" % place for place in at[:4]) + (", ..." if len(at) > 4 else "")
    lines.append("default against release 2.1: longest added wait %s clk_dsp cycles (%s), %d writes lost: %s"
                 % (longest, places, lost, verdict))

    # a pass that does not run leaves every write as made
    failed_before = len(failures)
    for name, option, _ in OUTCOMES:
        mpt = setup.model(0, option, cal_enable=False)
        made, outcome = mpt.pass_write(om.CAL_BASE + 8, setup.host[1], 4)
        expected = [list(words) for words in setup.table]
        expected[1][0] = setup.host[1]
        if (made, outcome) != (5, om.OUTSIDE_PASS) or table_of(mpt) != expected:
            fail("skipped pass, %s: made at %d, %s" % (name, made, outcome))
    lines.append("skipped pass: write made as it comes: %s" % ("PASS" if len(failures) == failed_before else "FAIL"))
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="check the model's outcomes of host calibration writes during a pass")
    parser.add_argument("--model", default=os.path.join(ROOT, "ojai_model.py"), help="the model to check")
    arguments = parser.parse_args()
    lines, failures = check(load_model(arguments.model))
    for line in lines:
        print(line)
    if failures:
        print("cal_write_check: FAIL (%d errors)" % len(failures))
        sys.exit(1)
    print("cal_write_check: PASS")


if __name__ == "__main__":
    main()
