#!/usr/bin/env python3
"""Slack of the delay line's address, enable and capture paths and of the clock gates.

Usage: power_paths.py RUN_FOLDER

Reads the endpoint slacks that a partition sign-off run wrote (timing/MODE/CORNER/sta.tsv),
setup at the slow corner and hold at the fast corner in mode func, and prints the worst of
each group of endpoints with its startpoint.
"""
import os
import re
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"

GROUPS = [
    ("address path, bank %s B_ADDR", r"u_delay_line\.g_bank\[(\d)\]\.u_bank\.u_sram/B_ADDR\[\d+\]$"),
    ("bank %s B_MEN", r"u_delay_line\.g_bank\[(\d)\]\.u_bank\.u_sram/B_MEN$"),
    ("capture enable register", r"u_delay_line\.capture_access\[\d\].*/D$"),
    ("read register gates, enable", r"u_delay_line\.g_read\[\d\]\.u_gate_read\.u_gate/GATE$"),
    ("side pipeline gates, enable", r"g_side\[\d\]\.u_gate_side\.u_gate/GATE$"),
    ("Farrow gates, enable", r"u_farrow_[iq]\.u_gate_\w+\.u_gate/GATE$"),
    ("NCO gate, enable", r"u_nco\.u_gate_\w+\.u_gate/GATE$"),
    ("mixer gates, enable", r"u_mixer\.u_gate_\w+\.u_gate/GATE$"),
    ("release 1.x gates, enable", r"(u_trajectory\.u_gate_\w+|u_gate_output)\.u_gate/GATE$"),
    ("new gates, test enable", r"(g_read\[\d\]\.u_gate_read|g_side\[\d\]\.u_gate_side|u_farrow_[iq]\.u_gate_\w+|u_nco\.u_gate_\w+|u_mixer\.u_gate_\w+)\.u_gate/SCE$"),
]


def fail(message):
    print("FAIL power_paths: " + message)
    sys.exit(1)


def slacks(run, corner, kind):
    path = os.path.join(run, "timing/func", corner, "sta.tsv")
    if not os.path.isfile(path):
        fail("no " + path)
    rows = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[2] != kind:
            continue
        if len(fields) < 7:
            fail("short slack line in %s: %s" % (path, line.strip()))
        rows.append((float(fields[4]), fields[5], fields[6]))
    if not rows:
        fail("no %s slack in %s" % (kind, path))
    return rows


if len(sys.argv) != 2:
    fail("usage: power_paths.py RUN_FOLDER")
run = sys.argv[1]
setup = slacks(run, SLOW, "setup")
hold = slacks(run, FAST, "hold")

print("%-34s %6s %10s %10s  %s" % ("endpoints", "count", "setup_ns", "hold_ns", "worst setup path"))
print("%-34s %6s %10.3f %10.3f  %s" % ("whole partition", len(setup), min(setup)[0], min(hold)[0],
                                       "%s -> %s" % (min(setup)[2], min(setup)[1])))
for label, pattern in GROUPS:
    expression = re.compile(pattern)
    keys = {}
    for rows, side in ((setup, 0), (hold, 1)):
        for slack, end, start in rows:
            match = expression.search(end)
            if not match:
                continue
            key = label % match.group(1) if "%s" in label else label
            entry = keys.setdefault(key, [None, None, 0])
            if entry[side] is None or slack < entry[side][0]:
                entry[side] = (slack, end, start)
            if side == 0:
                entry[2] += 1
    if not keys:
        print("%-34s %6s %10s %10s" % (label.replace(" %s", ""), 0, "-", "-"))
        continue
    for key in sorted(keys):
        worst_setup, worst_hold, count = keys[key]
        print("%-34s %6d %10s %10s  %s" % (
            key, count,
            "%.3f" % worst_setup[0] if worst_setup else "-",
            "%.3f" % worst_hold[0] if worst_hold else "-",
            "%s -> %s" % (worst_setup[2], worst_setup[1]) if worst_setup else ""))
