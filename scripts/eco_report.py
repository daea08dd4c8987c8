#!/usr/bin/env python3
"""Hold an ECO stage report to the kit update's bars: every planted banned cell swapped and none
left, at most 5% of the frozen logic cells changed, and no router violation."""

import argparse
import re
import sys

MAX_CHANGED_PCT = 5.0

PATTERNS = {
    "banned": re.compile(r"^banned:\s+(\d+) instances, (\d+) swapped, (\d+) left$"),
    "changed": re.compile(r"^changed:\s+(\d+) added, (\d+) removed, (\d+) resized, (\d+) moved, (\d+) of (\d+) frozen logic cells \(([\d.]+)%\)$"),
    "reroute": re.compile(r"^reroute:\s+(\d+) nets in (\d+) rounds, router violations (\d+)$"),
}


def read_report(path):
    found = {}
    for line in open(path):
        line = line.strip()
        for key, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                found[key] = [float(value) for value in match.groups()]
    missing = [key for key in PATTERNS if key not in found]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} line")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the report fails a bar")
    args = parser.parse_args()

    try:
        found = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    planted, swapped, left = found["banned"]
    added, removed, resized, moved, changed, frozen, share = found["changed"]
    nets, rounds, violations = found["reroute"]
    problems = []
    if planted == 0:
        problems.append("no banned instance found to swap")
    if swapped != planted or left != 0:
        problems.append(f"{int(swapped)} of {int(planted)} banned instances swapped, {int(left)} left")
    if share > MAX_CHANGED_PCT:
        problems.append(f"{share:.2f}% of the frozen logic cells changed, over {MAX_CHANGED_PCT:.0f}%")
    if violations != 0:
        problems.append(f"{int(violations)} router violations")

    print(f"report {args.report}")
    print(f"  banned instances {int(planted)}, swapped {int(swapped)}, left {int(left)}")
    print(f"  changed {int(changed)} of {int(frozen)} logic cells ({share:.2f}%): {int(added)} added, "
          f"{int(removed)} removed, {int(resized)} resized, {int(moved)} moved")
    print(f"  rerouted {int(nets)} nets in {int(rounds)} rounds, {int(violations)} router violations")
    verdict = "FAIL " + "; ".join(problems) if problems else "PASS"
    if args.expect_fail:
        print(f"  expected to fail: {verdict}")
        return 0 if problems else 1
    print(verdict)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
