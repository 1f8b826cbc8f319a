import math
from dataclasses import dataclass

from . import formats as f
from .card import build_rows, check_batch
from .host import encode_batch

CORE_HZ = 93.75e6
TARGET_BYTES_PER_S = 1.0e9
LINK_WORDS_PER_CYCLE = 150e6 / 2 / CORE_HZ        # 16-byte words a core cycle on the link
PAYLOAD_WORDS_PER_CYCLE = LINK_WORDS_PER_CYCLE * 64 / 66
PREFIX_SUM_PIPELINE = 4


def prefix_sum_cycles(partitions):
    # four partitions a cycle and a short pipeline, at most 68 cycles
    return -(-partitions // 4) + PREFIX_SUM_PIPELINE

WORK_GATE_CYCLES = 94
UNIT_WORDS = 16
WINDOW_UNITS = 6
ROUND_TRIP_CYCLES = round(1.3e-6 * CORE_HZ)
UNKNOWN_TAIL_COST = 4

# fixed latency parts in ns, assumed until the RTL gives them
FIXED_NS = {
    "ingress pipeline and FIFO crossing": 100,
    "crossbar and RMW pipeline": 150,
    "seal, first read, egress FIFO, framing, gearing": 150,
}


def bank_of(word):
    """Staging bank map of the specification."""
    w = word
    rotated = ((w >> 4) & 7) << 1 | (w >> 7) & 1
    swapped = ((w >> 8) & 3) << 2 | (w >> 10) & 3
    return (w & 15) ^ rotated ^ swapped ^ (w >> 12) & 1


def plain_fold(word):
    return (word & 15) ^ (word >> 4) & 15 ^ (word >> 8) & 15 ^ (word >> 12) & 1


def masked_map(masks):
    """Bank bit i is w[i] xor the parity of w[12:4] & masks[i]; one-to-one for any masks."""
    table = []
    for word in range(f.HALF_BYTES // 8):
        upper = word >> 4
        bank = word & 15
        for i, mask in enumerate(masks):
            bank ^= (bin(upper & mask).count("1") & 1) << i
        table.append(bank)
    return table.__getitem__


# bank bit 0 = w[0]^w[8]^w[9], 1 = w[1]^w[5]^w[7]^w[8], 2 = w[2]^w[6]^w[7]^w[11], 3 = w[3]^w[4]^w[10]^w[12]
PROPOSED_MASKS = (0b000110000, 0b000011010, 0b010001100, 0b101000001)


# chunk: (first staging word, second staging word or -1)

def chunk(address, length):
    first = address >> 3
    last = (address + length - 1) >> 3
    return (first, last if last != first else -1)


@dataclass
class Word:
    kind: str            # meta, narrow, chunks
    chunks: tuple = ()
    slices: tuple = ()   # prefix slices this narrow word completes
    cost: float = 1.0    # the parser's estimate, in cycles
    tail: bool = False
    sizing_end: bool = False


@dataclass
class BatchWork:
    words: list
    deferred: list       # prefix slices that wait only for the bases
    columnar_bytes: int
    row_bytes: int
    egress_words: int
    rows: int
    partitions: int


def batch_work(batch_or_data):
    """Words of one batch with the chunks and prefix slices each one releases."""
    data = batch_or_data if isinstance(batch_or_data, bytes) else encode_batch(batch_or_data)
    reason, layout = check_batch(data)
    if reason:
        raise ValueError(f"rate workload is dropped with reason {reason}")
    header = layout.header
    fixed, variable, n = header["fixed"], header["variable"], header["rows"]
    rows = build_rows(data, layout)
    totals = [0] * header["partitions"]
    counts = [0] * header["partitions"]
    starts = []
    for pid, row in rows:
        starts.append((pid, totals[pid]))
        totals[pid] += len(row)
        counts[pid] += 1
    bases = []
    base = 0
    for total in totals:
        bases.append(base)
        base += f.roundup(total, 8)
    row_start = [bases[pid] + relative for pid, relative in starts]

    nullable = f.nullable_columns(fixed, variable)
    prefix = f.prefix_bytes(fixed, variable)
    narrow = f.narrow_columns(fixed)
    wide = f.wide_columns(fixed)
    place = {}
    at = (len(nullable) + 7) // 8 + 2 * len(variable)
    for column in narrow + wide:
        place[column] = at
        at += fixed[column][0]
    offsets = []
    for j in range(len(variable)):
        start, _ = layout.find("offsets", len(fixed) + j)
        offsets.append([int.from_bytes(data[start + 4 * r:start + 4 * r + 4], "little") for r in range(n + 1)])

    # prefix slices and the narrow column that completes each
    completes = {column: [] for column in narrow}
    early = []
    for s in range(0, prefix, 4):
        last = None
        for column in narrow:
            if place[column] < s + 4 and place[column] + fixed[column][0] > s:
                last = column
        (completes[last] if last is not None else early).append((s, min(4, prefix - s)))

    def slices(r, pieces):
        return tuple(chunk(row_start[r] + s, length) for s, length in pieces)

    deferred = [c for r in range(n) for c in slices(r, early)]

    words = [Word("meta") for _ in range(f.HEADER_BYTES // f.WORD_BYTES)]
    sizing = "offsets" if variable else "partition"
    sizing_end = None
    for kind, column, offset, size in layout.sections:
        count = f.roundup(size, f.WORD_BYTES) // f.WORD_BYTES
        if kind in ("partition", "bitmap", "offsets"):
            words += [Word("meta") for _ in range(count)]
            if kind == sizing:
                sizing_end = len(words) - 1
        elif kind == "narrow":
            width = fixed[column][0]
            per_word = f.WORD_BYTES // width
            for i in range(count):
                done = tuple(c for r in range(i * per_word, min(n, (i + 1) * per_word))
                             for c in slices(r, completes[column]))
                words.append(Word("narrow", slices=done, cost=max(1.0, len(done) / 4)))
        elif kind == "wide":
            width = fixed[column][0]
            for i in range(count):
                pieces = []
                for slot in range(i * 16, min(size, i * 16 + 16), 4):
                    r, within = divmod(slot, width)
                    pieces.append(chunk(row_start[r] + place[column] + within, 4))
                words.append(Word("chunks", tuple(pieces), cost=1.0))
        else:
            j = column - len(fixed)
            tail_at = [prefix + sum(fixed[c][0] for c in wide) + sum(offsets[k][r + 1] - offsets[k][r] for k in range(j))
                       for r in range(n)]
            bounds = offsets[j]
            estimate = _tail_estimate(n, size)
            r = 0
            for i in range(count):
                pieces = []
                for slot in range(i * 16, min(size, i * 16 + 16), 4):
                    end = min(slot + 4, size)
                    position = slot
                    while position < end:
                        while bounds[r + 1] <= position:
                            r += 1
                        stop = min(end, bounds[r + 1])
                        pieces.append(chunk(row_start[r] + tail_at[r] + position - bounds[r], stop - position))
                        position = stop
                words.append(Word("chunks", tuple(pieces), cost=estimate, tail=True))
    words[sizing_end].sizing_end = True
    egress = sum(1 + f.roundup(t, 8) // 8 for t, c in zip(totals, counts) if c) + 2 + 7
    return BatchWork(words, deferred, len(data), sum(totals), egress, n, header["partitions"])


def _tail_estimate(rows, size):
    """Parser's cost estimate of a tail word from the section's row boundaries a word."""
    words = max(1, f.roundup(size, 16) // 16)
    boundaries = rows / words
    return max(1.0 + min(boundaries, 1.0), (4.0 + boundaries) / 4.0)


@dataclass
class Result:
    cycles_per_batch: float
    allowed_cycles: float
    latency_ns: float
    worst_backlog: float
    queue_peak: int
    stall_cycles: int
    gate_closed: int


class Core:
    """Cycle-approximate model of the core fed by a credited ingress link."""

    def __init__(self, works, queue_depth=16, bank_map=bank_of, gate=WORK_GATE_CYCLES,
                 linked=True, round_trip=ROUND_TRIP_CYCLES, slices_first=False, gate_mode="final",
                 window=WINDOW_UNITS, prefix_sum=None):
        self.works = works
        self.depth = queue_depth
        self.bank_map = bank_map
        self.gate = gate
        self.linked = linked
        self.round_trip = round_trip
        self.slices_first = slices_first
        self.gate_mode = gate_mode
        self.window = window
        self.prefix_sum = prefix_sum

    def run(self, limit=2_000_000):
        works = self.works
        stream = [(b, i) for b, work in enumerate(works) for i in range(len(work.words))]
        total = len(stream)
        final_word = [False] * total
        batch_start = []
        at = 0
        for work in works:
            batch_start.append(at)
            at += len(work.words)
            final_word[at - 1] = True

        occupancy = [0] * 16
        bank_map = self.bank_map
        depth = self.depth
        queue_peak = 0
        stalls = 0

        # ingress side
        granted = 0 if self.linked else total
        credit_arrivals = []          # (cycle, words) of grants reaching the host
        units = []                    # end word of every unit granted and not yet read
        host_credit = 0
        sent = 0                      # words on the link so far
        link_phase = 0.0
        arrived = 0 if self.linked else total
        arrival_cycle = [0] * total
        charge = [0.0] * total
        knowledge = [0] * len(works)  # 0 nothing, 1 header read, 2 sizes known
        charged = 0.0
        gate_closed = 0

        def cost_now(index):
            b, i = stream[index]
            word = works[b].words[i]
            if knowledge[b] == 0:
                return 1.0
            if word.tail and knowledge[b] == 1:
                return UNKNOWN_TAIL_COST
            return word.cost

        def recharge(batch):
            nonlocal charged
            for index in range(max(read, batch_start[batch]), min(granted, batch_start[batch] + len(works[batch].words))):
                new = cost_now(index)
                charged += new - charge[index]
                charge[index] = new

        # core side
        read = 0
        stage = []                    # chunks of the word being scattered
        stage_batch = -1
        pending = []                  # released prefix slices, (batch, chunk)
        pending_head = 0
        pending_count = [0] * len(works)
        waiting = {}                  # batch -> slices held until its bases are ready
        bases_ready = [math.inf] * len(works)
        lanes_free_at = [0] * len(works)   # meta lanes: batch b may start once b-2 has issued every slice
        issued_all = [math.inf] * len(works)
        retire = [0] * len(works)
        remaining = [len(work.words) for work in works]
        worst_backlog = 0.0

        cycle = 0
        while cycle < limit:
            cycle += 1

            # bank queues retire one write each
            for b in range(16):
                if occupancy[b]:
                    occupancy[b] -= 1

            # link delivers granted words
            if self.linked:
                while credit_arrivals and credit_arrivals[0][0] <= cycle:
                    host_credit += credit_arrivals.pop(0)[1]
                link_phase = min(link_phase + PAYLOAD_WORDS_PER_CYCLE, 2.0)
                while link_phase >= 1.0 and sent < total and host_credit > 0:
                    link_phase -= 1.0
                    host_credit -= 1
                    arrival_cycle[sent] = cycle
                    sent += 1
                if host_credit == 0 or sent == total:
                    link_phase = min(link_phase, 1.0)
                arrived = sent

            # prefix slices become ready
            for b in list(waiting):
                if bases_ready[b] <= cycle and cycle >= self._half_free(b, issued_all, retire):
                    released = waiting.pop(b)
                    pending += [(b, c) for c in released]
                    pending_count[b] += len(released)

            # scatter lanes and crossbar
            lanes = []
            take_pending = 0
            if self.slices_first:
                while len(lanes) < 4 and pending_head + take_pending < len(pending):
                    lanes.append(pending[pending_head + take_pending])
                    take_pending += 1
                take_stage = min(4 - len(lanes), len(stage))
                lanes += [(stage_batch, c) for c in stage[:take_stage]]
            else:
                take_stage = min(4, len(stage))
                lanes = [(stage_batch, c) for c in stage[:take_stage]]
                while len(lanes) < 4 and pending_head + take_pending < len(pending):
                    lanes.append(pending[pending_head + take_pending])
                    take_pending += 1
            if lanes:
                words = set()
                for _, (first, second) in lanes:
                    words.add(first)
                    if second >= 0:
                        words.add(second)
                add = [0] * 16
                for word in words:
                    add[bank_map(word)] += 1
                if all(occupancy[b] + add[b] <= max(depth, add[b]) for b in range(16)):
                    for b in range(16):
                        if add[b]:
                            occupancy[b] += add[b]
                            queue_peak = max(queue_peak, occupancy[b])
                    finish = cycle + max(occupancy[b] for b in range(16) if add[b])
                    for batch, _ in lanes:
                        retire[batch] = max(retire[batch], finish)
                    for batch, _ in lanes[:take_pending] if self.slices_first else lanes[take_stage:]:
                        pending_count[batch] -= 1
                    pending_head += take_pending
                    del stage[:take_stage]
                    if pending_head > 4096:
                        del pending[:pending_head]
                        pending_head = 0
                else:
                    stalls += 1

            # reader takes one word
            if read < arrived:
                b, i = stream[read]
                word = works[b].words[i]
                ready = cycle >= lanes_free_at[b] and arrival_cycle[read] < cycle
                if word.kind == "chunks":
                    ready = ready and not stage and bases_ready[b] <= cycle and cycle >= self._half_free(b, issued_all, retire)
                if ready:
                    if i == 0:
                        knowledge[b] = 1
                        recharge(b)
                    if word.kind == "chunks":
                        stage = list(word.chunks)
                        stage_batch = b
                    elif word.kind == "narrow" and word.slices:
                        if bases_ready[b] <= cycle and b not in waiting:
                            pending += [(b, c) for c in word.slices]
                            pending_count[b] += len(word.slices)
                        else:
                            waiting.setdefault(b, []).extend(word.slices)
                    if word.sizing_end:
                        bases_ready[b] = cycle + (self.prefix_sum if self.prefix_sum is not None
                                                  else prefix_sum_cycles(works[b].partitions))
                        waiting.setdefault(b, [])[:0] = works[b].deferred
                        knowledge[b] = 2
                        recharge(b)
                    charged -= charge[read]
                    read += 1
                    remaining[b] -= 1

            # completion of every slice and chunk of a batch
            for b in range(len(works)):
                if issued_all[b] == math.inf and remaining[b] == 0 and bases_ready[b] <= cycle \
                        and b not in waiting and not pending_count[b] \
                        and not (stage and stage_batch == b):
                    issued_all[b] = cycle
                    if b + 2 < len(works):
                        lanes_free_at[b + 2] = cycle + 1

            # work gate on ingress credit
            lane_work = (len(pending) - pending_head + len(stage)) / 4
            lane_work += sum(len(v) for v in waiting.values()) / 4
            lane_work += sum(max(0, bases_ready[b] - cycle) for b in waiting if bases_ready[b] != math.inf)
            backlog = charged + lane_work
            worst_backlog = max(worst_backlog, backlog)
            if self.linked:
                while units and units[0] <= read:
                    units.pop(0)
                while granted < total and len(units) < self.window:
                    batch_end = batch_start[stream[granted][0]] + len(works[stream[granted][0]].words)
                    unit = range(granted, min(batch_end, granted + UNIT_WORDS))
                    cost = sum(cost_now(index) for index in unit)
                    final = unit.stop == batch_end
                    held = self.gate_mode == "every" or (self.gate_mode == "final" and final)
                    present = lane_work + sum(charge[index] for index in range(read, min(arrived, granted)))
                    if held and charged + lane_work + cost > self.gate + min(self.round_trip, present):
                        gate_closed += 1
                        break
                    for index in unit:
                        charge[index] = cost_now(index)
                    charged += cost
                    granted = unit.stop
                    units.append(unit.stop)
                    credit_arrivals.append((cycle + self.round_trip, len(unit)))

            if all(issued_all[b] != math.inf for b in range(len(works))) and cycle > max(retire):
                break
        else:
            raise RuntimeError("rate model did not finish")

        self.first_arrival = [arrival_cycle[s] for s in batch_start]
        self.last_arrival = [arrival_cycle[s + len(w.words) - 1] for s, w in zip(batch_start, works)]
        self.done = retire
        self.queue_peak = queue_peak
        self.stalls = stalls
        self.gate_closed = gate_closed
        self.worst_backlog = worst_backlog
        return self

    def _half_free(self, b, issued_all, retire):
        # the half of batch b - 2 is free once its egress has drained it
        if b < 2:
            return 0
        if issued_all[b - 2] == math.inf:
            return math.inf
        return self.egress_end(b - 2, retire)

    def egress_end(self, b, retire):
        end = 0
        for k in range(b + 1):
            start = max(end, retire[k])
            end = start + self.works[k].egress_words * 8 / EGRESS_BYTES_PER_CYCLE
        return end


EGRESS_BYTES_PER_CYCLE = 150e6 * 8 * 64 / 66 / CORE_HZ


def allowed_cycles(work):
    return work.columnar_bytes / TARGET_BYTES_PER_S * CORE_HZ


def evaluate(work, copies=4, queue_depth=16, bank_map=bank_of, gate=WORK_GATE_CYCLES, linked=True,
             round_trip=ROUND_TRIP_CYCLES, gate_mode="final", window=WINDOW_UNITS, prefix_sum=None):
    """Rate and latency of a train of identical batches."""
    core = Core([work] * copies, queue_depth, bank_map, gate, linked, round_trip, gate_mode=gate_mode,
                window=window, prefix_sum=prefix_sum).run()
    if copies > 2:
        period = (core.done[-1] - core.done[1]) / (copies - 2)
    else:
        period = core.done[0]
    fixed = sum(FIXED_NS.values())
    latency = 0.0
    for b in range(copies):
        previous = core.egress_end(b - 1, core.done) if b else 0
        start = max(core.last_arrival[b], previous)
        latency = max(latency, fixed + (max(core.done[b], previous) - start) / CORE_HZ * 1e9)
    return Result(period, allowed_cycles(work), latency, core.worst_backlog, core.queue_peak,
                  core.stalls, core.gate_closed)


def column_cycles(width, offset, field, bank_map, depth, rows=None):
    """Cycles a word for one fixed column of `field` bytes at `offset` in rows of `width` bytes, one partition."""
    rows = rows or min(f.MAX_ROWS, f.HALF_BYTES // width)
    occupancy = [0] * 16
    cycles = 0
    words = 0
    per_word = 16 // field
    for first in range(0, rows, per_word):
        sets = set()
        for r in range(first, min(rows, first + per_word)):
            for part in range(0, field, 4):
                address = r * width + offset + part
                sets.add(address >> 3)
                sets.add((address + 3) >> 3)
        add = [0] * 16
        for word in sets:
            add[bank_map(word)] += 1
        words += 1
        while True:
            cycles += 1
            for b in range(16):
                if occupancy[b]:
                    occupancy[b] -= 1
            if all(occupancy[b] + add[b] <= max(depth, add[b]) for b in range(16)):
                for b in range(16):
                    occupancy[b] += add[b]
                break
    cycles += max(occupancy)
    return cycles / words


def sweep_width(args):
    width, field, bank_map, depths = args
    results = {}
    for depth in depths:
        worst = (0.0, 0)
        total = 0.0
        count = 0
        for offset in range(0, width - field + 1):
            value = column_cycles(width, offset, field, bank_map, depth)
            total += value
            count += 1
            worst = max(worst, (value, offset))
        results[depth] = (worst[0], worst[1], total / count)
    return width, field, results
