import argparse
import datetime
import hashlib
import os
import re
import subprocess


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True)
    text = head.stdout.strip()
    return text + (" with local changes to tracked files" if changes.stdout.strip() else "")


# The lane table does not name its database, but the log of each corner's session does.
def lane_database(folder):
    found = []
    for corner in ("slow", "fast"):
        log = os.path.join(folder, f"{corner}.log")
        if os.path.exists(log):
            with open(log) as file:
                found += [line.strip() for line in file if re.match(rf"{corner}: \S+\.odb", line)]
    return "; ".join(found) or "not named in its logs"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("--target", required=True, help="partition results folder")
    parser.add_argument("--views", required=True, help="partition views folder")
    parser.add_argument("--chip", required=True, help="chip results folder")
    parser.add_argument("--lane", required=True, help="lane skew folder")
    arguments = parser.parse_args()

    target_odb = os.path.join(arguments.target, "6_final.odb")
    chip_odb = os.path.join(arguments.chip, "6_final.odb")
    sources = {
        "teg_target": {
            ".gds": arguments.target, ".v": arguments.target, ".spef": arguments.target,
            ".lef": arguments.views, ".lib": arguments.views, ".sdc": "constraints",
        },
        "teg_chip": {
            ".gds": arguments.chip, ".v": arguments.chip, ".spef": arguments.chip,
            ".lef": chip_odb, ".lib": chip_odb, ".sdc": "constraints", "pinout": chip_odb,
            "lane_skew": arguments.lane,
        },
    }

    lines = [
        f"commit      {commit()}",
        f"collected   {datetime.datetime.now().strftime('%Y-%m-%d %H:%M')}",
        f"teg_target  {target_odb} ({stamp(target_odb)}, sha256 {sha256(target_odb)})",
        f"            views {arguments.views}",
        f"teg_chip    {chip_odb} ({stamp(chip_odb)}, sha256 {sha256(chip_odb)})",
        f"lane table  {arguments.lane}, {lane_database(arguments.lane)}",
        "",
        "The SDC files are the constraints of the commit above. The chip's LEF, Liberty and",
        "pinout are written from its database. Every other file is a copy from the folder named.",
        "",
    ]
    rows = []
    for level in ("teg_target", "teg_chip"):
        folder = os.path.join(arguments.handoff, level)
        for name in sorted(os.listdir(folder)):
            path = os.path.join(folder, name)
            source = next((where for key, where in sources[level].items()
                           if name.endswith(key) or name.startswith(key)), "unknown")
            rows.append((f"{level}/{name}", str(os.path.getsize(path)), sha256(path), source))
    widths = [max(len(row[index]) for row in rows) for index in range(3)]
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths + [0])).rstrip())

    with open(os.path.join(arguments.handoff, "MANIFEST.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
