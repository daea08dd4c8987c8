#!/usr/bin/env python3
"""Copy a synthesized clos_sch netlist in which one flop has lost its synchronous reset."""

import argparse
import os
import re
import sys

OUTPUTS = {"Y", "QN", "GCLK", "H", "L"}
STOPS = ("DFF", "ICG", "TIE", "fakeregfile")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", default="ring_node")
    parser.add_argument("--register", default="u_port.enables_request",
                        help="register name that the flop carries before its $ suffix")
    parser.add_argument("--reset", default="ring_rst", help="reset net of the module")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    header = re.search(r"^module " + re.escape(args.module) + r"\(.*?;\n", text, re.M | re.S)
    if not header:
        sys.exit(f"module {args.module} not found in {args.netlist}")
    end = text.index("\nendmodule", header.end())
    body = text[header.end():end]

    # Cells and the nets that they drive
    cells = []
    driver = {}
    for found in CELL.finditer(body):
        pins = [(pin, net.strip()) for pin, net in PIN.findall(found.group(3))]
        cells.append((found.group(1), found.group(2), pins))
        for pin, net in pins:
            if pin in OUTPUTS:
                driver[net] = len(cells) - 1
    victims = [index for index, (kind, name, _) in enumerate(cells)
               if kind.startswith("DFF") and name.startswith("\\" + args.register + "$")]
    if len(victims) != 1:
        sys.exit(f"{len(victims)} flops named {args.register} in {args.module}, expected 1")
    kind, name, pins = cells[victims[0]]
    data = dict(pins)["D"]

    # The flop's data cone is copied up to other flops and the module's inputs, with the reset
    # tied inactive. The rest of the module keeps its reset, so only this flop is changed.
    copies = {}
    added = []

    def copy(net):
        if net == args.reset:
            return "1'b0"
        if net in copies:
            return copies[net]
        index = driver.get(net)
        if index is None or cells[index][0].startswith(STOPS):
            return net
        cell_kind, _, cell_pins = cells[index]
        original = [(pin, source) for pin, source in cell_pins if pin not in OUTPUTS]
        inputs = [(pin, copy(source)) for pin, source in original]
        if inputs == original:
            copies[net] = net
            return net
        outputs = []
        for pin, source in cell_pins:
            if pin in OUTPUTS:
                copies[source] = f"_noreset_{len(added)}_{pin}_"
                outputs.append((pin, copies[source]))
        added.append((cell_kind, f"_noreset_{len(added)}_", inputs + outputs))
        return copies[net]

    new_data = copy(data)
    if new_data == data:
        sys.exit(f"the data input of {name} does not depend on {args.reset}")

    # Netlist copy
    # An escaped name ends at white space, so it needs one before the closing parenthesis.
    def reference(net):
        return net + " " if net.startswith("\\") else net

    wires = "".join(f"  wire {net};\n" for _, _, cell_pins in added for pin, net in cell_pins if pin in OUTPUTS)
    instances = ""
    for cell_kind, cell_name, cell_pins in added:
        connections = ",\n".join(f"    .{pin}({reference(net)})" for pin, net in cell_pins)
        instances += f"  {cell_kind} {cell_name} (\n{connections}\n  );\n"
    flop = re.compile(r"(" + re.escape(name) + r"\s*\(.*?\.D\()" + re.escape(data) + r"(\s*\))", re.S)
    body, count = flop.subn(lambda match: match.group(1) + new_data + match.group(2), body, count=1)
    if count != 1:
        sys.exit(f"could not reconnect the data input of {name}")
    output_text = text[:header.end()] + wires + body + "\n" + instances.rstrip("\n") + text[end:]
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as output:
        output.write(output_text)
    print(f"{args.module}: {name} takes its data from {len(added)} copied cells with {args.reset} tied low")


if __name__ == "__main__":
    main()
