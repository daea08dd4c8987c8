#!/usr/bin/env python3
"""Draw the placed cells of clos_sch by unit, as SVG, from the list that unit_boxes.tcl writes."""

import argparse
import sys
from collections import defaultdict

SCALE = 4.5
MARGIN = 20
TOP = 34
LEGEND_ROW = 20
LEGEND_COLUMNS = 3
FONT = 'font-family="DejaVu Sans"'

FILL = "#e4e4e4"
TAP = "#c8c8c8"
BUFFER = "#8c8c8c"
SRAM = "#3a4450"
SPARE = "#ff00cc"

# One hue per unit kind, in four shades that repeat every fourth slice
SLICED = {
    "intake": ("#0d3b8c", "#2f6fd6", "#74a6ee", "#b5d1f7"),
    "disp": ("#8c3d00", "#d66d00", "#f4a64d", "#fbd39b"),
    "cm": ("#0e5a26", "#2f9b4b", "#76ca8c", "#bfe7c9"),
}
LABELS = {"intake": "I", "disp": "D", "cm": "C"}

SINGLE = {
    "cfg": "#7b4fc0",
    "pass1": "#c0202e",
    "pass2": "#8a1240",
    "pass": "#ee8f9b",
    "ring": "#0f9a9a",
    "timer": "#e0c000",
    "buffer": BUFFER,
    "tap": TAP,
}

LEGEND = [
    ("intake", "notice intake (u_intake)"),
    ("disp", "IM dispatcher (u_disp)"),
    ("cm", "CM stage (u_cm)"),
    ("cfg", "config builder (u_cfg)"),
    ("sram", "counter SRAM"),
    ("pass1", "pass-through stage 1"),
    ("pass2", "pass-through stage 2"),
    ("pass", "pass-through inverters, buffers"),
    ("ring", "ring node (u_ring)"),
    ("timer", "cell timer (u_timer)"),
    ("buffer", "clock, port, repair buffers"),
    ("spare", "spare-cell module"),
    ("fill", "fill and taps"),
]
NOTE = ("Shades repeat every fourth slice. Labels Ik, Dk and Ck sit on the main group of the intake, dispatcher and "
        "CM stage of slice k.", "Black outlines are placement fences, grey lines the slice boundaries. Each spare-cell module "
        "is marked by a diamond of 4 um radius.")

# Labels go on the 20 um square that holds the most of a unit's cell area.
LABEL_BIN = 4.0
SPARE_MARK = 4.0
LABEL_REACH = 2


def colour(unit, slice_index):
    if unit == "spare":
        return SPARE
    if unit in SLICED:
        return SLICED[unit][int(slice_index) % len(SLICED[unit])]
    if unit in SINGLE:
        return SINGLE[unit]
    raise ValueError(f"unknown unit {unit}")


def read_boxes(path):
    outline = {}
    fences = []
    cells = []
    srams = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind in ("die", "core"):
                    outline[kind] = [float(value) for value in fields[1:5]]
                elif kind == "slices":
                    outline[kind] = float(fields[1])
                elif kind == "fence":
                    fences.append((fields[1], [float(value) for value in fields[2:6]]))
                elif kind == "sram":
                    srams.append((fields[1], [float(value) for value in fields[2:6]]))
                elif len(fields) == 6:
                    colour(kind, fields[1])
                    cells.append((kind, fields[1], [float(value) for value in fields[2:6]]))
                else:
                    raise ValueError("wrong field count")
            except ValueError as error:
                sys.exit(f"{path}:{number}: {error}: {line.strip()}")
    missing = {"die", "core", "slices"} - outline.keys()
    if missing:
        sys.exit(f"{path}: no {', '.join(sorted(missing))} line")
    # A renamed unit would fall among the buffers unseen, so every unit of every slice must be there.
    found = {(unit, slice_index) for unit, slice_index, box in cells}
    found |= {("sram", slice_index) for slice_index, box in srams}
    slices = [str(k) for k in range(int(outline["slices"]))]
    expected = [(unit, slice_index) for unit in list(SLICED) + ["sram"] for slice_index in slices]
    expected += [(unit, "-") for unit in SINGLE if unit != "cfg"]
    absent = [f"{unit} {slice_index}" for unit, slice_index in expected if (unit, slice_index) not in found]
    if absent:
        sys.exit(f"{path}: no cells of {', '.join(absent)}")
    return outline, fences, cells, srams


