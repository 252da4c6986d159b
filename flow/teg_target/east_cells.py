import collections
import sys

# The east block counts every core cell but fill, clipped to the east 510 um of the core,
# as the netlist check does
EAST_BLOCK_UM = 510

# Name prefixes of the cells that the flow adds, first match wins
KINDS = [
    ("clkbuf", "clock buffer"), ("clkload", "clock buffer"), ("delaybuf", "clock buffer"),
    ("clock_split", "clock buffer"), ("bank_", "clock buffer"), ("skew_", "useful-skew cell"),
    ("hold", "hold delay cell"),
    ("rebuffer", "repair buffer"), ("split", "repair buffer"), ("wire", "repair buffer"),
    ("max_", "repair buffer"), ("place", "repair buffer"), ("input_diode", "input diode"),
    ("ANTENNA", "antenna diode"), ("input", "port buffer"), ("output", "port buffer"),
]


def kind(name):
    for prefix, label in KINDS:
        if name.startswith(prefix):
            return label
    return "logic"


def load(path):
    cells = {}
    with open(path) as listing:
        _, *core = listing.readline().split()
        *core, units = map(int, core)
        for line in listing:
            name, master, cell_type, *box = line.split()
            if cell_type.startswith("CORE") and cell_type != "CORE_SPACER":
                cells[name] = (master, tuple(map(int, box)))
    return core, units, cells


def area(box, units):
    return (box[2] - box[0]) * (box[3] - box[1]) / units**2


def main(paths):
    before = {}
    inside_before = set()
    for number, path in enumerate(paths):
        core, units, cells = load(path)
        east = core[2] - EAST_BLOCK_UM * units
        inside = set()
        covered = 0.0
        for name, (master, box) in cells.items():
            width = min(box[2], core[2]) - max(box[0], east)
            height = min(box[3], core[3]) - max(box[1], core[1])
            if width > 0 and height > 0:
                covered += width * height
                inside.add(name)
        density = covered / ((core[2] - east) * (core[3] - core[1]))
        print(f"{path}: east block density {100 * density:.2f}%, {len(inside)} cells")

        # Cells added, resized and removed since the list before
        changes = collections.defaultdict(lambda: [0, 0.0])
        for name in sorted(inside) if number else []:
            master, box = cells[name]
            if name not in before:
                label, grown = kind(name), area(box, units)
            elif before[name][0] != master:
                label, grown = "resized", area(box, units) - area(before[name][1], units)
            else:
                continue
            changes[label][0] += 1
            changes[label][1] += grown
        for name in sorted(inside_before - set(cells)):
            changes[f"removed {kind(name)}"][0] += 1
            changes[f"removed {kind(name)}"][1] -= area(before[name][1], units)
        for label, (count, grown) in sorted(changes.items()):
            print(f"  {label:28} {count:6d} {grown:+10.0f} um2")
        before, inside_before = cells, inside


if __name__ == "__main__":
    main(sys.argv[1:])
