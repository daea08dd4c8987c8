#!/usr/bin/env python3
"""Copy the kit update's scaled RC files with one M6 capacitance of the extraction rules also scaled."""

import argparse
import os
import re
import shutil
import sys

NUMBER = r"[-+]?[\d.]+(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scaled", help="folder written by scripts/kit_update.py")
    parser.add_argument("output", help="folder for the bad copy")
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    shutil.copy(f"{args.scaled}/setRC.tcl", f"{args.output}/setRC.tcl")
    with open(f"{args.scaled}/rcx_patterns.rules") as source:
        lines = source.readlines()

    # First M6 row with a nonzero fringe capacitance, outside the resistance tables
    metal = table = None
    for index, line in enumerate(lines):
        header = re.match(r"^Metal (\d+) (\w+)", line)
        if header:
            metal, table = int(header.group(1)), header.group(2)
        row = ROW.match(line.strip())
        if row and metal == 6 and table != "RESOVER" and float(row.group(3)) != 0:
            spacing, coupling, fringe, resistance = row.groups()
            lines[index] = f"{spacing} {coupling} {float(fringe) * 1.1:.6g} {resistance}\n"
            break
    else:
        sys.exit(f"no M6 capacitance found in {args.scaled}/rcx_patterns.rules")

    with open(f"{args.output}/rcx_patterns.rules", "w") as output:
        output.writelines(lines)
    print(f"rules line {index + 1}, M6 {table}: fringe {fringe} scaled to {float(fringe) * 1.1:.6g}")


if __name__ == "__main__":
    main()
