#!/usr/bin/env python3
import argparse
import os
import re
import sys

def paths(report):
    text = open(report).read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            raise SystemExit(f"FAIL worst_paths: a path in {report} has no slack line")
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)(?:\s*\((.*)\))?(?:\n\s+\((.*)\))?", block, re.M)
        yield float(slack.group(1)), start, end.group(1), end.group(2) or end.group(3) or "", block.rstrip()

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run folder, for example build/signoff/teg_chip")
    parser.add_argument("--level", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    parser.add_argument("--detail", help="write the stage lines of the worst paths here")
    args = parser.parse_args()

    rows = []
    details = []
    for mode in ("func", "shift"):
        for corner in args.corners:
            for side in ("setup", "hold"):
                report = os.path.join(args.run, "timing", mode, corner, side + ".rpt")
                if not os.path.exists(report):
                    raise SystemExit(f"FAIL worst_paths: {report} is missing")
                found = list(paths(report))
                if not found:
                    raise SystemExit(f"FAIL worst_paths: {report} holds no path")
                slack, start, end, check, block = min(found, key=lambda path: path[0])
                rows.append((args.level, mode, corner.split("_")[0], side, slack, start, end, check))
                details.append(f"{args.level} {mode} {corner} {side}, slack {slack:.4f} ns\n\n{block}\n")

    print("level,mode,corner,check,slack_ns,startpoint,endpoint,type")
    for row in rows:
        print(",".join([row[0], row[1], row[2], row[3], f"{row[4]:.4f}", row[5], row[6], row[7]]))
    if args.detail:
        with open(args.detail, "w") as out:
            out.write("\n".join(details))

if __name__ == "__main__":
    sys.exit(main())
