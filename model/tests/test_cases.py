import filecmp
import os

import pytest

from c2r_model.card import expected_outcome
from c2r_model.cases import read_expect, read_ingress
from c2r_model.link import first_difference

import make_cases

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "cases")
NAMES = sorted(make_cases.all_cases())


def test_every_case_is_committed():
    assert set(NAMES) <= set(os.listdir(CASES))


@pytest.mark.parametrize("name", NAMES)
def test_case_matches_generator(name, tmp_path):
    make_cases.write_case(str(tmp_path / name), make_cases.all_cases()[name](), make_cases.GENERATOR)
    for file in ("ingress.txt", "expect.txt"):
        assert filecmp.cmp(tmp_path / name / file, os.path.join(CASES, name, file), shallow=False), file


@pytest.mark.parametrize("name", NAMES)
def test_expect_follows_from_ingress(name):
    batches = read_ingress(os.path.join(CASES, name, "ingress.txt"))
    expect = read_expect(os.path.join(CASES, name, "expect.txt"))
    derived = []
    for sequence, faults, data in batches:
        outcome = expected_outcome(sequence, data)
        if any(kind == "crc" for kind, _ in faults):
            outcome.kind, outcome.reason, outcome.words, outcome.blocks = "drop", 1, [], 0
        derived.append(outcome)
    assert first_difference(expect, derived) is None
