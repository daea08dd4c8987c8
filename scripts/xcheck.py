#!/usr/bin/env python3
"""Four-state reset check of the synthesized clos_sch netlist in Icarus."""

import argparse
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_flush import REPO, SRAM_MODEL, write_models  # noqa: E402

BENCH = os.path.join(REPO, "scripts/xcheck_tb.sv")
NETLIST = os.path.join(REPO, "build/clos_sch/synth/clos_sch.v")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=NETLIST, help="gate-level netlist (default: the synthesis result)")
    parser.add_argument("--work", required=True, help="folder for the models, the build and the log")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the bench finds an unknown control output")
    args = parser.parse_args()
    if not os.path.isfile(args.netlist):
        print(f"XCHECK FAIL: no netlist at {args.netlist}")
        return 1
    os.makedirs(args.work, exist_ok=True)

    # Build and run
    models = os.path.join(args.work, "cells.v")
    write_models(models)
    binary = os.path.join(args.work, "xcheck.vvp")
    log = os.path.join(args.work, "xcheck.log")
    start = time.time()
    build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "xcheck_tb",
                            BENCH, args.netlist, models, SRAM_MODEL])
    if build.returncode != 0:
        print("XCHECK FAIL: the bench did not build")
        return 1
    built = time.time()
    with open(log, "w") as output:
        run = subprocess.run(["vvp", "-n", binary], stdout=output, stderr=subprocess.STDOUT)
    done = time.time()

    with open(log) as output:
        lines = output.read().splitlines()
    for line in lines:
        if line.startswith(("xcheck", "XCHECK", "unknown", "error")):
            print(line)
    print(f"xcheck: build {built - start:.0f} s, simulation {done - built:.0f} s, log {log}")
    passed = run.returncode == 0 and any(line.startswith("XCHECK PASS") for line in lines)

    if not args.expect_fail:
        return 0 if passed else 1
    unknowns = [line for line in lines if line.startswith("unknown")]
    finished = any(line.startswith("xcheck: ") and "unknown samples" in line for line in lines)
    if not passed and finished and unknowns:
        print("xcheck: unknown control outputs found, as expected")
        return 0
    print("xcheck: expected unknown control outputs, found none")
    return 1


if __name__ == "__main__":
    sys.exit(main())
