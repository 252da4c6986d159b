import argparse
import csv
import hashlib
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
SUPPLIES = {"teg_target": {"VDD", "VSS"}, "teg_chip": {"VDD", "VSS", "IOVDD", "IOVSS"}}
CHIP_ONLY = ("pinout.csv", "pinout.rst", "lane_skew.csv", "lane_skew.rst")
LANES = {(corner, lane) for corner in ("slow", "fast") for lane in ("adc_i", "adc_q", "dac_i", "dac_q")}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL handoff-check: {message}")


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.func.sdc", f"{level}.shift.sdc"]
    names += [f"{level}_{corner}.{view}" for view in ("lib", "spef") for corner in CORNERS]
    if level == "teg_chip":
        names += CHIP_ONLY
    return names


# PORT LISTS FROM THE DOCUMENTS
# Rows of the first simple table after a section title, cut at the rule's columns.
def section_table(path, title):
    with open(path) as file:
        lines = file.read().splitlines()
    for start in range(len(lines) - 1):
        if lines[start].strip() == title and re.fullmatch(r"[-~=]{3,}", lines[start + 1].strip()):
            break
    else:
        raise ValueError(f"no section '{title}' in {path}")
    rules = [index for index in range(start + 2, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index])]
    if len(rules) < 3:
        raise ValueError(f"no table in section '{title}' of {path}")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        columns = [line[begin:end if number < len(spans) - 1 else None].strip()
                   for number, (begin, end) in enumerate(spans)]
        if columns[0]:
            rows.append(columns)
    return rows


