#!/usr/bin/env python3
"""Writes the top's chain list again after a partition's chains changed."""

import argparse
import re
import sys

LINE = re.compile(r"^(\d+) (\S+) (\S+) (\S+) (\d+)$")


def read_chains(path):
    chains = {}
    with open(path) as source:
        for line in source:
            match = LINE.match(line.strip())
            if match:
                chains[int(match.group(1))] = int(match.group(5))
    if not chains:
        sys.exit(f"top_chains: no chain in {path}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-partition", required=True)
    parser.add_argument("--new-partition", required=True)
    parser.add_argument("--top", required=True, help="the top's chain list, rewritten in place")
    parser.add_argument("--copies", type=int, default=4)
    args = parser.parse_args()

    old = read_chains(args.old_partition)
    new = read_chains(args.new_partition)
    if old.keys() != new.keys():
        sys.exit("top_chains: the partition's chain indices changed")

    lines = open(args.top).read().splitlines()
    seen = set()
    output = []
    for line in lines:
        match = LINE.match(line.strip())
        if match and match.group(2) == "clk_core":
            index = int(match.group(1))
            if index not in new:
                sys.exit(f"top_chains: the partition has no segment {index}")
            flops = int(match.group(5)) + args.copies * (new[index] - old[index])
            line = f"{index} clk_core {match.group(3)} {match.group(4)} {flops}"
            seen.add(index)
        output.append(line)
    if seen != set(new.keys()):
        sys.exit("top_chains: the top does not carry every partition chain")
    with open(args.top, "w") as target:
        target.write("\n".join(output) + "\n")


if __name__ == "__main__":
    main()
