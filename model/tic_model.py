import math
from collections import Counter, defaultdict, deque
from dataclasses import dataclass, field

# ENCODINGS
HIT = 0
MISS = 1
RETRY = 2
ACCESS_FAULT = 4
HARDWARE_ERROR = 5
STATUS_NAMES = {
    HIT: "hit",
    MISS: "miss",
    RETRY: "retry",
    ACCESS_FAULT: "access fault",
    HARDWARE_ERROR: "hardware error",
}

ACK_MISS = 0
ACK_HIT = 1
ACK_DONE = 2
ACK_FAILED = 3
ACK_NAMES = {ACK_MISS: "miss", ACK_HIT: "hit", ACK_DONE: "done", ACK_FAILED: "failed"}

INVALIDATE = 0
SWEEP = 1
INVALIDATE_ALL = 2
CONFIGURE = 3
INJECT = 4
OPERATION_NAMES = {
    INVALIDATE: "invalidate",
    SWEEP: "sweep",
    INVALIDATE_ALL: "invalidate-all",
    CONFIGURE: "configuration write",
    INJECT: "injection",
}

ARRAY_TAG = 0
ARRAY_DATA = 1
ARRAY_REVERSE = 2

CODE_NONE = 0
CODE_DENIED = 1
CODE_CORRUPT = 2

# TIMING AND SIZES
FETCH_LATENCY = 7
INVALIDATE_LATENCY = 6
SWEEP_LIMIT = 40
PARITY_CLEAR_LIMIT = 4
FILL_CREDIT_DELAY = 2
READY_LIMIT = 8
RESET_CYCLES = 4
CREDITS = 4
WAYS = 4
FOREVER = math.inf

NO = 0
MAYBE = 1
YES = 2

# Transfers of one cycle are applied in this order, whatever order they were printed in. Outputs
# come first because they were computed in earlier cycles. A fill beat counts as earlier than a
# snoop packet of the same cycle, and reset applies after the transfers of its cycle.
ORDER = {"FRSP": 0, "ACK": 1, "MISS": 2, "FILL": 3, "SNOOP": 4, "FREQ": 5, "CREDIT": 6, "RESET": 7}

FIELDS = {
    "FREQ": (("addr", 39), ("asid", 16)),
    "FRSP": (("status", 3), ("data", 256)),
    "MISS": (("addr", 33), ("asid", 16), ("id", 5)),
    "FILL": (("id", 5), ("beat", 1), ("paddr", 44), ("global", 1), ("error", 2), ("data", 256)),
    "SNOOP": (("op", 3), ("addr", 44)),
    "ACK": (("status", 2),),
    "RESET": (("level", 1),),
    "CREDIT": (("channel", None),),
}


class Violation(Exception):
    def __init__(self, message, event=None):
        super().__init__(message)
        self.event = event


@dataclass(frozen=True)
class Event:
    cycle: int
    kind: str
    fields: tuple
    number: int = 0


def physical_line(paddr, vline):
    return (paddr >> 12) << 6 | (vline & 0x3F)


def status_list(statuses, names):
    return ", ".join(names[status] for status in sorted(statuses)) or "nothing"


@dataclass(eq=False)
class Entry:
    ident: int
    vline: int
    asid: int
    requested: int
    allocated_by: float
    allocated_after: float
    beats: dict = field(default_factory=dict)
    first_beat: int | None = None
    last_beat: int | None = None
    paddr: int = 0
    global_page: bool = False
    error: int = 0
    released_by: float = FOREVER
    line: "Line | None" = None

    @property
    def bank(self):
        return self.ident >> 2

    @property
    def key(self):
        return (self.vline, self.asid)

    @property
    def pline(self):
        return physical_line(self.paddr, self.vline)


@dataclass(eq=False)
class Line:
    vline: int
    asid: int
    global_page: bool
    code: int
    pline: int
    data: tuple
    entry: Entry
    written_from: int
    write: int
    written_by: float = FOREVER
    removals: dict = field(default_factory=dict)  # source: [earliest, definite]
    tag_error: list = field(default_factory=lambda: [FOREVER, FOREVER])
    data_error: list = field(default_factory=lambda: [[FOREVER, FOREVER], [FOREVER, FOREVER]])
    reverse_error: list = field(default_factory=lambda: [FOREVER, FOREVER])
    victims: list = field(default_factory=list)
    earliest: float = FOREVER
    definite: float = FOREVER

    @property
    def bank(self):
        return self.vline & 7

    @property
    def virtual_set(self):
        return (self.bank, self.vline >> 3 & 0x1F)

    @property
    def reverse_set(self):
        return (self.bank, self.pline >> 3 & 0x1F)

    def gone_from(self, ignore=None):
        if ignore is None:
            return self.earliest
        return min((window[0] for source, window in self.removals.items() if source is not ignore), default=FOREVER)

    def gone_by(self):
        return self.definite

    def remove(self, source, earliest, definite=FOREVER):
        window = self.removals.get(source)
        if window is None:
            self.removals[source] = [earliest, definite]
        else:
            window[0] = min(window[0], earliest)
            window[1] = min(window[1], definite)
        self.earliest = min(self.earliest, earliest)
        self.definite = min(self.definite, definite)

    def forget(self, source):
        del self.removals[source]
        self.earliest = min((window[0] for window in self.removals.values()), default=FOREVER)
        self.definite = min((window[1] for window in self.removals.values()), default=FOREVER)