def expand(name, width=1):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        return [f"{match.group(1)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    if width > 1:
        return [f"{name}[{bit}]" for bit in range(width)]
    return [name]


def chip_ports(interface):
    ports = {}
    for columns in section_table(interface, "Ports"):
        for name in re.findall(r"``([^`]+)``", columns[0]):
            for bit in expand(name):
                ports[bit] = columns[1]
    return ports


def target_ports(spec):
    ports = {}
    for columns in section_table(spec, "Partition ports"):
        for name in re.findall(r"``([^`]+)``", columns[0]):
            for bit in expand(name, int(columns[2])):
                ports[bit] = columns[1]
    return ports


# VIEWS
def lef_view(path):
    macros = []
    pins = {}
    pin = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macros.append(words[1])
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                pins[pin] = {"direction": "", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[:2] == ["END", pin]:
                pin = None
    return macros, pins


def liberty_view(path):
    with open(path) as file:
        text = file.read()
    libraries = re.findall(r"^\s*library\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text, re.M):
        pins[match.group(1)] = match.group(2)
    return libraries, cells, pins


def gds_layout(path):
    try:
        import klayout.db
    except ImportError:
        fail("the klayout module is missing, so the GDS files were not read (run under $PYTHON_EXE)")
        return None
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} was not read: {error}")
        return None
    return layout


# Shapes by layer and instances by cell, of one cell alone, not of its hierarchy.
def cell_content(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return None
    shapes = {str(layout.get_info(layer)): cell.shapes(layer).size() for layer in layout.layer_indexes()}
    instances = {}
    for instance in cell.each_inst():
        instances[instance.cell.name] = instances.get(instance.cell.name, 0) + instance.size()
    return {layer: count for layer, count in shapes.items() if count}, instances


def check_level(root, level, constraints, ports, layouts):
    folder = os.path.join(root, level)
    present = set()
    for name in expected_files(level):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            fail(f"{level}/{name} is missing")
        elif os.path.getsize(path) == 0:
            fail(f"{level}/{name} is empty")
        else:
            present.add(name)

    def have(name):
        return name in present

    if have(f"{level}.gds"):
        layout = gds_layout(os.path.join(folder, f"{level}.gds"))
        if layout is not None:
            tops = sorted(cell.name for cell in layout.top_cells())
            if tops != [level]:
                fail(f"{level}/{level}.gds has the top cells {tops}, not {level} alone")
            layouts[level] = layout

    lef_pins = None
    if have(f"{level}.lef"):
        macros, lef_pins = lef_view(os.path.join(folder, f"{level}.lef"))
        if macros != [level]:
            fail(f"{level}/{level}.lef holds the macros {macros}, not {level} alone")
        signal = {pin: fields["direction"] for pin, fields in lef_pins.items() if fields["use"] == "SIGNAL"}
        supply = {pin for pin, fields in lef_pins.items() if fields["use"] in ("POWER", "GROUND")}
        document = {pin: {"in": "input", "out": "output"}.get(direction, direction)
                    for pin, direction in ports.items()}
        compare(f"{level}/{level}.lef signal pins", signal, "the port list", document)
        if supply != SUPPLIES[level]:
            fail(f"{level}/{level}.lef supply pins {sorted(supply)}, expected {sorted(SUPPLIES[level])}")

    for corner in CORNERS:
        name = f"{level}_{corner}.lib"
        if not have(name):
            continue
        libraries, cells, lib_pins = liberty_view(os.path.join(folder, name))
        if libraries != [f"{level}_{corner}"]:
            fail(f"{level}/{name} is the library {libraries}, not {level}_{corner}")
        if cells != [level]:
            fail(f"{level}/{name} holds the cells {cells}, not {level} alone")
        if lef_pins is not None:
            lef = {pin: fields["direction"] for pin, fields in lef_pins.items()}
            compare(f"{level}/{name} pins", lib_pins, "the LEF", lef)

    if have(f"{level}.v"):
        with open(os.path.join(folder, f"{level}.v")) as file:
            if not re.search(rf"^module\s+{level}\s*\(", file.read(), re.M):
                fail(f"{level}/{level}.v has no module {level}")
    # Every corner's parasitics must hold the nets of the typical file, so that none comes
    # from another layout.
    nets = {}
    for corner in CORNERS:
        name = f"{level}_{corner}.spef"
        if have(name):
            nets[corner] = spef_nets(os.path.join(folder, name), level)
    if nets.get("typ") is not None:
        for corner in ("slow", "fast"):
            if nets.get(corner) is not None and nets[corner] != nets["typ"]:
                missing = len(nets["typ"] - nets[corner])
                extra = len(nets[corner] - nets["typ"])
                fail(f"{level}/{level}_{corner}.spef differs from {level}_typ.spef in its nets "
                     f"({missing} missing, {extra} added)")
    for mode in ("func", "shift"):
        name = f"{level}.{mode}.sdc"
        if have(name):
            check_sdc(level, name, os.path.join(folder, name), os.path.join(constraints, name))

    if level == "teg_chip":
        if have("pinout.csv") and lef_pins is not None:
            check_pinout(folder, lef_pins)
        if have("lane_skew.csv"):
            check_lanes(os.path.join(folder, "lane_skew.csv"))


# Net names through the name map, since each file numbers its own nets.
def spef_nets(path, level):
    names = {}
    nets = set()
    with open(path) as file:
        head = file.read(4096)
        if not re.search(rf'^\*DESIGN\s+"?{level}"?\s*$', head, re.M):
            fail(f"{level}/{os.path.basename(path)} is not the parasitics of {level}")
            return None
        file.seek(0)
        mapping = False
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "*D_NET":
                nets.add(names.get(words[1], words[1]))
            elif re.fullmatch(r"\*[A-Z_]+", words[0]):
                mapping = words[0] == "*NAME_MAP"
            elif mapping and len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                names[words[0]] = words[1]
    return nets


def compare(what, found, against, expected):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    if missing:
        fail(f"{what} lack {' '.join(missing)}, which {against} has")
    if extra:
        fail(f"{what} add {' '.join(extra)}, which {against} lacks")
    # A supply pin's direction differs between the writers and means nothing.
    turned = sorted(pin for pin in set(found) & set(expected)
                    if found[pin] != expected[pin] and pin not in SUPPLIES["teg_chip"])
    if turned:
        fail(f"{what} differ from {against} in direction at {' '.join(turned)}")


# The chip's layout must hold four copies of exactly the partition that is handed off.
def check_partition_layout(layouts):
    chip = cell_content(layouts["teg_chip"], "teg_chip")
    copies = chip[1].get("teg_target", 0) if chip else 0
    if copies != 4:
        fail(f"teg_chip/teg_chip.gds places teg_target {copies} times, not 4")
    inside = cell_content(layouts["teg_chip"], "teg_target")
    handed = cell_content(layouts["teg_target"], "teg_target")
    if inside is None or handed is None:
        fail("teg_target is missing from a GDS file")
        return
    if inside != handed:
        shapes = (sum(inside[0].values()), sum(handed[0].values()))
        instances = (sum(inside[1].values()), sum(handed[1].values()))
        fail(f"teg_chip/teg_chip.gds holds another teg_target layout than teg_target/teg_target.gds "
             f"({shapes[0]} against {shapes[1]} shapes, {instances[0]} against {instances[1]} cell instances)")


def check_pinout(folder, lef_pins):
    with open(os.path.join(folder, "pinout.csv"), newline="") as file:
        rows = list(csv.DictReader(file))
    signal = {row["port"]: {"in": "input", "out": "output"}.get(row["direction"], row["direction"])
              for row in rows if row["direction"] != "supply"}
    lef = {pin: fields["direction"] for pin, fields in lef_pins.items() if fields["use"] == "SIGNAL"}
    compare("teg_chip/pinout.csv ports", signal, "the LEF", lef)
    if len(signal) != len([row for row in rows if row["direction"] != "supply"]):
        fail("teg_chip/pinout.csv has a signal port on more than one pad")
    supply = {row["port"] for row in rows if row["direction"] == "supply"}
    if supply != SUPPLIES["teg_chip"]:
        fail(f"teg_chip/pinout.csv supply pads carry {sorted(supply)}")
    with open(os.path.join(folder, "pinout.rst")) as file:
        listed = [line for line in file if re.match(r"\d+\s", line)]
    if len(listed) != len(rows):
        fail(f"teg_chip/pinout.rst has {len(listed)} rows against {len(rows)} in pinout.csv")


# The delivered constraints must read without the sign-off installation. The chip's are the
# checkout's own. The partition's are written from them with the reference register of the
# built tree in place of the sign-off helper, so the two agree once those lines are set aside.
HELPER_WORDS = ("/opt/", "at_mean_arrival", "clock_tree_built", "clock_arrival")
GENERATED = ("# Written by scripts/handoff/target_sdc.tcl", "# The budgets count from ", "# built tree at ",
             "set_propagated_clock [all_clocks]", "set outside [list -clock core_clk -reference_pin ")
HELPER_LINES = ("source /opt/signoff/sdc.tcl", "set outside [at_mean_arrival core_clk]")


def check_sdc(level, name, delivered, committed):
    with open(delivered) as file:
        copy = file.read().splitlines()
    with open(committed) as file:
        original = file.read().splitlines()
    for number, line in enumerate(copy, 1):
        if line.lstrip().startswith("#"):
            continue
        if re.match(r"\s*source\s", line) or any(word in line for word in HELPER_WORDS):
            fail(f"{level}/{name} line {number} needs the sign-off installation: {line.strip()}")
    if level == "teg_chip":
        if copy != original:
            fail(f"{level}/{name} differs from the constraints of the checkout")
        return
    if not any(line.startswith("set outside [list -clock core_clk -reference_pin ") for line in copy):
        fail(f"{level}/{name} names no reference register for its port budgets")
    kept = [line for line in copy if not line.startswith(GENERATED)]
    if kept != [line for line in original if line not in HELPER_LINES]:
        fail(f"{level}/{name} differs from the constraints of the checkout beyond the reference register")


def check_lanes(path):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file))
    found = set()
    for row in rows:
        try:
            for column in ("rising_low_ns", "rising_high_ns", "falling_low_ns", "falling_high_ns", "spread_ns"):
                float(row[column])
            found.add((row["corner"], row["lane"]))
        except (KeyError, TypeError, ValueError):
            fail(f"teg_chip/lane_skew.csv: unreadable row {row}")
    for corner, lane in sorted(LANES - found):
        fail(f"teg_chip/lane_skew.csv has no {lane} row at {corner}")


def check_manifest(root):
    path = os.path.join(root, "MANIFEST.txt")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("MANIFEST.txt is missing or empty")
        return
    listed = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if words and "/" in words[0] and words[0].split("/")[0] in SUPPLIES:
                listed[words[0]] = words[1:3]
    for level in SUPPLIES:
        for name in sorted(os.listdir(os.path.join(root, level))):
            file_path = os.path.join(root, level, name)
            key = f"{level}/{name}"
            if key not in listed:
                fail(f"MANIFEST.txt does not list {key}")
                continue
            size, digest = listed.pop(key)
            if str(os.path.getsize(file_path)) != size or sha256(file_path) != digest:
                fail(f"MANIFEST.txt does not match {key}")
    for key in sorted(listed):
        fail(f"MANIFEST.txt lists {key}, which is missing")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_document(root, document):
    with open(os.path.join(root, "teg_chip", "pinout.rst")) as file:
        table = file.read()
    if not os.path.isfile(document):
        fail(f"{document} is missing, and 'make pinout-doc' writes it")
        return
    with open(document) as file:
        text = file.read()
    if table not in text:
        fail(f"the pinout in {document} differs from the hand-off's, so 'make pinout-doc' is due")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("--interface", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--document", help="the committed pinout, to compare with the hand-off's")
    arguments = parser.parse_args()

    ports = {"teg_target": target_ports(arguments.spec), "teg_chip": chip_ports(arguments.interface)}
    layouts = {}
    for level in ("teg_target", "teg_chip"):
        if not os.path.isdir(os.path.join(arguments.handoff, level)):
            fail(f"{level}/ is missing")
            continue
        check_level(arguments.handoff, level, arguments.constraints, ports[level], layouts)
    if len(layouts) == 2:
        check_partition_layout(layouts)
    check_manifest(arguments.handoff)
    if arguments.document and os.path.isfile(os.path.join(arguments.handoff, "teg_chip", "pinout.rst")):
        check_document(arguments.handoff, arguments.document)

    if failures:
        print(f"FAIL handoff-check: {len(failures)} faults in {arguments.handoff}")
        sys.exit(1)
    print(f"PASS handoff-check: {arguments.handoff} holds every view of both levels, "
          f"{len(ports['teg_chip'])} chip ports and {len(ports['teg_target'])} partition ports")


if __name__ == "__main__":
    main()
