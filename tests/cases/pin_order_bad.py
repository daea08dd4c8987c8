#!/usr/bin/env python3
"""Copies of the pin order list with one fault each: a short line, an unknown edge, a wrong layer, a repeated pin."""

import argparse
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pin_order", help="good pin order list")
    parser.add_argument("output", help="folder for the bad copies")
    args = parser.parse_args()

    with open(args.pin_order) as source:
        lines = source.readlines()
    rows = [index for index, line in enumerate(lines) if not line.startswith("#") and not line.startswith("edge\t")]
    west = next(index for index in rows if lines[index].startswith("west\t"))
    first, last = rows[0], rows[-1]

    # Each fault sits on one line of the good list
    faults = {
        "short_line": (west, "\t".join(lines[west].split("\t")[:3]) + "\n"),
        "unknown_edge": (first, lines[first].replace("north\t", "top\t", 1)),
        "wrong_layer": (west, lines[west].replace("\tM4\t", "\tM5\t", 1)),
        "repeated_pin": (last, lines[last].rsplit("\t", 1)[0] + "\t" + lines[first].rsplit("\t", 1)[1]),
    }

    os.makedirs(args.output, exist_ok=True)
    for name, (index, text) in faults.items():
        copy = list(lines)
        copy[index] = text
        with open(f"{args.output}/{name}.tsv", "w") as output:
            output.writelines(copy)
        print(f"{name}: line {index + 1} {text.strip()!r}")


if __name__ == "__main__":
    main()
