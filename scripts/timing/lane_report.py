#!/usr/bin/env python3
import argparse
import csv
import sys

LIMIT_NS = 0.6
LANE_BITS = {"adc_i": 13, "adc_q": 13, "dac_i": 12, "dac_q": 12}
FIGURE = {"adc": "T", "dac": "D"}

parser = argparse.ArgumentParser()
parser.add_argument("corners", nargs="+", help="one CSV for each corner")
parser.add_argument("--csv", required=True)
parser.add_argument("--table", required=True)
args = parser.parse_args()

rows = []
for name in args.corners:
    try:
        with open(name, newline="") as file:
            rows += list(csv.DictReader(file))
    except OSError as error:
        print(f"FAIL check-lane-skew: {error}")
        sys.exit(1)

# GROUPS
failures = []
groups = {}
sources = {}
for row in rows:
    try:
        value = float(row["value_ns"])
        setup = float(row["setup_slack_ns"])
        hold = float(row["hold_slack_ns"])
    except (KeyError, ValueError):
        failures.append(f"unreadable line {row}")
        continue
    key = (row["corner"], row["lane"], row["edge"])
    groups.setdefault(key, []).append((row["port"], value, setup, hold))
    sources[row["corner"]] = row["parasitics"]

corners = [corner for corner in ("slow", "fast") if corner in sources]
if corners != ["slow", "fast"]:
    failures.append(f"corners found: {corners or 'none'}, both slow and fast needed")

# SPREAD BY LANE
# The limit holds for each lane over all its bits and both data edges. The figures for each
# data edge alone are kept for the board designer.
results = []
for corner in corners:
    for lane, bits in LANE_BITS.items():
        edges = {}
        for edge in ("rise", "fall"):
            members = groups.get((corner, lane, edge), [])
            ports = {port for port, *_ in members}
            if len(ports) != bits or len(members) != bits:
                failures.append(f"{corner} {lane} {edge}: {len(members)} bits, {bits} expected")
                continue
            edges[edge] = members
        if len(edges) != 2:
            continue
        values = {edge: [value for _, value, _, _ in members] for edge, members in edges.items()}
        every = values["rise"] + values["fall"]
        spread = max(every) - min(every)
        setup = min(item[2] for members in edges.values() for item in members)
        hold = min(item[3] for members in edges.values() for item in members)
        results.append((corner, lane, bits, min(values["rise"]), max(values["rise"]), min(values["fall"]),
                        max(values["fall"]), spread, setup, hold))
        if spread > LIMIT_NS:
            failures.append(f"{corner} {lane}: spread {spread:.3f} ns over both data edges, over {LIMIT_NS} ns")

header = ("Corner", "Lane", "Bits", "Figure", "Rising data (ns)", "Falling data (ns)", "Spread (ns)",
          "Setup slack (ns)", "Hold slack (ns)")
lines = [header]
for corner, lane, bits, rise_low, rise_high, fall_low, fall_high, spread, setup, hold in results:
    lines.append((corner, lane, str(bits), FIGURE[lane[:3]], f"{rise_low:.3f} to {rise_high:.3f}",
                  f"{fall_low:.3f} to {fall_high:.3f}", f"{spread:.3f}", f"{setup:.3f}", f"{hold:.3f}"))
widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
table = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
for line in lines[1:]:
    table.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
table.append(rule)

with open(args.table, "w") as file:
    file.write("\n".join(table) + "\n")
with open(args.csv, "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(("corner", "lane", "bits", "figure", "rising_low_ns", "rising_high_ns", "falling_low_ns",
                     "falling_high_ns", "spread_ns", "setup_slack_ns", "hold_slack_ns"))
    for corner, lane, bits, rise_low, rise_high, fall_low, fall_high, spread, setup, hold in results:
        writer.writerow((corner, lane, bits, FIGURE[lane[:3]], f"{rise_low:.3f}", f"{rise_high:.3f}",
                         f"{fall_low:.3f}", f"{fall_high:.3f}", f"{spread:.3f}", f"{setup:.3f}", f"{hold:.3f}"))

for corner in corners:
    print(f"{corner}: parasitics {sources[corner]}")
print("\n".join(table))
if failures:
    for failure in failures:
        print(f"FAIL check-lane-skew: {failure}")
    sys.exit(1)
print(f"PASS check-lane-skew: every lane within {LIMIT_NS} ns over both data edges at both corners")