@dataclass(eq=False)
class Packet:
    op: int
    addr: int
    accepted: int
    ahead: int
    tag_check: bool
    data_check: bool
    acknowledged: float = FOREVER
    waits: list = field(default_factory=list)
    saved: list = field(default_factory=list)
    setting: list | None = None

    @property
    def line(self):
        return self.addr >> 6

    @property
    def reverse_set(self):
        return (self.line & 7, self.line >> 3 & 0x1F)

    @property
    def asid(self):
        return self.addr & 0xFFFF

    @property
    def half(self):
        return self.addr >> 5 & 1

    @property
    def array(self):
        return self.addr & 3

    @property
    def effective(self):
        if self.op != INJECT or self.array == 3:
            return False
        if self.array == ARRAY_TAG:
            return self.tag_check
        if self.array == ARRAY_DATA:
            return self.data_check
        return True

    def describe(self):
        name = OPERATION_NAMES.get(self.op, f"reserved operation {self.op}")
        return f"{name} of {self.addr:#x} accepted at cycle {self.accepted}"


@dataclass(eq=False)
class Fetch:
    accepted: int
    addr: int
    asid: int

    @property
    def vline(self):
        return self.addr >> 6

    @property
    def key(self):
        return (self.vline, self.asid)

    @property
    def bank(self):
        return self.vline & 7

    @property
    def half(self):
        return self.addr >> 5 & 1

    def describe(self):
        return f"fetch of {self.addr:#x} ASID {self.asid:#x} accepted at cycle {self.accepted}"


