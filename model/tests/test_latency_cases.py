import filecmp
import importlib.util
import os
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
CASES = os.path.join(ROOT, "tests", "cases")


def load(name):
    spec = importlib.util.spec_from_file_location(name, os.path.join(ROOT, "tests", "top", name + ".py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


make_header_cases = load("make_header_cases")
make_fullrate_cases = load("make_fullrate_cases")

FOLDERS = ([(f"header_only_random_{seed}", ["tests/top/make_header_cases.py", "--out"]) for seed in make_header_cases.SEEDS]
           + [(f"fullrate/{name}", ["tests/top/make_fullrate_cases.py", "--out"]) for name in make_fullrate_cases.NAMES])


def ci_lines():
    with open(os.path.join(ROOT, "tests", "top", "ci_cases.txt")) as listing:
        return [line.split() for line in listing if line.strip() and not line.startswith("#")]


@pytest.mark.parametrize("folder,command", FOLDERS)
def test_case_matches_generator(folder, command, tmp_path):
    out = tmp_path / os.path.dirname(folder) if "/" in folder else tmp_path
    subprocess.run([sys.executable, os.path.join(ROOT, command[0]), command[1], str(out)], check=True,
                   capture_output=True)
    for file in ("ingress.txt", "expect.txt"):
        assert filecmp.cmp(tmp_path / folder / file, os.path.join(CASES, folder, file), shallow=False), file


@pytest.mark.parametrize("folder,command", FOLDERS)
def test_case_runs_in_ci(folder, command):
    assert folder in {line[0] for line in ci_lines()}


def test_full_frame_lines_run_in_ci():
    lines = {" ".join(line) for line in ci_lines()}
    for name in ("header_only_p256", "one_stream_p256", "late_first_block"):
        assert f"{name} +stall=0" in lines
        assert f"{name} +stall=0 +frame_words=32" in lines
