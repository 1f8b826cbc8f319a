import math
from collections import deque
from dataclasses import dataclass, field

from . import formats as f
from .card import build_rows, check_batch
from .host import encode_batch

CORE_HZ = 93.75e6
TARGET_BYTES_PER_S = 1.0e9
LINK_WORDS_PER_CYCLE = 150e6 / 2 / CORE_HZ        # 16-byte words a core cycle on the link
PAYLOAD_WORDS_PER_CYCLE = LINK_WORDS_PER_CYCLE * 64 / 66

# The cursor engine raises rows_done 5 cycles after the last row-size word and
# bases_valid 74 cycles after that, whatever the partition count. Its block table
# entries then leave one a cycle from rows_done + 10.
PREFIX_SUM_CYCLES = 79
PREFIX_PENDING_BACKLOG = 64
TABLE_START_CYCLES = 10

# credit loop
WORK_GATE_CYCLES = 94
UNIT_WORDS = 16
FRAME_WORDS = 32
WINDOW_UNITS = 8
GRANT_PACE = 4
ROUND_TRIP_CYCLES = round(1.3e-6 * CORE_HZ)
TESTBENCH_ROUND_TRIP_CYCLES = 28
IDLE_FRAME_CYCLES = round(1.0e-6 * CORE_HZ)

# A frame reaches the parser about 15 cycles after its CRC word, for the CRC
# check, the commit, the pointer crossing and the output slot (134,666 to
# 134,828 ns in the bases_before_grant trace of runs/latency-trace.md).
INGRESS_COMMIT_CYCLES = 15

# front end and crossbar
HEADER_WORDS = f.HEADER_BYTES // f.WORD_BYTES
DECODE_CYCLES = 1
CHUNKER_WORDS = 8
CHUNKER_PIPELINE = 2
# The row streams restart with each wide or variable section, and a record
# reaches the chunker about 6 cycles after the section starts.
ROW_STREAM_CYCLES = 6
CHUNKER_OUTPUT_SETS = 2
SCATTER_QUEUE_SETS = 4
LANDING_CYCLES = 5

# egress builder on a followed batch
FOLLOW_FIRST_WORDS = 4
FOLLOW_WORDS = 32
FOLLOW_HOLD_CYCLES = 4
FOLLOW_READ_WORDS = 2
EGRESS_FIFO_WORDS = 1020

