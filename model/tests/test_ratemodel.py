import random

from c2r_model import ratemodel as rm
from c2r_model.workloads import I8, I32, WORKLOADS, cols, full_rows, make_batch, sized_batch, width_batch


def spec_bank(w):
    # the formula of the specification, bit for bit
    bits = [(w >> i) & 1 for i in range(13)]
    rotated = [bits[7], bits[4], bits[5], bits[6]]
    swapped = [bits[10], bits[11], bits[8], bits[9]]
    top = [bits[12], 0, 0, 0]
    return sum((bits[i] ^ rotated[i] ^ swapped[i] ^ top[i]) << i for i in range(4))


def tail_batch(lengths):
    rng = random.Random(1)
    return make_batch(1, cols(I32), [False], [0] * len(lengths), 1, rng, [lengths])


def words_in_bank(bank, count):
    found = []
    word = 0
    while len(found) < count:
        if rm.bank_of(word) == bank:
            found.append(word)
        word += 1
    return found


def test_bank_map_matches_specification_and_is_one_to_one():
    seen = set()
    for w in range(8192):
        bank = rm.bank_of(w)
        assert bank == spec_bank(w)
        seen.add((bank, w >> 4))
        if w % 2 == 0:
            assert rm.bank_of(w + 1) != bank
    assert len(seen) == 8192


def test_plain_fold_misses_rows_of_136_bytes():
    assert rm.sweep_width((136, 4, rm.plain_fold, (4,)))[2][4][0] > 1.5
    assert rm.sweep_width((136, 4, rm.bank_of, (4,)))[2][4][0] < 1.05


def test_chunks_stay_within_four_bytes():
    work = rm.batch_work(WORKLOADS["string_misaligned"](16, 1))
    for word in work.words:
        assert len(word.chunks) <= 16
        for first, second in word.chunks:
            assert second in (-1, first + 1)


def test_small_batch_rate_and_latency():
    work = rm.batch_work(width_batch(64, "p4", 64, 1))
    result = rm.evaluate(work)
    assert 0 < result.cycles_per_batch < 10 * result.allowed_cycles
    assert result.latency_ns < 2000


def test_centre_holds_a_set_once_for_every_word_of_its_fullest_bank():
    first, second, third = words_in_bank(5, 3)
    assert rm.centre_cycles([(first, -1), (first, -1), None, None], rm.bank_of) == 1
    assert rm.centre_cycles([(first, -1), (second, -1), None, None], rm.bank_of) == 2
    assert rm.centre_cycles([(first, second), (third, -1), None, None], rm.bank_of) == 3
    assert rm.centre_cycles([None] * 4, rm.bank_of) == 1


def test_head_registers_cost_more_than_bank_queues_on_conflicts():
    # 4-byte field at byte 15 of 144-byte rows, the specification map's worst column
    head = rm.column_cycles(144, 15, 4, rm.bank_of, 1)
    queued = rm.column_cycles(144, 15, 4, rm.bank_of, 8)
    assert head > queued + 0.2
    assert rm.column_cycles(16, 0, 4, rm.bank_of, 1) == 1.0


