# nextpnr pre-route script: half-perimeter wire length of the placed nets by unit
import os
import re
from collections import defaultdict

UNITS = [
    ("ingress link", r"^(rx_gear|receiver|ingress|monitor)\."),
    ("parser", r"^core\.front\.parser\."),
    ("metadata lanes", r"^core\.front\.lanes\[\d\]\.lane\."),
    ("scatter lanes", r"^core\.front\.lanes\[\d\]\.scatter"),
    ("chunker", r"^core\.front\.chunker\."),
    ("front path, other", r"^core\.front\."),
    ("cursor engine", r"^core\.cursors\."),
    ("crossbar", r"^core\.staging\.crossbar\."),
    ("staging banks", r"^core\.staging\.bank\[\d+\]\."),
    ("staging decoders", r"^core\.staging\."),
    ("batch control and egress builder", r"^core\.(control|egress|landed)\."),
    ("block table queue", r"^core\.(table_queues|queue_|table_)"),
    ("egress fifo and link", r"^(egress|transmitter|tx_gear|grant_crossing|notice_crossing)\."),
    ("credit control", r"^credits\."),
    ("registers", r"^(registers|status|lane_tracker)\."),
]
PATTERNS = [(label, re.compile(pattern)) for label, pattern in UNITS]
BAND = 8


def unit_of(name):
    for label, pattern in PATTERNS:
        if pattern.search(name):
            return label
    return "top and unassigned"


def location(cell):
    if cell is None or cell.bel is None:
        return None
    loc = ctx.getBelLocation(cell.bel)
    return loc.x, loc.y


dump = open(os.environ["C2R_NET_DUMP"], "w") if os.environ.get("C2R_NET_DUMP") else None
length = defaultdict(int)
nets = defaultdict(int)
sinks = defaultdict(int)
long_nets = defaultdict(int)
bands = defaultdict(lambda: defaultdict(float))
for name, net in ctx.nets:
    if net.driver is None or net.driver.cell is None:
        continue
    # clocks and constants run on their own networks
    if name.startswith("$PACKER") or net.driver.cell.type in ("DCCA", "EHXPLL", "ECLKSYNCB", "CLKDIVF"):
        continue
    points = [location(net.driver.cell)]
    for user in net.users:
        points.append(location(user.cell))
    points = [p for p in points if p is not None]
    if len(points) < 2:
        continue
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    hpwl = max(xs) - min(xs) + max(ys) - min(ys)
    unit = unit_of(net.driver.cell.name)
    if dump:
        dump.write(f"{name},{net.driver.cell.name},{len(points) - 1},{hpwl},{min(xs)},{min(ys)},{max(xs)},{max(ys)}\n")
    length[unit] += hpwl
    nets[unit] += 1
    sinks[unit] += len(points) - 1
    if hpwl > 30:
        long_nets[unit] += 1

    # wire demand spread evenly over the rows the net's box covers
    rows = max(ys) - min(ys) + 1
    for y in range(min(ys), max(ys) + 1):
        bands[y // BAND][unit] += hpwl / rows

# block RAM sites by unit and EBR row
ebr_rows = defaultdict(lambda: defaultdict(int))
for name, cell in ctx.cells:
    if cell.type == "DP16KD" and cell.bel is not None:
        ebr_rows[unit_of(name)][location(cell)[1]] += 1

out = os.environ.get("C2R_WIRE_REPORT", "build/pnr/wire.txt")
os.makedirs(os.path.dirname(out), exist_ok=True)
with open(out, "w") as report:
    total = sum(length.values())
    report.write(f"{'unit':36} {'nets':>7} {'sinks':>7} {'HPWL':>9} {'share':>6} {'>30':>6}\n")
    for unit in sorted(length, key=length.get, reverse=True):
        report.write(f"{unit:36} {nets[unit]:7d} {sinks[unit]:7d} {length[unit]:9d} "
                     f"{100 * length[unit] / total:5.1f}% {long_nets[unit]:6d}\n")
    report.write(f"{'total':36} {sum(nets.values()):7d} {sum(sinks.values()):7d} {total:9d}\n\n")
    report.write(f"HPWL by band of {BAND} rows, three largest units\n")
    for band in sorted(bands):
        top = sorted(bands[band].items(), key=lambda item: item[1], reverse=True)[:3]
        parts = ", ".join(f"{unit} {value:.0f}" for unit, value in top)
        report.write(f"rows {band * BAND:3d}-{band * BAND + BAND - 1:3d} {sum(bands[band].values()):9.0f}  {parts}\n")
    report.write("\nblock RAM by unit and EBR row\n")
    for unit in sorted(ebr_rows):
        parts = ", ".join(f"row {y} {count}" for y, count in sorted(ebr_rows[unit].items()))
        report.write(f"{unit:36} {parts}\n")
print(f"wire_report: {out}")
