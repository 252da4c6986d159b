#!/usr/bin/env python3
import argparse
import re
import sys

TOLERANCE_NS = 0.001
GROUPS = [(group, check) for group in ("adc", "dac", "spi_in", "spi_out") for check in ("setup", "hold")]

parser = argparse.ArgumentParser()
parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "DELIVERED", "SIGNOFF"), required=True,
                    help="a corner's log of the delivered constraints and of sign-off's")
arguments = parser.parse_args()

failures = []


def slacks(path):
    found = {}
    try:
        with open(path) as file:
            for line in file:
                if line.startswith("FAIL"):
                    failures.append(f"{path}: {line.strip()}")
                match = re.match(r"SLACK (\S+) (setup|hold) (-?\d+\.\d+) (\S+)$", line.strip())
                if match:
                    found[(match.group(1), match.group(2))] = (float(match.group(3)), match.group(4))
    except OSError as error:
        failures.append(str(error))
    for key in GROUPS:
        if key not in found:
            failures.append(f"{path}: no {key[0]} {key[1]} slack")
    return found


rows = []
for corner, delivered_log, signoff_log in arguments.corner:
    delivered = slacks(delivered_log)
    signoff = slacks(signoff_log)
    for key in GROUPS:
        if key not in delivered or key not in signoff:
            continue
        (ours, our_pin), (theirs, their_pin) = delivered[key], signoff[key]
        rows.append((corner, *key, ours, theirs, our_pin))
        if abs(ours - theirs) > TOLERANCE_NS or our_pin != their_pin:
            failures.append(f"{corner} {key[0]} {key[1]}: {ours:.4f} ns at {our_pin} with the delivered "
                            f"constraints, {theirs:.4f} ns at {their_pin} as sign-off read them")

print(f"{'corner':6}  {'ports':7}  {'check':5}  {'delivered':>9}  {'sign-off':>9}  endpoint")
for corner, group, check, ours, theirs, pin in rows:
    print(f"{corner:6}  {group:7}  {check:5}  {ours:9.4f}  {theirs:9.4f}  {pin}")
if failures:
    for failure in failures:
        print(f"FAIL handoff-sdc: {failure}")
    sys.exit(1)
print(f"PASS handoff-sdc: the delivered constraints give sign-off's port slacks within {TOLERANCE_NS} ns")
