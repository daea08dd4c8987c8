#!/usr/bin/env python3
"""Copy a stitched netlist with the SI pin of one flop, halfway along a chain, left open."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("order", help="chain order written by the stitch (scan_chains.tsv)")
    parser.add_argument("chain", type=int)
    parser.add_argument("output")
    args = parser.parse_args()

    members = []
    with open(args.order) as order:
        order.readline()
        for line in order:
            chain, _, instance = line.rstrip("\n").split("\t")
            if int(chain) == args.chain:
                members.append(instance)
    if not members:
        sys.exit(f"chain {args.chain} not found in {args.order}")

    # The database escapes brackets in names, the netlist writes them as escaped identifiers.
    victim = members[len(members) // 2].replace("\\", "")
    with open(args.netlist) as source:
        text = source.read()
    cell = re.compile(r"^\s*SDFH\w+\s+\\?" + re.escape(victim) + r"\s*\(.*?\);", re.M | re.S)
    found = cell.search(text)
    if not found:
        sys.exit(f"{victim} not found in {args.netlist}")
    cut, count = re.subn(r"\.SI\([^)]*\)", ".SI()", found.group(0))
    if count != 1:
        sys.exit(f"{victim} has {count} SI connections")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as output:
        output.write(text[:found.start()] + cut + text[found.end():])
    print(f"SI of {victim} (flop {len(members) // 2} of {len(members)} on chain {args.chain}) left open")


if __name__ == "__main__":
    main()
