#!/usr/bin/env python3
"""Nets of a SPEF file whose resistor network falls apart in pieces."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--prefix", default="", help="only nets whose names start so")
    parser.add_argument("--nets", help="only the nets listed in this file, each of which must be found")
    args = parser.parse_args()
    listed = None
    if args.nets:
        with open(args.nets) as source:
            listed = set(source.read().split())
    seen = set()

    names = {}
    net = None
    section = None
    split = []
    edges = []
    pins = []
    with open(args.spef) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if section == "names" and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
                continue
            if fields[0] == "*NAME_MAP":
                section = "names"
            elif fields[0] == "*D_NET":
                net = names.get(fields[1], fields[1])
                section = None
                edges = []
                pins = []
            elif fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields[0] == "*END":
                chosen = net is not None and net.startswith(args.prefix)
                if listed is not None:
                    chosen = chosen and net in listed
                    seen.add(net)
                if chosen and pieces(pins, edges) > 1:
                    split.append(net)
                net = None
                section = None
            elif net is not None and section == "*CONN" and fields[0] in ("*I", "*P"):
                pins.append(fields[1])
            elif net is not None and section == "*RES" and len(fields) >= 4:
                edges.append((fields[1], fields[2]))
    if net is not None:
        sys.exit(f"spef_split_nets: {args.spef} ends inside a net")
    if listed is not None and listed - seen:
        sys.exit(f"spef_split_nets: not in {args.spef}: {' '.join(sorted(listed - seen))}")
    for name in split:
        print(name)


# Pieces of the network that hold a pin; a pin on no resistor is a piece too.
def pieces(pins, edges):
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in edges:
        parent[root(first)] = root(second)
    return len({root(pin) for pin in pins})


if __name__ == "__main__":
    main()
