"""Cycle-level reference model of clos_sch (core domain, from the first cycle with notice_ready = 1)."""

from collections import deque

MODULES = 8
PORTS = 8
PHASES = 16
COUNT_BITS = 14
COUNT_MAX = (1 << COUNT_BITS) - 1
EVENT_MAX = 0xFFFF
FIELD_MASK = (1 << COUNT_BITS) - 1


# Pointer reset values and the starvation limit (clos_pkg)

def rotation_reset(i):
    return 0


def om_ptr_reset(i, h):
    return 0


def cm_ptr_reset(r, j):
    return 0


STARVE_LIMIT = 3


class Rules:
    """Pointer reset functions and rule switches; the defaults are the specification's."""

    def __init__(self, rotation_reset=rotation_reset, om_reset=om_ptr_reset, cm_reset=cm_ptr_reset,
                 starve_limit=STARVE_LIMIT, om_rule=True, rotation=True, pointer_rule="granted", arrival_first=True,
                 home_rule="no starving", starve_count="left out"):
        self.rotation_reset = rotation_reset
        self.om_reset = om_reset
        self.cm_reset = cm_reset
        # None switches the starvation guard off
        self.starve_limit = starve_limit
        # False: the OM pointer moves only on a first-iteration CM grant
        self.om_rule = om_rule
        # False: no home pairing, and a refused starving port leaves its pointers where they are (releases up
        # to 1.3); the pointers still start where the rotation puts them
        self.rotation = rotation
        # Which first-iteration accepts move the grant and accept pointers:
        # "granted": those that the CM granted, a home pair only its grant pointer, only where that pointer named the
        # home port and only in a calm match, and a refused starving port claims its pair
        # "every accept": every one, a home pair too, and a refused starving port claims its pair (release 1.5)
        # "off home": every one but a home pair, with the same claim (release 1.4)
        self.pointer_rule = pointer_rule
        # False: a pending decrement always goes ahead of an arrival (releases up to 1.4)
        self.arrival_first = arrival_first
        # When a home pair goes ahead of the pointers:
        # "no starving": only while no port of the IM is starving
        # "after calm": only in a match after one that left no port with V unmatched
        # "always": unless a starving port holds the pointer (releases 1.4 to 1.6)
        self.home_rule = home_rule
        # Which ports count towards starvation at the end of a match without a grant:
        # "left out": a refused port, and a port with V while a link of the IM served another
        # "refused": a port whose first-iteration accept the CM refused (releases 1.5 and 1.6)
        self.starve_count = starve_count


# Round-robin pick: first set bit of an 8-bit mask at or after a pointer

FIRST_AT = [[None] * 8 for mask in range(256)]
for mask in range(1, 256):
    for start in range(8):
        for step in range(8):
            if mask >> ((start + step) % 8) & 1:
                FIRST_AT[mask][start] = (start + step) % 8
                break


def first_at(mask, start):
    return FIRST_AT[mask][start]


def lowest_bit(mask):
    return (mask & -mask).bit_length() - 1


# Phase timetable (phase of the cycle that ends at the edge)

SNAPSHOT_PHASES = (0, 4, 8)
REQ_PHASES = (1, 5, 9)
GNT_PHASES = (2, 6, 10)
ACC_PHASES = (3, 7, 11)
CEN_PHASES = (4, 8, 12)
POINTER_PHASE = 4
STARVE_PHASE = 12
CLASS_PHASE = 13
OUTPUT_PHASE = 14
# phases in which a waiting arrival goes ahead of the pending decrements
ARRIVAL_FIRST_PHASES = (14, 15, 0)


class CellTimer:
    def __init__(self):
        self.phase = 0

    def advance(self):
        self.phase = (self.phase + 1) % PHASES


class Event:
    __slots__ = ("kind", "port", "om", "cls")

    def __init__(self, kind, port, om, cls):
        self.kind = kind
        self.port = port
        self.om = om
        self.cls = cls

    @property
    def address(self):
        return 8 * self.port + self.om


