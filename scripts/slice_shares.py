#!/usr/bin/env python3
"""Share of each unit's cells whose centre lies in the unit's own slice, from one or more unit box
files written by flow/clos_sch/unit_boxes.tcl (one column each)."""

import argparse
import sys

UNITS = ("intake", "disp", "cm", "cfg")


def read_boxes(path):
    outline = {}
    counts = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind in ("die", "core"):
            outline[kind] = [float(value) for value in fields[1:5]]
        elif kind == "slices":
            outline["slices"] = int(fields[1])
        elif kind in UNITS:
            if len(fields) != 6:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            if fields[1] == "-":
                # config_builder's shared cells belong to no slice
                continue
            slice_index = int(fields[1])
            lx, ly, ux, uy = (float(value) for value in fields[2:6])
            counts.setdefault((kind, slice_index), [0, 0])
            counts[(kind, slice_index)][1] += 1
            core_lx, core_ly, core_ux, core_uy = outline["core"]
            width = (core_ux - core_lx) / outline["slices"]
            inside = int(((lx + ux) / 2 - core_lx) // width) == slice_index
            counts[(kind, slice_index)][0] += inside
    if "core" not in outline or "slices" not in outline:
        raise ValueError(f"{path}: no core or slice count")
    return outline["slices"], counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", action="append", default=[], help="column heading, once per file")
    parser.add_argument("boxes", nargs="+")
    args = parser.parse_args()
    labels = args.label + args.boxes[len(args.label):]
    tables = []
    for path in args.boxes:
        try:
            tables.append(read_boxes(path))
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
    slices = tables[0][0]
    width = max(16, max(len(label) for label in labels) + 2)
    print("unit      " + "".join(f"{label:>{width}}" for label in labels))
    for kind in UNITS:
        for slice_index in range(slices):
            cells = []
            for _, counts in tables:
                inside, total = counts.get((kind, slice_index), (0, 0))
                cells.append(f"{100.0 * inside / total:6.0f}% {total:6d}" if total else "-")
            print(f"{kind:<6} {slice_index}  " + "".join(f"{cell:>{width}}" for cell in cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
