#!/usr/bin/env python3
"""Exact-comparison vectors for the clos_sch testbench (tests/cases/NAME.{len,stim,expect,counters}.mem)."""

import argparse
import os
import random
import sys

from clos_model import MODULES, PORTS, ClosSch, Stimulus
from study import (SHARE_LOADS, SHARE_START, LoneCentralLink, MovedSparseLinks, PairBehindOther, SharedLink,
                   SparseLinks, closed_except, share_limit)

ALL_LINKS = (1 << 64) - 1
QUIET_CYCLES = 64
RING_READ_CYCLES = 60
ZERO_SAMPLES = 8

# Starvation run: longest waits of a backlogged (port, OM) pair in cell times, parts (a) and (b), then part (c)
STARVE_WAIT_MAX = 8
SHARED_WAIT_MAX = 12

# Latency run: worst uncontended waits in edges (specification, Latency), light traffic ahead of each group
LONE_WORST = 25
GROUP_WORST = 32
LONE_SPACING = 26
LIGHT_NOTICES = 4

# Latency run, last part: every port of one IM sends a notice in every cell time, in each arrival phase
FULL_RATE_CELLS = 10
LATENCY_LIMIT = 37

# Backlog run, second part: steady loads of one notice per port and cell time, mean grants over the cell times
# after the warm-up against floors in hundredths of a grant
LOAD_CELLS = 3000
LOAD_WARMUP = 600
LOAD_DRAIN = 200
LOAD_FLOORS = (("uniform", 6201), ("rotating", 6270))


def idle(cycles, bp=0):
    for k in range(cycles):
        yield Stimulus((), bp)


def closing_cell():
    """Last cell time: no notices, bp all ones on its last line so the cell after the vectors is empty."""
    yield from idle(15)
    yield Stimulus((), ALL_LINKS)


def drain(cells):
    yield from idle(16 * cells)


# Cases

def workload(model, rng, classes):
    yield from idle(16)

    bp = 0
    for cell in range(180):
        phase_of = [rng.randrange(16) for p in range(64)]
        for phase in range(16):
            if rng.random() < 0.06:
                if bin(bp).count("1") >= 4:
                    bits = [b for b in range(64) if bp >> b & 1]
                    bp &= ~(1 << rng.choice(bits))
                else:
                    bp |= 1 << rng.randrange(64)
            notices = [(p, rng.randrange(8), rng.randrange(classes)) for p in range(64) if phase_of[p] == phase]
            yield Stimulus(notices, bp)

    yield from drain(28)
    yield from closing_cell()


def idle_to(model, phase):
    while model.cycle % 16 != phase:
        yield Stimulus((), 0)


def latency(model, rng, classes):
    yield from idle(16)
    gap_cells = 4

    # eight ports of one IM together
    for phase in range(16):
        i = phase % 8
        notices = [(8 * i + h, (h + phase) % 8, (h + phase) % classes) for h in range(PORTS)]
        yield from idle(phase)
        yield Stimulus(notices, 0)
        yield from idle(16 * gap_cells - phase - 1)

    # single notices
    for phase in range(16):
        port = rng.randrange(64)
        notice = (port, rng.randrange(8), rng.randrange(classes))
        yield from idle(phase)
        yield Stimulus([notice], 0)
        yield from idle(16 * gap_cells - phase - 1)

    # port 7 of one IM through every OM in turn, then eight ports of that IM together
    for i in range(MODULES):
        for om in range(MODULES):
            yield from idle_to(model, 10)
            yield Stimulus([(8 * i + 7, om, om % classes)], 0)
        yield from idle(40)
        yield from idle_to(model, 10)
        yield Stimulus([(8 * i + h, h, h % classes) for h in range(PORTS)], 0)
        yield from idle(16 * gap_cells)

    # eight ports of one IM together after light traffic, in every arrival phase
    # Single notices stand at least LONE_SPACING lines apart, so each is granted before the next is sampled.
    phases = list(range(16))
    rng.shuffle(phases)
    for k, phase in enumerate(phases):
        i = k % MODULES
        for n in range(LIGHT_NOTICES):
            port = 8 * i + rng.randrange(PORTS) if n == LIGHT_NOTICES - 1 else rng.randrange(64)
            yield Stimulus([(port, rng.randrange(8), rng.randrange(classes))], 0)
            yield from idle(LONE_SPACING - 1 + rng.randrange(16))
        yield from idle_to(model, phase)
        oms = list(range(MODULES))
        rng.shuffle(oms)
        yield Stimulus([(8 * i + h, oms[h], rng.randrange(classes)) for h in range(PORTS)], 0)
        yield from idle(16 * gap_cells)

    # every port of one IM once per cell time, one OM each, from idle in every arrival phase
    for phase in range(16):
        i = phase % MODULES
        shift = (3 * phase + 1) % MODULES
        yield from idle_to(model, phase)
        for cell in range(FULL_RATE_CELLS):
            yield Stimulus([(8 * i + h, (h + shift) % MODULES, 0) for h in range(PORTS)], 0)
            yield from idle(15)
        yield from idle(16 * gap_cells)

    yield from idle_to(model, 0)
    yield from closing_cell()


def load_cells(kind):
    """First and last cell time (exclusive) of a steady load in the backlog_loads vectors."""
    first = 1 + [name for name, floor in LOAD_FLOORS].index(kind) * (LOAD_CELLS + LOAD_DRAIN)
    return first, first + LOAD_CELLS


