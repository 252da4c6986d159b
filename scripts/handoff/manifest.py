import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")


def stop(message):
    print(f"FAIL handoff: {message}")
    sys.exit(1)


# A change to the flow, constraints, RTL or scripts, committed or not, changes what the
# build makes, so such a work tree is marked.
def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=normal", "--",
                              "flow", "constraints", "rtl", "scripts"],
                             capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("+changes" if changes.stdout.strip() else "")


# The lane table does not name its database, but the log of each corner's session names
# the parasitics that it read, beside the database.
def lane_databases(folder):
    found = set()
    for corner in ("slow", "fast"):
        log = os.path.join(folder, f"{corner}.log")
        if not os.path.exists(log):
            continue
        with open(log) as file:
            for line in file:
                match = re.match(rf"{corner}: (\S+\.odb), parasitics extracted \((\S+)\)", line)
                if match:
                    found.add(os.path.join(os.path.dirname(match.group(2)), match.group(1)))
    return sorted(found)


# SRAM MODELS
# A corner whose tables equal the typical ones has no model of its own.
def liberty_tables(path):
    with open(path) as file:
        text = file.read()
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    values = re.findall(r"values\s*\(([^)]*)\)", text)
    if not values:
        stop(f"{path} holds no timing tables")
    return (temperature.group(1) if temperature else "?"), hashlib.sha256("".join(values).encode()).hexdigest()


def sram_models(pairs):
    models = {}
    for pair in pairs:
        corner, path = pair.split("=", 1)
        if not os.path.isfile(path):
            stop(f"the SRAM model {path} is missing")
        name = re.sub(r"_(slow|typ|fast)_[^/]*\.lib$", "", os.path.basename(path))
        models.setdefault(name, {})[corner] = liberty_tables(path)
    typical_only = set()
    for name, corners in models.items():
        if set(corners) != set(CORNERS):
            stop(f"the SRAM model {name} is not given at every corner")
        for corner in ("slow", "fast"):
            if corners[corner][1] == corners["typ"][1]:
                typical_only.add(corner)
    return models, typical_only


# PARASITICS
# Two files carry the same RC when they differ in their date and capacitance unit alone.
def spef_unit(path):
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                return line.split()[1]
            if line.startswith("*D_NET"):
                break
    stop(f"{path} has no *C_UNIT line")


