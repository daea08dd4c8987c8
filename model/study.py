#!/usr/bin/env python3
"""Pointer reset values, STARVE_LIMIT and the OM-pointer rule, tried on the model over a set of loads."""

import argparse
import itertools
import multiprocessing
import random
import sys

import clos_model
from clos_model import MODULES, PORTS, ClosSch, Rules, Stimulus

ALL_LINKS = (1 << 64) - 1


# Loads: each gives, per cell time, the notices (port, om, class) and the bp_link mask

class Load:
    preload = 0
    # (port, OM, class, count) held at the start
    start_cells = ()
    bp = 0
    # (port, OM) pairs whose wait counts, None for every pair
    watched = None

    def __init__(self, seed=1):
        self.rng = random.Random(seed)

    def notices(self, cell):
        return []


class FullBacklog(Load):
    preload = 64

    def notices(self, cell):
        return [(p, self.rng.randrange(8), self.rng.randrange(4)) for p in range(64)]


class Rotating(Load):
    def notices(self, cell):
        return [(p, (p + cell) % 8, self.rng.randrange(4)) for p in range(64)]


class Uniform(Load):
    def __init__(self, rate, seed=1):
        super().__init__(seed)
        self.rate = rate

    def notices(self, cell):
        return [(p, self.rng.randrange(8), self.rng.randrange(4)) for p in range(64) if self.rng.random() < self.rate]


class Permutation(Load):
    def __init__(self, om_of, seed=1):
        super().__init__(seed)
        self.om_of = om_of

    def notices(self, cell):
        return [(p, self.om_of(p), self.rng.randrange(4)) for p in range(64)]


class LoneCentralLink(Load):
    """Case (a): only LO(0, 0) of OM 0 is open; IM 0 ports 0, 1 and IM 1 port 0 hold cells for OM 0."""
    bp = sum(1 << (8 * r) for r in range(1, 8))
    watched = [(0, 0), (1, 0), (8, 0)]
    start_cells = [(p, 0, 0, 4) for p in (0, 1, 8)]

    def notices(self, cell):
        return [(p, 0, 0) for p, j in self.watched]


class OtherOm(Load):
    """Case (b): port 0 of IMs 0, 1, 2 keep cells for OM 0; IM 0 port 0 also holds one cell for OM 1."""
    watched = [(0, 0), (8, 0), (16, 0), (0, 1)]
    start_cells = [(0, 0, 0, 4), (8, 0, 0, 4), (16, 0, 0, 4), (0, 1, 0, 1)]

    def notices(self, cell):
        return [(p, 0, 0) for p in (0, 8, 16)]


def closed_except(open_links):
    """bp_link mask with every LO(r, j) closed except the (r, j) pairs given."""
    return ((1 << 64) - 1) & ~sum(1 << (8 * r + j) for r, j in open_links)


class TwoLinks(Load):
    """Case (c): only LO(0, 0) and LO(5, 1) are open; IM 0 ports 0 and 1 hold cells for OM 0, ports 2 and 3
    for OM 1, so links 0 and 5 each serve two ports."""
    bp = closed_except([(0, 0), (5, 1)])
    watched = [(0, 0), (1, 0), (2, 1), (3, 1)]
    start_cells = [(p, j, 0, 4) for p, j in watched]

    def notices(self, cell):
        return [(p, j, 0) for p, j in self.watched]


class TwoCentral(Load):
    """Case (d): only CMs 0 and 5 are open; IM 0 ports 0 to 3 hold cells for OMs 0 to 3."""
    bp = closed_except([(r, j) for r in (0, 5) for j in range(MODULES)])
    watched = [(p, p) for p in range(4)]
    start_cells = [(p, j, 0, 4) for p, j in watched]

    def notices(self, cell):
        return [(p, j, 0) for p, j in self.watched]


class TwoStarving(Load):
    """Case (e): only LO(0, 0), LO(4, 4) and LO(5, 5) are open. IM 0 ports 0 and 1 hold cells for OM 0, port 4
    for OM 4 and port 5 for OM 5; port 4 of IMs 1 to 7 holds cells for OM 4, and from cell time 3 port 5 of
    IMs 1 to 7 for OM 5, so ports 4 and 5 of IM 0 starve in turn."""
    bp = closed_except([(0, 0), (4, 4), (5, 5)])
    watched = [(0, 0), (1, 0), (4, 4), (5, 5)]
    start_cells = [(p, j, 0, 4) for p, j in watched] + [(8 * i + 4, 4, 0, 4) for i in range(1, 8)]

    def notices(self, cell):
        late = [(8 * i + 5, 5, 0) for i in range(1, 8)] if cell >= 3 else []
        return [(p, j, 0) for p, j in self.watched] + [(8 * i + 4, 4, 0) for i in range(1, 8)] + late


