#!/usr/bin/env python3
"""Count the cells of a netlist that the ASAP7 kit update bans, and the SLVT share."""

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.25

# Smallest cell of each banned function, in every Vt (areas from the kit's Liberty, um2)
SMALLEST = {
    "XOR2xp5": "smallest XOR2 (0.131)",
    "XNOR2xp5": "smallest XNOR2 (0.131)",
    "MAJIxp5": "smallest majority, inverting (0.102)",
    "MAJx2": "smallest majority, non-inverting (0.131)",
    "FAx1": "full adder, the only one (0.204)",
}

CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.S)


def read_modules(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        cells = Counter()
        for statement in body.split(";"):
            found = INSTANCE.match(statement)
            if found and found.group(1) not in KEYWORDS:
                cells[found.group(1)] += 1
        modules[name] = cells
    return modules


def flatten(modules, name, memo):
    if name not in memo:
        total = Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, number in flatten(modules, cell, memo).items():
                    total[leaf] += count * number
            else:
                total[cell] += count
        memo[name] = total
    return memo[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module (default: the one that no other module instantiates)")
    parser.add_argument("--no-banned", action="store_true", help="also fail on any banned instance (after the ECO)")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if not modules:
        sys.exit(f"{args.netlist}: no module found")
    top = args.top
    if top is None:
        used = {cell for cells in modules.values() for cell in cells}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            sys.exit(f"{args.netlist}: cannot tell the top from {tops}, name it with --top")
        top = tops[0]
    cells = flatten(modules, top, {})

    by_vt = Counter()
    macros = Counter()
    physical = 0
    flops = 0
    banned = Counter()
    for cell, count in cells.items():
        found = CELL_NAME.match(cell)
        if not found:
            macros[cell] += count
            continue
        base, vt = found.groups()
        if PHYSICAL.match(base):
            physical += count
            continue
        by_vt[vt] += count
        if FLOP.match(base):
            flops += count
            if vt == "SL":
                banned["SLVT flip-flop"] += count
        if base in SMALLEST:
            banned[base] += count

    total = sum(by_vt.values())
    slvt_share = by_vt["SL"] / total if total else 0.0
    print(f"netlist {args.netlist}, top {top}")
    print(f"{'standard cells':<52}{total:>8}")
    for vt, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("SRAM", "SRAM Vt")):
        if by_vt[vt] or vt != "SRAM":
            share = by_vt[vt] / total if total else 0.0
            print(f"  {label:<50}{by_vt[vt]:>8}  {100 * share:5.1f}%")
    print(f"{'flip-flops':<52}{flops:>8}")
    for macro, count in sorted(macros.items()):
        print(f"{'macro ' + macro:<52}{count:>8}")
    if physical:
        print(f"{'tap, fill and decap (not counted)':<52}{physical:>8}")
    print("banned by the kit update")
    print(f"  {'SLVT flip-flops, scan or not':<50}{banned['SLVT flip-flop']:>8}")
    for base, label in SMALLEST.items():
        print(f"  {base + ', ' + label:<50}{banned[base]:>8}")
    print(f"  {'total':<50}{sum(banned.values()):>8}")

    failures = []
    if slvt_share > SLVT_LIMIT:
        failures.append(f"SLVT share {100 * slvt_share:.1f}% is above {100 * SLVT_LIMIT:.0f}%")
    if args.no_banned and sum(banned.values()):
        failures.append(f"{sum(banned.values())} banned instances remain")
    for failure in failures:
        print(f"FAIL: {failure}")
    if not failures:
        print("PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