class IcacheModel:
    def __init__(self, fill_entries=2, credits_traced=True):
        if not 1 <= fill_entries <= 3:
            raise ValueError("FILL_ENTRIES is 1 to 3")
        self.fill_entries = fill_entries
        self.credits_traced = credits_traced
        self.counts = Counter()
        self.first_cycle = None
        self.cycle = None
        self.in_reset = False
        self.started = False
        self.released = None
        self.entered = None
        self.entering_level = None
        self.next_prune = 0
        self.clear()

    def clear(self):
        self.fetches = deque()
        self.misses = defaultdict(list)
        self.unseen = defaultdict(set)
        self.unjustified = []
        self.entries = {}
        self.bank_entries = defaultdict(list)
        self.virtual_sets = defaultdict(list)
        self.reverse_sets = defaultdict(list)
        self.packets = deque()
        self.marking = []
        self.holds = []
        self.parity_clears = []
        self.configuration = [[-FOREVER, -FOREVER, True, True]]
        self.credit_dues = deque()
        self.credits_held = {"F": 0, "S": 0}
        self.credits_returned = {"F": 0, "S": 0}
        self.initial_fill_credits = 0
        self.credit_deadline_done = False

    # TRACE STEPPING

    def run(self, events):
        events = list(events)
        index = 0
        while index < len(events):
            cycle = events[index].cycle
            group = []
            while index < len(events) and events[index].cycle == cycle:
                group.append(events[index])
                index += 1
            self.step(cycle, group)
        self.finish()

    def step(self, cycle, events):
        if self.cycle is not None and cycle <= self.cycle:
            raise Violation(f"cycle {cycle} comes after cycle {self.cycle}", events[0])
        if self.first_cycle is None:
            self.first_cycle = cycle
        ports = Counter((event.kind, event.fields[0] if event.kind == "CREDIT" else None) for event in events)
        for (kind, channel), number in ports.items():
            if number > 1:
                port = f"CREDIT {channel}" if channel else kind
                raise Violation(f"{number} {port} transfers in cycle {cycle}; a port carries one a cycle", events[0])
        self.advance(cycle)
        for event in sorted(events, key=lambda item: ORDER[item.kind]):
            try:
                self.apply(event)
            except Violation as violation:
                violation.event = violation.event or event
                raise
        self.cycle = cycle
        if cycle >= self.next_prune:
            self.prune(cycle)
            self.next_prune = cycle + 64

    def apply(self, event):
        cycle = event.cycle
        fields = event.fields
        kind = event.kind
        self.counts[kind] += 1
        if kind == "RESET":
            self.reset(cycle, fields[0])
        elif kind == "FREQ":
            self.fetch_request(cycle, *fields)
        elif kind == "FRSP":
            self.fetch_response(cycle, *fields)
        elif kind == "MISS":
            self.miss_request(cycle, *fields)
        elif kind == "FILL":
            self.fill_beat(cycle, *fields)
        elif kind == "SNOOP":
            self.snoop(cycle, *fields)
        elif kind == "ACK":
            self.acknowledge(cycle, fields[0])
        else:
            self.credit(cycle, fields[0])

    def advance(self, cycle, final=False):
        if self.in_reset:
            return
        if self.fetches and self.fetches[0].accepted + FETCH_LATENCY < cycle:
            fetch = self.fetches[0]
            raise Violation(f"no response to the {fetch.describe()} at cycle {fetch.accepted + FETCH_LATENCY}")
        if self.credits_traced and self.credit_dues and self.credit_dues[0] < cycle:
            due = self.credit_dues[0]
            raise Violation(f"no fill credit at cycle {due} for the beat taken at cycle {due - FILL_CREDIT_DELAY}")
        for packet in self.packets:
            if packet.op == INVALIDATE and packet.accepted + INVALIDATE_LATENCY < cycle and self.uncontended(packet):
                raise Violation(f"{packet.describe()} waited for nothing and was not acknowledged at edge 6")
            if packet.op == SWEEP and not packet.ahead and packet.accepted + SWEEP_LIMIT < cycle:
                raise Violation(f"{packet.describe()} not acknowledged within {SWEEP_LIMIT} cycles")
        for entry, deadline in self.unjustified:
            if deadline < cycle or (final and deadline == cycle):
                raise Violation(
                    f"miss request for line {entry.vline:#x} ASID {entry.asid:#x} at cycle {entry.requested} "
                    "follows no fetch that answered miss")
        self.check_initial_credits(cycle)

    def check_initial_credits(self, cycle):
        # The credits are held low until the banks leave reset, which is also when fetch_req_ready
        # rises (at most 8 cycles after release), and then come one pulse a cycle.
        if not self.credits_traced or self.released is None or self.credit_deadline_done:
            return
        deadline = self.released + READY_LIMIT + CREDITS
        if cycle <= deadline:
            return
        self.credit_deadline_done = True
        if self.initial_fill_credits < CREDITS or self.credits_returned["S"] < CREDITS:
            raise Violation(
                f"by cycle {deadline} the cache returned {self.initial_fill_credits} fill and "
                f"{self.credits_returned['S']} snoop credits after the reset that ended at cycle {self.released}; "
                "4 of each are due")

    def finish(self):
        if self.cycle is None:
            raise Violation("the trace holds no TRACE lines")
        self.advance(self.cycle, final=True)

    def summary(self):
        counts = self.counts
        statuses = ", ".join(f"{counts['status ' + name]} {name}" for name in STATUS_NAMES.values())
        credits = "credits checked" if self.credits_traced else "credits not traced"
        return (
            f"cycles {self.first_cycle} to {self.cycle}: {counts['FREQ']} fetches ({statuses}), "
            f"{counts['MISS']} miss requests, {counts['FILL']} fill beats ({counts['dropped beats']} dropped), "
            f"{counts['SNOOP']} snoop packets, {counts['RESET'] // 2} resets, {credits}")

    def prune(self, cycle):
        horizon = cycle - FETCH_LATENCY - PARITY_CLEAR_LIMIT - 1
        if self.fetches:
            horizon = min(horizon, self.fetches[0].accepted)
        if self.packets:
            horizon = min(horizon, self.packets[0].accepted)
        for sets in (self.virtual_sets, self.reverse_sets):
            for key, lines in sets.items():
                sets[key] = [line for line in lines if line.gone_by() >= horizon and line.write != NO]
        for bank, entries in self.bank_entries.items():
            self.bank_entries[bank] = [
                entry for entry in entries if entry.released_by >= horizon or self.entries.get(entry.ident) is entry]
        self.holds = [hold for hold in self.holds if hold[1].acknowledged >= horizon]
        self.parity_clears = [clear for clear in self.parity_clears if clear[2] >= horizon]
        oldest = min((entry.allocated_after for entries in self.bank_entries.values() for entry in entries),
                     default=horizon)
        for waiting in self.misses.values():
            if waiting:
                oldest = min(oldest, waiting[0].accepted)
        oldest = min(oldest, horizon)
        self.marking = [packet for packet in self.marking if packet.acknowledged >= oldest]
        while len(self.configuration) > 1 and self.configuration[1][1] < horizon:
            self.configuration.pop(0)

    def require_running(self, what, cycle):
        self.started = True
        if self.in_reset:
            raise Violation(f"{what} at cycle {cycle} during reset")

    # RESET

    def reset(self, cycle, level):
        # The first RESET line enters reset, and its level is taken as the entering level, so a
        # trace may print either the reset state (1 to enter) or rst_n itself (0 to enter).
        if self.entering_level is None:
            self.entering_level = level
        if level == self.entering_level:
            if self.in_reset:
                raise Violation(f"reset entered at cycle {cycle} while already in reset")
            self.clear()
            self.in_reset = True
            self.entered = cycle
            return
        if not self.in_reset:
            raise Violation(f"reset left at cycle {cycle} without being entered")
        if cycle - self.entered < RESET_CYCLES:
            raise Violation(f"reset held from cycle {self.entered} to {cycle}; the clock must run 4 cycles in reset")
        self.in_reset = False
        self.released = cycle
        self.credit_deadline_done = False

    # CREDITS

    def take_credit(self, channel, cycle, what):
        if not self.credits_traced:
            return
        if self.credits_held[channel] == 0:
            name = "fill" if channel == "F" else "snoop"
            raise Violation(f"{what} at cycle {cycle} without a {name} credit")
        self.credits_held[channel] -= 1

    def credit(self, cycle, channel):
        name = "fill" if channel == "F" else "snoop"
        self.require_running(f"{name} credit", cycle)
        if channel == "F":
            if self.credit_dues and self.credit_dues[0] == cycle:
                self.credit_dues.popleft()
            else:
                self.initial_fill_credits += 1
                if self.initial_fill_credits > CREDITS:
                    raise Violation(f"fill credit at cycle {cycle} answers no beat, and the 4 credits of the reset "
                                    "were already returned")
        self.credits_returned[channel] += 1
        self.credits_held[channel] += 1
        if self.credits_held[channel] > CREDITS:
            raise Violation(f"{name} credit at cycle {cycle} gives L2 more than {CREDITS} outstanding credits")

    # LINE STATE

    def possibly_valid(self, line, start, end):
        return line.write != NO and line.written_from < end and line.gone_by() > start

    def definitely_valid(self, line, start, end, ignore=None):
        return line.written_by <= start and line.gone_from(ignore) >= end

    def parity_exposed(self, line, end):
        # Fetches still in flight can invalidate a line with a parity error before a snoop probes it.
        for fetch in self.fetches:
            if fetch.accepted >= end or fetch.bank != line.bank or fetch.vline >> 3 & 0x1F != line.vline >> 3 & 0x1F:
                continue
            if line.tag_error[0] < end or (fetch.vline == line.vline and line.data_error[fetch.half][0] < end):
                return True
        return False

    def set_written(self, line, cycle):
        line.write = YES
        line.entry.released_by = min(line.entry.released_by, cycle)
        if cycle < line.written_by:
            line.written_by = cycle
            for victim in line.victims:
                victim.remove(line, line.written_from, cycle)

    def configuration_values(self, start, end, bit):
        values = set()
        history = self.configuration
        for index, setting in enumerate(history):
            following = history[index + 1][1] if index + 1 < len(history) else FOREVER
            if setting[0] < end and following > start:
                values.add(setting[2 + bit])
        return values

    def marks(self, entry, start, end):
        possible = definite = False
        for packet in self.marking:
            if packet.accepted >= end:
                continue
            if packet.op == SWEEP and packet.asid != entry.asid:
                continue
            if entry.allocated_after < packet.acknowledged and entry.released_by > packet.accepted:
                possible = True
            still_allocated = entry.last_beat is None or entry.last_beat >= packet.accepted
            if packet.acknowledged <= start and entry.allocated_by <= packet.accepted and still_allocated:
                definite = True
        return possible, definite

    def will_write(self, entry):
        outcome = YES
        for packet in self.marking:
            if not self.marked_by(entry, packet):
                continue
            if entry.allocated_after >= packet.acknowledged:
                continue
            if entry.allocated_by <= packet.accepted and (packet.acknowledged < FOREVER or not packet.ahead):
                return NO
            outcome = MAYBE
        return outcome

    def marked_by(self, entry, packet):
        return packet.op == INVALIDATE_ALL or (packet.asid == entry.asid and not entry.global_page)

    def stop_fills(self, packet, cycle):
        # A fill whose last beat came by this cycle may still wait for the bank, and the mark
        # then keeps it from being written. With no packet ahead, the mark reaches the bank
        # with a last beat of this cycle, before the fill can set its valid bit.
        for entry in self.entries.values():
            line = entry.line
            if line is None or line.write != YES or line.written_by <= cycle or entry.released_by <= cycle:
                continue
            if not self.marked_by(entry, packet):
                continue
            line.write = NO if entry.last_beat == cycle and not packet.ahead else MAYBE

    def possibly_alive(self, entry, start, end):
        return entry.allocated_after < end and entry.released_by > start

    def definitely_alive(self, entry, start, end):
        return entry.allocated_by <= start and (entry.last_beat is None or entry.last_beat >= end)

    # FETCH

    def fetch_request(self, cycle, addr, asid):
        self.require_running("fetch request", cycle)
        self.fetches.append(Fetch(cycle, addr, asid))

    def fetch_response(self, cycle, status, data):
        self.require_running("fetch response", cycle)
        if not self.fetches:
            raise Violation(f"fetch response at cycle {cycle} with no request outstanding")
        fetch = self.fetches[0]
        latency = cycle - fetch.accepted
        if latency != FETCH_LATENCY:
            raise Violation(f"response to the {fetch.describe()} came {latency} cycles after it; the latency is 7")
        self.fetches.popleft()
        if status not in STATUS_NAMES:
            raise Violation(f"fetch status {status} at cycle {cycle} is never sent")
        allowed, blocks = self.fetch_outcomes(fetch, cycle)
        if status not in allowed:
            raise Violation(
                f"{fetch.describe()} answered {STATUS_NAMES[status]}; allowed: {status_list(allowed, STATUS_NAMES)}")
        if status == HIT and data not in blocks:
            shown = "unknown" if data is None else f"{data:#x}"
            expected = " or ".join(f"{block:#x}" for block in sorted(blocks))
            raise Violation(f"hit for the {fetch.describe()} returned {shown}; the fill wrote {expected}")
        self.counts["status " + STATUS_NAMES[status]] += 1
        self.learn(fetch, cycle, status, data)

    def virtual_members(self, fetch, end):
        return [line for line in self.virtual_sets[(fetch.bank, fetch.vline >> 3 & 0x1F)]
                if self.possibly_valid(line, fetch.accepted, end)]

    def matches(self, fetch, members):
        return [line for line in members
                if line.vline == fetch.vline and (line.asid == fetch.asid or line.global_page)]

    def fetch_outcomes(self, fetch, end):
        start = fetch.accepted
        half = fetch.half
        tag_values = self.configuration_values(start, end, 0)
        data_values = self.configuration_values(start, end, 1)
        allowed = set()
        blocks = set()
        forced_error = False
        members = self.virtual_members(fetch, end)

        # virtual-tag parity of every way read
        for line in members:
            if True in tag_values and line.tag_error[0] < end:
                allowed.add(HARDWARE_ERROR)
                if tag_values == {True} and line.tag_error[1] <= start and self.definitely_valid(line, start, end):
                    forced_error = True

        # ways that match
        certain = False
        for line in self.matches(fetch, members):
            data_error = line.data_error[half]
            checked = True in data_values and data_error[0] < end
            failed = data_values == {True} and data_error[1] <= start
            if line.code == CODE_CORRUPT:
                allowed.add(HARDWARE_ERROR)
            else:
                if checked:
                    allowed.add(HARDWARE_ERROR)
                if line.code == CODE_DENIED:
                    allowed.add(ACCESS_FAULT)
                elif not failed:
                    allowed.add(HIT)
                    blocks.add(line.data[half])
            if self.definitely_valid(line, start, end):
                certain = True

        # lookups that miss
        if not certain:
            miss, retry = self.allocation(fetch, end)
            if miss:
                allowed.add(MISS)
            if retry:
                allowed.add(RETRY)
        if self.bank_busy(fetch.bank, start, end):
            allowed.add(RETRY)
        if forced_error:
            allowed &= {HARDWARE_ERROR, RETRY}
        return allowed, blocks

    def bank_busy(self, bank, start, end):
        for entry in self.bank_entries[bank]:
            if entry.last_beat is not None and entry.last_beat < end and entry.released_by > start:
                return True
        for hold_bank, packet in self.holds:
            if hold_bank in (None, bank) and packet.accepted < end and packet.acknowledged > start:
                return True
        return False

    def allocation(self, fetch, end):
        start = fetch.accepted
        entries = self.bank_entries[fetch.bank]
        unmarked = blocked = only_marked = False
        for entry in entries:
            if entry.key != fetch.key or not self.possibly_alive(entry, start, end):
                continue
            possible, definite = self.marks(entry, start, end)
            unmarked = unmarked or not definite
            blocked = blocked or possible
            only_marked = only_marked or (definite and self.definitely_alive(entry, start, end))

        # entry allocated by an earlier miss whose request has not been seen
        if fetch.key in self.unseen[fetch.bank]:
            unmarked = True
            earliest = min((other.accepted for other in self.misses[fetch.key]), default=-FOREVER)
            for packet in self.marking:
                if packet.op == SWEEP and packet.asid != fetch.asid:
                    continue
                if packet.accepted < end and packet.acknowledged > earliest:
                    blocked = True

        busy = sum(1 for entry in entries if entry.key != fetch.key and self.definitely_alive(entry, start, end))
        crowd = sum(1 for entry in entries if self.possibly_alive(entry, start, end))
        crowd += len(self.unseen[fetch.bank])
        miss = unmarked or (not only_marked and busy < self.fill_entries)
        retry = blocked or crowd >= self.fill_entries
        return miss, retry

    def learn(self, fetch, end, status, data):
        start = fetch.accepted
        members = self.virtual_members(fetch, end)
        matches = self.matches(fetch, members)
        if status == HIT:
            sources = [line for line in matches if line.code == CODE_NONE and line.data[fetch.half] == data]
            if len(sources) == 1:
                self.set_written(sources[0], end)

                # The line of an older entry still hits, so the misses since were not new allocations.
                if sources[0].entry.key == fetch.key:
                    self.unseen[fetch.bank].discard(fetch.key)
        elif status == MISS:
            for line in matches:
                if line.written_by <= start:
                    line.remove(fetch, start, end)
            self.record_miss(fetch, end)
        elif status == ACCESS_FAULT:
            sources = [line for line in matches if line.code == CODE_DENIED]
            if len(sources) == 1:
                self.set_written(sources[0], end)
        elif status == HARDWARE_ERROR:
            if not self.parity_invalidation(fetch, end, members, matches):
                sources = [line for line in matches if line.code == CODE_CORRUPT]
                if len(sources) == 1:
                    self.set_written(sources[0], end)

    def parity_invalidation(self, fetch, end, members, matches):
        start = fetch.accepted
        half = fetch.half
        tag_values = self.configuration_values(start, end, 0)
        data_values = self.configuration_values(start, end, 1)
        tag_causes = [line for line in members if True in tag_values and line.tag_error[0] < end]
        certain_tags = [line for line in tag_causes
                        if tag_values == {True} and line.tag_error[1] <= start
                        and self.definitely_valid(line, start, end)]
        data_causes = [line for line in matches if line.code != CODE_CORRUPT
                       and True in data_values and line.data_error[half][0] < end]
        code_causes = [line for line in matches if line.code == CODE_CORRUPT]
        clear = end + PARITY_CLEAR_LIMIT
        causes = tag_causes + [line for line in data_causes if line not in tag_causes]
        if not causes:
            return False

        # The line is invalidated by set and way, so a line written into that way after the
        # lookup can be the one that goes.
        virtual_set = (fetch.bank, fetch.vline >> 3 & 0x1F)
        self.parity_clears.append((virtual_set, fetch, clear))
        for line in members:
            if line.written_from >= start:
                line.remove(fetch, start)

        for line in causes:
            line.remove(fetch, start)
        if certain_tags:
            for line in certain_tags:
                line.remove(fetch, start, clear)
        elif len(causes) == 1 and not code_causes:
            causes[0].remove(fetch, start, clear)
        return True

    # MISS

    def record_miss(self, fetch, end):
        for index, (entry, _) in enumerate(self.unjustified):
            if entry.key == fetch.key and entry.requested > fetch.accepted:
                del self.unjustified[index]
                return
        self.misses[fetch.key].append(fetch)
        self.unseen[fetch.bank].add(fetch.key)

    def miss_request(self, cycle, vline, asid, ident):
        self.require_running("miss request", cycle)
        bank = ident >> 2
        index = ident & 3
        if bank != vline & 7:
            raise Violation(f"miss request id {ident:#x} names bank {bank}, but line {vline:#x} is in bank {vline & 7}")
        if index >= self.fill_entries:
            raise Violation(f"miss request id {ident:#x} names entry {index}; a bank has {self.fill_entries}")
        old = self.entries.get(ident)
        if old is not None:
            if old.last_beat is None:
                raise Violation(
                    f"id {ident:#x} used again at cycle {cycle} before the fill of its miss request at cycle "
                    f"{old.requested} was taken")
            old.released_by = min(old.released_by, cycle)
            if old.line is not None and old.line.write == YES:
                self.set_written(old.line, cycle)
        for entry in self.entries.values():
            if entry.key == (vline, asid) and entry.last_beat is None:
                raise Violation(
                    f"second miss request for line {vline:#x} ASID {asid:#x} while the one at cycle "
                    f"{entry.requested} is outstanding")
        entry = Entry(ident, vline, asid, cycle, cycle, -FOREVER)
        self.entries[ident] = entry
        self.bank_entries[bank].append(entry)
        self.unseen[bank].discard(entry.key)
        self.justify(entry)

    def justify(self, entry):
        requested = entry.requested
        answered = [fetch for fetch in self.misses[entry.key] if fetch.accepted < requested]
        waiting = [fetch for fetch in self.fetches if fetch.key == entry.key and fetch.accepted < requested]
        candidates = answered + waiting
        if not candidates:
            raise Violation(
                f"miss request for line {entry.vline:#x} ASID {entry.asid:#x} at cycle {requested} "
                "follows no fetch that answered miss")
        entry.allocated_after = min(fetch.accepted for fetch in candidates)
        if answered:
            self.misses[entry.key].remove(answered[0])
        else:
            self.unjustified.append((entry, max(fetch.accepted + FETCH_LATENCY for fetch in waiting)))

    # FILL

    def fill_beat(self, cycle, ident, beat, paddr, global_page, error, data):
        self.require_running("fill beat", cycle)
        if self.credits_traced:
            self.take_credit("F", cycle, "fill beat")
            self.credit_dues.append(cycle + FILL_CREDIT_DELAY)
        entry = self.entries.get(ident)
        if entry is None or entry.last_beat is not None:
            self.counts["dropped beats"] += 1
            return
        if beat in entry.beats:
            raise Violation(f"beat {beat} for id {ident:#x} again at cycle {cycle}; a fill has one beat of each half")
        header = (paddr, bool(global_page), error)
        if entry.beats and header != (entry.paddr, entry.global_page, entry.error):
            raise Violation(f"beat {beat} for id {ident:#x} at cycle {cycle} differs from the first in paddr, "
                            "global or error")
        entry.beats[beat] = data
        if len(entry.beats) == 1:
            entry.first_beat = cycle
            entry.paddr, entry.global_page, entry.error = header
            return
        entry.last_beat = cycle
        self.complete(entry, cycle)

    def complete(self, entry, cycle):
        code = CODE_NONE if entry.error == 0 else CODE_DENIED if entry.error == 1 else CODE_CORRUPT
        line = Line(entry.vline, entry.asid, entry.global_page, code, entry.pline,
                    (entry.beats[0], entry.beats[1]), entry, cycle, self.will_write(entry))
        entry.line = line
        virtual = [other for other in self.virtual_sets[line.virtual_set]
                   if other.write != NO and other.gone_by() > cycle]
        reverse = [other for other in self.reverse_sets[line.reverse_set]
                   if other.write != NO and other.gone_by() > cycle]

        # synonyms of the physical line and failing reverse entries
        for other in reverse:
            if other.pline == line.pline:
                other.remove(line, cycle)
                if other.written_by <= cycle:
                    line.victims.append(other)
                else:
                    line.remove(other, cycle)
            elif other.reverse_error[0] < FOREVER:
                other.remove(line, cycle)

        # pseudo-LRU victims of full sets
        for members in (virtual, reverse):
            if len(members) >= WAYS:
                for other in members:
                    other.remove(line, cycle)
                    if other.written_by > cycle:
                        line.remove(other, cycle)

        for virtual_set, fetch, clear in self.parity_clears:
            if virtual_set == line.virtual_set and clear > cycle:
                line.remove(fetch, cycle)
        for packet in self.packets:
            self.expose(packet, line, cycle)
        self.virtual_sets[line.virtual_set].append(line)
        self.reverse_sets[line.reverse_set].append(line)

    def expose(self, packet, line, cycle):
        corrupt = packet.reverse_set == line.reverse_set and line.reverse_error[0] < FOREVER
        swept = line.asid == packet.asid and not line.global_page
        if packet.op == INVALIDATE and (line.pline == packet.line or corrupt):
            line.remove(packet, cycle)
        elif packet.op == SWEEP and (swept or (packet.tag_check and line.tag_error[0] < FOREVER)):
            line.remove(packet, cycle)
        elif packet.op == INVALIDATE_ALL:
            line.remove(packet, cycle)
        elif packet.op == INJECT:
            if corrupt and packet.array != 3:
                line.remove(packet, cycle)
            if line.pline == packet.line and packet.effective:
                self.inject_possibly(packet, line, cycle)

    # SNOOP

    def snoop(self, cycle, op, addr):
        self.require_running("snoop packet", cycle)
        self.take_credit("S", cycle, "snoop packet")
        tag_check, data_check = self.configuration[-1][2:]
        packet = Packet(op, addr, cycle, len(self.packets), tag_check, data_check)
        if op == INVALIDATE:
            packet.waits = [entry for entry in self.bank_entries[packet.line & 7]
                            if entry.first_beat is not None and entry.pline == packet.line
                            and entry.released_by > cycle]
            for line in self.reverse_sets[packet.reverse_set]:
                if line.pline == packet.line or line.reverse_error[0] < FOREVER:
                    line.remove(packet, cycle)
        elif op == SWEEP:
            self.marking.append(packet)
            self.stop_fills(packet, cycle)
            self.holds.append((None, packet))
            for lines in self.virtual_sets.values():
                for line in lines:
                    swept = line.asid == packet.asid and not line.global_page
                    if swept or (tag_check and line.tag_error[0] < FOREVER):
                        line.remove(packet, cycle)
        elif op == INVALIDATE_ALL:
            self.marking.append(packet)
            self.stop_fills(packet, cycle)
            for lines in self.virtual_sets.values():
                for line in lines:
                    line.remove(packet, cycle)
        elif op == CONFIGURE:
            if addr >> 2:
                raise Violation(f"configuration word {addr:#x} at cycle {cycle} sets reserved bits, written as 0")
            packet.setting = [cycle, FOREVER, bool(addr & 1), bool(addr & 2)]
            self.configuration.append(packet.setting)
        elif op == INJECT:
            self.holds.append((packet.line & 7, packet))
            if packet.array != 3:
                for line in self.reverse_sets[packet.reverse_set]:
                    if line.reverse_error[0] < FOREVER:
                        line.remove(packet, cycle)
                    if line.pline == packet.line and packet.effective:
                        self.inject_possibly(packet, line, cycle)
        self.packets.append(packet)

    def inject_possibly(self, packet, line, cycle):
        if packet.array == ARRAY_TAG:
            window = line.tag_error
        elif packet.array == ARRAY_DATA:
            window = line.data_error[packet.half]
        else:
            window = line.reverse_error
        packet.saved.append((line, window, list(window), cycle))
        # A second injection into the same word inverts the parity bit back, so an error that was
        # certain becomes only possible.
        window[0] = min(window[0], cycle)
        window[1] = FOREVER

        # failing reverse entry taken by a later fill write
        if packet.array == ARRAY_REVERSE:
            for other in self.reverse_sets[line.reverse_set]:
                if other is not line and other.written_by > cycle:
                    line.remove(other, cycle)

    def uncontended(self, packet):
        if packet.ahead or packet.waits:
            return False
        start = packet.accepted
        for entry in self.bank_entries[packet.line & 7]:
            if entry.last_beat is not None and entry.last_beat < start + INVALIDATE_LATENCY \
                    and entry.released_by > start:
                return False
        return True

    def acknowledge(self, cycle, status):
        self.require_running("acknowledge", cycle)
        if not self.packets:
            raise Violation(f"acknowledge at cycle {cycle} with no snoop packet outstanding")
        packet = self.packets.popleft()
        latency = cycle - packet.accepted
        if packet.op == INVALIDATE:
            if latency < INVALIDATE_LATENCY:
                raise Violation(f"{packet.describe()} acknowledged after {latency} cycles; the least is 6")
            if latency > INVALIDATE_LATENCY and self.uncontended(packet):
                raise Violation(f"{packet.describe()} waited for nothing and was acknowledged after {latency} "
                                "cycles instead of 6")
        if packet.op == SWEEP and not packet.ahead and latency > SWEEP_LIMIT:
            raise Violation(f"{packet.describe()} acknowledged after {latency} cycles; the limit is {SWEEP_LIMIT}")
        allowed = self.snoop_outcomes(packet, cycle)
        if status not in allowed:
            raise Violation(
                f"acknowledge {status} ({ACK_NAMES[status]}) at cycle {cycle} for the {packet.describe()}; "
                f"allowed: {status_list(allowed, ACK_NAMES)} (acknowledges are matched to packets in order)")
        packet.acknowledged = cycle
        self.settle(packet, cycle, status)

    def snoop_outcomes(self, packet, end):
        if packet.op == INVALIDATE:
            return self.invalidate_outcomes(packet, end)
        if packet.op in (SWEEP, INVALIDATE_ALL, CONFIGURE):
            return {ACK_DONE}
        if packet.op == INJECT:
            return self.inject_outcomes(packet, end)
        return {ACK_FAILED}

    def invalidate_outcomes(self, packet, end):
        start = packet.accepted
        for entry in packet.waits:
            if entry.last_beat is None or entry.last_beat >= end:
                raise Violation(
                    f"{packet.describe()} acknowledged at cycle {end} before the fill of id {entry.ident:#x}, "
                    f"whose first beat came at cycle {entry.first_beat}, was released")
        possible = definite = False
        for line in self.reverse_sets[packet.reverse_set]:
            if packet not in line.removals or not self.possibly_valid(line, start, end):
                continue
            possible = True
            if line.pline == packet.line:
                written = line.written_by <= start or (line.entry in packet.waits and line.write == YES)
            else:
                written = line.written_by <= start and line.reverse_error[1] <= start
            if written and line.gone_from(packet) >= end and not self.parity_exposed(line, end):
                definite = True
        if definite:
            return {ACK_HIT}
        return {ACK_HIT, ACK_MISS} if possible else {ACK_MISS}

    def inject_outcomes(self, packet, end):
        if not packet.effective:
            return {ACK_FAILED}
        start = packet.accepted
        saved = {id(line): old for line, _, old, _ in packet.saved}
        done = False
        certain = False
        corrupt = False
        for line in self.reverse_sets[packet.reverse_set]:
            if not self.possibly_valid(line, start, end):
                continue
            reverse = saved.get(id(line), line.reverse_error) if packet.array == ARRAY_REVERSE else line.reverse_error
            if line.pline == packet.line:
                if reverse[1] > start:
                    done = True
                if reverse[0] >= end and self.definitely_valid(line, start, end, packet) \
                        and not self.parity_exposed(line, end):
                    certain = True
            if reverse[0] < end:
                corrupt = True
        allowed = {ACK_DONE} if done else set()
        if corrupt or not certain:
            allowed.add(ACK_FAILED)
        return allowed

    def settle(self, packet, end, status):
        start = packet.accepted
        if packet.op in (INVALIDATE, INJECT):
            scope = self.reverse_sets[packet.reverse_set]
        else:
            scope = [line for lines in self.virtual_sets.values() for line in lines]
        lines = [line for line in scope if packet in line.removals]
        if packet.op == INVALIDATE:
            for entry in packet.waits:
                entry.released_by = min(entry.released_by, end)
                if entry.line is not None and entry.line.write == YES:
                    self.set_written(entry.line, end)
            candidates = [line for line in lines if self.possibly_valid(line, start, end)]
            for line in lines:
                earlier = line.pline == packet.line and line.entry.first_beat <= start
                if earlier or (status == ACK_HIT and len(candidates) == 1 and line in candidates):
                    line.remove(packet, start, end)
                elif status == ACK_MISS:
                    line.forget(packet)
        elif packet.op == SWEEP:
            for line in lines:
                swept = line.asid == packet.asid and not line.global_page
                failing = packet.tag_check and line.tag_error[0] < FOREVER
                if (swept and line.entry.allocated_by <= start) or (packet.tag_check and line.tag_error[1] <= start):
                    line.remove(packet, start, end)
                elif not failing and (not swept or line.entry.allocated_after >= end):
                    line.forget(packet)
        elif packet.op == INVALIDATE_ALL:
            for line in lines:
                if line.entry.allocated_by <= start:
                    line.remove(packet, start, end)
                elif line.entry.allocated_after >= end:
                    line.forget(packet)
        elif packet.op == CONFIGURE:
            packet.setting[1] = end
        elif packet.op == INJECT:
            self.settle_injection(packet, end, status, lines)

    def settle_injection(self, packet, end, status, lines):
        start = packet.accepted
        later = defaultdict(list)
        for other in self.packets:
            for index, item in enumerate(other.saved):
                later[id(item[1])].append((other, index))
        for line, window, old, cycle in packet.saved:
            if status != ACK_DONE:
                window[:] = old
            elif old[0] < FOREVER:
                window[:] = [old[0], FOREVER]
            else:
                window[:] = [cycle, end if len(packet.saved) == 1 else FOREVER]

            # injections still pending on the same word start again from the settled state
            for other, index in later[id(window)]:
                other_cycle = other.saved[index][3]
                other.saved[index] = (line, window, list(window), other_cycle)
                window[0] = min(window[0], other_cycle)
                window[1] = FOREVER

        for line in lines:
            if line.reverse_error[1] <= start and line.pline == packet.line:
                line.remove(packet, start, end)
