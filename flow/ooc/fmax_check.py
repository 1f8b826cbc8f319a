import re
import sys

log, clock, target = sys.argv[1], sys.argv[2], float(sys.argv[3])
pattern = re.compile(r"Max frequency for clock +'([^']*)': ([0-9.]+) MHz \((PASS|FAIL) at")

found = None
try:
    with open(log) as handle:
        for line in handle:
            match = pattern.search(line)
            # compared whole, so that clk does not match rx_clk
            if match and match.group(1).removeprefix("$glbnet$") == clock:
                found = float(match.group(2))
                verdict = match.group(3)
except OSError as error:
    sys.exit(f"FAIL: cannot read {log}: {error}")

# the last report line is the one after routing
if found is None:
    sys.exit(f"FAIL: no 'Max frequency' line for {clock} in {log}")
# the printed figure is rounded, so nextpnr's own verdict decides at the edge
if found < target or verdict != "PASS":
    sys.exit(f"FAIL: {clock} reaches {found:.2f} MHz, {verdict} at {target:.2f} MHz")
print(f"PASS: {clock} reaches {found:.2f} MHz, target {target:.2f} MHz")
