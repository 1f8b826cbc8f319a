import filecmp
import importlib.util
import os

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
CASES = os.path.join(ROOT, "tests", "cases")

spec = importlib.util.spec_from_file_location("make_regs_cases", os.path.join(ROOT, "tests", "top", "make_regs_cases.py"))
make_regs_cases = importlib.util.module_from_spec(spec)
spec.loader.exec_module(make_regs_cases)
NAMES = sorted(make_regs_cases.CASES)


@pytest.mark.parametrize("name", NAMES)
def test_regs_case_matches_generator(name, tmp_path):
    make_regs_cases.write_case(str(tmp_path / name), make_regs_cases.CASES[name](), make_regs_cases.GENERATOR)
    for file in ("ingress.txt", "expect.txt"):
        assert filecmp.cmp(tmp_path / name / file, os.path.join(CASES, name, file), shallow=False), file