def steady_load(model, rng, classes, kind):
    phase_of = [rng.randrange(16) for p in range(64)]
    for cell in range(LOAD_CELLS):
        for phase in range(16):
            ports = [p for p in range(64) if phase_of[p] == phase]
            if kind == "rotating":
                notices = [(p, (p + cell) % MODULES, 0) for p in ports]
            else:
                notices = [(p, rng.randrange(MODULES), rng.randrange(classes)) for p in ports]
            yield Stimulus(notices, 0)


def backlog_loads(model, rng, classes):
    """Second part of the backlog run, after a core reset: steady loads, each from an empty block."""
    yield from idle(16)

    for kind, floor in LOAD_FLOORS:
        if model.cycle != 16 * load_cells(kind)[0] or model.occupancy():
            raise AssertionError(f"backlog_loads: the {kind} load does not start from an empty block as laid out")
        yield from steady_load(model, rng, classes, kind)
        yield from drain(LOAD_DRAIN)
    if model.occupancy():
        raise AssertionError(f"backlog_loads: {model.occupancy()} cells left after the last drain")

    yield from closing_cell()


def backlog(model, rng, classes):
    yield from idle(16, ALL_LINKS)

    # load every (OM, class) of every port behind a closed fabric
    fill = [[(j, c) for j in range(8) for c in range(classes)] for p in range(64)]
    for queue in fill:
        rng.shuffle(queue)
    fill_lines = 8 * 8 * classes
    for k in range(16 * ((fill_lines + 15) // 16)):
        notices = []
        h = k % 8
        n = k // 8
        if n < len(fill[0]):
            for i in range(MODULES):
                j, c = fill[8 * i + h][n]
                notices.append((8 * i + h, j, c))
        last = k == 16 * ((fill_lines + 15) // 16) - 1
        yield Stimulus(notices, 0 if last else ALL_LINKS)

    # one notice per port per cell time, refilling the OM that was granted
    cells = 100
    top_class = classes - 1
    for cell in range(cells):
        refill = []
        for p in range(64):
            grant = model.config.grant[p]
            j = grant[0] if grant is not None else (p + cell) % 8
            refill.append((p, j, top_class))
        for phase in range(16):
            notices = [notice for notice in refill if 6 + notice[0] % 8 == phase]
            last = cell == cells - 1 and phase == 15
            yield Stimulus(notices, ALL_LINKS if last else 0)


def permutation(model, rng, classes):
    yield from idle(16)

    shuffled = list(range(64))
    rng.shuffle(shuffled)
    patterns = [
        lambda i, h: h,
        lambda i, h: i,
        lambda i, h: (h + 3 * i) % 8,
        lambda i, h: shuffled[8 * i + h] // 8,
    ]
    for om_of in patterns:
        full = 0
        for cell in range(24):
            for phase in range(16):
                notices = []
                for p in range(64):
                    if phase == (p % 8) * 2:
                        notices.append((p, om_of(p // 8, p % 8), rng.randrange(classes)))
                yield Stimulus(notices, 0)
            if model.cell_grants and model.cell_grants[-1] == 64:
                full += 1
                if full == 4:
                    break
        yield from drain(6)

    yield from closing_cell()


def priority_bp(model, rng, classes):
    yield from idle(16, ALL_LINKS)

    # several classes of one (port, OM), loaded lowest priority first behind a closed fabric
    loaded = []
    for p in range(0, 64, 5):
        j = rng.randrange(8)
        for c in reversed(range(classes)):
            loaded.append((p, j, c))
    spread = 16 * ((len(loaded) + 15) // 16)
    for k in range(spread):
        notices = [loaded[k]] if k < len(loaded) else []
        last = k == spread - 1
        yield Stimulus(notices, 0 if last else ALL_LINKS)

    # a class 0 cell joins while a lower class is queued
    for cell in range(2 * classes + 2):
        for phase in range(16):
            notices = []
            if cell == 1 and phase == 3:
                notices = [(p, j, 0) for p, j, c in loaded[::classes][:4]]
            yield Stimulus(notices, 0)

    # bp_link garbage during the match, a chosen mask on the phase-15 line
    for cell in range(30):
        chosen = 0
        for k in range(rng.randrange(24)):
            chosen |= 1 << rng.randrange(64)
        for phase in range(16):
            notices = []
            for p in range(64):
                if phase == (p * 5) % 16 and rng.random() < 0.75:
                    notices.append((p, rng.randrange(8), rng.randrange(classes)))
            bp = chosen if phase == 15 else rng.getrandbits(64)
            yield Stimulus(notices, bp)

    yield from drain(12)
    yield from closing_cell()


def saturation(model, rng, classes):
    yield from idle(16, ALL_LINKS)

    # 16,390 notices on one counter; its IM is otherwise idle
    port, om, cls = 8 * 3 + 5, 2, 1 % classes
    total = 16383 + 7
    lines = 16 * ((total + 15) // 16)
    for k in range(lines):
        notices = [(port, om, cls)] if k < total else []
        yield Stimulus(notices, ALL_LINKS)

    # third notice into a two-entry buffer while the other ports of its IM hold the RMW port
    for i in (1, 6):
        victim = 8 * i + 7
        for k in range(16):
            notices = []
            if k == 0:
                notices = [(8 * i + h, (h + k) % 8, 0) for h in range(7)]
            if k < 3:
                notices.append((victim, k % 8, k % classes))
            yield Stimulus(notices, ALL_LINKS)

    # classes beyond CLASSES are dropped
    bad = [(8 * i + (i % 8), i % 8, c) for i in range(MODULES) for c in range(classes, 4)]
    for k in range(16 * ((len(bad) + 15) // 16)):
        yield Stimulus([bad[k]] if k < len(bad) else [], ALL_LINKS)

    yield from idle(15, ALL_LINKS)
    yield Stimulus((), ALL_LINKS)


def hazard(model, rng, classes):
    yield from idle(16)

    # directed, port 2 of IM 2 and OM 5: the port is granted its class 0 cell, and a class 1 cell for the
    # same word is sampled so that its arrival meets the grant's decrement 1, 2 or 3 cycles before or after
    # it, with events of port 3 between
    p, j = 8 * 2 + 2, 5
    for gap in (-1, -2, -3, 1, 2, 3):
        window = [[] for k in range(48)]
        window[0].append((p, j, 0))
        window[13 + gap].append((p, j, 1 % classes))
        for k in range(min(13 + gap, 13) + 1, max(13 + gap, 13)):
            window[k].append((p + 1, k % 8, 0))
        for notices in window:
            yield Stimulus(notices, 0)

    # two ports per IM, two OMs each: short bursts of two notices, about one notice per port and cell time
    for cell in range(80):
        bursts = [[] for p in range(64)]
        for i in range(MODULES):
            for h in (0, 4):
                if rng.random() < 0.45:
                    first = rng.randrange(13)
                    bursts[8 * i + h] = [first, first + rng.randrange(1, 4)]
        for phase in range(16):
            notices = []
            for p in range(64):
                if phase in bursts[p]:
                    i = p // 8
                    notices.append((p, rng.choice((i % 8, (i + 3) % 8)), rng.randrange(classes)))
            yield Stimulus(notices, 0)

    yield from drain(8)
    yield from closing_cell()


# Starvation case layout
LONE_LINK_BP = sum(1 << (8 * r) for r in range(1, MODULES))
LONE_LINK_PORTS = (0, 1, 8)
LONE_LINK_CELLS = range(2, 42)
OTHER_OM_PORTS = (0, 8, 16)
OTHER_OM_CELLS = range(48, 60)
SHARED_LINK_BP = ALL_LINKS & ~sum(1 << (8 * r + j) for r, j in ((5, 3), (5, 6)))
SHARED_LINK_PAIRS = ((1, 3), (2, 3), (7, 3), (63, 3), (3, 6))
SHARED_LINK_CELLS = range(67, 187)


def starvation(model, rng, classes):
    yield from idle(16, ALL_LINKS)

    # (a) LO(0, 0) is the only open central link of OM 0. Two cells per port are loaded while the fabric is
    # closed, and a port gets one new cell in the cell time after each grant, so it never runs dry.
    for phase in range(16):
        notices = [(p, 0, 0) for p in LONE_LINK_PORTS if phase < 2]
        yield Stimulus(notices, LONE_LINK_BP)
    for cell in LONE_LINK_CELLS:
        refill = [p for p in LONE_LINK_PORTS if model.config.grant[p] is not None]
        for phase in range(16):
            notices = [(p, 0, cell % classes) for p in refill if phase == 2 + p % 8]
            yield Stimulus(notices, LONE_LINK_BP)

    # drain, then turn the OM pointer of IM 0 port 0 back to OM 0 ahead of (b)
    yield from drain(2)

    # The OM 7 cell arrives after the phase-8 snapshot, so it is matched in the first iteration of the next
    # cell time. A match in a later iteration would leave the OM pointer where it is.
    yield from idle(10)
    yield Stimulus([(0, 7, 0)], 0)
    yield from idle(21)

    # fabric closed while (b) loads
    yield from idle(16, ALL_LINKS)
    if model.cycle != 16 * (OTHER_OM_CELLS[0] - 1) or model.dispatchers[0].om_ptr[0] != 0:
        raise AssertionError("starvation: part (b) does not start as laid out")

    # (b) port 0 of IMs 0, 1 and 2 hold cells for OM 0, and IM 0 port 0 one cell for OM 1 behind them
    for phase in range(16):
        notices = [(p, 0, 0) for p in OTHER_OM_PORTS if phase < 3]
        if phase == 3:
            notices.append((0, 1, 1 % classes))
        yield Stimulus(notices, 0)
    for cell in OTHER_OM_CELLS:
        for phase in range(16):
            notices = [(p, 0, cell % classes) for p in OTHER_OM_PORTS if phase == 5 + p // 8]
            yield Stimulus(notices, 0)

    # drain, then close the fabric while (c) loads
    yield from drain(5)
    yield from idle(16, ALL_LINKS)
    if model.cycle != 16 * (SHARED_LINK_CELLS[0] - 1) or model.occupancy():
        raise AssertionError("starvation: part (c) does not start as laid out")

    # (c) only LO(5, 3) and LO(5, 6) open. IM 0 ports 1, 2 and 7 and IM 7 port 7 send cells for OM 3 and IM 0
    # port 3 for OM 6, so link 5 of IM 0 carries four ports' cells. Two cells per pair are loaded, then one
    # notice per pair and cell time keeps every pair backlogged.
    for phase in range(16):
        notices = [(p, j, 0) for p, j in SHARED_LINK_PAIRS if phase < 2]
        yield Stimulus(notices, SHARED_LINK_BP)
    for cell in SHARED_LINK_CELLS:
        for phase in range(16):
            notices = [(p, j, cell % classes) for p, j in SHARED_LINK_PAIRS if phase == 2 + p % 8]
            yield Stimulus(notices, SHARED_LINK_BP)

    yield from closing_cell()


# Starvation loads of the pointer study, each in a vector set of its own that the bench plays after a core reset.
# Every pair gets STUDY_LOAD_CELLS cells while every LO is held off, then the load's LOs stay open for its matches.
STUDY_LOAD_CELLS = 4
CASE_MATCHES = 60
SPARSE_MATCHES = 100
SPARSE_SEEDS = (10, 55, 92, 227)
STUDY_LOADS = (
    ("starvation_case_a", LoneCentralLink, CASE_MATCHES),
    ("starvation_case_f", SharedLink, CASE_MATCHES),
    ("starvation_case_g", PairBehindOther, CASE_MATCHES),
) + tuple((f"starvation_sparse_{seed}", (lambda seed: lambda: SparseLinks(seed))(seed), SPARSE_MATCHES)
          for seed in SPARSE_SEEDS) + (
    ("starvation_sparse_51_im6", lambda: MovedSparseLinks(51, 6), SPARSE_MATCHES),
)


def study_open_links(load):
    """bp_link of a study load's matches: only the LOs of the watched pairs' OMs that the load leaves open."""
    oms = {j for p, j in load.watched}
    wanted = sum(1 << (8 * r + j) for r in range(MODULES) for j in oms)
    return ALL_LINKS & ~(~load.bp & wanted)


def study_loading_cells(load):
    per_port = {}
    for p, j in load.watched:
        per_port[p] = per_port.get(p, 0) + 1
    return STUDY_LOAD_CELLS * max(per_port.values())


def study_load(make_load, window):
    def builder(model, rng, classes):
        load = make_load()
        open_bp = study_open_links(load)
        yield from idle(16, ALL_LINKS)

        # the cells of each pair, one notice per port and cell time behind closed links
        queues = {}
        for p, j in load.watched:
            queues.setdefault(p, []).extend([j] * STUDY_LOAD_CELLS)
        loading = study_loading_cells(load)
        for cell in range(loading):
            for phase in range(16):
                notices = [(p, oms[cell], 0) for p, oms in queues.items() if cell < len(oms) and phase == 2 + p % 8]
                yield Stimulus(notices, open_bp if cell == loading - 1 and phase == 15 else ALL_LINKS)

        # Nothing may have moved while the links were closed, or the load would not start as in the study.
        fresh = ClosSch(classes, model.rules)
        for disp, start in zip(model.dispatchers, fresh.dispatchers):
            for name in ("rotation", "grant_ptr", "accept_ptr", "om_ptr", "starve"):
                if getattr(disp, name) != getattr(start, name):
                    raise AssertionError(f"{name} of IM {disp.im} moved before the links opened")
        if [cm.ptr for cm in model.cms] != [cm.ptr for cm in fresh.cms]:
            raise AssertionError("a CM pointer moved before the links opened")

        # the load's LOs open, and each granted cell comes back in the next cell time
        for cell in range(window):
            refill = [(p, model.config.grant[p][0]) for p in queues if model.config.grant[p] is not None]
            for phase in range(16):
                notices = [(p, j, 0) for p, j in refill if phase == 2 + p % 8]
                yield Stimulus(notices, ALL_LINKS if cell == window - 1 and phase == 15 else open_bp)
                for p, j in load.watched:
                    if not model.intakes[p // 8].plural[8 * (p % 8) + j] & 1:
                        raise AssertionError(f"port {p} holds fewer than two cells for OM {j} after the LOs opened")
    return builder


# Ports that share LO(0, 0), each load in a vector set of its own from a core reset. bp_link holds every other LO
# from the first line, and in phase 7 each port of the load with fewer than two cells waiting sends one notice.
# The bench counts grants over SHARE_MATCHES cell times from cell time SHARE_START.
SHARE_MATCHES = 500
SHARE_BP = closed_except([(0, 0)])
SHARE_NOTICE_PHASE = 7
SHARE_CASES = (
    ("starvation_share_five", SHARE_LOADS["five ports of IM 0"]),
    ("starvation_share_twelve", SHARE_LOADS["the same and port 0 of IMs 1 to 7"]),
    ("starvation_share_all", SHARE_LOADS["all 64 ports"]),
)


def share_load(ports):
    def builder(model, rng, classes):
        waiting = dict.fromkeys(ports, 0)
        yield from idle(16, SHARE_BP)

        # The notices of a cell time follow the grants of the one before, so the vectors come from the model.
        for cell in range(1, SHARE_START + SHARE_MATCHES):
            for phase in range(16):
                notices = []
                if phase == SHARE_NOTICE_PHASE:
                    notices = [(p, 0, 0) for p in ports if waiting[p] < 2]
                for p, j, c in notices:
                    waiting[p] += 1
                yield Stimulus(notices, SHARE_BP)
            for p in ports:
                if model.config.grant[p] is not None:
                    waiting[p] -= 1

        yield from idle(15, SHARE_BP)
        yield Stimulus((), ALL_LINKS)
    return builder


def share_figures(run, ports):
    """Grants of each port over the bench's window and its longest gap between grants, counted from the window's
    start and to its end."""
    end = SHARE_START + SHARE_MATCHES
    grants = dict.fromkeys(ports, 0)
    gap = dict.fromkeys(ports, 0)
    last = dict.fromkeys(ports, SHARE_START)
    for m in range(SHARE_START, end):
        for p in ports:
            if run.expect[m][0] >> p & 1:
                grants[p] += 1
                gap[p] = max(gap[p], m - last[p])
                last[p] = m
    for p in ports:
        gap[p] = max(gap[p], end - last[p])
    return grants, gap


def share_report(run, ports):
    """The figures as the bench prints them. They are not held to the limits here, so that vectors of a model that
    misses them still reach the bench."""
    grants, gap = share_figures(run, ports)
    limit = share_limit(ports)
    lines = []
    for i in sorted({p // 8 for p in ports}):
        own = [p for p in ports if p // 8 == i]
        counts = [grants[p] for p in own]
        worst = max(own, key=lambda p: gap[p])
        lines.append(f"IM {i} ports {', '.join(str(p) for p in own)}: grants {' '.join(str(n) for n in counts)}, "
                     f"spread {max(counts) - min(counts)} (limit 2), longest gap {gap[worst]} at port {worst} "
                     f"(limit {limit[worst]})")
    return lines


def check_share(run):
    ports = run.share_ports
    if any(intake.drops for intake in run.model.intakes):
        raise AssertionError(f"{run.name}: notices dropped")
    for m in range(2, SHARE_START + SHARE_MATCHES):
        for p in ports:
            if not run.held[m][p] & 1:
                raise AssertionError(f"{run.name}: port {p} has no cell waiting for OM 0 in cell time {m}")
        stray = run.expect[m][0] & ~sum(1 << p for p in ports)
        if stray:
            raise AssertionError(f"{run.name}: grants {stray:016x} in cell time {m} to ports outside the load")


def study_waits(run):
    """Longest wait of each pair of a study load over the matches after its LOs open, as the bench counts it."""
    first = next(m for m in range(len(run.expect)) if run.stim[16 * m + 15].bp != ALL_LINKS) + 1
    pairs = {(p, j) for stim in run.stim[:16 * first] for p, j, c in stim.notices}
    waiting = dict.fromkeys(pairs, 0)
    longest = dict.fromkeys(pairs, 0)
    for grant_valid, grant_om, *rest in run.expect[first:]:
        for p, j in pairs:
            if grant_valid >> p & 1 and grant_om >> (3 * p) & 7 == j:
                waiting[p, j] = 0
            else:
                waiting[p, j] += 1
                longest[p, j] = max(longest[p, j], waiting[p, j])
    return longest


# Checks that the vectors exercise what their case is for

def uncontended_wait(phase, later):
    """Edges from the sampling edge, which ends the phase, to the grant of a notice whose bitmap is written
    later cycles after the first one of its line."""
    written = phase + 3 + later

    # first V load after the write, in phase 0, 4 or 8
    load = (written // 4 + 1) * 4
    if load % 16 == 12:
        load += 4
    return 16 * (load // 16) + 14 - phase


def full_rate_trains(stim):
    """Per line of a full-rate train, the train's first line. A train is a run of lines one cell time apart
    that each hold a notice from every port of one IM."""
    trains = {}
    for line, notices in enumerate(stim):
        ports = {port for port, om, cls in notices.notices}
        if len(ports) != PORTS or len({port // 8 for port in ports}) != 1:
            continue
        before = line - 16
        if before in trains and ports == {port for port, om, cls in stim[before].notices}:
            trains[line] = trains[before]
            continue
        after = line + 16
        if after < len(stim) and ports == {port for port, om, cls in stim[after].notices}:
            trains[line] = line
    return trains


def check_latency(run):
    all_waits = run.latencies()
    sent = sum(len(stim.notices) for stim in run.stim)
    if len(all_waits) != sent:
        raise AssertionError(f"latency: {sent - len(all_waits)} notices never granted")

    # full-rate trains are judged last, against the limit alone
    trains = full_rate_trains(run.stim)
    waits = [(wait, line) for wait, line in all_waits if line not in trains]

    lone = [wait for wait, line in waits if len(run.stim[line].notices) == 1]
    if max(lone) != LONE_WORST:
        raise AssertionError(f"latency: lone notices wait at most {max(lone)} edges, not {LONE_WORST}")

    # groups, and those that follow single notices of their own IM
    seen = set()
    groups = {}
    after = {}
    for wait, line in waits:
        notices = run.stim[line].notices
        ims = {port // 8 for port, om, cls in notices}
        if len(notices) == 1:
            seen |= ims
        elif len(notices) == PORTS and len(ims) == 1:
            groups[line] = max(groups.get(line, 0), wait)
            if ims <= seen:
                after[line] = max(after.get(line, 0), wait)
    if not after:
        raise AssertionError("latency: no group of eight arrives after other traffic")
    missing = set(range(MODULES)) - {run.stim[line].notices[0][0] // 8 for line in after}
    if missing:
        raise AssertionError(f"latency: no group after traffic in IMs {sorted(missing)}")
    phases = {line % 16 for line in after}
    if len(phases) != 16:
        raise AssertionError(f"latency: groups after traffic arrive in {len(phases)} phases, not 16")
    for kind, worst in (("group", max(groups.values())), ("group after traffic", max(after.values()))):
        if worst != GROUP_WORST:
            raise AssertionError(f"latency: the slowest {kind} waits {worst} edges, not {GROUP_WORST}")

    # every line as uncontended, its last bitmap written one cycle after another
    slowest = {}
    for wait, line in waits:
        slowest[line] = max(slowest.get(line, 0), wait)
    for line, wait in slowest.items():
        expected = uncontended_wait(line % 16, len(run.stim[line].notices) - 1)
        if wait != expected:
            raise AssertionError(f"latency: line {line} waits {wait} edges, not {expected}")

    # Each notice line must have every match that can see it to itself, or the figure would include contention.
    # A line is visible from the match whose last V load follows its first bitmap write. A train owns its
    # cell times as one line.
    owner = {}
    for wait, line in all_waits:
        key = trains.get(line, line)
        last = (line + wait - 14) // 16
        for cell in range((line + 11) // 16, last + 1):
            if owner.setdefault(cell, key) != key:
                raise AssertionError(f"latency: lines {owner[cell]} and {key} meet in cell time {cell}")

    # full notice rate of one IM, every arrival phase
    worst = {}
    cells = {}
    for wait, line in all_waits:
        if line in trains:
            worst[line % 16] = max(worst.get(line % 16, 0), wait)
            cells.setdefault(trains[line], set()).add(line)
    if len(worst) != 16:
        raise AssertionError(f"latency: full-rate trains arrive in {len(worst)} phases, not 16")
    short = [first for first, lines in cells.items() if len(lines) < FULL_RATE_CELLS]
    if short:
        raise AssertionError(f"latency: full-rate trains at lines {short} hold fewer than {FULL_RATE_CELLS} notices "
                             f"per port")
    over = {phase: wait for phase, wait in sorted(worst.items()) if wait > LATENCY_LIMIT}
    if over:
        listed = ", ".join(f"phase {phase}: {wait}" for phase, wait in over.items())
        raise AssertionError(f"latency: notices at the full rate wait more than {LATENCY_LIMIT} edges ({listed})")


def check_backlog_loads(run):
    if any(intake.drops for intake in run.model.intakes):
        raise AssertionError("backlog_loads: notices dropped")
    short = []
    for kind, floor in LOAD_FLOORS:
        grants, cells = run.load_grants(kind)
        if 100 * grants < floor * cells:
            short.append(f"{kind} {grants / cells:.3f}, floor {floor / 100:.2f}")
    if short:
        raise AssertionError(f"backlog_loads: steady loads below their floors in grants per cell time "
                             f"({'; '.join(short)})")


def check_saturation(run):
    if max(intake.saturations for intake in run.model.intakes) != 7:
        raise AssertionError("saturation: expected 7 saturation events")
    if run.model.intakes[1].drops < 1 or run.model.intakes[6].drops < 1:
        raise AssertionError("saturation: third notice not dropped")


def check_hazard(run):
    pairs = run.same_word_pairs()
    for first in ("arrival", "decrement"):
        for second in ("arrival", "decrement"):
            for d in (1, 2, 3):
                if first == second == "decrement":
                    continue
                if not pairs.get((first, second, d)):
                    raise AssertionError(f"hazard: no {first} then {second} on one word {d} cycles apart")


def check_study_load(run):
    if any(intake.drops for intake in run.model.intakes):
        raise AssertionError(f"{run.name}: notices dropped")


def check_starvation(run):
    counts = run.grant_counts()
    for m in LONE_LINK_CELLS:
        if counts[m] != 1:
            raise AssertionError(f"starvation: {counts[m]} grants in cell time {m} of part (a), not 1")
        for p in LONE_LINK_PORTS:
            if not run.held[m][p] & 1:
                raise AssertionError(f"starvation: port {p} ran dry for OM 0 in cell time {m}")
    for m in OTHER_OM_CELLS:
        for p in OTHER_OM_PORTS:
            if not run.held[m][p] & 1:
                raise AssertionError(f"starvation: port {p} ran dry for OM 0 in cell time {m}")
    if not any(run.expect[m][0] & 1 and run.expect[m][1] & 7 == 1 for m in OTHER_OM_CELLS):
        raise AssertionError("starvation: the OM 1 cell of IM 0 port 0 is not granted in part (b)")
    if any(intake.drops for intake in run.model.intakes):
        raise AssertionError("starvation: notices dropped")
    waits = run.waits()
    longest = max(max(waiting.values(), default=0) for waiting in waits[:SHARED_LINK_CELLS[0]])
    if longest > STARVE_WAIT_MAX:
        raise AssertionError(f"starvation: a backlogged (port, OM) pair waits {longest} cell times")

    # part (c), every pair served in turn
    for m in SHARED_LINK_CELLS:
        for p, j in SHARED_LINK_PAIRS:
            if not run.held[m][p] >> j & 1:
                raise AssertionError(f"starvation: port {p} ran dry for OM {j} in cell time {m}")
    wait, (p, j) = max((waits[m].get(pair, 0), pair) for m in SHARED_LINK_CELLS for pair in SHARED_LINK_PAIRS)
    if wait > SHARED_WAIT_MAX:
        raise AssertionError(f"starvation: port {p} waits {wait} cell times for OM {j} in part (c), "
                             f"more than {SHARED_WAIT_MAX}")


CASES = [
    ("workload", workload, 101),
    ("latency", latency, 102),
    ("backlog", backlog, 103),
    ("backlog_loads", backlog_loads, 203),
    ("permutation", permutation, 104),
    ("priority_bp", priority_bp, 105),
    ("saturation", saturation, 106),
    ("hazard", hazard, 107),
    ("starvation", starvation, 108),
] + [(name, study_load(make_load, window), 300 + k) for k, (name, make_load, window) in enumerate(STUDY_LOADS)] + [
    (name, share_load(ports), 400 + k) for k, (name, ports) in enumerate(SHARE_CASES)]

CHECKS = {"latency": check_latency, "backlog_loads": check_backlog_loads, "saturation": check_saturation,
          "hazard": check_hazard, "starvation": check_starvation}
CHECKS.update((name, check_study_load) for name, make_load, window in STUDY_LOADS)
CHECKS.update((name, check_share) for name, ports in SHARE_CASES)


# Running a case on the model

class CaseRun:
    def __init__(self, name, builder, seed, classes):
        self.name = name
        self.classes = classes
        self.model = ClosSch(classes)
        for intake in self.model.intakes:
            intake.trace = []
        self.stim = []
        self.expect = []
        self.held = []
        rng = random.Random(seed)
        for stim in builder(self.model, rng, classes):
            self.stim.append(stim)
            self.model.edge(stim)
            if self.model.cycle % 16 == 15:
                self.expect.append(self.model.outputs())
                self.held.append(self.held_oms())

        if len(self.stim) % 16 or self.stim[-1].bp != ALL_LINKS:
            raise AssertionError(f"{name}: vectors must end a cell time with bp_link all ones")
        if any(stim.notices for stim in self.stim[:16]):
            raise AssertionError(f"{name}: cell time 0 must be free of notices")

        for k in range(QUIET_CYCLES):
            self.model.edge(Stimulus((), ALL_LINKS))
        if sum(self.model.cell_grants) != sum(self.grant_counts()):
            raise AssertionError(f"{name}: grants after the last vector line")
        for intake in self.model.intakes:
            if intake.drops_in_one_cycle > 1:
                raise AssertionError(f"{name}: IM {intake.im} drops two notices in one cycle")

        self.counters = self.counter_list(random.Random(seed + 1000))

        # The study loads read back only their pairs' counters and the grant counter. Each ring read costs about
        # 60 core cycles, and the starvation run plays twelve vector sets.
        self.share_ports = dict(SHARE_CASES).get(name)
        if any(name == load_name for load_name, make_load, window in STUDY_LOADS) or self.share_ports:
            self.counters = [(address, value) for address, value in self.counters
                             if address >= 0x4000 and value or address == 0x0020]

    def same_word_pairs(self):
        """Counts of events on one word d = 1, 2, 3 cycles apart with only other words' events between."""
        pairs = {}
        for intake in self.model.intakes:
            trace = intake.trace
            for k, event in enumerate(trace):
                if event is None:
                    continue
                for d in (1, 2, 3):
                    if k + d >= len(trace) or trace[k + d] is None or trace[k + d][1] != event[1]:
                        continue
                    between = trace[k + 1:k + d]
                    if all(other is not None and other[1] != event[1] for other in between):
                        key = (event[0], trace[k + d][0], d)
                        pairs[key] = pairs.get(key, 0) + 1
        return pairs

    def held_oms(self):
        """Per port, the OMs it holds cells for beyond any being granted (bit j)."""
        held = []
        for intake in self.model.intakes:
            for h in range(PORTS):
                held.append(sum(1 << j for j in range(MODULES) if intake.eff_classes(h, j)))
        return held

    def waits(self):
        """Per cell time and (port, OM) pair, the cell times the pair has held cells without a grant."""
        waiting = {}
        per_cell = []
        for line, held in zip(self.expect, self.held):
            grant_valid, grant_om = line[0], line[1]
            for p in range(64):
                granted = grant_om >> (3 * p) & 7 if grant_valid >> p & 1 else None
                for j in range(MODULES):
                    if j == granted or not held[p] >> j & 1:
                        waiting.pop((p, j), None)
                    else:
                        waiting[p, j] = waiting.get((p, j), 0) + 1
            per_cell.append(dict(waiting))
        return per_cell

    def longest_wait(self):
        return max((max(waiting.values(), default=0) for waiting in self.waits()), default=0)

    def grant_counts(self):
        return [bin(line[0]).count("1") for line in self.expect]

    def load_grants(self, kind):
        """Grants of a steady load of the backlog run after its warm-up, and the cell times they span."""
        first, end = load_cells(kind)
        counts = self.grant_counts()[first + LOAD_WARMUP:end]
        return sum(counts), len(counts)

    def counter_list(self, rng):
        listed = []
        zeros = []
        for i in range(MODULES):
            for h in range(PORTS):
                for j in range(MODULES):
                    for c in range(self.classes):
                        address = 0x4000 + (i << 8) + (h << 5) + (j << 2) + c
                        value = self.model.counter(i, h, j, c)
                        if value:
                            listed.append((address, value))
                        else:
                            zeros.append(address)
        listed += [(address, 0) for address in sorted(rng.sample(zeros, min(ZERO_SAMPLES, len(zeros))))]
        for i, intake in enumerate(self.model.intakes):
            listed.append((0x0010 + i, intake.drops))
        for i, intake in enumerate(self.model.intakes):
            listed.append((0x0018 + i, intake.saturations))
        listed.append((0x0020, self.model.config.grants_issued))
        return listed

    # Figures as the testbench prints them

    def latencies(self):
        """Per notice, the edges from its sampling edge to the edge that launches its grant, and its line."""
        grants = [[] for p in range(64)]
        for m, line in enumerate(self.expect):
            for p in range(64):
                if line[0] >> p & 1:
                    grants[p].append(16 * m + 15)
        waits = []
        for k, stim in enumerate(self.stim):
            for port, om, cls in stim.notices:
                queue = grants[port]
                while queue and queue[0] <= k + 1:
                    queue.pop(0)
                if queue:
                    waits.append((queue.pop(0) - (k + 1), k))
        return waits

    def figures(self):
        counts = self.grant_counts()
        tail = counts[-64:]
        waits = [wait for wait, line in self.latencies()]
        return {
            "peak_grants": max(counts),
            "backlog_grants_per_cell_time": sum(tail) / len(tail),
            "uncontended_latency_cycles": max(waits) if waits and self.name == "latency" else None,
            "longest_wait_cells": (self.longest_wait() if self.name == "starvation" else
                                   max(share_figures(self, self.share_ports)[1].values()) if self.share_ports else
                                   max(study_waits(self).values()) if self.name.startswith("starvation_") else None),
            "stim_lines": len(self.stim),
            "counter_lines": len(self.counters),
            "core_cycles": len(self.stim) + QUIET_CYCLES + RING_READ_CYCLES * len(self.counters),
        }

    # Vector files

    def write(self, out, command):
        header = f"// {command}\n"
        with open(os.path.join(out, f"{self.name}.len.mem"), "w") as f:
            f.write(header)
            f.write(f"{len(self.stim):08x}{len(self.expect):08x}{len(self.counters):08x}\n")
        with open(os.path.join(out, f"{self.name}.stim.mem"), "w") as f:
            f.write(header)
            for stim in self.stim:
                f.write(f"{stim_word(stim):0112x}\n")
        with open(os.path.join(out, f"{self.name}.expect.mem"), "w") as f:
            f.write(header)
            for line in self.expect:
                f.write(f"{expect_word(line):0240x}\n")
        with open(os.path.join(out, f"{self.name}.counters.mem"), "w") as f:
            f.write(header)
            for address, value in self.counters:
                f.write(f"{address:04x}{value:04x}\n")


def stim_word(stim):
    valid = om = cls = 0
    for port, j, c in stim.notices:
        valid |= 1 << port
        om |= j << (3 * port)
        cls |= c << (2 * port)
    return (valid << 384) | (om << 192) | (cls << 64) | stim.bp


def expect_word(line):
    grant_valid, grant_om, grant_class, im_valid, im_port, cm_valid, cm_im = line
    return ((grant_valid << 832) | (grant_om << 640) | (grant_class << 512) | (im_valid << 448)
            | (im_port << 256) | (cm_valid << 192) | cm_im)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--classes", type=int, default=4, choices=(2, 3, 4))
    parser.add_argument("--only", nargs="*", default=None)
    args = parser.parse_args()

    command = f"python3 model/make_cases.py --out {args.out} --classes {args.classes}"
    os.makedirs(args.out, exist_ok=True)
    width = max(len(name) for name, builder, seed in CASES)
    print(f"{'case':{width}} {'peak':>5} {'last64':>7} {'latency':>8} {'wait':>5} {'stim':>6} {'reads':>6} {'cycles':>7}")
    failed = []
    for name, builder, seed in CASES:
        if args.only and name not in args.only:
            continue
        run = CaseRun(name, builder, seed, args.classes)

        # The vectors are written even when a check fails, so that the bench shows the failure on the RTL too
        run.write(args.out, command)
        if name in CHECKS:
            try:
                CHECKS[name](run)
            except AssertionError as error:
                failed.append(str(error))
        fig = run.figures()
        latency = fig["uncontended_latency_cycles"]
        wait = fig["longest_wait_cells"]
        print(f"{name:{width}} {fig['peak_grants']:5d} {fig['backlog_grants_per_cell_time']:7.2f} "
              f"{'-' if latency is None else latency:>8} {'-' if wait is None else wait:>5} "
              f"{fig['stim_lines']:6d} {fig['counter_lines']:6d} "
              f"{fig['core_cycles']:7d}")
        if name == "backlog_loads":
            for kind, floor in LOAD_FLOORS:
                grants, cells = run.load_grants(kind)
                print(f"{'':{width}} {kind} load: {grants / cells:.3f} grants per cell time over {cells} cell times, "
                      f"floor {floor / 100:.2f}")
        if run.share_ports:
            for line in share_report(run, run.share_ports):
                print(f"{'':{width}} {line}")
        sys.stdout.flush()

    for message in failed:
        print(f"FAILED {message}", file=sys.stderr)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