def same_rc(path, typical):
    skip = ("*DATE", "*C_UNIT")
    with open(path) as first, open(typical) as second:
        for one, other in zip(first, second):
            if one != other and not (one.startswith(skip) and other.startswith(skip)):
                return False
        return first.readline() == "" and second.readline() == ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("--run", required=True, help="the run that made the databases, for example 'record 026'")
    parser.add_argument("--target", required=True, help="partition results folder")
    parser.add_argument("--views", required=True, help="partition views folder")
    parser.add_argument("--chip", required=True, help="chip results folder")
    parser.add_argument("--lane", required=True, help="lane skew folder")
    parser.add_argument("--sram", nargs="+", required=True, help="CORNER=LIBERTY of every SRAM model")
    arguments = parser.parse_args()
    if not arguments.run.strip():
        stop("no run is named (HANDOFF_RUN), so MANIFEST.txt is not written")

    revision = commit()
    target_odb = os.path.join(arguments.target, "6_final.odb")
    chip_odb = os.path.join(arguments.chip, "6_final.odb")
    models, typical_only = sram_models(arguments.sram)
    lane_from = lane_databases(arguments.lane)
    lane_elsewhere = [path for path in lane_from if os.path.abspath(path) != os.path.abspath(chip_odb)]

    # SOURCES AND REMARKS
    def source(level, name):
        results = arguments.target if level == "teg_target" else arguments.chip
        corner = next((corner for corner in CORNERS if name.endswith((f"_{corner}.lib", f"_{corner}.spef"))), None)
        if name in (f"{level}.gds", f"{level}.v"):
            return os.path.join(results, "6_final" + os.path.splitext(name)[1])
        if name.endswith(".sdc") and level == "teg_target":
            return f"{os.path.join('constraints', name)} by scripts/handoff/target_sdc.tcl"
        if name.endswith(".sdc"):
            return os.path.join("constraints", name)
        if name == f"{level}_typ.spef":
            return os.path.join(results, "6_final.spef")
        if level == "teg_target":
            if name.endswith(".spef") and corner:
                return f"{target_odb} by flow/teg_target/extract.tcl"
            if name == "teg_target.lef" or (name.endswith(".lib") and corner):
                return os.path.join(arguments.views, name)
        else:
            if name.endswith(".spef") and corner:
                return os.path.join(arguments.chip, f"eco_{corner}.spef")
            if name == "teg_chip.lef":
                return f"{chip_odb} by scripts/handoff/chip_lef.tcl"
            if name.endswith(".lib") and corner:
                return (f"{chip_odb}, teg_chip_{corner}.spef and teg_target_{corner}.lib "
                        "by scripts/handoff/chip_liberty.tcl")
            if name == "pinout.csv":
                return f"{chip_odb} by scripts/handoff/pinout.tcl"
            if name == "pinout.rst":
                return "pinout.csv by scripts/handoff/pinout_table.py"
            if name.startswith("lane_skew."):
                return os.path.join(arguments.lane, name)
        stop(f"{level}/{name} has no known source")

    units = {}

    def remark(level, name):
        corner = next((corner for corner in CORNERS if name.endswith((f"_{corner}.lib", f"_{corner}.spef"))), None)
        notes = []
        if name.endswith(".lib") and corner:
            if level == "teg_chip":
                notes.append("estimate, timed over the partition's abstract timing model")
            if corner in typical_only:
                notes.append("estimate, the SRAM model has typical tables only")
            if level == "teg_target" and corner != "typ":
                notes.append("wires at nominal RC, since make target-views reads 6_final.spef at every corner")
        if name.endswith(".spef") and corner and corner != "typ":
            folder = os.path.join(arguments.handoff, level)
            if same_rc(os.path.join(folder, name), os.path.join(folder, f"{level}_typ.spef")):
                units[(level, corner)] = spef_unit(os.path.join(folder, name))
                notes.append(f"the typical RC with C_UNIT {units[(level, corner)]} PF")
        if name.startswith("lane_skew.") and lane_elsewhere:
            notes.append(f"measured on another chip database, {' and '.join(lane_elsewhere)}")
        if name.startswith("lane_skew.") and not lane_from:
            notes.append("its database is not named in its logs")
        return "; ".join(notes)

    rows = [("file", "bytes", "sha256", "commit", "run", "source", "remark")]
    for level in ("teg_target", "teg_chip"):
        folder = os.path.join(arguments.handoff, level)
        for name in sorted(os.listdir(folder)):
            path = os.path.join(folder, name)
            rows.append((f"{level}/{name}", str(os.path.getsize(path)), sha256(path), revision,
                         arguments.run, source(level, name), remark(level, name)))

    # HEADER
    sram_lines = [f"  {name}: " + ", ".join(f"{corner} {corners[corner][0]} C" for corner in CORNERS)
                  for name, corners in sorted(models.items())]
    if typical_only:
        sram_note = (f"The SRAM models have typical tables only at {' and '.join(sorted(typical_only))}, "
                     "so the Liberty views there are estimates.")
    else:
        sram_note = "Every SRAM model has tables of its own at each corner, so no view rests on a typical-only model."
    lines = [
        f"Peregrine-TEG hand-off of {arguments.run} at commit {revision}, collected "
        f"{datetime.datetime.now().strftime('%Y-%m-%d %H:%M')}",
        "",
        f"teg_target  {target_odb} ({stamp(target_odb)}, sha256 {sha256(target_odb)})",
        f"            views {arguments.views}",
        f"teg_chip    {chip_odb} ({stamp(chip_odb)}, sha256 {sha256(chip_odb)})",
        f"lane table  {arguments.lane}, on {' and '.join(lane_from) or 'a database not named in its logs'}",
        "",
        "The SDC files are the constraints of the commit above. The chip's LEF, Liberty and",
        "pinout are written from its database. Every other file is a copy from the path named,",
        "except the partition's slow and fast SPEF, which are extracted from its database.",
        "",
        "The kit's extraction rules hold one RC corner. Each typ SPEF is that extraction.",
    ]
    scaled = sorted(units.items())
    if scaled:
        lines.append("These slow and fast files carry exactly its resistance and coupling, with every")
        lines.append("capacitance scaled through *C_UNIT, so they are not extractions at corners of their own:")
        lines += [f"  {level}_{corner}.spef: C_UNIT {unit} PF" for (level, corner), unit in scaled]
    lines += [
        "The chip's SPEF holds the top's nets, with each partition read as its abstract. The",
        "partition's SPEF holds its inside.",
        "",
        "Estimate marks a view that rests on an abstract or on a typical-only model. SRAM models",
        "(nominal temperature by corner):",
        *sram_lines,
        sram_note,
        "",
    ]
    widths = [max(len(row[index]) for row in rows) for index in range(6)]
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths + [0])).rstrip())

    with open(os.path.join(arguments.handoff, "MANIFEST.txt.new"), "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(os.path.join(arguments.handoff, "MANIFEST.txt.new"), os.path.join(arguments.handoff, "MANIFEST.txt"))


if __name__ == "__main__":
    main()