class SharedLink(Load):
    """Case (f): only LO(5, 3) and LO(5, 6) are open. IM 0 ports 1, 2 and 7 and IM 7 port 7 hold cells for OM 3,
    and IM 0 port 3 for OM 6, so five ports share link 5 of IM 0 and of IM 7."""
    bp = closed_except([(5, 3), (5, 6)])
    watched = [(1, 3), (2, 3), (7, 3), (63, 3), (3, 6)]
    start_cells = [(p, j, 0, 2000) for p, j in watched]


class PairBehindOther(Load):
    """Case (g): only LO(5, 2) and LO(7, 5) are open. IM 0 ports 1, 2 and 3 hold cells for OM 2, and ports 3 and 7
    of IM 0, port 4 of IM 1 and port 5 of IM 4 for OM 5, so port 3's OM 5 cells need CM 7 while its OM 2 cells
    keep it matched."""
    bp = closed_except([(5, 2), (7, 5)])
    watched = [(1, 2), (2, 2), (3, 2), (3, 5), (7, 5), (12, 5), (37, 5)]
    start_cells = [(p, j, 0, 2000) for p, j in watched]


class SparseLinks(Load):
    """A random load of the sparse-link table: 1 to 11 LOs open, and 2 to 13 (port, OM) pairs, most of them in
    IM 0, each holding cells for an OM that an open LO reaches."""
    def __init__(self, seed):
        super().__init__(seed)
        rng = self.rng
        opened = set()
        for k in range(rng.randrange(1, 12)):
            opened.add((rng.randrange(8), rng.randrange(8)))
        oms = sorted({j for r, j in opened})
        pairs = set()
        for k in range(rng.randrange(2, 14)):
            i = 0 if rng.random() < 0.6 else rng.randrange(8)
            pairs.add((8 * i + rng.randrange(8), rng.choice(oms)))
        self.bp = closed_except(opened)
        self.watched = sorted(pairs)
        self.start_cells = [(p, j, 0, 2000) for p, j in self.watched]


class MovedSparseLinks(SparseLinks):
    """A sparse-link load with its pairs moved by a number of IMs, so that its busiest IM is another than IM 0."""
    def __init__(self, seed, modules):
        super().__init__(seed)
        self.watched = sorted(((p + 8 * modules) % 64, j) for p, j in self.watched)
        self.start_cells = [(p, j, 0, 2000) for p, j in self.watched]


# Ports that share one open LO. bp_link holds every LO but LO(0, 0), and each port keeps two class-0 cells for
# OM 0 waiting: in phase 7 of a cell time, a port with fewer sends one notice. Grants are counted per port over
# SHARE_CELLS cell times from cell time SHARE_START on. The k ports of an IM must get equal shares of their IM's
# grants, within 2, and no port may go longer than max(k + 1, 8) x m cell times between grants, where m is the
# number of IMs with ports in the load.

SHARE_LOADS = {
    "five ports of IM 0": [0, 1, 2, 3, 4],
    "the same and port 0 of IMs 1 to 7": [0, 1, 2, 3, 4] + [8 * i for i in range(1, 8)],
    "all 64 ports": list(range(64)),
}
SHARE_START = 40
SHARE_CELLS = 2000