# latency outside the model in ns, from the top-level traces
FIXED_NS = {
    "emitter, scatter lanes, crossbar entry and watermark": 100,
    "seal or first read to the first block header at the pins": 290,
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


# a chunk is (first staging word, second staging word or -1)

def chunk(address, length):
    first = address >> 3
    last = (address + length - 1) >> 3
    return (first, last if last != first else -1)


def set_words(chunks):
    words = set()
    for item in chunks:
        if item is None:
            continue
        first, second = item
        words.add(first)
        if second >= 0:
            words.add(second)
    return words


def centre_cycles(chunks, bank_map):
    """Cycles a set holds the crossbar's centre, the most words it sends to one bank."""
    count = [0] * 16
    for word in set_words(chunks):
        count[bank_map(word)] += 1
    return max(1, max(count))


@dataclass
class Word:
    kind: str            # meta, narrow, chunks
    chunks: tuple = ()
    slices: tuple = ()   # ids of the prefix slices this narrow word completes
    cost: float = 1.0    # the parser's estimate for the section, in cycles
    tail: bool = False
    sizing_end: bool = False
    section: int = 0
    sets: tuple = ()     # chunker sets, four entries each, None where a lane has no chunk
    ring_wait: tuple = ()


@dataclass
class Section:
    kind: str
    first: int
    words: int
    cost_quarters: int
    chunked: bool = False


@dataclass
class BatchWork:
    words: list
    deferred: list       # ids of the slices complete once the metadata sections are read
    columnar_bytes: int
    row_bytes: int
    egress_words: int
    rows: int
    partitions: int
    sections: list = field(default_factory=list)
    slice_chunks: list = field(default_factory=list)
    lane_slices: list = field(default_factory=list)
    early_word: int = 0
    followed: bool = False
    row_slice: list = field(default_factory=list)
    row_partition: list = field(default_factory=list)
    row_end: list = field(default_factory=list)
    block_words: dict = field(default_factory=dict)
    occupied: int = 0
    sizing_first: int = 0


def _tail_quarters(rows, size):
    if size >= 16 * rows:
        return 5
    if size >= 4 * rows:
        return 8
    if size >= rows:
        return 20
    return 36


def _tail_sets(pieces):
    """Sets of one tail word, four rows to a group and four steps of a group to a set."""
    sets = []
    for start in range(0, len(pieces), 4):
        steps = [step for row in pieces[start:start + 4] for step in row]
        for first in range(0, len(steps), 4):
            group = steps[first:first + 4]
            sets.append(tuple(group + [None] * (4 - len(group))))
    return sets


def batch_work(batch_or_data):
    """Words of one batch with the chunk sets and prefix slices each one releases."""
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

    # prefix slices
    count = -(-prefix // 4)
    completes = {column: [] for column in narrow}
    early = []
    for k in range(count):
        s = 4 * k
        last = None
        for column in narrow:
            if place[column] < s + 4 and place[column] + fixed[column][0] > s:
                last = column
        (completes[last] if last is not None else early).append(k)
    slice_chunks = []
    slice_id = {}
    lane_slices = [[] for _ in range(4)]
    for k in range(count):
        for r in range(n):
            slice_id[r, k] = len(slice_chunks)
            lane_slices[r % 4].append(len(slice_chunks))
            slice_chunks.append(chunk(row_start[r] + 4 * k, min(4, prefix - 4 * k)))
    deferred = [slice_id[r, k] for k in early for r in range(n)]

    words = [Word("meta", section=0) for _ in range(HEADER_WORDS)]
    sections = [Section("header", 0, HEADER_WORDS, 4)]
    sizing = "offsets" if variable else "partition"
    sizing_end = None
    early_word = HEADER_WORDS - 1
    for kind, column, offset, size in layout.sections:
        words_in = f.roundup(size, f.WORD_BYTES) // f.WORD_BYTES
        index = len(sections)
        first = len(words)
        if kind in ("partition", "bitmap", "offsets"):
            sections.append(Section(kind, first, words_in, 4))
            words += [Word("meta", section=index) for _ in range(words_in)]
            if words_in:
                early_word = len(words) - 1
            if kind == sizing:
                sizing_first = first
                sizing_end = len(words) - 1
        elif kind == "narrow":
            width = fixed[column][0]
            per_word = f.WORD_BYTES // width
            done_per_row = len(completes[column])
            quarters = 4 if not done_per_row else (16 if width == 1 else 8) * done_per_row
            sections.append(Section(kind, first, words_in, quarters))
            written = place[column] // 4
            for i in range(words_in):
                rows_in = range(i * per_word, min(n, (i + 1) * per_word))
                done = tuple(slice_id[r, k] for r in rows_in for k in completes[column])
                wait = tuple(slice_id[r, written - 4] for r in rows_in) if written >= 4 else ()
                words.append(Word("narrow", slices=done, cost=quarters / 4, section=index, ring_wait=wait))
        elif kind == "wide":
            width = fixed[column][0]
            sections.append(Section(kind, first, words_in, 4, chunked=True))
            for i in range(words_in):
                pieces = []
                for slot in range(i * 16, min(size, i * 16 + 16), 4):
                    r, within = divmod(slot, width)
                    pieces.append(chunk(row_start[r] + place[column] + within, 4))
                lanes = tuple(pieces + [None] * (4 - len(pieces)))
                words.append(Word("chunks", tuple(pieces), cost=1.0, section=index, sets=(lanes,)))
        else:
            j = column - len(fixed)
            quarters = _tail_quarters(n, size)
            sections.append(Section(kind, first, words_in, quarters, chunked=True))
            tail_at = [prefix + sum(fixed[c][0] for c in wide) + sum(offsets[k][r + 1] - offsets[k][r] for k in range(j))
                       for r in range(n)]
            bounds = offsets[j]
            r = 0
            for i in range(words_in):
                low, high = 16 * i, min(size, 16 * i + 16)
                pieces = []
                while r < n and bounds[r + 1] <= low and not (bounds[r] == bounds[r + 1] == low):
                    r += 1
                q = r
                while q < n and bounds[q] < high:
                    start, end = max(bounds[q], low), min(bounds[q + 1], high)
                    steps = []
                    if start == end:
                        steps.append(None)
                    position = start
                    while position < end:
                        stop = min(end, (position // 4 + 1) * 4)
                        steps.append(chunk(row_start[q] + tail_at[q] + position - bounds[q], stop - position))
                        position = stop
                    pieces.append(steps)
                    if bounds[q + 1] > high:
                        break
                    q += 1
                flat = tuple(step for row in pieces for step in row if step is not None)
                words.append(Word("chunks", flat, cost=quarters / 4, tail=True, section=index,
                                  sets=tuple(_tail_sets(pieces))))
    words[sizing_end].sizing_end = True

    prefix_only = not wide and all(offsets[j][n] == 0 for j in range(len(variable))) and count > 0
    row_end = [relative + len(row) for (pid, relative), (_, row) in zip(starts, rows)]
    block_words = {p: 1 + f.roundup(totals[p], 8) // 8 for p in range(len(totals)) if counts[p]}
    egress = sum(block_words.values()) + 2 + 7
    return BatchWork(words, deferred, len(data), sum(totals), egress, n, header["partitions"],
                     sections=sections, slice_chunks=slice_chunks, lane_slices=lane_slices,
                     early_word=early_word, followed=prefix_only,
                     row_slice=[slice_id[r, count - 1] for r in range(n)] if count else [],
                     row_partition=[pid for pid, _ in starts], row_end=row_end,
                     block_words=block_words, occupied=len(block_words), sizing_first=sizing_first)


@dataclass
class Result:
    cycles_per_batch: float
    allowed_cycles: float
    latency_ns: float
    worst_backlog: float
    queue_peak: int
    stall_cycles: int
    gate_closed: int


class _Follow:
    """Egress builder on a followed batch, reading behind the row watermark."""

    def __init__(self, work, landed):
        self.work = work
        self.landed = landed
        self.blocks = sorted(work.block_words)
        self.block = 0
        self.read = 0
        self.released = 0
        self.end = {}
        self.holds = 0
        self.limit = None
        self.wait = 0
        self.first_read = None
        self.level = 0.0

    def done(self):
        return self.block == len(self.blocks)

    def release(self, cycle):
        work = self.work
        while self.released < work.rows:
            group = range(self.released, min(work.rows, self.released + 4))
            if any(self.landed.get(work.row_slice[r], math.inf) > cycle for r in group):
                break
            for r in group:
                p = work.row_partition[r]
                self.end[p] = max(self.end.get(p, 0), work.row_end[r])
            self.released = group.stop

    def readable(self):
        p = self.blocks[self.block]
        if self.released == self.work.rows:
            return self.work.block_words[p]
        end = self.end.get(p, 0)
        return 1 + end // 8 if end else 0

    def step(self, cycle):
        """One cycle of the builder, True while it holds the crossbar."""
        self.release(cycle)
        self.level = max(0.0, self.level - EGRESS_BYTES_PER_CYCLE / 8)
        full = self.level + FOLLOW_READ_WORDS > EGRESS_FIFO_WORDS
        if self.limit is not None and full:
            self.limit = None
        if self.limit is None:
            if full:
                return False
            available = self.readable() - self.read
            left = self.work.block_words[self.blocks[self.block]] - self.read
            wanted = FOLLOW_WORDS if self.holds else FOLLOW_FIRST_WORDS
            if available <= 0 or (available < wanted and available < left):
                return False
            self.limit = self.read + available
            self.wait = FOLLOW_HOLD_CYCLES
            self.holds += 1
            return True
        if self.wait:
            self.wait -= 1
            return True
        if self.first_read is None:
            self.first_read = cycle
        words = min(self.limit, self.read + FOLLOW_READ_WORDS) - self.read
        self.read += words
        self.level += words
        if self.read == self.limit:
            self.limit = None
            if self.read == self.work.block_words[self.blocks[self.block]]:
                self.block += 1
                self.read = 0
        return True


class Core:
    """Cycle-approximate model of the core fed by a credited ingress link.

    queue_depth 1 is the crossbar as built, with one head register a bank, so
    a set that gives one bank m words holds the centre m cycles. A larger
    depth gives every bank a write queue of that depth instead.
    """

    def __init__(self, works, queue_depth=1, bank_map=bank_of, gate=WORK_GATE_CYCLES,
                 linked=True, round_trip=ROUND_TRIP_CYCLES, gate_mode="built",
                 window=WINDOW_UNITS, prefix_sum=None, follow=True):
        if gate_mode not in ("built", "none"):
            raise ValueError(f"unknown gate mode {gate_mode}")
        if queue_depth < 1:
            raise ValueError("queue depth must be at least 1")
        self.works = works
        self.depth = queue_depth
        self.bank_map = bank_map
        self.gate = gate
        self.linked = linked
        self.round_trip = round_trip
        self.gate_mode = gate_mode
        self.window = window
        self.prefix_sum = prefix_sum
        self.follow = follow

    def run(self, limit=2_000_000):
        works = self.works
        count = len(works)
        batch_start = []
        at = 0
        for work in works:
            batch_start.append(at)
            at += len(work.words)
        total = at

        # host frames and credit units
        frames = []
        unit_last = set()
        units_total = 0
        for b, work in enumerate(works):
            for first in range(0, len(work.words), FRAME_WORDS):
                length = min(FRAME_WORDS, len(work.words) - first)
                units = -(-length // UNIT_WORDS)
                frames.append((batch_start[b] + first, length, units))
                for u in range(units):
                    unit_last.add(batch_start[b] + first + min((u + 1) * UNIT_WORDS, length) - 1)
                units_total += units

        arrival = [0.0] * total
        visible = [0] * total
        host_credit = 0
        credit_arrivals = deque()
        next_frame = 0
        link_free = 0.0
        headers_seen = deque()
        host_sent_seen = 0
        units_before = 0
        last_header = 0.0
        commits = deque()
        received_units = 0
        if self.linked:
            arrival = [math.inf] * total
            visible = [math.inf] * total
        else:
            next_frame = len(frames)
            received_units = units_total

        # parser
        read = 0
        state = "idle"
        wait = 0
        section = 0
        section_left = 0
        records_at = 0
        front = 0
        batch_begin = [math.inf] * count
        batch_end = [math.inf] * count
        bases_ready = [math.inf] * count
        rows_done = [math.inf] * count
        table_done = [0] * count
        freed = 0
        freed_next = 0

        # metadata lanes, chunker and scatter lanes
        complete = [None] * count
        lane_complete = [0] * 4
        lane_emitted = [0] * 4
        chunker = deque()
        output = deque()
        scatter = deque()

        # crossbar and egress
        centre_free = 0
        occupancy = [0] * 16
        queue_peak = 0
        stalls = 0
        retire = [0] * count
        landed = [dict() for _ in range(count)]
        follows = [None] * count
        first_read = [None] * count

        # work gate
        granted = 0
        pace = 0
        gate_open = False
        backlog_seen = deque([0, 0], maxlen=2)
        carried = 0
        carried_since = 0
        gate_closed = 0
        worst_backlog = 0
        backlog_trace = []
        taken_last = [math.inf] * count

        def half_free(b):
            if b < 2:
                return 0
            if batch_end[b - 2] == math.inf:
                return math.inf
            return self.egress_end(b - 2, retire, first_read)

        def slice_ready(b, lane, cycle):
            order = works[b].lane_slices[lane]
            position = lane_emitted[lane]
            return (bases_ready[b] <= cycle and position < len(order)
                    and complete[b].get(order[position], math.inf) < cycle)

        cycle = 0
        while cycle < limit:
            cycle += 1

            # host frames and fifo commits
            if self.linked:
                while credit_arrivals and credit_arrivals[0] <= cycle:
                    credit_arrivals.popleft()
                    host_credit += 1
                while next_frame < len(frames) and link_free <= cycle:
                    first, length, units = frames[next_frame]
                    if host_credit < units:
                        break
                    host_credit -= units
                    start = max(link_free, cycle - 1.0)
                    end = start + (length + 1) / LINK_WORDS_PER_CYCLE
                    for j in range(length):
                        arrival[first + j] = start + (j + 1.5) / LINK_WORDS_PER_CYCLE
                        visible[first + j] = math.ceil(end) + INGRESS_COMMIT_CYCLES
                    headers_seen.append((start + 1, units_before))
                    units_before += units
                    commits.append((math.ceil(end), units))
                    link_free = end
                    last_header = start
                    next_frame += 1

                # An idle frame carries the host's sent count. Without it the card cannot see
                # that the host holds too little credit for its next frame.
                if link_free <= cycle and cycle - last_header >= IDLE_FRAME_CYCLES:
                    headers_seen.append((cycle + 1, units_before))
                    link_free = cycle + 1 / LINK_WORDS_PER_CYCLE
                    last_header = cycle
                while headers_seen and headers_seen[0][0] <= cycle:
                    host_sent_seen = headers_seen.popleft()[1]
                while commits and commits[0][0] <= cycle:
                    received_units += commits.popleft()[1]

            # followed egress holds
            holding = False
            for b in range(count):
                tracker = follows[b]
                if tracker is None or tracker.done() or batch_end[b] < cycle and retire[b] < cycle:
                    continue
                committed = (read >= batch_start[b] + len(works[b].words) and bases_ready[b] <= cycle
                             and table_done[b] <= cycle)
                if committed and (b == 0 or self.egress_end(b - 1, retire, first_read) <= cycle):
                    holding = tracker.step(cycle)
                    if tracker.first_read is not None and first_read[b] is None:
                        first_read[b] = tracker.first_read
                break

            # crossbar centre
            if self.depth > 1:
                for bank in range(16):
                    if occupancy[bank]:
                        occupancy[bank] -= 1
            if holding:
                stalls += 1
                if centre_free > cycle:
                    centre_free += 1
            elif front < count and cycle >= centre_free and batch_begin[front] < cycle and cycle >= half_free(front):
                b = front
                lanes = list(scatter[0]) if scatter else [None] * 4
                slices = []
                for lane in range(4):
                    if lanes[lane] is None and slice_ready(b, lane, cycle):
                        slice_id = works[b].lane_slices[lane][lane_emitted[lane]]
                        lanes[lane] = works[b].slice_chunks[slice_id]
                        slices.append((lane, slice_id))
                if scatter or slices:
                    taken, held, finish = self._issue(lanes, cycle, occupancy)
                    if taken:
                        if scatter:
                            scatter.popleft()
                        for lane, slice_id in slices:
                            lane_emitted[lane] += 1
                            landed[b][slice_id] = finish
                        centre_free = cycle + held
                        queue_peak = max(queue_peak, held if self.depth == 1 else max(occupancy))
                        retire[b] = max(retire[b], finish)
                    else:
                        stalls += 1

            # chunker and scatter queues
            if output and len(scatter) < SCATTER_QUEUE_SETS:
                scatter.append(output.popleft())
            if chunker and chunker[0][0] <= cycle and len(output) < CHUNKER_OUTPUT_SETS:
                output.append(chunker[0][1].popleft())
                if not chunker[0][1]:
                    chunker.popleft()
            chunk_idle = not chunker and not output

            # parser
            if front < count:
                work = works[front]
                base = batch_start[front]
                if state == "idle":
                    if (front == 0 or batch_end[front - 1] < cycle) and visible[read] <= cycle:
                        state = "walk"
                        section = 0
                        section_left = HEADER_WORDS
                        complete[front] = {}
                        carried = backlog_seen[-1]
                        carried_since = cycle
                elif state == "decode" or state == "next":
                    wait -= 1
                    if wait <= 0 and (chunk_idle or not work.sections[section].chunked):
                        if state == "decode":
                            batch_begin[front] = cycle
                        section += 1
                        while section < len(work.sections) and not work.sections[section].words:
                            section += 1
                        if section == len(work.sections):
                            state = "finish"
                        else:
                            state = "walk"
                            section_left = work.sections[section].words
                            records_at = cycle + ROW_STREAM_CYCLES
                elif state == "finish":
                    if (bases_ready[front] <= cycle and chunk_idle and not scatter
                            and all(lane_emitted[lane] == len(work.lane_slices[lane]) for lane in range(4))):
                        batch_end[front] = cycle
                        retire[front] = max(retire[front], table_done[front])
                        front += 1
                        state = "idle"
                        lane_complete = [0] * 4
                        lane_emitted = [0] * 4

                if state == "walk" and visible[read] <= cycle:
                    i = read - base
                    word = work.words[i]
                    if word.kind == "chunks":
                        ready = bases_ready[front] <= cycle and len(chunker) < CHUNKER_WORDS
                    elif word.kind == "narrow":
                        ready = all(s in landed[front] for s in word.ring_wait)
                    elif i == work.sizing_first and front:
                        # The cursor engine holds a batch's first group while the block table
                        # entries of the batch before drain.
                        ready = table_done[front - 1] <= cycle
                    else:
                        ready = True
                    if ready:
                        if word.kind == "chunks":
                            chunker.append((max(cycle, records_at) + CHUNKER_PIPELINE, deque(word.sets)))
                        for slice_id in word.slices + (tuple(work.deferred) if i == work.early_word else ()):
                            complete[front][slice_id] = cycle
                            lane_complete[slice_id % work.rows % 4] += 1
                        if word.sizing_end:
                            rows_done[front] = cycle + 5
                            bases_ready[front] = cycle + (self.prefix_sum if self.prefix_sum is not None
                                                          else PREFIX_SUM_CYCLES)
                            table_done[front] = rows_done[front] + TABLE_START_CYCLES + work.occupied
                            if work.followed and self.follow:
                                follows[front] = _Follow(work, landed[front])
                        if read in unit_last:
                            freed_next += 1
                        if i == len(work.words) - 1:
                            taken_last[front] = cycle
                        read += 1
                        section_left -= 1
                        if section_left == 0:
                            if section == 0:
                                state = "decode"
                                wait = DECODE_CYCLES + 1
                            else:
                                state = "next"
                                wait = max(1, 4 - work.sections[section].words) + 1

            # backlog seen by the gate
            backlog = 0
            if front < count:
                backlog = max(lane_complete[lane] - lane_emitted[lane] for lane in range(4))
                if rows_done[front] <= cycle < bases_ready[front]:
                    backlog += PREFIX_PENDING_BACKLOG
                if state != "idle" and cycle < bases_ready[front]:
                    backlog = min(backlog, max(0, carried - (cycle - carried_since)))
            worst_backlog = max(worst_backlog, backlog)
            queued = backlog_seen[0]
            backlog_seen.append(backlog)
            backlog_trace.append((backlog, queued))

            # grant
            if self.linked:
                room = granted - freed < self.window and granted < units_total
                if pace:
                    pace -= 1
                elif room and gate_open:
                    granted += 1
                    pace = GRANT_PACE - 1
                    credit_arrivals.append(cycle + self.round_trip)
                elif room:
                    gate_closed += 1
                freed += freed_next
                freed_next = 0
                gate_open = self._gate(front, state, section, section_left, read, batch_start, granted,
                                       freed, queued, received_units, host_sent_seen)

            if front == count and cycle > max(retire):
                break
        else:
            raise RuntimeError("rate model did not finish")

        self.first_arrival = [arrival[s] for s in batch_start]
        self.last_arrival = [arrival[s + len(w.words) - 1] for s, w in zip(batch_start, works)]
        self.done = retire
        self.first_read = first_read
        self.batch_end = batch_end
        self.taken_last = taken_last
        self.visible = visible
        self.backlog_trace = backlog_trace
        self.queue_peak = queue_peak
        self.stalls = stalls
        self.gate_closed = gate_closed
        self.worst_backlog = worst_backlog
        return self

    def _issue(self, lanes, cycle, occupancy):
        """A set into the banks, returning (taken, cycles at the centre, cycle its last write lands)."""
        if self.depth == 1:
            held = centre_cycles(lanes, self.bank_map)
            return True, held, cycle + held - 1 + LANDING_CYCLES
        add = [0] * 16
        for word in set_words(lanes):
            add[self.bank_map(word)] += 1
        if not all(occupancy[b] + add[b] <= max(self.depth, add[b]) for b in range(16)):
            return False, 1, 0
        for b in range(16):
            occupancy[b] += add[b]
        return True, 1, cycle + max(occupancy) - 1 + LANDING_CYCLES

    def _gate(self, front, state, section, section_left, read, batch_start, granted, freed, queued,
              received_units, host_sent_seen):
        if self.gate_mode == "none":
            return True
        works = self.works
        outstanding = min(granted + 1 - freed, self.window + 1) * UNIT_WORDS
        words_left = 0
        cost = 4
        section_words = 0
        if front < len(works):
            end = batch_start[front] + len(works[front].words)
            if batch_start[front] < read < end:
                words_left = end - read
            if state == "walk" and section:
                cost = works[front].sections[section].cost_quarters
                section_words = section_left
        room = 4 * self.gate - 4 * queued
        if outstanding > section_words:
            priced_in = 4 * outstanding <= room + section_words * (4 - cost)
        else:
            priced_in = outstanding * cost <= room
        known = words_left > 0
        starved = received_units <= freed and granted - host_sent_seen < 2
        return (known and outstanding < words_left) or (starved and queued <= self.gate) \
            or ((not known or section_words >= words_left) and priced_in)

    def egress_end(self, b, retire, first_read=None):
        end = 0
        for k in range(b + 1):
            start = max(end, retire[k])
            if first_read is not None and first_read[k] is not None:
                start = max(end, first_read[k])
            end = max(start + self.works[k].egress_words * 8 / EGRESS_BYTES_PER_CYCLE, retire[k])
        return end


EGRESS_BYTES_PER_CYCLE = 150e6 * 8 * 64 / 66 / CORE_HZ


def allowed_cycles(work):
    return work.columnar_bytes / TARGET_BYTES_PER_S * CORE_HZ


def latency_ns(core, b):
    """First block after the batch's last input word, or after the previous batch's egress."""
    previous = core.egress_end(b - 1, core.done, core.first_read) if b else 0
    start = max(core.last_arrival[b], previous)
    leave = core.first_read[b] if core.first_read[b] is not None else core.done[b]
    return sum(FIXED_NS.values()) + (max(leave, previous) - start) / CORE_HZ * 1e9


def evaluate(work, copies=4, queue_depth=1, bank_map=bank_of, gate=WORK_GATE_CYCLES, linked=True,
             round_trip=ROUND_TRIP_CYCLES, gate_mode="built", window=WINDOW_UNITS, prefix_sum=None, follow=True):
    """Rate and latency of a train of identical batches."""
    core = Core([work] * copies, queue_depth, bank_map, gate, linked, round_trip, gate_mode=gate_mode,
                window=window, prefix_sum=prefix_sum, follow=follow).run()
    if copies > 2:
        period = (core.batch_end[-1] - core.batch_end[1]) / (copies - 2)
    else:
        period = core.done[0]
    latency = max(latency_ns(core, b) for b in range(copies))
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
        if depth == 1:
            cycles += max(1, max(add))
            continue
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