class CounterRam:
    """Two-port SRAM: a read on the edge of a write to the same word returns the old word."""

    def __init__(self):
        self.words = [0] * 64
        self.read_data = 0

    def edge(self, read_address, write_address, write_data):
        if read_address is not None:
            self.read_data = self.words[read_address]
        if write_address is not None:
            self.words[write_address] = write_data


class PendingDecrement:
    __slots__ = ("om", "cls", "issued")

    def __init__(self, om, cls):
        self.om = om
        self.cls = cls
        self.issued = False


class NoticeIntake:
    def __init__(self, im, classes):
        self.im = im
        self.classes = classes
        self.fifo = [deque() for h in range(PORTS)]
        self.arrival_ptr = 0
        self.arrival_first = True
        self.pending = [None] * PORTS
        self.s1 = None
        self.s2 = None
        self.ram = CounterRam()
        self.last_written = None
        # class bitmasks per word 8h + j
        self.nonempty = [0] * 64
        self.plural = [0] * 64
        self.match_class = [0] * PORTS
        self.drops = 0
        self.saturations = 0
        self.drops_in_one_cycle = 0
        self.trace = None

    # Effective bitmap

    def eff_classes(self, h, j):
        mask = self.nonempty[8 * h + j]
        pend = self.pending[h]
        if pend is not None and pend.om == j and not self.plural[8 * h + j] >> pend.cls & 1:
            mask &= ~(1 << pend.cls)
        return mask

    def v_raw(self):
        rows = []
        for h in range(PORTS):
            row = 0
            for j in range(MODULES):
                if self.eff_classes(h, j):
                    row |= 1 << j
            rows.append(row)
        return rows

    def class_select(self, match_om):
        chosen = []
        for h in range(PORTS):
            if match_om[h] is None:
                chosen.append(None)
                continue
            mask = self.eff_classes(h, match_om[h])
            if not mask:
                raise AssertionError(f"IM {self.im} port {h}: matched to OM {match_om[h]} with no cell")
            chosen.append(lowest_bit(mask))
        return chosen

    # One core edge

    def select_event(self, phase):
        if self.arrival_first and phase in ARRIVAL_FIRST_PHASES:
            for step in range(PORTS):
                h = (self.arrival_ptr + step) % PORTS
                if self.fifo[h]:
                    om, cls = self.fifo[h][0]
                    return Event("arrival", h, om, cls)
        for h in range(PORTS):
            pend = self.pending[h]
            if pend is not None and not pend.issued:
                return Event("decrement", h, pend.om, pend.cls)
        for step in range(PORTS):
            h = (self.arrival_ptr + step) % PORTS
            if self.fifo[h]:
                om, cls = self.fifo[h][0]
                return Event("arrival", h, om, cls)
        return None

    def modify(self):
        event = self.s2
        if self.last_written is not None and self.last_written[0] == event.address:
            word = self.last_written[1]
        else:
            word = self.ram.read_data
        shift = COUNT_BITS * event.cls
        count = word >> shift & FIELD_MASK
        if event.kind == "arrival":
            if count == COUNT_MAX:
                self.saturations = min(self.saturations + 1, EVENT_MAX)
            else:
                count += 1
        else:
            if count == 0:
                self.saturations = min(self.saturations + 1, EVENT_MAX)
            else:
                count -= 1
        word = (word & ~(FIELD_MASK << shift)) | (count << shift)
        return word & ((1 << 56) - 1), count

    def edge(self, notices, pending_set, phase):
        # modify stage writes back
        write_address = None
        write_word = 0
        if self.s2 is not None:
            write_word, count = self.modify()
            write_address = self.s2.address
            bit = 1 << self.s2.cls
            self.nonempty[write_address] = (self.nonempty[write_address] & ~bit) | (bit if count >= 1 else 0)
            self.plural[write_address] = (self.plural[write_address] & ~bit) | (bit if count >= 2 else 0)
            if self.s2.kind == "decrement":
                self.pending[self.s2.port] = None

        # read stage and SRAM edge
        read_address = self.s1.address if self.s1 is not None else None
        self.ram.edge(read_address, write_address, write_word)
        self.last_written = (write_address, write_word) if write_address is not None else None
        self.s2 = self.s1

        # event selection
        event = self.select_event(phase)
        popped = None
        if event is not None:
            if event.kind == "decrement":
                self.pending[event.port].issued = True
            else:
                self.fifo[event.port].popleft()
                popped = event.port
                self.arrival_ptr = (event.port + 1) % PORTS
        self.s1 = event
        if self.trace is not None:
            self.trace.append(None if event is None else (event.kind, event.address))

        # notice buffer
        drops_now = 0
        for h, om, cls in notices:
            if cls >= self.classes or len(self.fifo[h]) >= 2:
                drops_now += 1
            else:
                self.fifo[h].append((om, cls))
        self.drops = min(self.drops + drops_now, EVENT_MAX)
        self.drops_in_one_cycle = max(self.drops_in_one_cycle, drops_now)

        # pending decrements from the class select
        for h, om, cls in pending_set:
            if self.pending[h] is not None:
                raise AssertionError(f"IM {self.im} port {h}: decrement still pending at the next grant")
            self.pending[h] = PendingDecrement(om, cls)
            self.match_class[h] = cls

    def counter(self, h, j, c):
        return self.ram.words[8 * h + j] >> (COUNT_BITS * c) & FIELD_MASK

    def preload(self, h, j, c, count):
        word = self.ram.words[8 * h + j]
        shift = COUNT_BITS * c
        self.ram.words[8 * h + j] = (word & ~(FIELD_MASK << shift)) | (count << shift)
        bit = 1 << c
        self.nonempty[8 * h + j] = (self.nonempty[8 * h + j] & ~bit) | (bit if count >= 1 else 0)
        self.plural[8 * h + j] = (self.plural[8 * h + j] & ~bit) | (bit if count >= 2 else 0)

    def occupancy(self):
        return sum(self.counter(h, j, c) for h in range(PORTS) for j in range(MODULES) for c in range(self.classes))