def share_limit(ports):
    """Longest gap allowed between grants of a port of the load, in cell times."""
    sharing = {}
    for p in ports:
        sharing[p // 8] = sharing.get(p // 8, 0) + 1
    return {p: max(sharing[p // 8] + 1, 8) * len(sharing) for p in ports}


def link_shares(rules, ports, cells=SHARE_CELLS, start=SHARE_START):
    """Grants of each port and its longest gap between grants, in cell times, with the check of both."""
    bp = closed_except([(0, 0)])
    model = ClosSch(4, rules, bp_before=bp)
    waiting = dict.fromkeys(ports, 0)
    grants = dict.fromkeys(ports, 0)
    last = dict.fromkeys(ports, start)
    gap = dict.fromkeys(ports, 0)
    cell = 0
    while cell < start + cells:
        notices = [(p, 0, 0) for p in ports if waiting[p] < 2] if model.timer.phase == 7 else []
        for p, j, c in notices:
            waiting[p] += 1
        model.edge(Stimulus(notices, bp))
        if model.timer.phase != 15:
            continue
        for p in ports:
            if model.config.grant[p] is not None:
                waiting[p] -= 1
                if cell >= start:
                    grants[p] += 1
                    gap[p] = max(gap[p], cell - last[p])
                    last[p] = cell
        cell += 1
    for p in ports:
        gap[p] = max(gap[p], start + cells - last[p])
    limit = share_limit(ports)
    spread = {}
    for p in ports:
        counts = [grants[q] for q in ports if q // 8 == p // 8]
        spread[p // 8] = max(counts) - min(counts)
    passed = max(spread.values()) <= 2 and all(gap[p] <= limit[p] for p in ports)
    return {"grants": grants, "gap": gap, "spread": spread, "limit": limit, "passed": passed}


def permutation_loads():
    loads = {
        "port h to OM h": lambda p: p % 8,
        "IM i to OM i": lambda p: p // 8,
        "port h of IM i to OM (h + i)": lambda p: (p % 8 + p // 8) % 8,
        "port h of IM i to OM (h + 3i)": lambda p: (p % 8 + 3 * (p // 8)) % 8,
        "port h of IM i to OM (7 - h)": lambda p: 7 - p % 8,
    }
    for seed in (1, 2, 3):
        order = list(range(64))
        random.Random(seed).shuffle(order)
        loads[f"random permutation {seed}"] = (lambda order: lambda p: order[p] // 8)(order)
    return loads


def load_table():
    loads = {
        "full backlog": lambda: FullBacklog(),
        "rotating": lambda: Rotating(),
        "uniform 90%": lambda: Uniform(0.9),
        "uniform 100%": lambda: Uniform(1.0),
    }
    for name, om_of in permutation_loads().items():
        loads[name] = (lambda om_of: lambda: Permutation(om_of))(om_of)
    return loads


STARVATION_LOADS = {
    "(a) one open LO of OM 0": lambda: LoneCentralLink(),
    "(b) OM 1 cell behind OM 0": lambda: OtherOm(),
    "(c) two open LOs, two ports each": lambda: TwoLinks(),
    "(d) CMs 0 and 5 open, four ports": lambda: TwoCentral(),
    "(e) two starving ports in one IM": lambda: TwoStarving(),
    "(f) five ports on one link": lambda: SharedLink(),
    "(g) one pair behind another OM": lambda: PairBehindOther(),
}


# Running a load

TIMINGS = {
    "staggered": lambda p: (2 * (p % 8) + p // 8) % 16,
    "scattered": lambda p: (7 * p + 3) % 16,
}


def run(load, rules, cells, window, timing="staggered"):
    # bp_link holds the load's closed LOs from before the first match, as when they were held off while it loaded
    model = ClosSch(4, rules, bp_before=load.bp)
    if load.preload:
        model.preload(load.preload)
    for p, j, c, count in load.start_cells:
        model.intakes[p // 8].preload(p % 8, j, c, count)
    phase_of = TIMINGS[timing]
    waiting = {}
    max_wait = 0
    occupancy_start = None
    for cell in range(cells):
        if cell == cells - window:
            occupancy_start = model.occupancy()
        notices = load.notices(cell) if cell else []
        for phase in range(16):
            here = [(p, j, c) for p, j, c in notices if phase_of(p) == phase]
            model.edge(Stimulus(here, load.bp))

        # waits of backlogged (port, OM) pairs, in cell times
        for p in range(64):
            grant = model.config.grant[p]
            intake = model.intakes[p // 8]
            for j in range(MODULES):
                if load.watched is not None and (p, j) not in load.watched:
                    continue
                if grant is not None and grant[0] == j:
                    waiting[p, j] = 0
                elif intake.nonempty[8 * (p % 8) + j]:
                    waiting[p, j] = waiting.get((p, j), 0) + 1
                    max_wait = max(max_wait, waiting[p, j])
                else:
                    waiting[p, j] = 0
    grants = model.cell_grants
    return {
        "first": grants[0] if load.preload else grants[1],
        "mean": sum(grants[-window:]) / window,
        "min": min(grants[-window:]),
        "bench": sum(grants[36:100]) / 64 if cells >= 100 else None,
        "growth": model.occupancy() - occupancy_start,
        "max_wait": max_wait,
        "still_waiting": [key for key, value in waiting.items() if value >= window],
    }


def eight_together(rules, i):
    """Worst edges from sampling to grant for eight notices of IM i arriving together after reset, over 16 phases."""
    worst = 0
    for phase in range(16):
        model = ClosSch(4, rules)
        arrival = 16 + phase
        for cycle in range(16 * 8):
            notices = [(8 * i + h, h, 0) for h in range(PORTS)] if cycle == arrival else []
            model.edge(Stimulus(notices, 0))
        granted = [m for m, count in enumerate(model.cell_grants) for k in range(count)]
        if len(granted) < 8:
            return None
        worst = max(worst, 16 * max(granted) + 15 - (arrival + 1))
    return worst


class LatencyProbe:
    """Drives the model and books, per notice, the edges from its sampling edge to the edge launching its grant."""

    def __init__(self, rules):
        self.model = ClosSch(4, rules)
        self.cycle = 0
        self.arrivals = {}
        self.waits = []
        self.bp = 0

    def edge(self, notices=()):
        for port, om, cls in notices:
            self.arrivals.setdefault(port, []).append(self.cycle)
        self.model.edge(Stimulus(notices, self.bp))
        self.cycle += 1
        if self.model.timer.phase == 15:
            for port in range(64):
                if self.model.config.grant[port] is not None and self.arrivals.get(port):
                    self.waits.append((port, self.cycle - 1 - self.arrivals[port].pop(0)))

    def idle_to(self, phase):
        while self.model.timer.phase != phase:
            self.edge()

    def group(self, i, phase, oms):
        """Eight notices of IM i sampled together at the edge ending the phase; returns the last one's wait."""
        self.idle_to(phase)
        start = len(self.waits)
        self.edge([(8 * i + h, oms[h], 0) for h in range(PORTS)])
        for cycle in range(16 * 6):
            self.edge()
        waits = [wait for port, wait in self.waits[start:] if port // 8 == i]
        return max(waits) if len(waits) == 8 else None


def eight_after_traffic(rules, seed=1, groups=48):
    """Eight notices of one IM arriving together after other traffic: a port that has used every link in turn,
    then random light traffic. Returns the worst wait and the groups over 37 edges."""
    results = []
    for i in range(MODULES):
        probe = LatencyProbe(rules)
        for om in range(MODULES):
            probe.idle_to(10)
            probe.edge([(8 * i + 7, om, 0)])
        for cycle in range(40):
            probe.edge()
        results.append(probe.group(i, 10, list(range(8))))
    rng = random.Random(seed)
    probe = LatencyProbe(rules)
    for k in range(groups):
        for cycle in range(16 * 6):
            probe.edge([(rng.randrange(64), rng.randrange(8), 0)] if rng.random() < 0.05 else [])
        for cycle in range(16 * 4):
            probe.edge()
        results.append(probe.group(rng.randrange(8), rng.randrange(16), [rng.randrange(8) for h in range(PORTS)]))
    if None in results:
        return None, None
    return max(results), sum(wait > 37 for wait in results)


HELD_LINK_OMS = list(range(8))
CLAIM_SENDERS = [1, 3, 4, 6, 17, 20, 24, 27, 28, 36, 38, 40, 46, 48, 49, 54, 58, 62]
CLAIM_OMS = [5, 3, 5, 3, 3, 6, 1, 3]


def contended_groups(rules):
    """Eight notices of IM 0 under two kinds of contention, worst wait over the 16 arrival phases. Held link:
    LO(0, 0) held off and port h sending to OM h. Claims: 18 ports, among them ports 1, 3, 4 and 6 of IM 0, send
    one notice to OM 4 in each of five cell times, bp_link then holds LO(r, 4) of every CM, so some ports of IM 0
    starve, and the group goes to other OMs."""
    held = []
    claims = []
    for phase in range(16):
        probe = LatencyProbe(rules)
        probe.bp = 1
        for cycle in range(32):
            probe.edge()
        held.append(probe.group(0, phase, HELD_LINK_OMS))

        # The OM 4 cells stay held, so only the group's notices are booked.
        probe = LatencyProbe(rules)
        for cycle in range(96):
            if cycle == 82:
                probe.bp = sum(1 << (8 * r + 4) for r in range(MODULES))
            probe.edge([(p, 4, 0) for p in CLAIM_SENDERS] if cycle in (16, 32, 48, 64, 80) else [])
        probe.arrivals = {}
        claims.append(probe.group(0, phase, CLAIM_OMS))
    return max(held), max(claims)


def lone_waits(rules):
    """Wait of a lone notice of port 0, by the phase of the edge that samples it."""
    waits = {}
    for phase in range(16):
        probe = LatencyProbe(rules)
        probe.idle_to(phase)
        probe.edge([(0, 0, 0)])
        for cycle in range(16 * 4):
            probe.edge()
        waits[phase] = probe.waits[0][1]
    return waits


def first_iteration_misses(rules, seed=2, groups=400):
    """Groups of notices of one IM on distinct cycles of one cell time, so that none queues in the intake, after
    light random traffic. A notice counts as a miss when it waits longer than a lone notice of its phase, that is,
    when it is not matched in the first iteration that sees it."""
    lone = lone_waits(rules)
    rng = random.Random(seed)
    probe = LatencyProbe(rules)
    misses = 0
    notices = 0
    for k in range(groups):
        for cycle in range(16 * 3):
            probe.edge([(rng.randrange(64), rng.randrange(8), 0)] if rng.random() < 0.05 else [])
        for cycle in range(16 * 4):
            probe.edge()
        i = rng.randrange(8)
        ports = rng.sample(range(PORTS), rng.randrange(2, 9))
        cycles = sorted(rng.sample(range(16), len(ports)))
        start = len(probe.waits)
        phases = {}
        probe.idle_to(0)
        for cycle in range(16):
            here = [(8 * i + ports[n], rng.randrange(8), 0) for n in range(len(ports)) if cycles[n] == cycle]
            for port, om, cls in here:
                phases[port] = probe.model.timer.phase
            probe.edge(here)
        for cycle in range(16 * 4):
            probe.edge()
        for port, wait in probe.waits[start:]:
            if port in phases:
                notices += 1
                misses += wait > lone[phases[port]]
    return misses, notices


def steady_rate(rules):
    """Every port of IM 0 sends one notice per cell time, port h to OM h, all sampled at the edge ending one phase.
    Returns the worst wait over the 16 phases, measured after the first 8 cell times."""
    worst = 0
    for phase in range(16):
        probe = LatencyProbe(rules)
        for cell in range(24):
            probe.idle_to(phase)
            if cell == 8:
                start = len(probe.waits)
            probe.edge([(h, h, 0) for h in range(PORTS)])
        for cycle in range(16 * 4):
            probe.edge()
        worst = max(worst, max(wait for port, wait in probe.waits[start:]))
    return worst


# Candidate pointer reset functions

ROTATION = {
    "0": lambda i: 0,
    "i": lambda i: i,
    "2i": lambda i: (2 * i) % 8,
    "3i": lambda i: (3 * i) % 8,
    "-i": lambda i: (-i) % 8,
}
OM = {
    "0": lambda i, h: 0,
    "h": lambda i, h: h,
    "(h + i) % 8": lambda i, h: (h + i) % 8,
}
CM = {
    "0": lambda r, j: 0,
    "j": lambda r, j: j,
    "(r + j) % 8": lambda r, j: (r + j) % 8,
    "(j - r) % 8": lambda r, j: (j - r) % 8,
}


def in_use():
    """The reset functions of the model (and clos_pkg), named as in the tables above."""
    found = []
    for table, function, args in ((ROTATION, clos_model.rotation_reset, 1), (OM, clos_model.om_ptr_reset, 2),
                                  (CM, clos_model.cm_ptr_reset, 2)):
        for name, candidate in table.items():
            if args == 1 and all(candidate(x) == function(x) for x in range(8)):
                found.append(name)
                break
            if args == 2 and all(candidate(x, y) == function(x, y) for x in range(8) for y in range(8)):
                found.append(name)
                break
        else:
            found.append("other")
    return tuple(found)


def make_rules(choice, starve_limit, om_rule=True, rotation=True):
    rot, om, cm = choice
    return Rules(ROTATION[rot], OM[om], CM[cm], starve_limit, om_rule, rotation)


SCREEN_LOADS = [(name, timing) for name in permutation_loads() if not name.startswith("random")
                for timing in TIMINGS] + [("rotating", "staggered")]


def screen_job(args):
    choice, limit, cells, window = args
    rules = make_rules(choice, limit)
    loads = load_table()
    means = [run(loads[name](), rules, cells, window, timing)["mean"] for name, timing in SCREEN_LOADS]
    backlog = run(FullBacklog(), rules, 100, 64)["bench"]
    latency = eight_together(rules, 0)
    after, over = eight_after_traffic(rules)
    if latency is not None and after is not None:
        latency = max(latency, after)
    return args, {"min": min(means), "mean": sum(means) / len(means), "backlog": backlog, "latency": latency}


# Rule sets compared: the one in use; two others that were tried for it, home pairs only after a match that left no
# port with V unmatched, and the rule in use with STARVE_LIMIT 2; release 1.6's (home pairs unless a starving port
# holds the pointer, only refused ports starve, STARVE_LIMIT 2), release 1.5's (every first-iteration accept moves
# the pointers), release 1.4's (home pairs leave the pointers, decrements always first, STARVE_LIMIT 1) and release
# 1.3's (no home pairs, OM pointers reset to h)
RULE_SETS = ("in use", "after calm", "limit 2", "release 1.6", "release 1.5", "release 1.4", "release 1.3")
RULE_NAMES = {"in use": "in use", "after calm": "home pairs after a calm match", "limit 2": "in use, STARVE_LIMIT = 2",
              "release 1.6": "release 1.6 rules", "release 1.5": "release 1.5 rules",
              "release 1.4": "release 1.4 rules", "release 1.3": "release 1.3 rules"}
RULE_LIMITS = {"in use": clos_model.STARVE_LIMIT, "after calm": clos_model.STARVE_LIMIT, "limit 2": 2,
               "release 1.6": 2, "release 1.5": 2, "release 1.4": 1, "release 1.3": 1}


def release_rules(rule_set, **settings):
    if rule_set == "release 1.5":
        settings = dict(dict(pointer_rule="every accept", starve_limit=2, home_rule="always",
                             starve_count="refused"), **settings)
    elif rule_set == "release 1.4":
        settings = dict(dict(pointer_rule="off home", arrival_first=False, starve_limit=1, home_rule="always",
                             starve_count="refused"), **settings)
    elif rule_set == "release 1.6":
        settings = dict(dict(home_rule="always", starve_count="refused", starve_limit=2), **settings)
    elif rule_set == "release 1.3":
        settings = dict(dict(om_reset=lambda i, h: h, rotation=False, pointer_rule="every accept",
                             arrival_first=False, starve_limit=1, starve_count="refused"), **settings)
    elif rule_set == "after calm":
        settings = dict(dict(home_rule="after calm"), **settings)
    elif rule_set == "limit 2":
        settings = dict(dict(starve_limit=2), **settings)
    return Rules(**settings)


def full_job(args):
    load_name, limit, om_rule, rule_set, cells, window = args
    loads = dict(load_table(), **STARVATION_LOADS)
    settings = {"om_rule": om_rule} if limit == "own" else {"om_rule": om_rule, "starve_limit": limit}
    rules = release_rules(rule_set, **settings)
    return args, run(loads[load_name](), rules, cells, window)


SPARSE_LOADS = 300
SPARSE_CELLS = 200


def sparse_job(args):
    seed, rule_set = args
    return args, run(SparseLinks(seed), release_rules(rule_set), SPARSE_CELLS, SPARSE_CELLS // 2)["max_wait"]


# Throughput from empty: every port one notice per cell time in a random phase of its own, for eight sets of
# phases, measured over THROUGHPUT_CELLS after THROUGHPUT_WARM cell times
THROUGHPUT_WARM = 600
THROUGHPUT_CELLS = 2400
THROUGHPUT_STARTS = 8


def throughput_job(args):
    kind, rule_set, seed = args
    rng = random.Random(seed)
    phase_of = [rng.randrange(16) for p in range(64)]
    model = ClosSch(2, release_rules(rule_set))
    for cell in range(THROUGHPUT_WARM + THROUGHPUT_CELLS):
        if kind == "uniform 100%":
            notices = [(p, rng.randrange(8), rng.randrange(2)) for p in range(64)]
        else:
            notices = [(p, (p + cell) % 8, 0) for p in range(64)]
        for phase in range(16):
            model.edge(Stimulus([notice for notice in notices if phase_of[notice[0]] == phase], 0))
    grants = model.cell_grants[THROUGHPUT_WARM:]
    return args, sum(grants) / len(grants)


def share_job(args):
    name, rule_set = args
    return args, link_shares(release_rules(rule_set), SHARE_LOADS[name])


def latency_job(rule_set):
    rules = release_rules(rule_set)
    return rule_set, eight_together(rules, 0), eight_after_traffic(rules), first_iteration_misses(rules), \
        steady_rate(rules), contended_groups(rules)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="model/study.txt")
    parser.add_argument("--workers", type=int, default=2)
    parser.add_argument("--screen-cells", type=int, default=400)
    parser.add_argument("--cells", type=int, default=1200)
    args = parser.parse_args()
    pool = multiprocessing.Pool(args.workers)
    lines = []

    def say(text=""):
        lines.append(text)
        print(text)
        sys.stdout.flush()

    say("Generated by python3 model/study.py from the cycle-level model in model/clos_model.py; do not edit by hand.")
    say()

    # eight notices of one IM, with the rotation and without it
    latency = dict((rule_set, rest) for rule_set, *rest in pool.map(latency_job, RULE_SETS))
    say("Eight notices of one IM arriving together")
    say()
    say("Worst edges from the sampling edge to the edge that launches the last grant, with the reset values in use:")
    say("from reset in each of the 16 phases, and after traffic (for every IM, port 7 first sends one notice to each OM")
    say("in turn and the eight arrive 40 cycles later; then 48 groups of random OMs in random phases, each after six cell")
    say("times of light random traffic and four idle ones). The last column counts the groups over 37 edges.")
    say()
    say(f"  {'pointers':38} {'from reset':>10} {'after traffic':>13} {'over 37':>7}")
    for rule_set in RULE_SETS:
        name = RULE_NAMES[rule_set]
        reset, (after, over), misses, steady, contended = latency[rule_set]
        say(f"  {name:38} {reset:10d} {after:13d} {over:7d}")
    say()
    say("Notices of one IM on distinct cycles of one cell time (2 to 8 ports, 400 groups after light random traffic),")
    say("counted when they wait longer than a lone notice sampled in the same phase, so were not matched in the")
    say("first iteration that saw them; and the worst wait when every port of IM 0 sends one notice per cell time")
    say("(port h to OM h, all in one phase, each of the 16 phases tried).")
    say()
    say(f"  {'pointers':38} {'late notices':>16} {'full rate':>9}")
    for rule_set in RULE_SETS:
        name = RULE_NAMES[rule_set]
        reset, (after, over), (misses, notices), steady, contended = latency[rule_set]
        say(f"  {name:38} {misses:7d} of {notices:5d} {steady:9d}")
    say()
    say("Eight notices of IM 0 under contention, worst edges over the 16 arrival phases: with LO(0, 0) held off by")
    say("bp_link (port h to OM h, 32 cycles after reset), and after ports 1, 3, 4 and 6 of IM 0 and 14 ports of other")
    say("IMs sent one notice to OM 4 at cycles 16, 32, 48, 64 and 80 while bp_link holds every LO(r, 4) from cycle 82")
    say("(ports of IM 0 starve, and the group goes to OMs 5, 3, 5, 3, 3, 6, 1 and 3 between cycles 96 and 111).")
    say()
    say(f"  {'pointers':38} {'held link':>9} {'claims':>6}")
    for rule_set in RULE_SETS:
        name = RULE_NAMES[rule_set]
        held, claims = latency[rule_set][-1]
        say(f"  {name:38} {held:9d} {claims:6d}")
    say()

    # throughput from empty
    jobs = [(kind, rule_set, seed) for kind in ("uniform 100%", "rotating") for rule_set in RULE_SETS
            for seed in range(THROUGHPUT_STARTS)]
    rates = {}
    for job, rate in pool.imap_unordered(throughput_job, jobs):
        rates[job] = rate
    say("Throughput from empty")
    say()
    say(f"Every port sends one notice per cell time, each port in a random phase of its own, for {THROUGHPUT_STARTS} sets of")
    say("phases: uniform (a random OM and class each time) and rotating (port p to OM (p + t) mod 8 in cell time t,")
    say(f"class 0). Mean grants per cell time over {THROUGHPUT_CELLS} cell times after the first {THROUGHPUT_WARM}: the lowest")
    say("and highest set and the mean of the sets.")
    say()
    say(f"  {'pointers':38} {'uniform 100%':>24} {'rotating':>24}")
    for rule_set in RULE_SETS:
        cells = []
        for kind in ("uniform 100%", "rotating"):
            values = [rates[kind, rule_set, seed] for seed in range(THROUGHPUT_STARTS)]
            cells.append(f"{min(values):.2f} to {max(values):.2f} ({sum(values) / len(values):.2f})")
        say(f"  {RULE_NAMES[rule_set]:38} {cells[0]:>24} {cells[1]:>24}")
    say()

    # screening of the reset functions
    limit = clos_model.STARVE_LIMIT
    choices = list(itertools.product(ROTATION, OM, CM))
    cells, window = args.screen_cells, args.screen_cells // 2
    screen = {}
    for (choice, *rest), result in pool.imap_unordered(screen_job, [(c, limit, cells, window) for c in choices]):
        screen[choice] = result

    def rank(choice):
        res = screen[choice]
        passed = res["latency"] is not None and res["latency"] <= 32 and res["backlog"] >= 62
        return (passed, round(res["min"], 1), round(res["mean"], 2))

    ranked = sorted(choices, key=rank, reverse=True)
    say("Reset functions")
    say()
    say(f"All {len(choices)} combinations below were run with STARVE_LIMIT = {limit}. Each ran the deterministic")
    say(f"permutations (two arrival timings each) and the rotating load for {cells} cell times from reset, measured over")
    say(f"the last {window}. A set passes when eight notices of IM 0 arriving together are all granted within 32 edges,")
    say("from reset in any phase and after the traffic above, and when full backlog from reset gives at least 62 grants")
    say("per cell time over cell times 36 to 99 (the window of the testbench's backlog run). Passing sets are ranked by")
    say("the weakest load, then by the mean.")
    say()
    say(f"  {'rotation of IM i':16} {'OM h':12} {'CM LO(r, j)':12} {'pass':>4} {'latency':>7} "
        f"{'backlog':>7} {'weakest':>7} {'mean':>6}")
    for choice in ranked:
        res = screen[choice]
        shown_latency = "-" if res["latency"] is None else str(res["latency"])
        say(f"  {choice[0]:16} {choice[1]:12} {choice[2]:12} {'yes' if rank(choice)[0] else 'no':>4} "
            f"{shown_latency:>7} {res['backlog']:7.2f} {res['min']:7.2f} {res['mean']:6.2f}")
    say()
    tied = [choice for choice in ranked if rank(choice) == rank(ranked[0])]
    say(f"In use (clos_model and clos_pkg): rotation {in_use()[0]}, OM {in_use()[1]}, CM {in_use()[2]}; "
        f"{len(tied)} sets tie for the best rank, and the set in use is {'' if in_use() in tied else 'not '}among them.")
    say()

    # full runs with the functions in use
    limits = [1, 2, 3, 4, 8, None]
    loads = list(load_table()) + list(STARVATION_LOADS)
    jobs = [(load, lim, True, "in use", args.cells, args.cells // 2) for lim in limits for load in loads]
    jobs += [(load, limit, False, "in use", args.cells, args.cells // 2) for load in loads]
    jobs += [(load, "own", True, other, args.cells, args.cells // 2) for other in RULE_SETS[1:] for load in loads]
    final = {}
    for (load, lim, om_rule, rule_set, *rest), result in pool.imap_unordered(full_job, jobs):
        final[lim, om_rule, rule_set, load] = result
    window = args.cells // 2
    say("STARVE_LIMIT, the OM-pointer rule and the home pairs")
    say()
    say(f"Each load ran {args.cells} cell times from reset with the reset functions in use. Columns: grants in the first")
    say(f"cell time with work, mean and minimum grants per cell time over the last {window}, backlog growth over those")
    say("cell times (cells), and the longest time a (port, OM) pair held cells without a grant, in cell times.")
    say("Uniform and rotating loads and the permutations start empty and get one notice per port per cell time (at 90%")
    say("each notice with probability 0.9); full backlog starts with 64 cells in every counter.")
    say()
    for lim in limits + ["own"]:
        for om_rule, rule_set in [(True, "in use"), (False, "in use")] + [(True, other) for other in RULE_SETS[1:]]:
            if (lim, om_rule, rule_set, loads[0]) not in final:
                continue
            if lim == "own":
                name = RULE_NAMES[rule_set]
                if "STARVE_LIMIT" not in name:
                    name += f", STARVE_LIMIT = {RULE_LIMITS[rule_set]}"
                say(f"{name[0].upper()}{name[1:]}")
            else:
                rule = "OM pointer as specified" if om_rule else "OM pointer only on a first-iteration CM grant"
                say(f"STARVE_LIMIT = {lim if lim is not None else 'off'}, {rule}")
            say(f"  {'load':34} {'first':>5} {'mean':>6} {'min':>4} {'growth':>7} {'max wait':>9}")
            for load in loads:
                res = final[lim, om_rule, rule_set, load]
                say(f"  {load:34} {res['first']:5d} {res['mean']:6.2f} {res['min']:4d} {res['growth']:7d} "
                    f"{res['max_wait']:9d}" + ("  never served" if res["still_waiting"] else ""))
            say()

    weak = [f"{load} ({final[limit, True, 'in use', load]['mean']:.2f})" for load in load_table()
            if final[limit, True, "in use", load]["growth"] > window / 10]
    say(f"Loads whose backlog keeps growing with STARVE_LIMIT = {limit} (mean grants per cell time): " + ", ".join(weak) + ".")
    say()

    # sparse open links
    waits = {rule_set: [] for rule_set in RULE_SETS}
    jobs = [(seed, rule_set) for seed in range(SPARSE_LOADS) for rule_set in RULE_SETS]
    for (seed, rule_set), wait in pool.imap(sparse_job, jobs):
        waits[rule_set].append(wait)
    say("Sparse open links")
    say()
    say(f"{SPARSE_LOADS} random loads, each with 1 to 11 LOs open and 2 to 13 (port, OM) pairs (about 60% of them in IM 0)")
    say(f"that hold cells for an OM an open LO reaches, ran {SPARSE_CELLS} cell times from reset. Columns: loads in which")
    say("some pair waited longer than 40 cell times, and 190 or more, and the mean over the loads of the longest wait.")
    say()
    say(f"  {'pointers':38} {'over 40':>7} {'190 or more':>11} {'mean':>6}")
    for rule_set in RULE_SETS:
        name = RULE_NAMES[rule_set]
        values = waits[rule_set]
        say(f"  {name:38} {sum(w > 40 for w in values):7d} {sum(w >= 190 for w in values):11d} "
            f"{sum(values) / len(values):6.1f}")

    # ports sharing one open LO
    jobs = [(name, rule_set) for name in SHARE_LOADS for rule_set in RULE_SETS]
    shares = dict(pool.map(share_job, jobs))
    say()
    say("Ports sharing one open LO")
    say()
    say("bp_link holds every LO but LO(0, 0), and each port of the load keeps two class-0 cells for OM 0 waiting (it")
    say("sends a notice in phase 7 when it has fewer). Columns: grants of IM 0's ports over 2,000 cell times from cell")
    say("time 40, the largest difference between the counts of one IM's ports, and the longest gap between a port's")
    say("grants against max(k + 1, 8) x m cell times, for k ports of its IM and m IMs in the load.")
    for name in SHARE_LOADS:
        say()
        say(f"  {name}")
        say(f"  {'pointers':38} {'grants of IM 0 ports':32} {'spread':>6} {'gap':>4} {'limit':>5} {'':4}")
        for rule_set in RULE_SETS:
            res = shares[name, rule_set]
            ports = SHARE_LOADS[name]
            counts = ", ".join(str(res["grants"][p]) for p in ports if p < 8)
            gap = max(res["gap"].values())
            limit = min(res["limit"].values())
            say(f"  {RULE_NAMES[rule_set]:38} {counts:32} {max(res['spread'].values()):6d} {gap:4d} {limit:5d} "
                f"{'pass' if res['passed'] else 'fail':>4}")

    with open(args.out, "w") as f:
        f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
