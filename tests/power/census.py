#!/usr/bin/env python3
import argparse
import re
import sys

FIELDS = ("edges", "reads", "writes", "men_without_access", "ren_without_men", "wen_without_men")
PORTS = 12


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    args = parser.parse_args()
    try:
        text = open(args.log).read()
    except OSError as error:
        sys.exit(f"memory_enables: FAIL (no log: {error})")
    if not re.search(r"^BENCH PASS", text, re.M) or re.search(r"BENCH FAIL", text):
        sys.exit("memory_enables: FAIL (the workload run did not pass)")

    rows = []
    for line in text.splitlines():
        if not line.startswith("CENSUS "):
            continue
        words = line.split()
        port = words[1].replace("ojai_mpt_tb.dut.", "").replace(".u_macro.census_", " port ").upper().lower()
        values = dict(zip(words[2::2], map(int, words[3::2])))
        if set(values) != set(FIELDS):
            sys.exit(f"memory_enables: FAIL (unread line: {line})")
        rows.append((port, values))
    if len(rows) != PORTS:
        sys.exit(f"memory_enables: FAIL ({len(rows)} memory ports counted, not {PORTS})")

    print(f"{'port':28} {'edges':>7} {'reads':>7} {'writes':>7} {'MEN idle':>9} {'REN idle':>9} {'WEN idle':>9}")
    faults = []
    for port, values in sorted(rows):
        print(f"{port:28} " + " ".join(f"{values[field]:>{9 if 'without' in field else 7}}" for field in FIELDS))
        for field in FIELDS[3:]:
            if values[field]:
                faults.append(f"{port} {field} {values[field]}")
        if not values["reads"] + values["writes"]:
            faults.append(f"{port} never accessed")
    if faults:
        print("memory_enables: FAIL (" + "; ".join(faults) + ")")
        sys.exit(1)
    print("memory_enables: PASS (every enable only with its access)")


if __name__ == "__main__":
    main()
