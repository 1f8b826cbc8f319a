import filecmp
import importlib.util
import os

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
CASES = os.path.join(ROOT, "tests", "cases")

spec = importlib.util.spec_from_file_location("make_link_cases", os.path.join(ROOT, "tests", "top", "make_link_cases.py"))
make_link_cases = importlib.util.module_from_spec(spec)
spec.loader.exec_module(make_link_cases)


@pytest.mark.parametrize("name", sorted(make_link_cases.CASES))
def test_link_case_matches_generator(name, tmp_path):
    items = make_link_cases.case_items(name)
    make_link_cases.write_case(str(tmp_path / name), items, make_link_cases.GENERATOR)
    for file in ("ingress.txt", "expect.txt"):
        assert filecmp.cmp(tmp_path / name / file, os.path.join(CASES, name, file), shallow=False), file
