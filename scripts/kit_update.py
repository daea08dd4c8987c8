#!/usr/bin/env python3
"""Derive the updated ASAP7 kit from the installed one: banned cells, RC estimates and extraction rules."""

# What is scaled
# The update adds 10% to the wire capacitance of M2 to M5. In setRC.tcl that is the -capacitance of
# the set_layer_rc lines of those four layers and of the averaged set_wire_rc lines for signal and
# clock wires. The placement estimate of every signal net uses the averaged signal line, and most of
# those wires lie on M2 to M5, so it takes the full 10%. The vias and every resistance are left as
# they are.
# In the OpenRCX rules each table belongs to the wire on the metal named in its header, and its rows
# read spacing, coupling to the neighbour at that spacing, fringe (ground) capacitance and
# resistance. The coupling and fringe columns of the OVER, UNDER, DIAGUNDER and OVERUNDER tables of
# metals 2 to 5 are scaled, so an M2 wire over M1 changes but an M1 wire under M2 does not. The
# RESOVER tables hold only spacings and resistance and are copied unchanged, and so is every other
# metal, the header and the spacing and resistance columns.

import argparse
import glob
import gzip
import os
import re
import sys

SCALE = 1.1
SCALED_METALS = range(2, 6)
VT_SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

# Families that the derivation must arrive at, in every Vt
EXPECTED_SMALLEST = ("XOR2xp5", "XNOR2xp5", "MAJIxp5", "FAx1")
EXPECTED_SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_SL$")


# Liberty reading
# The kit's Liberty puts each group header and attribute on a line of its own, so the files are read
# line by line and only lines with a brace or a colon are looked at. A simple attribute may end at
# the line instead of a semicolon (the kit's BUFx10 area does).

LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIBERTY_STRING = re.compile(r'"(?:[^"\\]|\\.)*"')
LIBERTY_GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^"]*?)"?\s*\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;"]*?)\s*;?\s*$')
SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank")
STATE_GROUPS = SEQUENTIAL_GROUPS + ("statetable",)


