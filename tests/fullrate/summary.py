#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

RATE_GBPS = 1.0
LATENCY_NS = 2000.0

PROBE_SHARES = ("take", "empty", "lane_stall", "wait_bases", "chunker_full", "held_other",
                "crossbar_held", "gate_closed", "egress_blocked")

LATENCY_MISS = re.compile(r"^MISS \S+: batch \d+: first block [\d.]+ ns after its last input word$")


def read_misses(path):
    listed = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, separator, cause = line.partition(" | ")
            if not separator or not cause.strip():
                sys.exit(f"{path}: a listed workload needs ' | ' and its cause: {line}")
            listed[name.strip()] = cause.strip()
    return listed


def read_log(path):
    """Figures of one run, with problem set when its blocks were not all compared clean."""
    run = dict(gbps=None, rate_bytes=None, latency=None, probe=None, problem=None)
    if not os.path.exists(path):
        run["problem"] = "no log"
        return run
    result = exit_code = checks = None
    other_misses = []
    latency_misses = 0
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
            elif LATENCY_MISS.match(line):
                latency_misses += 1
            elif line.startswith("MISS ") or "%Error" in line or "Assertion failed" in line:
                other_misses.append(line)
    if exit_code == 124:
        run["problem"] = "wall-clock time-out"
    elif result is None:
        run["problem"] = f"no result line (exit {exit_code})"
    elif other_misses:
        run["problem"] = other_misses[0]
    elif exit_code != 0:
        run["problem"] = f"exit {exit_code}"
    elif not checks:
        run["problem"] = "nothing checked"
    elif run["gbps"] is None:
        run["problem"] = "no RATE line"
    elif run["probe"] is None or not run["probe"].get("cycles"):
        run["problem"] = "no PROBE line"
    elif run["latency"] is None:
        run["problem"] = "no batch latency measured"
    elif latency_misses and run["latency"] < LATENCY_NS:
        run["problem"] = "latency miss reported under the limit"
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
        misses = []
        if run["problem"] is None:
            if run["gbps"] < RATE_GBPS:
                misses.append(f"rate {run['gbps']:.3f} GB/s")
            if run["latency"] >= LATENCY_NS:
                misses.append(f"first block {run['latency']:.0f} ns")

        if run["problem"] is not None:
            verdict = "FAIL"
            lines.append(f"FAIL {name}: {run['problem']}")
            failed += 1
        elif not misses and name in listed:
            verdict = "FAIL"
            lines.append(f"FAIL {name}: meets both targets but is listed, take it off {os.path.basename(args.misses)}")
            failed += 1
        elif not misses:
            verdict = "pass"
            lines.append(f"pass {name}: {run['gbps']:.3f} GB/s, {run['latency']:.0f} ns")
            passed += 1
        elif name in listed:
            verdict = "listed miss"
            lines.append(f"listed miss {name}: {', '.join(misses)} [{listed[name]}]")
            listed_count += 1
        else:
            verdict = "FAIL"
            lines.append(f"FAIL {name}: {', '.join(misses)}")
            failed += 1

        gbps = f"{run['gbps']:.3f}" if run["gbps"] is not None else "-"
        latency = f"{run['latency']:.0f}" if run["latency"] is not None else "-"
        difference = (f"{100 * (run['gbps'] - item['model_gbps']) / item['model_gbps']:+.1f}%"
                      if run["gbps"] is not None else "-")
        if run["probe"]:
            probe = run["probe"]
            share = {key: f"{100 * probe[key] / probe['cycles']:.0f}" for key in PROBE_SHARES}
            per_word = f"{probe['chunked_cycles'] / probe['chunked_words']:.2f}" if probe["chunked_words"] else "-"
            probe_rows.append(f"| {name} | {probe['cycles']} | " + " | ".join(share[key] for key in PROBE_SHARES)
                              + f" | {per_word} |")
        rows.append(f"| {name} | {item['batches']} | {item['rows']} | {item['columnar']} | {item['row_form']} | "
                    f"{item['row_form'] / item['columnar']:.3f} | {gbps} | {latency} | {item['model_gbps']:.3f} | {item['model_bare_gbps']:.3f} | "
                    f"{difference} | {verdict} |")

    stale = sorted(set(listed) - {item["name"] for item in workloads})
    with open(os.path.join(args.out, "summary.md"), "w") as out:
        out.write("# Full-length rate runs\n\n")
        out.write(f"Commit {args.commit}, {len(workloads)} workloads, wall time {args.wall} s. "
                  f"Targets are {RATE_GBPS:.1f} GB/s of columnar input and a first block within "
                  f"{LATENCY_NS:.0f} ns. {passed} passed, {listed_count} listed misses, {failed} failed.\n\n")
        out.write("| Workload | Batches | Rows | Columnar bytes | Row-form bytes | Row/columnar | Input GB/s | "
                  "Worst first block ns | Model GB/s | Model, no queues GB/s | Difference | Verdict |\n")
        out.write("|---|---|---|---|---|---|---|---|---|---|---|---|\n")
        out.write("\n".join(rows) + "\n")
        out.write("\n## Core cycles by cause\n\n")
        out.write("Percent of the core_clk cycles from the first pair the parser takes to the last. "
                  "A pair is waiting and not taken because of a lane stall, the bases, a full chunker or "
                  "anything else (header, section change, drop logic). The crossbar holds its lanes, the work "
                  "gate holds a unit the window has room for, or the egress has no credit. The last column is "
                  "the cycles the parser spends in wide and variable-length sections for each of their words.\n\n")
        out.write("| Workload | Cycles | Taken | Empty | Lane stall | Bases | Chunker full | Other | "
                  "Crossbar held | Gate closed | No egress credit | Cycles a chunked word |\n")
        out.write("|---|---|---|---|---|---|---|---|---|---|---|---|\n")
        out.write("\n".join(probe_rows) + "\n")
        problems = [line for line in lines if not line.startswith("pass ")]
        if problems:
            out.write("\n## Misses and failures\n\n")
            out.write("\n".join(f"- {line}" for line in problems) + "\n")
    print("\n".join(lines))
    if stale:
        print(f"listed in {os.path.basename(args.misses)} but not run: {' '.join(stale)}")
    print(f"summary in {os.path.join(args.out, 'summary.md')}")
    print(f"{listed_count} listed misses, each with its cause in {args.misses}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
