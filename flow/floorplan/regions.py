# Unit regions of the LFE5U-85F, as rectangles (x0, y0, x1, y1) inclusive on
# nextpnr's grid. Logic tiles are x 2 to 124 and y 2 to 93, EBR rows are 22,
# 46, 70 and 82, and MULT18 rows are 10, 34 and 58.
REGIONS = {
    "ingress": [(2, 71, 30, 93)],
    "front": [(2, 2, 34, 70), (35, 2, 89, 19), (31, 71, 34, 93),
              (35, 20, 44, 21), (35, 23, 44, 45), (35, 47, 44, 69), (35, 71, 44, 81), (35, 83, 44, 93)],
    "scatter": [(45, 20, 89, 93), (35, 22, 44, 22), (35, 46, 44, 46), (35, 70, 44, 70), (35, 82, 44, 82)],
    "registers": [(90, 2, 124, 15), (116, 16, 124, 22)],
    "cursors": [(90, 16, 115, 52)],
    "control": [(90, 53, 115, 93)],
    "egress": [(116, 23, 124, 93)],
}

# Regions whose logic is constrained. The others only hold their units'
# block RAM and multiplier sites, because with any of them made of several
# rectangles the static placer's refinement stopped after its first
# iteration, and with all of them strict legalisation did not finish.
LOGIC_REGIONS = ("ingress", "cursors", "control", "egress")

# Units by instance path, first match wins. Patterns name module instances
# only, so registers added inside a unit follow it whatever their names.
# Cells of the core and top level glue, reset trees and the other
# synchronizers match nothing and are left to the placer.
UNITS = [
    ("ingress link", "ingress",
     r"^(rx_gear|receiver|receiver_crossing|ingress|monitor|lane_tracker)\."),
    ("parser", "front", r"^core\.front\.(parser|groups)\."),
    ("metadata lanes", "front", r"^core\.front\.lanes\[\d+\]\.lane\."),
    ("chunker", "front", r"^core\.front\.chunker\."),
    ("scatter lanes", "scatter", r"^core\.front\.lanes\[\d+\]\.scatter"),
    ("cursor engine", "cursors", r"^core\.cursors\."),
    ("crossbar", "scatter", r"^core\.staging\.crossbar\."),
    ("staging banks", "scatter", r"^core\.staging\."),
    ("batch control and egress builder", "control",
     r"^core\.(control|egress|landed|table_queues\[\d+\])\."),
    ("credit control", "control", r"^credits\."),
    ("egress fifo and link", "egress",
     r"^(egress|transmitter|tx_gear|grant_crossing|notice_crossing|notice_start_crossing)\."),
    ("registers", "registers", r"^(registers|status)\."),
]


def tiles(region):
    for x0, y0, x1, y1 in REGIONS[region]:
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                yield x, y