def read_liberty(path):
    """Cells of one Liberty file: area, input pins, output functions and whether it stores state."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = LIBERTY_COMMENT.sub("", source.read())
    cells = {}
    stack = []
    for number, line in enumerate(text.split("\n"), 1):
        if "{" not in line and "}" not in line and ":" not in line:
            continue
        line = line.strip()
        bare = LIBERTY_STRING.sub('""', line) if '"' in line else line
        if "{" in bare:
            found = LIBERTY_GROUP.match(line)
            group, name = found.groups() if found else ("", "")
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cell = {"area": None, "inputs": [], "outputs": {}, "state": None}
                cells[name] = cell
            elif group in STATE_GROUPS and len(stack) == 3 and stack[1][0] == "cell":
                cell["state"] = group
        elif ":" in bare and len(stack) in (2, 3) and stack[1][0] == "cell":
            found = LIBERTY_ATTRIBUTE.match(line)
            attribute, value = found.groups() if found else ("", "")
            if len(stack) == 2 and attribute == "area":
                cell["area"] = float(value)
            elif len(stack) == 3 and stack[2][0] == "pin":
                if attribute == "direction" and value == "input":
                    cell["inputs"].append(stack[2][1])
                elif attribute == "function":
                    cell["outputs"][stack[2][1]] = value.strip('"')
        for _ in range(bare.count("}")):
            if not stack:
                sys.exit(f"{path}:{number}: unbalanced braces")
            stack.pop()
    if stack:
        sys.exit(f"{path}: {len(stack)} groups left open")
    if not cells:
        sys.exit(f"{path}: no cell found")
    for name, cell in cells.items():
        if cell["area"] is None:
            sys.exit(f"{path}: cell {name} has no area")
    return cells


# Boolean functions as truth tables
# Each signal is an integer whose bit r is its value in row r of the table over the cell's inputs.

FUNCTION_TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def truth_table(expression, inputs):
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    columns = {}
    for index, pin in enumerate(inputs):
        columns[pin] = sum(1 << row for row in range(rows) if row >> index & 1)
    tokens = [word or symbol for word, symbol in FUNCTION_TOKEN.findall(expression) if (word or symbol).strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # Liberty precedence, loosest first: | +, then & * and juxtaposition, then ^, then ! and '
    def disjunction():
        value = conjunction()
        while peek() in ("|", "+"):
            take()
            value |= conjunction()
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            value &= exclusive()
        return value

    def exclusive():
        value = negation()
        while peek() == "^":
            take()
            value ^= negation()
        return value

    def negation():
        if peek() == "!":
            take()
            return full & ~negation()
        value = primary()
        while peek() == "'":
            take()
            value = full & ~value
        return value

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError("missing )")
            return value
        if token in ("0", "1"):
            return full if token == "1" else 0
        if token in columns:
            return columns[token]
        raise ValueError(f"unknown term {token!r}")

    try:
        value = disjunction()
        if position != len(tokens):
            raise ValueError(f"trailing {tokens[position]!r}")
    except (ValueError, IndexError) as error:
        raise ValueError(f"cannot read function {expression!r}: {error}") from None
    return value


def reference_tables(count):
    """Parity and majority of count inputs, and their inverses."""
    rows = 1 << count
    full = (1 << rows) - 1
    parity = sum(1 << row for row in range(rows) if bin(row).count("1") % 2)
    majority = sum(1 << row for row in range(rows) if bin(row).count("1") * 2 > count)
    return {"parity": parity, "inverse parity": full & ~parity,
            "majority": majority, "inverse majority": full & ~majority}


def classify(cell):
    """The banned function that a combinational cell computes, or None."""
    if cell["state"] or not cell["outputs"]:
        return None
    inputs = cell["inputs"]
    tables = sorted(truth_table(function, inputs) for function in cell["outputs"].values())
    if len(inputs) == 2 and len(tables) == 1:
        reference = reference_tables(2)
        if tables[0] == reference["parity"]:
            return "XOR2"
        if tables[0] == reference["inverse parity"]:
            return "XNOR2"
    if len(inputs) == 3:
        reference = reference_tables(3)
        sums = [table for table in tables if table in (reference["parity"], reference["inverse parity"])]
        carries = [table for table in tables if table in (reference["majority"], reference["inverse majority"])]
        if len(tables) == 1 and carries:
            return "majority"
        if sums and carries and len(tables) == 2:
            return "full adder"
    return None


def read_kit(kit, corner):
    """Cells of every Liberty file of one corner, by Vt, and the files read."""
    cells = {}
    files = []
    for vt in VT_SUFFIX:
        paths = sorted(glob.glob(f"{kit}/lib/NLDM/asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*"))
        if not paths:
            sys.exit(f"no {vt} Liberty at corner {corner} under {kit}/lib/NLDM")
        cells[vt] = {}
        for path in paths:
            cells[vt].update(read_liberty(path))
        files += paths
    return cells, files


def derive_banned(cells):
    banned = {}

    # Every SLVT flop and latch
    # Clock gates hold their state in a statetable and stay allowed.
    for name, cell in sorted(cells["SLVT"].items()):
        if cell["state"] in SEQUENTIAL_GROUPS:
            banned[name] = f"SLVT sequential cell ({cell['state']} group)"

    # Smallest cell of each function, per Vt
    for vt, library in cells.items():
        by_function = {}
        for name, cell in library.items():
            try:
                function = classify(cell)
            except ValueError as error:
                sys.exit(f"{name}: {error}")
            if function:
                by_function.setdefault(function, []).append((cell["area"], name))
        for function in ("XOR2", "XNOR2", "majority", "full adder"):
            candidates = sorted(by_function.get(function, []))
            if not candidates:
                sys.exit(f"no {function} cell found in the {vt} Liberty")
            smallest = candidates[0][0]
            larger = ", ".join(f"{name.split('_')[0]} {area:g}" for area, name in candidates if area > smallest)
            for area, name in candidates:
                if area == smallest:
                    banned[name] = f"smallest {vt} {function}, area {area:g} um2, " + \
                        (f"larger: {larger}" if larger else "the only one")
    return banned


def expected_banned(cells):
    names = {name for name in cells["SLVT"] if EXPECTED_SEQUENTIAL.match(name)}
    for base in EXPECTED_SMALLEST:
        names |= {f"{base}_ASAP7_75t_{suffix}" for suffix in VT_SUFFIX.values()}
    return names


# Scaling

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
RULES_ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*$")
RULES_TABLE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
LAYER_RC = re.compile(rf"^(set_layer_rc\s+-layer\s+M(\d+)\b.*-capacitance\s+)({NUMBER})(.*)$")
WIRE_RC = re.compile(rf"^(set_wire_rc\s+-(signal|clock)\b.*-capacitance\s+)({NUMBER})(.*)$")
WIRE_KINDS = ("signal", "clock")


def scale_rc(kit_text):
    lines = []
    for line in kit_text.splitlines(keepends=True):
        found = LAYER_RC.match(line.rstrip("\n"))
        if found and int(found.group(2)) in SCALED_METALS:
            line = f"{found.group(1)}{float(found.group(3)) * SCALE:.5E}{found.group(4)}\n"
        found = WIRE_RC.match(line.rstrip("\n"))
        if found:
            line = f"{found.group(1)}{float(found.group(3)) * SCALE:.5E}{found.group(4)}\n"
        lines.append(line)
    return "".join(lines)


def rules_rows(text):
    """Each line with its index, metal, table and number row (None for a structure line)."""
    metal = table = None
    in_dist = False
    for index, line in enumerate(text.splitlines(keepends=True)):
        stripped = line.strip()
        header = RULES_TABLE.match(stripped)
        if header:
            metal, table = int(header.group(1)), header.group(2)
            if table == "OVER" and "UNDER" in stripped:
                table = "OVERUNDER"
        if stripped.startswith("DIST count"):
            in_dist = True
        elif stripped == "END DIST":
            in_dist = False
        row = RULES_ROW.match(line)
        if row and not in_dist:
            raise ValueError(f"line {index + 1}: numbers outside a DIST table")
        if in_dist and not row and not stripped.startswith("DIST count"):
            raise ValueError(f"line {index + 1}: cannot read {stripped!r}")
        yield index, line, metal, table, row


def scale_rules(kit_text):
    lines = []
    for _, line, metal, table, row in rules_rows(kit_text):
        if row and table != "RESOVER" and metal in SCALED_METALS:
            spacing, coupling, fringe, resistance = row.groups()
            coupling = f"{float(coupling) * SCALE:.6g}"
            fringe = f"{float(fringe) * SCALE:.6g}"
            line = f"{spacing} {coupling} {fringe} {resistance}\n"
        lines.append(line)
    return "".join(lines)


# Comparison
# Both files print six significant digits, so a scaled value may be off by 5e-6 of itself.

TOLERANCE = 1e-5


class Layer:
    def __init__(self):
        self.capacitances = 0
        self.scaled = 0
        self.other_changed = 0
        self.ratios = []
        self.faults = []


def compare_value(layer, label, kit_text, new_text, is_capacitance, scaled):
    kit_value, new_value = float(kit_text), float(new_text)
    if is_capacitance and kit_value != 0:
        layer.capacitances += 1
    if new_text == kit_text or new_value == kit_value:
        if scaled and is_capacitance and kit_value != 0:
            layer.faults.append(f"{label}: capacitance {kit_text} not scaled")
        return
    if not (scaled and is_capacitance):
        layer.other_changed += 1
        layer.faults.append(f"{label}: {kit_text} changed to {new_text}")
        return
    layer.scaled += 1
    layer.ratios.append(new_value / kit_value)
    if abs(new_value / (SCALE * kit_value) - 1) > TOLERANCE:
        layer.faults.append(f"{label}: {kit_text} to {new_text} is x{new_value / kit_value:.6f}")


def compare_rules(kit_text, new_text, layers):
    kit_lines = list(rules_rows(kit_text))
    new_lines = list(rules_rows(new_text))
    if len(kit_lines) != len(new_lines):
        raise ValueError(f"rules have {len(kit_lines)} lines in the kit, {len(new_lines)} scaled")
    for (index, kit_line, metal, table, kit_row), (_, new_line, _, _, new_row) in zip(kit_lines, new_lines):
        if bool(kit_row) != bool(new_row) or (not kit_row and kit_line.strip() != new_line.strip()):
            raise ValueError(f"rules line {index + 1} differs: {kit_line.strip()!r} / {new_line.strip()!r}")
        if not kit_row:
            continue
        layer = layers.setdefault(metal, Layer())
        scaled = metal in SCALED_METALS and table != "RESOVER"
        for column, (kit_value, new_value) in enumerate(zip(kit_row.groups(), new_row.groups())):
            is_capacitance = table != "RESOVER" and column in (1, 2)
            compare_value(layer, f"rules line {index + 1}", kit_value, new_value, is_capacitance, scaled)


def compare_rc(kit_text, new_text, layers):
    kit_lines = kit_text.splitlines()
    new_lines = new_text.splitlines()
    if len(kit_lines) != len(new_lines):
        raise ValueError(f"setRC.tcl has {len(kit_lines)} lines in the kit, {len(new_lines)} scaled")
    for index, (kit_line, new_line) in enumerate(zip(kit_lines, new_lines)):
        kit_words, new_words = kit_line.split(), new_line.split()
        if len(kit_words) != len(new_words):
            raise ValueError(f"setRC.tcl line {index + 1} differs: {kit_line!r} / {new_line!r}")
        layer_name = kit_words[kit_words.index("-layer") + 1] if "-layer" in kit_words[:-1] else None
        metal = int(layer_name[1:]) if layer_name and re.fullmatch(r"M\d+", layer_name) else None
        wire = WIRE_RC.match(kit_line)
        if wire:
            metal = wire.group(2)
        layer = layers.setdefault(metal, Layer())
        for position, (kit_word, new_word) in enumerate(zip(kit_words, new_words)):
            if re.fullmatch(NUMBER, kit_word) and re.fullmatch(NUMBER, new_word):
                is_capacitance = position > 0 and kit_words[position - 1] == "-capacitance"
                compare_value(layer, f"setRC.tcl line {index + 1}", kit_word, new_word, is_capacitance,
                              metal in SCALED_METALS or metal in WIRE_KINDS)
            elif kit_word != new_word:
                raise ValueError(f"setRC.tcl line {index + 1} differs: {kit_line!r} / {new_line!r}")


def layer_lines(name, layers):
    lines = []
    faults = []
    for metal in sorted(layers, key=lambda key: (key is None, isinstance(key, str), str(key).zfill(2))):
        layer = layers[metal]
        label = f"M{metal}" if isinstance(metal, int) else (metal or "other")
        ratio = ""
        if layer.ratios:
            ratio = f", ratio {min(layer.ratios):.5f} to {max(layer.ratios):.5f}"
        lines.append(f"{name:<6} {label:<6} {layer.scaled:>4} of {layer.capacitances:>4} capacitances scaled"
                     f"{ratio}, {layer.other_changed} other values changed")
        if (metal in SCALED_METALS or metal in WIRE_KINDS) and layer.capacitances and not layer.scaled:
            faults.append(f"{name} {label}: no capacitance scaled")
        faults += [f"{name} {label}: {fault}" for fault in layer.faults]
    return lines, faults


def compare(kit, folder):
    """Per-layer comparison lines and faults of the scaled files in folder against the kit's."""
    lines = []
    faults = []
    unreadable = []
    for name, compare_files in (("setRC.tcl", compare_rc), ("rcx_patterns.rules", compare_rules)):
        short = "setRC" if compare_files is compare_rc else "rules"
        kit_path, new_path = f"{kit}/{name}", f"{folder}/{name}"
        layers = {}
        try:
            with open(kit_path) as kit_file, open(new_path) as new_file:
                compare_files(kit_file.read(), new_file.read(), layers)
        except OSError as error:
            unreadable.append(f"{name}: {error}")
            continue
        except ValueError as error:
            faults.append(f"{name}: {error}")
            continue
        file_lines, file_faults = layer_lines(short, layers)
        lines += file_lines
        faults += file_faults
    if not faults and not unreadable:
        lines.append(f"PASS: capacitance x{SCALE} on M2 to M5 and on the averaged signal and clock wires "
                     "within rounding, nothing else changed")
    lines += [f"FAIL: {problem}" for problem in unreadable]
    for fault in faults[:20]:
        lines.append(f"FAIL: {fault}")
    if len(faults) > 20:
        lines.append(f"FAIL: {len(faults) - 20} more")
    return lines, faults, unreadable


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the derived files")
    parser.add_argument("--corner", default="TT", help="Liberty corner read for the banned cells")
    parser.add_argument("--check", action="store_true",
                        help="only compare the scaled files already in --out with the kit's")
    parser.add_argument("--expect-fail", action="store_true", help="with --check, pass only if the comparison fails")
    args = parser.parse_args()
    kit = f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7"

    if args.check:
        lines, faults, unreadable = compare(kit, args.out)
        print("\n".join(lines))
        if not args.expect_fail:
            return 1 if faults or unreadable else 0
        if faults and not unreadable:
            print("kit update check: failed, as expected")
            return 0
        print("kit update check: expected a failure on readable files, found none")
        return 1

    # Banned cells
    cells, files = read_kit(kit, args.corner)
    banned = derive_banned(cells)
    expected = expected_banned(cells)
    report = [f"kit {kit}, corner {args.corner}, {len(files)} Liberty files read", "",
              f"banned cells ({len(banned)})"]
    report += [f"  {name:<28} {reason}" for name, reason in sorted(banned.items())]
    failures = []
    if set(banned) != expected:
        missing = sorted(expected - set(banned))
        extra = sorted(set(banned) - expected)
        failures.append(f"banned list differs from the expected families: missing {missing}, extra {extra}")
        report.append(f"FAIL: {failures[-1]}")
    else:
        report.append(f"  matches the expected families: {', '.join(EXPECTED_SMALLEST)} in L, R and SL, "
                      f"and all {len(banned) - 3 * len(EXPECTED_SMALLEST)} SLVT flops and latches")

    # Scaled RC files
    os.makedirs(args.out, exist_ok=True)
    with open(f"{args.out}/banned_cells.txt", "w") as output:
        output.write("".join(f"{name}\n" for name in sorted(banned)))
    with open(f"{kit}/setRC.tcl") as source, open(f"{args.out}/setRC.tcl", "w") as output:
        output.write(scale_rc(source.read()))
    with open(f"{kit}/rcx_patterns.rules") as source, open(f"{args.out}/rcx_patterns.rules", "w") as output:
        output.write(scale_rules(source.read()))

    # Comparison
    lines, faults, unreadable = compare(kit, args.out)
    report += ["", "capacitance per layer, scaled against the kit"] + [f"  {line}" for line in lines]
    failures += faults + unreadable
    report += ["", "FAIL" if failures else "PASS"]
    with open(f"{args.out}/kit_update.rpt", "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
