#!/usr/bin/env python3
"""Delay-line bank power counted by access, from a partition sign-off run.

Usage: bank_access.py RUN_FOLDER [INSTANCE_PREFIX]

Reads the run's activity (activity/activity.tcl), its per-instance power
(power/instances.tsv) and the kit's typical Liberty of the two-port bank, and prints
one row for each bank and a total.
"""
import os
import re
import sys

BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib",
                       BANK + "_typ_1p20V_25C.lib")


def fail(message):
    print("FAIL bank_access: " + message)
    sys.exit(1)


# KIT ENERGIES
# The clock pin's rise energy under each enable condition, in pJ.
def clock_energies(text, clock):
    start = text.find("pin(%s)" % clock)
    if start < 0:
        fail("no pin %s in %s" % (clock, LIBERTY))
    end = text.find("pin(", start + 5)
    block = text[start:end]
    energies = {}
    for match in re.finditer(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-0-9.eE]+)\)', block):
        condition = re.sub(r"\s+", "", match.group(1))
        energies[condition] = float(match.group(2))
    if not energies:
        fail("no internal power on %s" % clock)
    return energies


def energy(energies, condition):
    if condition not in energies:
        fail("no energy for condition %s" % condition)
    return energies[condition]


if len(sys.argv) < 2:
    fail("usage: bank_access.py RUN_FOLDER [INSTANCE_PREFIX]")
run = sys.argv[1]
prefix = sys.argv[2] if len(sys.argv) > 2 else "u_delay_line.g_bank"

if not os.path.isfile(LIBERTY):
    fail("no Liberty " + LIBERTY)
text = open(LIBERTY).read()
write_pj = energy(clock_energies(text, "A_CLK"), "A_MEN&A_WEN&!A_REN")
read_pj = energy(clock_energies(text, "B_CLK"), "B_MEN&!B_WEN&B_REN")

# ACTIVITY
# Each set line gives a pin's transitions per second and its duty. The loop at the end
# of the file applies them.
activity_file = os.path.join(run, "activity/activity.tcl")
if not os.path.isfile(activity_file):
    fail("no " + activity_file)
activity = {}
pattern = re.compile(r'^set "::so::activity\((.*)\)" \{([-0-9.e+]+) ([-0-9.e+]+)\}$')
for line in open(activity_file):
    if not line.startswith("set "):
        continue
    match = pattern.match(line.strip())
    if not match:
        fail("unparsed activity line: " + line.strip()[:120])
    name = match.group(1).replace("\\", "")
    activity[name] = (float(match.group(2)), float(match.group(3)))

for pin in ("core_clk", "in_valid"):
    if pin not in activity:
        fail("no activity for " + pin)
clock_hz = activity["core_clk"][0] / 2.0
valid_per_s = activity["in_valid"][1] * clock_hz

# SIGN-OFF FIGURES
power_file = os.path.join(run, "power/instances.tsv")
if not os.path.isfile(power_file):
    fail("no " + power_file)
figure = {}
for line in open(power_file):
    fields = line.rstrip("\n").split("\t")
    if len(fields) == 6 and fields[1] == BANK:
        figure[fields[0]] = float(fields[5]) * 1e3

banks = sorted(name for name in figure if name.startswith(prefix))
if len(banks) != 4:
    fail("expected four banks under %s, found %d" % (prefix, len(banks)))

print("core_clk %.2f MHz, valid samples %.2f per us, read %.4f pJ, write %.4f pJ (%s)"
      % (clock_hz / 1e6, valid_per_s / 1e6, read_pj, write_pj, os.path.basename(LIBERTY)))
print("%-36s %8s %8s %10s %10s %10s %10s" % ("bank", "B_MEN", "A_MEN", "reads_mW", "writes_mW", "access_mW", "figure_mW"))
total = {"reads": 0.0, "writes": 0.0, "figure": 0.0, "read_rate": 0.0}
for bank in banks:
    duties = []
    for pin in ("B_MEN", "A_MEN"):
        key = bank + "." + pin
        if key not in activity:
            fail("no activity for " + key)
        duties.append(activity[key][1])
    read_rate = duties[0] * clock_hz
    reads_mw = read_rate * read_pj * 1e-9
    writes_mw = duties[1] * clock_hz * write_pj * 1e-9
    total["reads"] += reads_mw
    total["writes"] += writes_mw
    total["figure"] += figure[bank]
    total["read_rate"] += read_rate
    print("%-36s %8.4f %8.4f %10.3f %10.3f %10.3f %10.3f"
          % (bank, duties[0], duties[1], reads_mw, writes_mw, reads_mw + writes_mw, figure[bank]))
print("%-36s %8s %8s %10.3f %10.3f %10.3f %10.3f"
      % ("total", "", "", total["reads"], total["writes"], total["reads"] + total["writes"], total["figure"]))
print("READS_PER_SAMPLE %.3f" % (total["read_rate"] / valid_per_s))
