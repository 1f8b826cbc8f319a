import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
SUMMARY = os.path.join(ROOT, "tests", "fullrate", "summary.py")

COUNTERS = ("cycles take empty lane_stall wait_bases chunker_full previous_bases section_change finish_wait "
            "held_other crossbar_held crossbar_hold gate_closed egress_blocked chunked_words chunked_cycles").split()

MISSES = """# workload | misses | latency ceiling | cause
slow_first | latency | 2023 | first block late
"""


def log_text(name, worst):
    # the lines of a testbench log that the summary reads
    lines = [f"latency of batch 0: {worst} ns"]
    if worst >= 2000:
        lines.append(f"MISS {name}: batch 0: first block {worst} ns after its last input word")
    lines += [f"latency: 1 batches measured, worst {worst} ns, 0 exempt around faults",
              f"checks 100, misses {int(worst >= 2000)}, bad egress frames 0, stray words 0, new epochs 0",
              f"RATE {name} bytes 4096 first_ps 0 last_ps 3000000 gbps 1.3653",
              f"RESULT {'FAIL' if worst >= 2000 else 'PASS'} {name} at 1000 ps",
              "PROBE " + " ".join(f"{counter} {100 if counter == 'cycles' else 1}" for counter in COUNTERS),
              "exit 0", "wall 1 s"]
    return "\n".join(lines) + "\n"


def summarize(tmp_path, worst, misses=MISSES):
    os.makedirs(tmp_path / "logs", exist_ok=True)
    workloads = []
    for name, figure in (("quick", 900), ("slow_first", worst)):
        workloads.append(dict(name=name, schema="width_8", skew="one", batches=1, rows=8, columnar=4096,
                              row_form=4096, model_gbps=1.1, model_bare_gbps=1.1))
        (tmp_path / "logs" / f"{name}.log").write_text(log_text(name, figure))
    (tmp_path / "model.json").write_text(json.dumps(workloads))
    (tmp_path / "misses.txt").write_text(misses)
    return subprocess.run([sys.executable, SUMMARY, "--out", str(tmp_path), "--misses", str(tmp_path / "misses.txt")],
                          capture_output=True, text=True)


def test_latency_miss_within_its_ceiling_is_listed(tmp_path):
    run = summarize(tmp_path, 2023)
    assert run.returncode == 0, run.stdout + run.stderr
    assert "listed miss slow_first: first block 2023 ns" in run.stdout


def test_latency_miss_over_its_ceiling_fails(tmp_path):
    run = summarize(tmp_path, 2030)
    assert run.returncode == 1
    assert "FAIL slow_first: first block 2030 ns, listed up to 2023 ns" in run.stdout


@pytest.mark.parametrize("row", ["slow_first | latency | - | first block late",
                                 "slow_first | latency | first block late",
                                 "slow_first | rate | 2023 | first block late"])
def test_ceiling_rows_are_checked(tmp_path, row):
    run = summarize(tmp_path, 2010, misses=row + "\n")
    assert run.returncode != 0
    assert "misses.txt:1:" in run.stderr
