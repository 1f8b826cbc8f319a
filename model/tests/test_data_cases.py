import filecmp
import importlib.util
import os

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
CASES = os.path.join(ROOT, "tests", "cases")

spec = importlib.util.spec_from_file_location("make_data_cases", os.path.join(ROOT, "tests", "top", "make_data_cases.py"))
make_data_cases = importlib.util.module_from_spec(spec)
spec.loader.exec_module(make_data_cases)
NAMES = sorted(make_data_cases.CASES)


@pytest.mark.parametrize("name", NAMES)
def test_data_case_matches_generator(name, tmp_path):
    make_data_cases.write_case(str(tmp_path / name), make_data_cases.CASES[name](), make_data_cases.GENERATOR)
    for file in ("ingress.txt", "expect.txt"):
        assert filecmp.cmp(tmp_path / name / file, os.path.join(CASES, name, file), shallow=False), file


def test_every_data_case_runs_in_ci():
    with open(os.path.join(ROOT, "tests", "top", "ci_cases.txt")) as listing:
        listed = {line.split()[0] for line in listing if line.strip() and not line.startswith("#")}
    assert set(NAMES) <= listed