class CmStage:
    def __init__(self, r, rules):
        self.r = r
        self.available = 0
        self.ptr = [rules.cm_reset(r, j) for j in range(MODULES)]
        self.lo_im = [None] * MODULES

    def load(self, row):
        self.available = row
        self.lo_im = [None] * MODULES

    def central_enable(self, requests):
        """requests[i] = j or None; returns the IMs granted."""
        granted = []
        for j in range(MODULES):
            if not self.available >> j & 1:
                continue
            mask = 0
            for i in range(MODULES):
                if requests[i] == j:
                    mask |= 1 << i
            if mask:
                i = first_at(mask, self.ptr[j])
                granted.append((i, j))
        return granted

    def commit(self, granted, first_iteration):
        for i, j in granted:
            self.available &= ~(1 << j)
            self.lo_im[j] = i
            if first_iteration:
                self.ptr[j] = (i + 1) % 8


class ImDispatcher:
    def __init__(self, im, rules):
        self.im = im
        self.rules = rules
        self.v = [0] * PORTS
        self.rotation = rules.rotation_reset(im)
        self.grant_ptr = [(self.rotation + r) % 8 for r in range(PORTS)]
        self.accept_ptr = [(h - self.rotation) % 8 for h in range(PORTS)]
        self.om_ptr = [rules.om_reset(im, h) for h in range(PORTS)]
        self.starve = [0] * PORTS
        self.calm_before = True
        self.clear_match()
        self.request = [[None] * PORTS for h in range(PORTS)]
        self.link_grant = [None] * PORTS
        self.link_agrees = [False] * PORTS
        self.to_cm = [None] * PORTS

    def clear_match(self):
        self.port_link = [None] * PORTS
        self.port_om = [None] * PORTS
        self.link_port = [None] * PORTS
        self.first_accept = [None] * PORTS
        self.first_home = [False] * PORTS
        self.first_agrees = [False] * PORTS
        self.first_granted = [False] * PORTS

    def starving(self, h):
        limit = self.rules.starve_limit
        return limit is not None and self.starve[h] >= limit

    def homes(self):
        """Whether the home pairs go ahead of the pointers in this match."""
        rule = self.rules.home_rule
        if rule == "no starving":
            return self.rules.rotation and not any(self.starving(h) for h in range(PORTS))
        return self.rules.rotation and (self.calm_before or rule == "always")

    def advance_rotation(self):
        """At the load that starts a match: the rotation moves on once per match with a first-iteration accept."""
        if self.rules.rotation and any(first is not None for first in self.first_accept):
            self.rotation = (self.rotation + 1) % 8

    def snapshot(self, v_raw, port_enable):
        self.v = [v_raw[h] if port_enable[h] else 0 for h in range(PORTS)]

    def req(self, a_rows):
        """a_rows[r]: OM mask of free central links LO(r, j)."""
        for h in range(PORTS):
            row = self.request[h]
            for r in range(PORTS):
                row[r] = None
                if self.port_link[h] is None and self.link_port[r] is None:
                    mask = self.v[h] & a_rows[r]
                    if mask:
                        row[r] = first_at(mask, self.om_ptr[h])

    def gnt(self):
        for r in range(PORTS):
            mask = 0
            for h in range(PORTS):
                if self.request[h][r] is not None:
                    mask |= 1 << h
            if not mask:
                self.link_grant[r] = None
                self.link_agrees[r] = False
                continue
            # the home port first, while the home pairs count and no starving port holds the link's pointer
            home = (self.rotation + r) % 8
            pointer = self.grant_ptr[r]
            claimed = mask >> pointer & 1 and self.starving(pointer)
            if self.homes() and mask >> home & 1 and not claimed:
                self.link_grant[r] = home
            else:
                self.link_grant[r] = first_at(mask, pointer)
            # whether the pointer names the port granted, so that moving it one past skips no one
            self.link_agrees[r] = pointer == self.link_grant[r]

    def acc(self, first_iteration):
        self.to_cm = [None] * PORTS
        for h in range(PORTS):
            mask = 0
            for r in range(PORTS):
                if self.link_grant[r] == h:
                    mask |= 1 << r
            if mask:
                # the home link first, while the home pairs count, unless the port is starving and its own link offers
                home = (h - self.rotation) % 8
                pointer = self.accept_ptr[h]
                kept = mask >> pointer & 1 and self.starving(h)
                if self.homes() and mask >> home & 1 and not kept:
                    r = home
                else:
                    r = first_at(mask, pointer)
                j = self.request[h][r]
                self.to_cm[r] = (h, j)
                if first_iteration:
                    self.first_accept[h] = (r, j)
                    self.first_home[h] = self.homes() and r == home
                    self.first_agrees[h] = self.link_agrees[r]

    def cen(self, granted_links, first_iteration):
        """granted_links: links r whose request CM r granted at this edge."""
        for r in granted_links:
            h, j = self.to_cm[r]
            self.port_link[h] = r
            self.port_om[h] = j
            self.link_port[r] = h
            first = self.first_accept[h]
            if first_iteration:
                self.first_granted[h] = True
                self.om_ptr[h] = (j + 1) % 8
            elif self.rules.om_rule and first is not None and first[1] == j:
                self.om_ptr[h] = (j + 1) % 8

        # a refused first-iteration accept moves the rotation for the later iterations
        if first_iteration and self.rules.rotation:
            if any(first is not None and not self.first_granted[h] for h, first in enumerate(self.first_accept)):
                self.rotation = (self.rotation + 1) % 8

        # grant and accept pointers
        # A first-iteration accept that the CM granted moves them. A pair off the rotation moves both one past
        # itself. A home pair moves only its link's grant pointer, only when that pointer already named the home port,
        # so that the move passes over no port, and only in a calm match, one in which no port of
        # the IM is starving and the CM refused no first-iteration accept of the IM. A refused accept leaves them,
        # unless its port is starving, which sets both to itself and its link. The older rules follow.
        if first_iteration:
            refused = any(first is not None and not self.first_granted[h] for h, first in enumerate(self.first_accept))
            calm = not refused and not any(self.starving(h) for h in range(PORTS))
            for h in range(PORTS):
                if self.first_accept[h] is None:
                    continue
                r, j = self.first_accept[h]
                if self.rules.pointer_rule == "granted":
                    if not self.first_granted[h]:
                        if self.starving(h):
                            self.grant_ptr[r] = h
                            self.accept_ptr[h] = r
                    elif not self.first_home[h]:
                        self.grant_ptr[r] = (h + 1) % 8
                        self.accept_ptr[h] = (r + 1) % 8
                    elif calm and self.first_agrees[h]:
                        self.grant_ptr[r] = (h + 1) % 8
                elif self.first_granted[h] or not self.starving(h):
                    if self.rules.pointer_rule == "every accept" or not self.first_home[h]:
                        self.grant_ptr[r] = (h + 1) % 8
                        self.accept_ptr[h] = (r + 1) % 8
                elif self.rules.rotation:
                    self.grant_ptr[r] = h
                    self.accept_ptr[h] = r

    def update_starvation(self):
        limit = self.rules.starve_limit
        self.calm_before = not any(self.v[h] and self.port_link[h] is None for h in range(PORTS))
        served = any(port is not None for port in self.link_port)
        for h in range(PORTS):
            if self.port_link[h] is not None:
                self.starve[h] = 0
            elif (self.first_accept[h] is not None and not self.first_granted[h]) or \
                    (self.rules.starve_count == "left out" and self.v[h] and served):
                if limit is not None:
                    self.starve[h] = min(self.starve[h] + 1, limit)


