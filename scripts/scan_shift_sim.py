#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

CHAIN_CLOCKS = {0: "clk_dsp", 1: "clk_dsp", 2: "clk_dsp", 3: "clk_dsp",
                4: "clk_dsp", 5: "clk_dsp", 6: "clk_dsp", 7: "hclk"}


def fail(message):
    print(f"scan_shift_sim: FAIL ({message})")
    sys.exit(1)


def stitched_chains(path):
    chains = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"no stitch report: {error}")
    for chain, clock, flops in re.findall(r"^scan: chain (\d+) on (\S+), (\d+) flops", text, re.M):
        chains[int(chain)] = (clock, int(flops))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stitch", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("simulator", nargs="+")
    args = parser.parse_args()

    chains = stitched_chains(args.stitch)
    missing = sorted(set(CHAIN_CLOCKS) - set(chains))
    if missing:
        fail(f"chains {missing} not in {args.stitch}")

    try:
        netlist = open(args.netlist).read()
    except OSError as error:
        fail(f"no netlist: {error}")
    names = [name.lstrip("\\") for name in re.findall(r"^\s*sg13g2_sdf\w+\s+(\S+)", netlist, re.M)]
    spare_flops = sum(name.startswith(args.spare_prefix) for name in names)
    scan_flops = len(names) - spare_flops
    stitched = sum(flops for _, flops in chains.values())

    print(f"netlist {args.netlist}")
    print(f"stitch report {args.stitch}")
    problems = []
    for chain, clock in CHAIN_CLOCKS.items():
        if chains[chain][0] != clock:
            problems.append(f"chain {chain} stitched on {chains[chain][0]}, not {clock}")
    print(f"scan flops in the netlist {scan_flops}, on the stitched chains {stitched}; spare flops, off the chains, {spare_flops}")
    if scan_flops != stitched:
        problems.append("flop count differs from the stitching")

    plusargs = [f"+length{chain}={chains[chain][1]}" for chain in sorted(CHAIN_CLOCKS)]
    command = args.simulator + [args.netlist] + plusargs
    try:
        with open(args.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    except OSError as error:
        fail(f"simulator did not start: {error}")
    output = open(args.log).read()
    table = re.findall(r"^(?:chain  expected|\s+\d+\s+\d+\s+-?\d+\s).*$|^shifted .*$", output, re.M)
    print("\n".join(table))
    if result.returncode != 0:
        problems.append(f"simulator exit {result.returncode}, see {args.log}")
    if not re.search(r"^scan shift simulation: PASS", output, re.M):
        problems.append("chains do not shift as stitched")

    if problems:
        fail("; ".join(problems))
    print("scan_shift_sim: PASS")


if __name__ == "__main__":
    main()
