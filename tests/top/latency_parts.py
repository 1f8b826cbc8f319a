#!/usr/bin/env python3
import re
import sys

CORE_PS = 1.0e6 / 93.75
LINK_PS = 1.0e6 / 150.0

# name, clock, part of the budget, RTL signal
EVENTS = [
    ("pins_in", None, "start", "last input word at the balls (testbench)"),
    ("previous_end", None, "start", "previous batch's last block word at the balls (testbench)"),
    ("rx_write", LINK_PS, "ingress gearing and deframing", "receiver.fifo_write with fifo_tags[2]"),
    ("rx_commit", LINK_PS, "frame check", "receiver.fifo_commit"),
    ("fifo_sync", CORE_PS, "ingress FIFO crossing", "ingress.write_gray_sync past the commit"),
    ("header", CORE_PS, "header and grant", "pair_valid && pair_ready && pair.first"),
    ("begin", CORE_PS, "header and grant", "core.batch_begin"),
    ("grant", CORE_PS, "header and grant", "core.batch_begin && batch_grant"),
    ("parser_last", CORE_PS, "words ahead of the last word", "pair_valid && pair_ready && pair.last"),
    ("rows_done", CORE_PS, "row sizes", "core.rows_done"),
    ("bases_valid", CORE_PS, "prefix sum and block table", "core.bases_valid rise"),
    ("control_bases", CORE_PS, "prefix sum and block table", "core.control_bases_valid"),
    ("commit", CORE_PS, "chunker, scatter and staging writes", "core.batch_committed rise"),
    ("first_chunk", CORE_PS, "chunker, scatter and staging writes", "core.chunk_taken, first"),
    ("first_bank_write", CORE_PS, "chunker, scatter and staging writes", "core.staging.bank_write[b].valid, first"),
    ("first_set_done", CORE_PS, "chunker, scatter and staging writes", "core.set_done, first"),
    ("first_release", CORE_PS, "chunker, scatter and staging writes", "core.landed.released, first"),
    ("last_chunk", CORE_PS, "chunker, scatter and staging writes", "core.chunk_taken, last before batch_end"),
    ("batch_end", CORE_PS, "chunker, scatter and staging writes", "core.batch_end"),
    ("seal", CORE_PS, "seal and take", "core.control.seal"),
    ("take", CORE_PS, "seal and take", "core.control.job_take && core.job_drain"),
    ("hold", CORE_PS, "egress read", "core.crossbar_hold, first"),
    ("first_read", CORE_PS, "egress read", "core.bank_read[b].valid, first"),
    ("fifo_write", CORE_PS, "egress read", "core.egress_write with egress_word.first"),
    ("frame_close", CORE_PS, "first frame", "egress.descriptor_write of the first frame"),
    ("frame_ready", LINK_PS, "first frame", "frame_valid && frame_first"),
    ("frame_take", LINK_PS, "first frame", "frame_take"),
    ("gearing", LINK_PS, "transmitter and gearing", "tx_word equal to the block header"),
    ("pins_out", None, "transmitter and gearing", "block header word at the balls (testbench)"),
]
CLOCK = {name: clock for name, clock, _, _ in EVENTS}
PART = {name: part for name, _, part, _ in EVENTS}
SIGNAL = {name: signal for name, _, _, signal in EVENTS}
RANK = {name: rank for rank, (name, _, _, _) in enumerate(EVENTS)}
PARTS = []
for _, _, part, _ in EVENTS:
    if part != "start" and part not in PARTS:
        PARTS.append(part)

# every measured batch has these, in this order
CHAIN = ["pins_in", "rx_write", "rx_commit", "fifo_sync", "parser_last", "take",
         "first_read", "fifo_write", "frame_ready", "frame_take", "gearing", "pins_out"]

PROBE = re.compile(r"^PROBE batch (\d+) (\w+) (-?\d+)$")
MONITOR = re.compile(r"^latency of batch (\d+): (\d+) ns$")


def read_log(path):
    records, monitor = [], []
    with open(path) as log:
        for line in log:
            line = line.strip()
            match = PROBE.match(line)
            if match:
                number, name, ps = int(match[1]), match[2], float(match[3])
                if name == "pins_in":
                    records.append((number, {}))
                elif name != "exempt" and name not in CLOCK:
                    raise SystemExit(f"{path}: unknown event in '{line}'")
                if not records or records[-1][0] != number:
                    raise SystemExit(f"{path}: event outside its batch's record in '{line}'")
                records[-1][1][name] = ps
                continue
            match = MONITOR.match(line)
            if match:
                monitor.append((int(match[1]), int(match[2])))
    return records, monitor


