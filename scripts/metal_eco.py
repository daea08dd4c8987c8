#!/usr/bin/env python3
"""Metal-only ECO of clos_sch: the changed design file, and the spare-gate patch from two netlists."""

import argparse
import gzip
import json
import os
import random
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_DIR = os.path.join(FLOW_HOME, "platforms/asap7")
SIZE = re.compile(r"x\d+(p\d+)?f?_ASAP7_75t_(L|R|SL)$")

# Spare kinds that take a synthesized gate as it is, by the gate's family
DIRECT_KINDS = {
    "INV": "inv", "NAND2": "nand2", "NOR2": "nor2", "AOI21": "aoi21", "OAI21": "oai21",
    "AOI22": "aoi22", "OAI22": "oai22", "XOR2": "xor2", "XNOR2": "xnor2",
}

# Gate functions for simulation, compiled once per cell type
FUNCTIONS = {}


def family(cell_type):
    return SIZE.sub("", cell_type)


def register_name(name):
    return name.split("$_")[0]


def tcl(text):
    return "{" + text + "}"


# Design file
def write_design(args):
    with open(args.design) as source:
        design = json.load(source)
    changed = []
    files = []
    for path in design["files"]:
        copy = os.path.join(args.rtl_copy, path)
        with open(path, "rb") as original, open(copy, "rb") as patched:
            if original.read() != patched.read():
                changed.append(path)
                path = copy
        files.append(path)
    if not changed:
        sys.exit(f"metal eco: the change leaves every file of {args.design} as it is")
    design["files"] = files
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"metal eco: {len(changed)} changed files: {' '.join(changed)}")
    if args.rtl_list:
        with open(args.rtl_list, "w") as out:
            out.write(" ".join(path for path in files if "/sram/" not in path) + "\n")


# Netlist
class Keys:
    """Structural keys of both netlists in one table, so that equal logic gets equal numbers."""

    def __init__(self):
        self.numbers = {}
        self.entries = []

    def intern(self, key):
        if key not in self.numbers:
            self.numbers[key] = len(self.entries)
            self.entries.append(key)
        return self.numbers[key]


def pin_directions():
    """Output pins of every kit cell and of the SRAM, from the LEFs."""
    outputs = {}
    folder = os.path.join(KIT_DIR, "lef")
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".lef") or "tech" in name:
            continue
        macro = pin = None
        with open(os.path.join(folder, name)) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["PIN"]:
                    pin = words[1].split("[")[0]
                elif words[:1] == ["DIRECTION"] and words[1] == "OUTPUT" and macro:
                    outputs.setdefault(macro, set()).add(pin)
    return outputs