class ConfigBuilder:
    def __init__(self):
        self.grant = [None] * 64          # (om, class) per port
        self.im_port = [None] * 64        # index 8i + r
        self.cm_im = [None] * 64          # index 8r + j
        self.grants_issued = 0

    def load(self, dispatchers, cms, intakes):
        for i, disp in enumerate(dispatchers):
            for h in range(PORTS):
                j = disp.port_om[h]
                self.grant[8 * i + h] = None if j is None else (j, intakes[i].match_class[h])
            for r in range(PORTS):
                self.im_port[8 * i + r] = disp.link_port[r]
        for r, cm in enumerate(cms):
            for j in range(MODULES):
                self.cm_im[8 * r + j] = cm.lo_im[j]
        count = sum(g is not None for g in self.grant)
        self.grants_issued = min(self.grants_issued + count, EVENT_MAX)
        return count


class Stimulus:
    """Inputs sampled at one edge: notices as (port, om, class) and the bp_link mask."""
    __slots__ = ("notices", "bp")

    def __init__(self, notices=(), bp=0):
        self.notices = list(notices)
        self.bp = bp


class ClosSch:
    def __init__(self, classes=4, rules=None, bp_before=0):
        self.classes = classes
        self.rules = rules or Rules()
        self.timer = CellTimer()
        self.intakes = [NoticeIntake(i, classes) for i in range(MODULES)]
        for intake in self.intakes:
            intake.arrival_first = self.rules.arrival_first
        self.dispatchers = [ImDispatcher(i, self.rules) for i in range(MODULES)]
        self.cms = [CmStage(r, self.rules) for r in range(MODULES)]
        self.config = ConfigBuilder()
        self.bp_q = bp_before
        self.global_enable = True
        self.port_enable = [True] * 64
        self.link_enable = [True] * 64
        self.cycle = 0
        self.cell_grants = []

    def a_rows(self):
        return [cm.available for cm in self.cms]

    def edge(self, stim):
        phase = self.timer.phase

        # central-link state and match clear
        if phase == 0:
            for r, cm in enumerate(self.cms):
                row = 0
                for j in range(MODULES):
                    index = 8 * r + j
                    if not self.bp_q >> index & 1 and self.link_enable[index] and self.global_enable:
                        row |= 1 << j
                cm.load(row)
            for disp in self.dispatchers:
                disp.advance_rotation()
                disp.clear_match()

        # V snapshot
        if phase in SNAPSHOT_PHASES:
            for i, disp in enumerate(self.dispatchers):
                enable = [self.global_enable and self.port_enable[8 * i + h] for h in range(PORTS)]
                disp.snapshot(self.intakes[i].v_raw(), enable)

        # iterations
        if phase in REQ_PHASES:
            rows = self.a_rows()
            for disp in self.dispatchers:
                disp.req(rows)
        elif phase in GNT_PHASES:
            for disp in self.dispatchers:
                disp.gnt()
        elif phase in ACC_PHASES:
            for disp in self.dispatchers:
                disp.acc(phase == ACC_PHASES[0])
        elif phase in CEN_PHASES:
            first = phase == POINTER_PHASE
            links = [[] for i in range(MODULES)]
            for r, cm in enumerate(self.cms):
                requests = []
                for disp in self.dispatchers:
                    request = disp.to_cm[r]
                    requests.append(None if request is None else request[1])
                granted = cm.central_enable(requests)
                cm.commit(granted, first)
                for i, j in granted:
                    links[i].append(r)
            for i, disp in enumerate(self.dispatchers):
                disp.cen(links[i], first)
            if phase == STARVE_PHASE:
                for disp in self.dispatchers:
                    disp.update_starvation()

        # class select and pending decrements
        pending_set = [[] for i in range(MODULES)]
        if phase == CLASS_PHASE:
            for i, disp in enumerate(self.dispatchers):
                chosen = self.intakes[i].class_select(disp.port_om)
                for h in range(PORTS):
                    if chosen[h] is not None:
                        pending_set[i].append((h, disp.port_om[h], chosen[h]))

        # grant and configuration registers
        if phase == OUTPUT_PHASE:
            self.cell_grants.append(self.config.load(self.dispatchers, self.cms, self.intakes))

        # intake
        notices = [[] for i in range(MODULES)]
        for port, om, cls in stim.notices:
            notices[port // 8].append((port % 8, om, cls))
        for i, intake in enumerate(self.intakes):
            intake.edge(notices[i], pending_set[i], phase)

        self.bp_q = stim.bp
        self.timer.advance()
        self.cycle += 1

    # Views for the vector files and the study

    def outputs(self):
        """Grant and cfg outputs as seen in phase 15; data fields of invalid entries read as zero."""
        cfg = self.config
        grant_valid = grant_om = grant_class = 0
        im_valid = im_port = cm_valid = cm_im = 0
        for k in range(64):
            if cfg.grant[k] is not None:
                grant_valid |= 1 << k
                grant_om |= cfg.grant[k][0] << (3 * k)
                grant_class |= cfg.grant[k][1] << (2 * k)
            if cfg.im_port[k] is not None:
                im_valid |= 1 << k
                im_port |= cfg.im_port[k] << (3 * k)
            if cfg.cm_im[k] is not None:
                cm_valid |= 1 << k
                cm_im |= cfg.cm_im[k] << (3 * k)
        return (grant_valid, grant_om, grant_class, im_valid, im_port, cm_valid, cm_im)

    def counter(self, i, h, j, c):
        return self.intakes[i].counter(h, j, c)

    def occupancy(self):
        return sum(intake.occupancy() for intake in self.intakes)

    def preload(self, count):
        for intake in self.intakes:
            for h in range(PORTS):
                for j in range(MODULES):
                    for c in range(self.classes):
                        intake.preload(h, j, c, count)
