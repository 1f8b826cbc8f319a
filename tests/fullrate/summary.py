#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

RATE_GBPS = 1.0
LATENCY_NS = 2000.0
KINDS = ("rate", "latency", "checks")

PROBE_SHARES = ("take", "empty", "lane_stall", "wait_bases", "chunker_full", "previous_bases", "section_change",
                "finish_wait", "held_other", "crossbar_held", "crossbar_hold", "gate_closed", "egress_blocked")
PROBE_COUNTERS = ("cycles", "chunked_words", "chunked_cycles") + PROBE_SHARES

LATENCY_MISS = re.compile(r"^MISS \S+: batch \d+: first block [\d.]+ ns after its last input word$")


def read_misses(path):
    """Listed workloads as name -> (kinds, latency ceiling in ns or None, cause)."""
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split(" | ")]
            kinds = set(fields[1].split()) if len(fields) == 4 else set()
            if len(fields) != 4 or not fields[3] or not kinds or not kinds <= set(KINDS):
                sys.exit(f"{path}:{number}: expected 'workload | kinds | latency ceiling | cause' "
                         f"with kinds among {' '.join(KINDS)}")
            # a listed latency miss needs its ceiling, and nothing else has one
            if "latency" in kinds and not fields[2].isdigit():
                sys.exit(f"{path}:{number}: a latency miss needs its ceiling in ns, not '{fields[2]}'")
            if "latency" not in kinds and fields[2] != "-":
                sys.exit(f"{path}:{number}: a ceiling '{fields[2]}' without a latency miss, write -")
            ceiling = int(fields[2]) if "latency" in kinds else None
            listed[fields[0]] = (kinds, ceiling, fields[3])
    return listed


def read_log(path):
    """Figures and check misses of one run; problem is set when the run itself cannot be trusted."""
    run = dict(gbps=None, rate_bytes=None, latency=None, latency_misses=0, probe=None, check_miss=None, wall=None,
               problem=None)
    if not os.path.exists(path):
        run["problem"] = "no log"
        return run
    result = exit_code = checks = design_error = None
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("RESULT "):
                result = line
            elif line.startswith("RATE "):
                fields = line.split()
                run["rate_bytes"] = int(fields[3])
                run["gbps"] = float(fields[9])
            elif line.startswith("latency: "):
                found = re.search(r"(\d+) batches measured, worst (\d+) ns", line)
                if found and int(found.group(1)) > 0:
                    run["latency"] = float(found.group(2))
            elif line.startswith("PROBE "):
                fields = line.split()[1:]
                run["probe"] = {fields[i]: int(fields[i + 1]) for i in range(0, len(fields), 2)}
            elif line.startswith("checks "):
                checks = int(line.split()[1].rstrip(","))
            elif line.startswith("exit "):
                exit_code = int(line.split()[1])
            elif line.startswith("wall "):
                run["wall"] = int(line.split()[1])
            elif LATENCY_MISS.match(line):
                run["latency_misses"] += 1
            elif "%Error" in line or "Assertion failed" in line:
                design_error = design_error or line
            elif line.startswith("MISS "):
                run["check_miss"] = run["check_miss"] or line

    # a design error, a crash or a missing figure is never a listed miss
    if exit_code == 124:
        run["problem"] = "wall-clock time-out"
    elif design_error:
        run["problem"] = design_error
    elif result is None:
        run["problem"] = f"no result line (exit {exit_code})"
    elif exit_code != 0:
        run["problem"] = f"exit {exit_code}"
    elif not checks:
        run["problem"] = "nothing checked"
    elif run["gbps"] is None:
        run["problem"] = "no RATE line"
    elif run["probe"] is None or not run["probe"].get("cycles"):
        run["problem"] = "no PROBE line"
    elif any(key not in run["probe"] for key in PROBE_COUNTERS):
        run["problem"] = "PROBE line without every counter"
    elif run["latency"] is None:
        run["problem"] = "no batch latency measured"
    elif (result.split()[1] == "PASS") != (run["check_miss"] is None and not run["latency_misses"]):
        run["problem"] = f"result line disagrees with the misses: {result}"
    return run


