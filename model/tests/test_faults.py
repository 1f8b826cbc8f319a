import filecmp
import importlib.util
import os

import pytest

from c2r_model import formats as f
from c2r_model.card import Outcome, expected_outcome
from c2r_model.cases import item_from_batch, read_expect, read_ingress
from c2r_model.faults import UPSET_MASK, batch_outcome, block_of_word, case_outcomes, staging_upset
from c2r_model.link import first_difference
from c2r_model.workloads import width_batch

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
CASES = os.path.join(ROOT, "tests", "cases")

spec = importlib.util.spec_from_file_location("make_fault_cases", os.path.join(ROOT, "tests", "top", "make_fault_cases.py"))
make_fault_cases = importlib.util.module_from_spec(spec)
spec.loader.exec_module(make_fault_cases)
NAMES = sorted(make_fault_cases.CASES)


def batch(sequence, width=32, skew="p4", rows=24):
    item = item_from_batch(width_batch(width, skew, rows, sequence))
    return item.sequence, item.data


@pytest.mark.parametrize("kind", ["rx_reset", "clock_stop", "lane_stuck0", "lane_stuck1", "lane_invert"])
def test_link_faults_drop_with_reason_link(kind):
    sequence, data = batch(3)
    assert batch_outcome(sequence, data, [(kind, 9)]) == Outcome(3, "drop", f.REASON_LINK)


@pytest.mark.parametrize("kind", ["crc", "lose_frame", "lane_spoil"])
def test_frame_faults_drop_with_reason_frame(kind):
    sequence, data = batch(4)
    assert batch_outcome(sequence, data, [(kind, 1)]) == Outcome(4, "drop", f.REASON_FRAME)


def test_core_reset_is_a_drop_for_the_host():
    sequence, data = batch(5)
    assert batch_outcome(sequence, data, [("core_reset", 9)]) == Outcome(5, "drop", f.REASON_RESET)


@pytest.mark.parametrize("kind", ["reg_reset", "egress_hold", "tx_reset_waiting"])
def test_quiet_faults_leave_the_outcome(kind):
    sequence, data = batch(6)
    assert batch_outcome(sequence, data, [(kind, 0)]) == expected_outcome(sequence, data)


def test_lost_notice_closes_an_ended_batch_only():
    sequence, data = batch(7)
    assert batch_outcome(sequence, data, [("lose_notice", 0)]) == Outcome(7, "lost")
    bad = bytearray(data)
    bad[0] = 2
    assert batch_outcome(sequence, bytes(bad), [("lose_notice", 0)]).kind == "drop"


def test_unknown_fault_is_an_error():
    sequence, data = batch(8)
    with pytest.raises(ValueError):
        batch_outcome(sequence, data, [("bit_rot", 0)])


def test_tx_reset_aborts_the_draining_batch():
    batches = [(s, faults, d) for (s, d), faults in zip([batch(0), batch(1), batch(2)], [[], [("tx_reset", 2)], []])]
    kinds = [o.kind for o in case_outcomes(batches)]
    assert kinds == ["abort", "end", "end"]


def test_tx_reset_with_two_notices_aborts_both_and_keeps_a_drop():
    good = [(s, [], d) for s, d in (batch(0), batch(1), batch(2))]
    good[0] = (good[0][0], [("tx_reset_notices", 10)], good[0][2])
    outcomes = case_outcomes(good)
    assert [(o.kind, o.reason) for o in outcomes] == [("abort", f.REASON_EGRESS), ("abort", f.REASON_EGRESS), ("end", 0)]
    bad = bytearray(good[1][2])
    bad[0] = 2
    good[1] = (good[1][0], [], bytes(bad))
    outcomes = case_outcomes(good)
    assert [(o.kind, o.reason) for o in outcomes][:2] == [("abort", f.REASON_EGRESS), ("drop", f.REASON_FORMAT)]


def test_tx_reset_at_blocks_aborts_its_own_batch_only():
    batches = [(s, faults, d) for (s, d), faults in zip([batch(0), batch(1)], [[("tx_reset_blocks", 64)], []])]
    assert [(o.kind, o.reason) for o in case_outcomes(batches)] == [("abort", f.REASON_EGRESS), ("end", 0)]


def test_staging_upset_marks_its_partition_and_flips_the_word():
    sequence, data = batch(9, 64, "p8", 40)
    clean = expected_outcome(sequence, data)
    size0 = f.roundup(clean.words[0] >> 20 & 0x1FFFF, 8) // 8
    word = size0 + 3
    partition, index = block_of_word(clean, word)
    assert partition == clean.words[1 + size0] & 0xFF
    assert index == 1 + size0 + 1 + 3
    upset = staging_upset(clean, word)
    assert upset.bad == 1 << partition
    assert [i for i, (a, b) in enumerate(zip(clean.words, upset.words)) if a != b] == [index]
    assert upset.words[index] ^ clean.words[index] == UPSET_MASK
    assert bin(UPSET_MASK).count("1") == 2


def test_staging_upset_beyond_the_blocks_is_an_error():
    sequence, data = batch(10)
    clean = expected_outcome(sequence, data)
    with pytest.raises(ValueError):
        staging_upset(clean, 10000)


@pytest.mark.parametrize("name", NAMES)
def test_fault_case_matches_generator(name, tmp_path):
    items = make_fault_cases.predicted(make_fault_cases.CASES[name]())
    make_fault_cases.write_case(str(tmp_path / name), items, make_fault_cases.GENERATOR)
    for file in ("ingress.txt", "expect.txt"):
        assert filecmp.cmp(tmp_path / name / file, os.path.join(CASES, name, file), shallow=False), file


@pytest.mark.parametrize("name", NAMES)
def test_fault_case_expect_follows_from_ingress(name):
    batches = read_ingress(os.path.join(CASES, name, "ingress.txt"))
    expect = read_expect(os.path.join(CASES, name, "expect.txt"))
    assert first_difference(expect, case_outcomes(batches)) is None
