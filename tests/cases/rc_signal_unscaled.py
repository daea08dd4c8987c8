#!/usr/bin/env python3
"""Copy the kit update's scaled RC files with the averaged signal wire's capacitance put back to the kit's."""

import argparse
import os
import re
import shutil


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scaled", help="folder written by scripts/kit_update.py")
    parser.add_argument("output", help="folder for the bad copy")
    args = parser.parse_args()

    kit = f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7"
    with open(f"{kit}/setRC.tcl") as source:
        kit_signal = [line for line in source if re.match(r"^set_wire_rc\s+-signal\b", line)]
    if len(kit_signal) != 1:
        raise SystemExit(f"expected one signal wire line in the kit's setRC.tcl, found {len(kit_signal)}")

    os.makedirs(args.output, exist_ok=True)
    shutil.copy(f"{args.scaled}/rcx_patterns.rules", f"{args.output}/rcx_patterns.rules")
    with open(f"{args.scaled}/setRC.tcl") as source:
        lines = source.readlines()
    replaced = 0
    with open(f"{args.output}/setRC.tcl", "w") as output:
        for line in lines:
            if re.match(r"^set_wire_rc\s+-signal\b", line):
                line = kit_signal[0]
                replaced += 1
            output.write(line)
    if replaced != 1:
        raise SystemExit(f"expected one signal wire line in the scaled setRC.tcl, found {replaced}")
    print(f"signal wire line put back to the kit's: {kit_signal[0].strip()}")


if __name__ == "__main__":
    main()