def main():
    parser = argparse.ArgumentParser(description="table and verdicts of the full-length rate runs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--misses", required=True)
    parser.add_argument("--commit", default="")
    parser.add_argument("--wall", type=int, default=0)
    args = parser.parse_args()

    listed = read_misses(args.misses)
    with open(os.path.join(args.out, "model.json")) as handle:
        workloads = json.load(handle)

    passed = failed = listed_count = 0
    rows = []
    probe_rows = []
    lines = []
    for item in workloads:
        name = item["name"]
        run = read_log(os.path.join(args.out, "logs", name + ".log"))
        if run["problem"] is None and run["rate_bytes"] != item["columnar"]:
            run["problem"] = f"RATE line counts {run['rate_bytes']} bytes, the case holds {item['columnar']}"

        kinds = set()
        details = []
        if run["problem"] is None:
            if run["gbps"] < RATE_GBPS:
                kinds.add("rate")
                details.append(f"rate {run['gbps']:.3f} GB/s")
            # the testbench's own latency check decides, the worst figure is rounded
            if run["latency_misses"]:
                kinds.add("latency")
                details.append(f"first block {run['latency']:.0f} ns")
            if run["check_miss"]:
                kinds.add("checks")
                details.append(run["check_miss"])
        shown = ", ".join(details)
        listed_kinds, ceiling, cause = listed.get(name, (set(), None, ""))

        if run["problem"] is not None:
            verdict = "FAIL"
            lines.append(f"FAIL {name}: {run['problem']}")
        elif not kinds and listed_kinds:
            verdict = "FAIL"
            lines.append(f"FAIL {name}: meets every target but is listed, take it off {os.path.basename(args.misses)}")
        elif not kinds:
            verdict = "pass"
            lines.append(f"pass {name}: {run['gbps']:.3f} GB/s, {run['latency']:.0f} ns")
        elif kinds == listed_kinds and ceiling is not None and run["latency"] > ceiling:
            verdict = "FAIL"
            lines.append(f"FAIL {name}: first block {run['latency']:.0f} ns, listed up to {ceiling} ns ({shown})")
        elif kinds == listed_kinds:
            verdict = "listed miss"
            lines.append(f"listed miss {name}: {shown} [{cause}]")
        elif listed_kinds:
            verdict = "FAIL"
            lines.append(f"FAIL {name}: misses {' '.join(sorted(kinds))} ({shown}), "
                         f"listed for {' '.join(sorted(listed_kinds))}")
        else:
            verdict = "FAIL"
            lines.append(f"FAIL {name}: {shown}")
        passed += verdict == "pass"
        listed_count += verdict == "listed miss"
        failed += verdict == "FAIL"

        gbps = f"{run['gbps']:.3f}" if run["gbps"] is not None else "-"
        latency = f"{run['latency']:.0f}" if run["latency"] is not None else "-"
        difference = (f"{100 * (run['gbps'] - item['model_gbps']) / item['model_gbps']:+.1f}%"
                      if run["gbps"] is not None else "-")
        rows.append(f"| {name} | {item['batches']} | {item['rows']} | {item['columnar']} | {item['row_form']} | "
                    f"{item['row_form'] / item['columnar']:.3f} | {gbps} | {latency} | {item['model_gbps']:.3f} | "
                    f"{item['model_bare_gbps']:.3f} | {difference} | {verdict} |")
        probe = run["probe"]
        if probe and probe.get("cycles") and all(key in probe for key in PROBE_COUNTERS):
            shares = " | ".join(f"{100 * probe[key] / probe['cycles']:.0f}" for key in PROBE_SHARES)
            per_word = f"{probe['chunked_cycles'] / probe['chunked_words']:.2f}" if probe["chunked_words"] else "-"
            probe_rows.append(f"| {name} | {probe['cycles']} | {shares} | {per_word} | {run['wall']} |")

    with open(os.path.join(args.out, "summary.md"), "w") as out:
        out.write("# Full-length rate runs\n\n")
        out.write(f"Commit {args.commit}, {len(workloads)} workloads, wall time {args.wall} s. "
                  f"The targets are {RATE_GBPS:.1f} GB/s of columnar input and a first block within "
                  f"{LATENCY_NS:.0f} ns. {passed} passed, {listed_count} listed misses, {failed} failed.\n\n")
        out.write("| Workload | Batches | Rows | Columnar bytes | Row-form bytes | Row/columnar | Input GB/s | "
                  "Worst first block ns | Model GB/s | Model, no queues GB/s | Difference | Verdict |\n")
        out.write("|---|---|---|---|---|---|---|---|---|---|---|---|\n")
        out.write("\n".join(rows) + "\n")
        out.write("\n## Core cycles by cause\n\n")
        out.write("The columns give percent of the core_clk cycles from the first pair the parser takes to the "
                  "last. A pair waits untaken for a lane stall, for its own batch's bases, for room in the "
                  "chunker, for the bases of the batch before, for a section change, for the end of the batch before "
                  "(its last slices written) or for anything else. The "
                  "crossbar holds its lanes on a bank conflict, the egress holds the crossbar to read a followed "
                  "half, the work gate holds back a unit that the window has room for, or the egress has no "
                  "credit. Cycles a chunked word counts the cycles with a pair waiting in wide and variable-length "
                  "sections for each of their words.\n\n")
        out.write("| Workload | Cycles | Taken | Empty | Lane stall | Bases | Chunker full | Previous bases | "
                  "Section change | Batch end | Other | Crossbar held | Egress hold | Gate closed | No egress credit | "
                  "Cycles a chunked word | Wall s |\n")
        out.write("|" + "---|" * 17 + "\n")
        out.write("\n".join(probe_rows) + "\n")
        problems = [line for line in lines if not line.startswith("pass ")]
        if problems:
            out.write("\n## Misses and failures\n\n")
            out.write("\n".join(f"- {line}" for line in problems) + "\n")

    print("\n".join(lines))
    stale = sorted(set(listed) - {item["name"] for item in workloads})
    if stale:
        print(f"listed in {os.path.basename(args.misses)} but not run: {' '.join(stale)}")
    print(f"summary in {os.path.join(args.out, 'summary.md')}")
    print(f"{listed_count} listed misses, each with its cause in {args.misses}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
