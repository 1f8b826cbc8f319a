from c2r_model import ratemodel as rm
from c2r_model.workloads import WORKLOADS, width_batch


def spec_bank(w):
    # the formula of the specification, bit for bit
    bits = [(w >> i) & 1 for i in range(13)]
    rotated = [bits[7], bits[4], bits[5], bits[6]]
    swapped = [bits[10], bits[11], bits[8], bits[9]]
    top = [bits[12], 0, 0, 0]
    return sum((bits[i] ^ rotated[i] ^ swapped[i] ^ top[i]) << i for i in range(4))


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


def test_small_batch_rate_and_gate():
    work = rm.batch_work(width_batch(64, "p4", 64, 1))
    result = rm.evaluate(work, window=8)
    assert 0 < result.cycles_per_batch < 10 * result.allowed_cycles
    assert result.latency_ns < 2000


def test_final_unit_gate_bounds_queued_work():
    work = rm.batch_work(WORKLOADS["narrow_bytes_8"](2048, 1))
    gated = rm.Core([work] * 2, window=8).run()
    open_gate = rm.Core([work] * 2, window=8, gate_mode="none").run()
    queued = [d - a for d, a in zip(gated.done, gated.last_arrival)]
    assert max(queued) <= rm.WORK_GATE_CYCLES
    assert max(d - a for d, a in zip(open_gate.done, open_gate.last_arrival)) > 2 * rm.WORK_GATE_CYCLES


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
