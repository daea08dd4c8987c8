#!/usr/bin/env python3
"""Flush every scan chain of a stitched clos_sch netlist in a gate-level simulation."""

import argparse
import os
import re
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MODEL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
VTS = ["L", "R", "SL"]
SRAM_MODEL = os.path.join(REPO, "rtl/sram/fakeregfile_64x64.sv")
BENCH = os.path.join(REPO, "scripts/scan_flush_tb.sv")
CHAINS = 16


def write_models(path):
    """Cell models for every Vt, made from the kit's RVT models, which share their function.

    The flops and latches get 10 ps on their outputs. With zero delays, a flop behind a clock gate
    or a clock buffer sees its clock some delta cycles late and would take the value that its
    chain neighbour has just shifted in. The clock gates' ifnone paths, which Icarus rejects, are
    dropped, since the simulation uses no specify delays.
    """
    text = ""
    for name in MODEL_FILES:
        with open(os.path.join(MODEL_DIR, name)) as source:
            text += source.read() + "\n"
    text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
    text = re.sub(r"^\s*ifnone .*\n", "", text, flags=re.M)
    with open(path, "w") as models:
        for vt in VTS:
            models.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + vt, text))


def read_chains(path):
    chains = {}
    with open(path) as report:
        header = report.readline().split()
        for line in report:
            fields = dict(zip(header, line.split()))
            chains[int(fields["chain"])] = (fields["clock"], int(fields["length"]))
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan flush: {path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def count_scan_flops(netlist):
    """Scan flops of the netlist, and apart from them the unused spare flops.

    An unused spare flop is named spare_ and clocked from a tie cell, and no chain holds it.
    """
    instance = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    flops = []
    tie_nets = set()
    with open(netlist) as source:
        for master, name, pins in instance.findall(source.read()):
            if master.startswith("SDFH"):
                flops.append((name.lstrip("\\"), dict(pin.findall(pins))))
            elif master.startswith(("TIELO", "TIEHI")):
                tie_nets.update(net.strip() for port, net in pin.findall(pins) if port in ("L", "H"))
    unused = sum(1 for name, pins in flops
                 if name.startswith("spare_") and pins.get("CLK", "").strip() in tie_nets)
    return len(flops) - unused, unused


def write_netlist(database, netlist):
    script = netlist + ".tcl"
    with open(script, "w") as tcl:
        tcl.write(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    openroad = os.environ.get("OPENROAD", "openroad")
    subprocess.run([openroad, "-no_init", "-no_splash", "-exit", script], check=True,
                   stdout=subprocess.DEVNULL)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="stitched database, written out as a netlist first")
    source.add_argument("--netlist", help="netlist written from the stitched database")
    parser.add_argument("--chains", required=True, help="chain report of the stitch (scan_chains.rpt)")
    parser.add_argument("--work", required=True, help="folder for the models, the build and the log")
    parser.add_argument("--expect-broken", type=int, metavar="CHAIN",
                        help="pass only if this chain, and no other, is found broken")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    netlist = args.netlist
    if args.odb:
        netlist = os.path.join(args.work, "scan_netlist.v")
        write_netlist(args.odb, netlist)

    # Chains against the netlist
    chains = read_chains(args.chains)
    flops, unused_spares = count_scan_flops(netlist)
    stitched = sum(length for _, length in chains.values())
    print(f"scan flush: {flops} scan flops in the netlist, {stitched} on the chains")
    print(f"scan flush: {unused_spares} unused spare flops, clocked from a tie cell, left out")
    if flops != stitched:
        print("SCAN FLUSH FAIL: some scan flops are on no chain")
        return 1

    chain_mem = os.path.join(args.work, "chains.mem")
    with open(chain_mem, "w") as mem:
        mem.write(f"// chain words from {args.chains}\n")
        for chain in range(CHAINS):
            clock, length = chains[chain]
            mem.write(f"{(1 << 31 if clock == 'ring_clk' else 0) | length:08x}\n")

    # Build and run
    models = os.path.join(args.work, "cells.v")
    write_models(models)
    binary = os.path.join(args.work, "scan_flush.vvp")
    log = os.path.join(args.work, "scan_flush.log")
    start = time.time()
    subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_flush_tb",
                    BENCH, netlist, models, SRAM_MODEL], check=True)
    built = time.time()
    with open(log, "w") as output:
        run = subprocess.run(["vvp", "-n", binary, f"+chains={chain_mem}"],
                             stdout=output, stderr=subprocess.STDOUT)
    done = time.time()

    with open(log) as output:
        lines = output.read().splitlines()
    for line in lines:
        if line.startswith(("chain", "SCAN FLUSH")):
            print(line)
    print(f"scan flush: build {built - start:.0f} s, simulation {done - built:.0f} s, log {log}")
    results = {}
    for line in lines:
        found = re.match(r"chain\s+(\d+)\s.*\s(ok|BROKEN)$", line)
        if found:
            results[int(found.group(1))] = found.group(2)
    if sorted(results) != list(range(CHAINS)):
        print("scan flush: the simulation did not report every chain")
        return 1

    if args.expect_broken is None:
        passed = run.returncode == 0 and any(line.startswith("SCAN FLUSH PASS") for line in lines)
        return 0 if passed else 1
    broken = [chain for chain, result in results.items() if result == "BROKEN"]
    if run.returncode != 0 and broken == [args.expect_broken]:
        print(f"scan flush: chain {args.expect_broken} found broken, as expected")
        return 0
    print(f"scan flush: expected chain {args.expect_broken} alone broken, found {broken}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