# Cells of one colour that abut in a row become one rectangle, and each colour is drawn as one path.
# ImageMagick's own SVG renderer slows down with the square of the number of shapes, and takes
# minutes over one rectangle per cell.
def colour_paths(cells):
    rows = defaultdict(list)
    for unit, slice_index, (lx, ly, ux, uy) in cells:
        rows[(ly, uy)].append((lx, ux, colour(unit, slice_index)))
    paths = defaultdict(list)
    for (ly, uy), row in rows.items():
        row.sort()
        start, end, fill = row[0]
        for lx, ux, next_fill in row[1:]:
            if next_fill == fill and lx - end < 1e-3:
                end = max(end, ux)
                continue
            paths[fill].append((start, ly, end, uy))
            start, end, fill = lx, ux, next_fill
        paths[fill].append((start, ly, end, uy))
    return paths


def label_points(cells):
    area = defaultdict(lambda: defaultdict(float))
    for unit, slice_index, (lx, ly, ux, uy) in cells:
        if unit in LABELS:
            bin_index = (int((lx + ux) / 2 // LABEL_BIN), int((ly + uy) / 2 // LABEL_BIN))
            area[(unit, slice_index)][bin_index] += (ux - lx) * (uy - ly)
    points = {}
    reach = range(-LABEL_REACH, LABEL_REACH + 1)
    for group, bins in area.items():
        def around(centre):
            return sum(bins.get((centre[0] + i, centre[1] + j), 0.0) for i in reach for j in reach)
        best = max(bins, key=around)
        points[group] = ((best[0] + 0.5) * LABEL_BIN, (best[1] + 0.5) * LABEL_BIN)
    return points


def write_svg(outline, fences, cells, srams, out):
    die_lx, die_ly, die_ux, die_uy = outline["die"]
    core_lx, core_ly, core_ux, core_uy = outline["core"]
    slice_count = int(outline["slices"])
    plot_width = (die_ux - die_lx) * SCALE
    plot_height = (die_uy - die_ly) * SCALE
    legend_rows = -(-len(LEGEND) // LEGEND_COLUMNS)
    legend_top = TOP + plot_height + 14
    width = plot_width + 2 * MARGIN
    height = legend_top + legend_rows * LEGEND_ROW + 14 * len(NOTE) + 10

    def x(value):
        return MARGIN + (value - die_lx) * SCALE

    def y(value):
        return TOP + (die_uy - value) * SCALE

    def rect(box, style):
        lx, ly, ux, uy = box
        return (f'<rect x="{x(lx):.2f}" y="{y(uy):.2f}" width="{(ux - lx) * SCALE:.2f}" '
                f'height="{(uy - ly) * SCALE:.2f}" {style}/>\n')

    def text(left, baseline, size, words, style=""):
        return f'<text x="{left:.1f}" y="{baseline:.1f}" font-size="{size}" {FONT} {style}>{words}</text>\n'

    out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
    out.write("<!-- Generated by scripts/unit_picture.py from the list that flow/clos_sch/unit_boxes.tcl writes -->\n")
    out.write(f'<rect width="{width:.0f}" height="{height:.0f}" fill="white"/>\n')
    out.write(text(MARGIN, 14, 13, f"clos_sch routed cells by unit, die {die_ux - die_lx:.2f} x "
                   f"{die_uy - die_ly:.2f} um, north up, supplies hidden"))

    # Core, in the colour of the fillers that cover every free site
    out.write(rect(outline["core"], f'fill="{FILL}"'))

    # Cells
    for fill, boxes in colour_paths(cells).items():
        steps = []
        for lx, ly, ux, uy in boxes:
            cell_width = (ux - lx) * SCALE
            steps.append(f"M{x(lx):.2f} {y(uy):.2f}h{cell_width:.2f}v{(uy - ly) * SCALE:.2f}h{-cell_width:.2f}z")
        out.write(f'<path fill="{fill}" d="{"".join(steps)}"/>\n')

    for slice_index, box in srams:
        out.write(rect(box, f'fill="{SRAM}"'))
        centre_x = x((box[0] + box[2]) / 2)
        centre_y = y((box[1] + box[3]) / 2)
        out.write(text(centre_x, centre_y - 2, 10, "SRAM", 'fill="white" text-anchor="middle"'))
        out.write(text(centre_x, centre_y + 12, 12, slice_index, 'fill="white" text-anchor="middle"'))

    # Die, fences and slices
    # ImageMagick draws no outline of a rectangle or path, so outlines are drawn as lines.
    def outline_lines(box, stroke):
        lx, ly, ux, uy = box
        corners = [(lx, ly), (ux, ly), (ux, uy), (lx, uy), (lx, ly)]
        for (x1, y1), (x2, y2) in zip(corners, corners[1:]):
            out.write(f'<line x1="{x(x1):.2f}" y1="{y(y1):.2f}" x2="{x(x2):.2f}" y2="{y(y2):.2f}" {stroke}/>\n')

    outline_lines(outline["die"], 'stroke="#505050" stroke-width="0.6"')
    for name, box in fences:
        outline_lines(box, 'stroke="black" stroke-width="1"')
    slice_width = (core_ux - core_lx) / slice_count
    for k in range(slice_count + 1):
        edge = x(core_lx + k * slice_width)
        out.write(f'<line x1="{edge:.2f}" y1="{y(die_uy) - 4:.2f}" x2="{edge:.2f}" y2="{y(die_ly):.2f}" '
                  'stroke="#505050" stroke-width="0.6"/>\n')
    for k in range(slice_count):
        out.write(text(x(core_lx + (k + 0.5) * slice_width), TOP - 5, 12, f"slice {k}", 'text-anchor="middle"'))

    # Spare modules
    # A diamond is the set of points at one Manhattan distance, the measure of the spares' reach.
    modules = defaultdict(list)
    for unit, module, (lx, ly, ux, uy) in cells:
        if unit == "spare":
            modules[module].append(((lx + ux) / 2, (ly + uy) / 2))
    for points in modules.values():
        centre_x = sum(point[0] for point in points) / len(points)
        centre_y = sum(point[1] for point in points) / len(points)
        corners = [(centre_x - SPARE_MARK, centre_y), (centre_x, centre_y + SPARE_MARK),
                   (centre_x + SPARE_MARK, centre_y), (centre_x, centre_y - SPARE_MARK), (centre_x - SPARE_MARK, centre_y)]
        for (x1, y1), (x2, y2) in zip(corners, corners[1:]):
            out.write(f'<line x1="{x(x1):.2f}" y1="{y(y1):.2f}" x2="{x(x2):.2f}" y2="{y(y2):.2f}" '
                      f'stroke="{SPARE}" stroke-width="2"/>\n')

    # Unit labels
    for (unit, slice_index), (label_x, label_y) in sorted(label_points(cells).items()):
        out.write(f'<rect x="{x(label_x) - 11:.1f}" y="{y(label_y) - 8:.1f}" width="22" height="15" rx="3" '
                  'fill="white" fill-opacity="0.85"/>\n')
        out.write(text(x(label_x), y(label_y) + 4, 11, f"{LABELS[unit]}{slice_index}",
                       'font-weight="bold" text-anchor="middle"'))

    # Legend
    column_width = plot_width / LEGEND_COLUMNS
    for index, (unit, label) in enumerate(LEGEND):
        left = MARGIN + (index // legend_rows) * column_width
        top = legend_top + (index % legend_rows) * LEGEND_ROW
        if unit in SLICED:
            swatches = SLICED[unit]
        elif unit == "sram":
            swatches = (SRAM,)
        elif unit == "fill":
            swatches = (FILL, TAP)
        elif unit == "spare":
            swatches = (SPARE,)
        else:
            swatches = (SINGLE[unit],)
        for offset, swatch in enumerate(swatches):
            out.write(f'<rect x="{left + 13 * offset:.1f}" y="{top:.1f}" width="12" height="12" fill="{swatch}"/>\n')
        out.write(text(left + 58, top + 10, 12, label))
    for index, line in enumerate(NOTE):
        out.write(text(MARGIN, legend_top + legend_rows * LEGEND_ROW + 8 + 14 * index, 11, line))
    out.write("</svg>\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("boxes", help="list written by flow/clos_sch/unit_boxes.tcl")
    parser.add_argument("svg", help="picture to write")
    args = parser.parse_args()
    outline, fences, cells, srams = read_boxes(args.boxes)
    with open(args.svg, "w") as out:
        write_svg(outline, fences, cells, srams, out)


if __name__ == "__main__":
    main()