def breakdown(events):
    start = max(events["pins_in"], events.get("previous_end", -1.0))
    head = "previous_end" if events.get("previous_end", -1.0) > events["pins_in"] else "pins_in"
    inner = {name: ps for name, ps in events.items() if name not in ("pins_in", "previous_end", "exempt")}
    chain = sorted((ps, RANK[name], name) for name, ps in inner.items() if start <= ps <= events["pins_out"])
    before = sorted(name for name, ps in inner.items() if ps < start)
    after = sorted(name for name, ps in inner.items() if ps > events["pins_out"])
    rows = []
    last = start
    for ps, _, name in chain:
        rows.append((name, ps - last))
        last = ps
    return head, start, rows, before, after


def check(events, latency):
    faults = [f"no {name} event" for name in CHAIN if name not in events]
    if faults:
        return faults
    for earlier, later in zip(CHAIN, CHAIN[1:]):
        allowed = events[later] >= events[earlier] if later == "frame_take" else events[later] > events[earlier]
        if not allowed:
            faults.append(f"{later} at {events[later]:.0f} ps is not after {earlier} at {events[earlier]:.0f} ps")
    if "commit" in events and events["commit"] > events["take"]:
        faults.append("commit after the take")
    rows = breakdown(events)[2]
    total = sum(span for _, span in rows) / 1000.0
    if abs(total - latency) > 1.0:
        faults.append(f"parts add up to {total:.1f} ns, the monitor reports {latency} ns")
    return faults


def cycles(name, span):
    clock = CLOCK[name] or LINK_PS
    return span / clock


def main(argv):
    markdown = "--markdown" in argv
    paths = [a for a in argv if a != "--markdown"]
    worst = {}
    if not paths:
        print("usage: latency_parts.py [--markdown] LOG [LOG ...]")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    for path in paths:
        try:
            records, monitor = read_log(path)
        except OSError as error:
            print(f"FAIL {path}: {error}")
            failed += 1
            continue
        name = re.sub(r"\.log$", "", path.split("/")[-1])
        if not monitor:
            print(f"FAIL {name}: the monitor measured no batch")
            failed += 1
            continue
        for number, _ in records:
            if "exempt" in _:
                print(f"{name} batch {number}: exempt, not measured by the monitor")
        measured = [(number, events) for number, events in records if "exempt" not in events]
        if len(measured) != len(monitor):
            print(f"FAIL {name}: {len(measured)} probe records against {len(monitor)} monitor figures")
            failed += 1
            continue
        for (number, events), (monitor_number, latency) in zip(measured, monitor):
            if number != monitor_number:
                print(f"FAIL {name} batch {number}: paired with the monitor's batch {monitor_number}")
                failed += 1
                continue
            faults = check(events, latency)
            if faults:
                print(f"FAIL {name} batch {number}: " + "; ".join(faults))
                failed += 1
                continue
            passed += 1
            head, start, rows, before, after = breakdown(events)
            print(f"{name} batch {number}: {latency} ns from {head}, margin {2000 - latency} ns")
            if markdown:
                print("| Event | RTL signal | Cycles | ns |")
                print("|---|---|---|---|")
                for event, span in rows:
                    print(f"| {event} | `{SIGNAL[event]}` | {cycles(event, span):.1f} | {span / 1000.0:.1f} |")
            else:
                for event, span in rows:
                    print(f"  {event:<17} {cycles(event, span):7.1f} cycles {span / 1000.0:8.1f} ns   {SIGNAL[event]}")
            parts = {}
            for event, span in rows:
                parts[PART[event]] = parts.get(PART[event], 0.0) + span
            if name not in worst or latency > worst[name][0]:
                worst[name] = (latency, number, parts)
            print("  parts: " + ", ".join(f"{part} {parts[part] / 1000.0:.1f}" for part in PARTS if part in parts))
            if before:
                print("  before the start: " + ", ".join(before))
            if after:
                print("  after the first block: " + ", ".join(after))
    if worst:
        print()
        print("worst batch of each log, ns by part")
        print("| Part | " + " | ".join(worst) + " |")
        print("|---|" + "---|" * len(worst))
        for part in PARTS:
            print(f"| {part} | " + " | ".join(f"{worst[n][2].get(part, 0.0) / 1000.0:.0f}" for n in worst) + " |")
        print("| total | " + " | ".join(f"{worst[n][0]}" for n in worst) + " |")
        print("| batch | " + " | ".join(f"{worst[n][1]}" for n in worst) + " |")
        print()
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