class Netlist:
    """A flat netlist from Yosys's JSON, with one driver per bit and a structural key per bit."""

    def __init__(self, path, keys, outputs):
        with open(path) as source:
            top = json.load(source)["modules"]["clos_sch"]
        self.table = keys
        self.cells = {}
        for name, cell in top["cells"].items():
            if cell["type"].startswith("$"):
                continue
            if cell["type"] not in outputs:
                sys.exit(f"metal eco: {cell['type']} of {name} is in no LEF of the kit")
            pins = {}
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    pins[pin if len(bits) == 1 else f"{pin}[{index}]"] = bit
            self.cells[name] = {"type": cell["type"], "pins": pins, "outputs": outputs[cell["type"]]}
        self.driver = {}
        self.ports = {}
        for name, port in top["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.ports[label] = (port["direction"], bit)
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
        for name, cell in self.cells.items():
            for pin, bit in cell["pins"].items():
                if pin.split("[")[0] in cell["outputs"]:
                    self.driver[bit] = ("cell", name, pin)
        self.keys = {}

    def inputs(self, cell):
        return sorted((p, b) for p, b in cell["pins"].items() if p.split("[")[0] not in cell["outputs"])

    def intern(self, key):
        return self.table.intern(key)

    def key(self, bit):
        """Structural key of a bit: registers, ports and macros by name, gates by family and input keys."""
        if bit in ("0", "1", "x", "z"):
            return self.intern(("const", "1" if bit == "1" else "0"))
        if bit in self.keys:
            return self.keys[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.keys:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.keys[top] = self.intern(("undriven", top))
                stack.pop()
                continue
            if source[0] == "port":
                self.keys[top] = self.intern(("port", source[1]))
                stack.pop()
                continue
            name, pin = source[1], source[2]
            cell = self.cells[name]
            kind = family(cell["type"])
            if kind in ("DFFHQN", "SDFH"):
                self.keys[top] = self.intern(("reg", register_name(name), pin))
            elif kind in ("ICG", "fakeregfile_64x64"):
                self.keys[top] = self.intern(("cell", name, pin))
            elif kind in ("TIEHI", "TIELO"):
                self.keys[top] = self.intern(("const", "1" if kind == "TIEHI" else "0"))
            else:
                inputs = self.inputs(cell)
                waiting = [b for _, b in inputs if b not in self.keys and b not in ("0", "1", "x", "z")]
                if waiting:
                    stack.extend(waiting)
                    continue
                input_keys = tuple((p, self.key(b)) for p, b in inputs)
                inner = self.table.entries[input_keys[0][1]] if input_keys else None
                if kind.startswith("BUF") and len(input_keys) == 1:
                    self.keys[top] = input_keys[0][1]
                elif kind == "INV" and inner[0] == "gate" and inner[1] == "INV":
                    self.keys[top] = inner[2][0][1]
                else:
                    self.keys[top] = self.intern(("gate", kind, input_keys))
            stack.pop()
        return self.keys[bit]

    def resolve(self, bit):
        """The bit whose driver gives this bit's key: buffers and inverter pairs are passed."""
        while True:
            source = self.driver.get(bit)
            if source is None or source[0] != "cell":
                return bit
            cell = self.cells[source[1]]
            kind = family(cell["type"])
            if kind.startswith("BUF") and "A" in cell["pins"]:
                bit = cell["pins"]["A"]
                continue
            inner = self.driver.get(cell["pins"].get("A"))
            if kind == "INV" and inner and inner[0] == "cell" and family(self.cells[inner[1]]["type"]) == "INV":
                bit = self.cells[inner[1]]["pins"]["A"]
                continue
            return bit

    def roots(self):
        """Every sequential or macro input and output port: (label, bit)."""
        found = {}
        for name, cell in self.cells.items():
            kind = family(cell["type"])
            if kind in ("DFFHQN", "SDFH"):
                found[("reg", register_name(name), "D")] = (name, cell["pins"]["D"])
            elif kind == "ICG" or kind == "fakeregfile_64x64":
                for pin, bit in self.inputs(cell):
                    if pin != "CLK" and not pin.startswith("clk"):
                        found[("cell", name, pin)] = (name, bit)
        for label, (direction, bit) in self.ports.items():
            if direction == "output":
                found[("port", label, "")] = (label, bit)
        return found

    def clock_source(self, bit):
        """The clock gate or port that a clock bit comes from, through buffers."""
        while True:
            source = self.driver.get(bit)
            if source is None:
                return ("none", "")
            if source[0] == "port":
                return ("port", source[1])
            cell = self.cells[source[1]]
            if family(cell["type"]).startswith("BUF"):
                bit = cell["pins"]["A"]
                continue
            return ("cell", source[1])


    def evaluate(self, starts, leaf, width):
        """Values of the bits that the starts depend on, with leaf(key) at registers, ports and macros."""
        mask = (1 << width) - 1
        values = {}

        def value(bit):
            if bit in ("0", "x", "z"):
                return 0
            if bit == "1":
                return mask
            return values[bit]

        for start in starts:
            stack = [start] if start not in ("0", "1", "x", "z") else []
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                source = self.driver.get(top)
                if source is None or source[0] == "port":
                    values[top] = leaf(("port", source[1]) if source else ("undriven", top))
                    stack.pop()
                    continue
                name, pin = source[1], source[2]
                cell = self.cells[name]
                kind = family(cell["type"])
                if kind in ("DFFHQN", "SDFH"):
                    values[top] = leaf(("reg", register_name(name), pin))
                elif kind in ("ICG", "fakeregfile_64x64"):
                    values[top] = leaf(("cell", name, pin))
                elif kind in ("TIEHI", "TIELO"):
                    values[top] = mask if kind == "TIEHI" else 0
                else:
                    inputs = self.inputs(cell)
                    waiting = [b for _, b in inputs if b not in values and b not in ("0", "1", "x", "z")]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    if cell["type"] not in FUNCTIONS:
                        expression = gate_expression(kind, cell["type"], dict(inputs))
                        FUNCTIONS[cell["type"]] = eval("lambda v, M: " + python_expression(expression))
                    values[top] = FUNCTIONS[cell["type"]]({p: value(b) for p, b in inputs}, mask)
                stack.pop()
        return values

    def simulate(self, width):
        """Values of every bit on the same random patterns at registers, ports and macros."""
        return self.evaluate(list(self.driver), lambda key: random.Random(repr(key)).getrandbits(width), width)

    def support(self, bit):
        leaves = set()
        self.evaluate([bit], lambda key: leaves.add(key) or 0, 1)
        return leaves


def same_function(released, old_bit, changed, new_bit, inverted=False, limit=28):
    """Exhaustive comparison of two cones over their inputs, when they share at most limit of them.

    Twenty inputs take their truth-table patterns at once and any others are enumerated outside.
    """
    leaves = sorted(released.support(old_bit), key=repr)
    if set(leaves) != changed.support(new_bit) or len(leaves) > limit:
        return False
    inner, outer = leaves[:20], leaves[20:]
    width = 1 << len(inner)
    tables = {}
    for index, key in enumerate(inner):
        period = ((1 << (1 << index)) - 1) << (1 << index)
        pattern = 0
        for offset in range(0, width, 2 << index):
            pattern |= period << offset
        tables[key] = pattern
    for choice in range(1 << len(outer)):
        for index, key in enumerate(outer):
            tables[key] = (1 << width) - 1 if choice >> index & 1 else 0
        old = released.evaluate([old_bit], tables.get, width).get(old_bit)
        new = changed.evaluate([new_bit], tables.get, width).get(new_bit)
        if old is None or new is None or old != (new ^ ((1 << width) - 1) if inverted else new):
            return False
    return True


# Gate functions for decomposition
def group_expression(sizes, inner, outer, pins):
    terms = []
    for letter, size in zip("ABCDE", sizes):
        names = [f"{letter}{i}" for i in range(1, size + 1)]
        if size == 1 and letter in pins:
            names = [letter]
        literals = [("var", name) for name in names]
        terms.append(literals[0] if len(literals) == 1 else (inner, literals))
    return (outer, terms)


def gate_expression(kind, cell_type, pins):
    """Boolean function of a synthesized gate as nested ('and'|'or'|'not'|'var') tuples."""
    simple = re.fullmatch(r"(AND|OR|NAND|NOR)(\d)", kind)
    if simple:
        operator, count = simple.groups()
        base = ("and" if "AND" in operator else "or", [("var", "ABCDE"[i]) for i in range(int(count))])
        return ("not", base) if operator.startswith("N") else base
    grouped = re.fullmatch(r"(AO|OA)(\d+)(I?)", kind)
    if grouped:
        operator, sizes, inverted = grouped.groups()
        inner, outer = ("and", "or") if operator == "AO" else ("or", "and")
        expression = group_expression([int(s) for s in sizes], inner, outer, pins)
        return ("not", expression) if inverted else expression
    if kind in ("MAJ", "MAJI"):
        a, b, c = ("var", "A"), ("var", "B"), ("var", "C")
        expression = ("or", [("and", [a, b]), ("and", [a, c]), ("and", [b, c])])
        return ("not", expression) if kind == "MAJI" else expression
    if kind in ("XOR2", "XNOR2"):
        a, b = ("var", "A"), ("var", "B")
        expression = ("or", [("and", [a, ("not", b)]), ("and", [("not", a), b])])
        return ("not", expression) if kind == "XNOR2" else expression
    if kind == "BUF":
        return ("var", "A")
    return liberty_expression(cell_type)


def python_expression(e):
    if e[0] == "var":
        return f"v[{e[1]!r}]"
    if e[0] == "not":
        return f"(M ^ {python_expression(e[1])})"
    operator = " & " if e[0] == "and" else " | "
    return "(" + operator.join(python_expression(x) for x in e[1]) + ")"


def liberty_expression(cell_type):
    """Fallback: the sum of products that the kit's Liberty gives for the cell's output."""
    folder = os.path.join(KIT_DIR, "lib/NLDM")
    vt = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[cell_type.rsplit("_", 1)[1]]
    for name in sorted(os.listdir(folder)):
        if f"_{vt}_SS_" not in name or not name.endswith(".gz"):
            continue
        with gzip.open(os.path.join(folder, name), "rt") as lib:
            text = lib.read()
        start = text.find(f"cell ({cell_type})")
        if start < 0:
            continue
        found = re.search(r'function : "([^"]+)"', text[start:])
        if found:
            return parse_function(found.group(1))
    sys.exit(f"metal eco: no function for {cell_type} in the kit's Liberty")


def parse_function(text):
    terms = []
    for product in text.split("+"):
        literals = []
        for literal in product.replace("(", " ").replace(")", " ").split("*"):
            literal = literal.strip()
            literals.append(("not", ("var", literal[1:])) if literal.startswith("!") else ("var", literal))
        terms.append(literals[0] if len(literals) == 1 else ("and", literals))
    return terms[0] if len(terms) == 1 else ("or", terms)


def binary(expression):
    """n-input AND and OR as balanced trees of two-input ones."""
    if expression[0] == "var":
        return expression
    if expression[0] == "not":
        return ("not", binary(expression[1]))
    operator, operands = expression
    operands = [binary(e) for e in operands]
    while len(operands) > 1:
        paired = [(operator, operands[i], operands[i + 1]) for i in range(0, len(operands) - 1, 2)]
        operands = paired + operands[len(paired) * 2:]
    return operands[0]


class Mapper:
    """Maps a function onto NAND2, NOR2 and INV, pushing inversions to where they are cheapest."""

    def __init__(self, emit, inputs):
        self.emit = emit
        self.inputs = inputs
        self.costs = {}
        self.made = {}

    def cost(self, e, negated):
        memo = (id(e), negated)
        if memo in self.costs:
            return self.costs[memo]
        if e[0] == "var":
            value = 1 if negated else 0
        elif e[0] == "not":
            value = self.cost(e[1], not negated)
        else:
            _, a, b = e
            direct = 1 + self.cost(a, False) + self.cost(b, False)
            if negated:
                value = direct
            else:
                value = min(1 + self.cost(a, True) + self.cost(b, True), direct + 1)
        self.costs[memo] = value
        return value

    def build(self, e, negated=False):
        memo = (id(e), negated)
        if memo in self.made:
            return self.made[memo]
        if e[0] == "var":
            signal = self.inputs[e[1]]
            if negated:
                signal = self.emit("inv", {"A": signal})
        elif e[0] == "not":
            signal = self.build(e[1], not negated)
        else:
            operator, a, b = e
            # NAND2 of both is the inverted AND, NOR2 the inverted OR. The other polarity comes from
            # De Morgan on inverted inputs, or from an inverter after the gate.
            same, dual = ("nand2", "nor2") if operator == "and" else ("nor2", "nand2")
            if negated:
                signal = self.emit(same, {"A": self.build(a), "B": self.build(b)})
            elif 1 + self.cost(a, True) + self.cost(b, True) <= 2 + self.cost(a, False) + self.cost(b, False):
                signal = self.emit(dual, {"A": self.build(a, True), "B": self.build(b, True)})
            else:
                inner = self.emit(same, {"A": self.build(a), "B": self.build(b)})
                signal = self.emit("inv", {"A": inner})
        self.made[memo] = signal
        return signal


# Patch
def make_patch(args):
    keys = Keys()
    outputs = pin_directions()
    released = Netlist(args.released, keys, outputs)
    changed = Netlist(args.changed, keys, outputs)

    # Released drivers by key. A buffer's output has its input's key, so the gate ahead of it serves.
    old_sources = {}
    for bit, source in released.driver.items():
        if source[0] == "cell" and family(released.cells[source[1]]["type"]).startswith("BUF"):
            continue
        old_sources.setdefault(released.key(bit), []).append(source)

    # Cones of another form
    # Synthesis maps a whole unit again after a change in it, so cones far from the change can come
    # out in another structure. Such a cone is taken as unchanged, and a new net reads a released one,
    # when both have the same inputs and agree on all their patterns (28 inputs at most) or else on
    # 4096 random ones that are not nearly constant. Sign-off's equivalence check proves the result.
    width = 4096
    mask = (1 << width) - 1
    old_values = released.simulate(width)
    new_values = changed.simulate(width)

    def telling(value):
        ones = bin(value).count("1")
        return 32 <= ones <= width - 32

    old_by_value = {}
    for bit, source in released.driver.items():
        if source[0] == "cell" and family(released.cells[source[1]]["type"]).startswith("BUF"):
            continue
        if telling(old_values[bit]):
            old_by_value.setdefault(old_values[bit], []).append((source, bit))

    # A net of the same function elsewhere on the die would cost a long wire, so only nets of the
    # patched unit or of the top level are read.
    def unit(name):
        parts = name.split(".")
        if len(parts) == 1:
            return ""
        return ".".join(parts[:2]) if parts[0].startswith("g_slice") else parts[0]

    context = {"unit": ""}

    def local_source(key):
        """A released driver of the structure: a register, port or macro wherever it is, a gate
        only in the patched unit or at the top level."""
        for source in old_sources.get(key, []):
            if source[0] == "port" or unit(source[1]) in ("", context["unit"]):
                return source
            if family(released.cells[source[1]]["type"]) in ("DFFHQN", "SDFH", "ICG", "fakeregfile_64x64"):
                return source
        return None

    def equal_cones(old_bit, new_bit, inverted=False):
        """Equal inputs, and equal values on every input pattern where they are few enough, or
        else on the random ones."""
        old_value = old_values.get(old_bit)
        new_value = new_values.get(new_bit)
        if old_value is None or new_value is None or old_value != (new_value ^ mask if inverted else new_value):
            return False
        leaves = released.support(old_bit)
        if leaves != changed.support(new_bit):
            return False
        if len(leaves) <= 28:
            return same_function(released, old_bit, changed, new_bit, inverted)
        return telling(old_value)

    def same_as(bit, inverted=False):
        """A released driver with the function of a bit, or of its inverse"""
        value = new_values[bit] ^ mask if inverted else new_values[bit]
        for source, old_bit in old_by_value.get(value, []):
            if source[0] == "cell" and unit(source[1]) not in ("", context["unit"]):
                continue
            if equal_cones(old_bit, bit, inverted):
                return ("port", source[1]) if source[0] == "port" else ("old", source[1], source[2])
            return None
        return None

    # Cones that differ, and registers that are new
    old_roots = released.roots()
    new_roots = changed.roots()
    changed_roots = []
    reshaped_roots = []
    added_registers = []
    for label, (name, bit) in sorted(new_roots.items()):
        if label not in old_roots:
            if label[0] != "reg":
                sys.exit(f"metal eco: {label[0]} {label[1]} {label[2]} is new, and only registers can be added")
            added_registers.append((label, name, bit))
        elif changed.key(bit) != released.key(old_roots[label][1]):
            if equal_cones(old_roots[label][1], bit):
                reshaped_roots.append(label)
            else:
                changed_roots.append((label, old_roots[label][0], bit))
    removed = sorted(label[1] for label in old_roots if label[0] == "reg" and label not in new_roots)
    flops = {label[1]: name for label, name, _ in added_registers}

    # New logic, one spare kind per gate
    gates = []
    made = {}

    def emit(kind, pins):
        gates.append((f"g{len(gates)}", kind, pins))
        return ("new", gates[-1][0])

    def signal(bit):
        bit = changed.resolve(bit)
        key = changed.key(bit)
        if key in made:
            return made[key]
        entry = keys.entries[key]
        if entry[0] == "const":
            result = ("const", entry[1])
        elif local_source(key):
            source = local_source(key)
            result = ("port", source[1]) if source[0] == "port" else ("old", source[1], source[2])
        elif entry[0] == "reg" and entry[1] in flops:
            result = ("flop", entry[1])
        elif same_as(bit):
            result = same_as(bit)
        elif entry[0] == "gate" and same_as(bit, inverted=True):
            result = emit("inv", {"A": same_as(bit, inverted=True)})
        elif entry[0] == "gate":
            name = changed.driver[bit][1]
            cell = changed.cells[name]
            kind = family(cell["type"])
            inputs = {pin: signal(input_bit) for pin, input_bit in changed.inputs(cell)}
            if kind in DIRECT_KINDS:
                result = emit(DIRECT_KINDS[kind], inputs)
            else:
                result = Mapper(emit, inputs).build(binary(gate_expression(kind, cell["type"], inputs)))
        else:
            sys.exit(f"metal eco: {' '.join(map(str, entry))} is not in the released netlist and no spare can stand in")
        made[key] = result
        return result

    flop_lines = []
    for label, name, bit in added_registers:
        clock = changed.clock_source(changed.cells[name]["pins"]["CLK"])
        root = clock
        while root[0] == "cell":
            root = changed.clock_source(changed.cells[root[1]]["pins"]["CLK"])
        flop_lines.append((label[1], clock, root[1]))
    sink_lines = []
    for label, name, bit in changed_roots + added_registers:
        context["unit"] = unit(name)
        sink_lines.append((label, name, signal(bit)))

    def reference(ref):
        return "{" + " ".join(tcl(part) for part in ref) + "}"

    with open(args.out, "w") as out:
        out.write(f"# Spare-gate patch, generated by scripts/metal_eco.py from {args.changed}\n")
        out.write("set metal_gates {\n")
        for name, kind, pins in gates:
            connections = " ".join(f"{pin} {reference(ref)}" for pin, ref in sorted(pins.items()))
            out.write(f"    {{{name} {kind} {{{connections}}}}}\n")
        out.write("}\nset metal_flops {\n")
        for register, clock, root in flop_lines:
            out.write(f"    {{{tcl(register)} {reference(clock)} {root}}}\n")
        out.write("}\nset metal_sinks {\n")
        for label, name, ref in sink_lines:
            kind = label[0] if label[0] != "reg" or label[1] not in flops else "flop"
            target = label[1] if kind == "flop" else name
            pin = label[2] if label[0] != "port" else ""
            out.write(f"    {{{kind} {tcl(target)} {tcl(pin)} {reference(ref)}}}\n")
        out.write("}\n")

    counts = {}
    for _, kind, _ in gates:
        counts[kind] = counts.get(kind, 0) + 1
    with open(args.report, "w") as report:
        report.write(f"released netlist: {args.released}\nchanged netlist:  {args.changed}\n")
        report.write(f"reshaped cones:   {len(reshaped_roots)} (another structure, the same values)\n")
        report.write(f"changed cones:    {len(changed_roots)}\n")
        for label, name, _ in changed_roots:
            report.write(f"  {label[0]} {name} {label[2]}\n")
        report.write(f"added registers:  {len(added_registers)}\n")
        for register, clock, root in flop_lines:
            report.write(f"  {register} clocked from {clock[0]} {clock[1]} on {root}\n")
        report.write(f"removed registers: {len(removed)}\n")
        for name in removed:
            report.write(f"  {name}\n")
        report.write("spare gates:      " + (", ".join(f"{n} {k}" for k, n in sorted(counts.items())) or "none") + "\n")
    with open(args.report) as report:
        print(report.read(), end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    design = commands.add_parser("design", help="design file with the changed RTL files listed")
    design.add_argument("--design", default="design.json")
    design.add_argument("--rtl-copy", required=True, help="folder that holds the patched copy of rtl/")
    design.add_argument("--out", required=True)
    design.add_argument("--rtl-list", help="file for the synthesis list of RTL files")
    patch = commands.add_parser("patch", help="spare-gate patch from the released and the changed netlist")
    patch.add_argument("--released", required=True, help="released netlist, flattened to JSON")
    patch.add_argument("--changed", required=True, help="changed netlist, flattened to JSON")
    patch.add_argument("--out", required=True, help="patch for flow/clos_sch/metal_eco.tcl")
    patch.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    if args.command == "design":
        write_design(args)
    else:
        make_patch(args)


if __name__ == "__main__":
    sys.exit(main())