def test_tail_groups_take_four_rows_and_four_steps_a_cycle():
    # 2-byte tails: 8 rows a word, two groups of four
    work = rm.batch_work(tail_batch([2] * 64))
    tails = [word for word in work.words if word.tail]
    assert all(len(word.sets) == 2 for word in tails)
    # 3-byte tails: rows crossing slots give groups of five and more steps
    work = rm.batch_work(tail_batch([3] * 64))
    costs = [len(word.sets) for word in work.words if word.tail]
    assert max(costs) == 3 and sum(costs) > sum(-(-len(word.chunks) // 4) for word in work.words if word.tail)
    # an empty row takes a step and carries no chunk
    work = rm.batch_work(tail_batch([0, 0, 0, 4, 0, 0, 4, 8]))
    (word,) = [word for word in work.words if word.tail]
    assert [sum(step is None for step in lanes) for lanes in word.sets] == [3, 2, 3]


def test_each_wide_section_waits_for_its_row_streams(monkeypatch):
    # sixteen 4-byte columns of 64 rows, sixteen wide sections of 16 words
    rng = random.Random(2)
    work = rm.batch_work(make_batch(1, cols(*[I32] * 16), [], [0] * 64, 1, rng))
    restarted = rm.Core([work], linked=False).run().batch_end[0]
    monkeypatch.setattr(rm, "ROW_STREAM_CYCLES", 0)
    at_once = rm.Core([work], linked=False).run().batch_end[0]
    assert restarted - at_once >= 16 * 3


def test_frame_reaches_the_parser_after_its_crc_word():
    work = rm.batch_work(width_batch(16, "p4", 256, 1))
    core = rm.Core([work], round_trip=rm.TESTBENCH_ROUND_TRIP_CYCLES).run()
    start = core.first_arrival[0] - 1.5 / rm.LINK_WORDS_PER_CYCLE
    frame_cycles = (rm.FRAME_WORDS + 1) / rm.LINK_WORDS_PER_CYCLE
    assert core.visible[0] >= start + frame_cycles + rm.INGRESS_COMMIT_CYCLES
    assert core.visible[0] == core.visible[rm.FRAME_WORDS - 1] < core.visible[rm.FRAME_WORDS]


def test_gate_bounds_queued_work_behind_the_last_word():
    work = rm.batch_work(WORKLOADS["late_single_row"](2048, 1))
    gated = rm.Core([work] * 2).run()
    ungated = rm.Core([work] * 2, gate_mode="none").run()

    def queued(core):
        return max(core.batch_end[b] - core.taken_last[b] for b in range(2))

    # the bound, the two-cycle-old backlog (8 cycles) and the batch's own end
    assert queued(gated) <= rm.WORK_GATE_CYCLES + 8 + 10
    assert queued(ungated) > 2 * rm.WORK_GATE_CYCLES


def test_gate_prices_the_unit_that_holds_the_last_word():
    core = rm.Core([rm.batch_work(WORKLOADS["late_single_row"](2048, 1))])
    last = len(core.works[0].sections) - 1
    end = len(core.works[0].words)
    # a unit inside the batch is free whatever the backlog
    assert core._gate(0, "walk", 1, 10, 20, [0], 0, 0, 500, 1, 0)
    # the unit that reaches the end waits for the last section, then for its price
    assert not core._gate(0, "walk", last - 1, 5, end - 10, [0], 0, 0, 0, 1, 0)
    assert core._gate(0, "walk", last, 10, end - 10, [0], 0, 0, 0, 1, 0)
    assert not core._gate(0, "walk", last, 10, end - 10, [0], 0, 0, 90, 1, 0)


def test_fallback_grant_when_the_fifo_runs_empty():
    core = rm.Core([rm.batch_work(WORKLOADS["late_single_row"](2048, 1))])
    last = len(core.works[0].sections) - 1
    end = len(core.works[0].words)
    assert not core._gate(0, "walk", last - 1, 5, end - 10, [0], 4, 4, 20, 5, 3)
    assert core._gate(0, "walk", last - 1, 5, end - 10, [0], 4, 4, 20, 4, 3)
    assert not core._gate(0, "walk", last - 1, 5, end - 10, [0], 4, 4, 95, 4, 3)
    assert not core._gate(0, "walk", last - 1, 5, end - 10, [0], 4, 4, 20, 4, 2)


def test_idle_frames_open_the_fallback_grant():
    # a last frame of 24 words needs two units, and the gate prices them above 94 cycles
    work = rm.batch_work(sized_batch(1, cols(*[I8] * 32), [], [], "uniform", full_rows(32, 256), 7))
    assert len(work.words) % rm.FRAME_WORDS == 24
    core = rm.Core([work] * 2, round_trip=rm.TESTBENCH_ROUND_TRIP_CYCLES).run(limit=100_000)
    assert core.batch_end[1] < 100_000


def test_gate_sees_the_backlog_two_cycles_late():
    work = rm.batch_work(WORKLOADS["narrow_bytes_8"](2048, 1))
    core = rm.Core([work] * 2).run()
    seen = core.backlog_trace
    assert any(seen[t][1] != seen[t][0] for t in range(len(seen)))
    assert all(seen[t + 2][1] == seen[t][0] for t in range(len(seen) - 2))


def test_followed_batch_holds_the_crossbar_while_the_egress_reads():
    work = rm.batch_work(WORKLOADS["header_only_p1"](2048, 1))
    assert work.followed
    followed = rm.Core([work], linked=False).run()
    sealed = rm.Core([work], linked=False, follow=False).run()
    # 512 words read two a cycle and a few holds of four cycles, against 512 slice cycles
    slowed = followed.batch_end[0] - sealed.batch_end[0]
    assert 256 < slowed < 256 + 4 * 40
    assert followed.first_read[0] < sealed.done[0] - 400


def test_bank_queues_absorb_a_conflicting_column():
    work = rm.batch_work(WORKLOADS["rows_136"](2048, 1))
    plain = rm.masked_map(rm.PROPOSED_MASKS)
    head = rm.evaluate(work, linked=False, bank_map=plain)
    queued = rm.evaluate(work, linked=False, bank_map=plain, queue_depth=8)
    assert queued.cycles_per_batch < 0.85 * head.cycles_per_batch
    assert head.queue_peak >= 2


def test_proposed_map_formula():
    bank = rm.masked_map(rm.PROPOSED_MASKS)
    seen = set()
    for w in range(8192):
        b = [(w >> i) & 1 for i in range(13)]
        want = ((b[0] ^ b[8] ^ b[9]) | (b[1] ^ b[5] ^ b[7] ^ b[8]) << 1
                | (b[2] ^ b[6] ^ b[7] ^ b[11]) << 2 | (b[3] ^ b[4] ^ b[10] ^ b[12]) << 3)
        assert bank(w) == want
        seen.add((want, w >> 4))
    assert len(seen) == 8192
    # blocks a power of two apart stay in different banks
    for k in range(4, 13):
        for j in (1, 2, 3):
            if j << k < 8192:
                assert bank(j << k) != bank(0)
