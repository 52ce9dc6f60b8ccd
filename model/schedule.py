SLOT = 21
# the estimate is in the queue this long after its pass's slot begins
ESTIMATE_READY = SLOT + 12
JOIN_DELAY = 3


class Join:
    __slots__ = ("cycle", "port", "n", "kind", "deadline")

    def __init__(self, cycle, port, n, kind, deadline):
        self.cycle = cycle
        self.port = port
        self.n = n
        self.kind = kind
        self.deadline = deadline


class Timing:
    def __init__(self):
        self.late = {}
        self.sure_late_ports = None
        self.slack = {}
        self.start_range = {}
        self.first_late = {}

    def merge(self, late, slack, starts, first_late):
        ports_late = {port for port, _ in late}
        if self.sure_late_ports is None:
            self.sure_late_ports = ports_late
        else:
            self.sure_late_ports &= ports_late
        for key in late:
            self.late[key] = True
        for port, value in slack.items():
            self.slack[port] = min(self.slack.get(port, value), value)
        for key, start in starts.items():
            low, high = self.start_range.get(key, (start, start))
            self.start_range[key] = (min(low, start), max(high, start))
        for port, cycle in first_late.items():
            low, high = self.first_late.get(port, (cycle, cycle))
            self.first_late[port] = (min(low, cycle), max(high, cycle))


def joins_from(residuals, pass_kinds):
    """Joins of every counted sample; the deadline is the sample two later."""
    by_port = {}
    for residual in residuals:
        if residual.n is not None:
            by_port.setdefault(residual.port, []).append(residual)
    joins = []
    for port, samples in by_port.items():
        index = {sample.n: sample for sample in samples}
        for sample in samples:
            later = index.get(sample.n + 2)
            deadline = later.cycle + 1 if later is not None else None
            kind = pass_kinds.get((port, sample.n), "track")
            joins.append(Join(sample.cycle + JOIN_DELAY, port, sample.n, kind, deadline))
    joins.sort(key=lambda join: join.cycle)
    return joins


def simulate(joins, cancels, phase, wait_takes_slot):
    """One grid phase; returns late samples, worst slack per port and pass starts."""
    late = set()
    slack = {}
    starts = {}
    first_late = {}
    waiting = []
    queued = set()
    cancels = sorted(cancels)
    cancel_index = 0
    join_index = 0
    previous_port = None
    if not joins:
        return late, slack, starts, first_late
    slot_start = phase
    end = max(join.cycle for join in joins) + 20 * SLOT
    while slot_start < end:
        while join_index < len(joins) and joins[join_index].cycle < slot_start:
            join = joins[join_index]
            join_index += 1
            while cancel_index < len(cancels) and cancels[cancel_index][0] <= join.cycle:
                cycle, port = cancels[cancel_index]
                cancel_index += 1
                waiting = [entry for entry in waiting if entry.port != port]
                queued.discard(port)
            if join.port in queued:
                if join.deadline is not None:
                    late.add((join.port, join.n + 2))
                    first_late.setdefault(join.port, join.cycle)
                continue
            if join.kind == "wait" and not wait_takes_slot:
                ready = join.cycle + 2
                if join.deadline is not None:
                    slack[join.port] = min(slack.get(join.port, 10**9), join.deadline - ready)
                continue
            waiting.append(join)
            queued.add(join.port)
        chosen = None
        if waiting:
            chosen = waiting[0]
            if chosen.port == previous_port:
                chosen = waiting[1] if len(waiting) > 1 else None
        if chosen is not None:
            waiting.remove(chosen)
            queued.discard(chosen.port)
            starts[(chosen.port, chosen.n)] = slot_start
            if chosen.deadline is not None:
                margin = chosen.deadline - (slot_start + ESTIMATE_READY)
                slack[chosen.port] = min(slack.get(chosen.port, 10**9), margin)
                if margin < 0:
                    late.add((chosen.port, chosen.n + 2))
                    first_late.setdefault(chosen.port, chosen.cycle)
            previous_port = chosen.port
        else:
            previous_port = None
        slot_start += SLOT
    return late, slack, starts, first_late


# the grid's phase against the bench's cycle count, and whether a wait pass
# takes a slot, are not seen at the ports, so every phase and both are tried
def check(residuals, pass_kinds, cancels):
    joins = joins_from(residuals, pass_kinds)
    timing = Timing()
    for phase in range(SLOT):
        for wait_takes_slot in (False, True):
            timing.merge(*simulate(joins, cancels, phase, wait_takes_slot))
    if timing.sure_late_ports is None:
        timing.sure_late_ports = set()
    return timing
