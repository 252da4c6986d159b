#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict

CELL = 20000  # index cell in database units


def read_limits(lef):
    """DCCURRENTDENSITY AVERAGE of each layer, with its type."""
    limits = {}
    layer = kind = None
    with open(lef) as file:
        for line in file:
            words = line.split('#')[0].replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'LAYER':
                layer, kind = words[1], None
            elif words[0] == 'END' and words[1:] == [layer]:
                layer = None
            elif layer and words[0] == 'TYPE':
                kind = words[1]
            elif layer and words[0] == 'DCCURRENTDENSITY':
                # A width or cut-area table would need its own lookup, so it stops the check.
                if len(words) != 3 or words[1] != 'AVERAGE':
                    sys.exit(f'FAIL check-current-density: {layer} has a DCCURRENTDENSITY table, which is not read')
                limits[layer] = (kind, float(words[2]))
    return limits


def cells(x0, y0, x1, y1):
    for i in range(x0 // CELL, x1 // CELL + 1):
        for j in range(y0 // CELL, y1 // CELL + 1):
            yield i, j


def read_shapes(path, net):
    rects = defaultdict(lambda: defaultdict(list))
    vias = defaultdict(lambda: defaultdict(list))
    pitch = {}
    dbu = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[0] == 'dbu':
                dbu = int(words[1])
            elif words[0] == 'layer':
                pitch[words[1]] = int(words[2])
            elif words[0] == 'rect' and words[1] == net:
                box = tuple(int(value) for value in words[3:7])
                for cell in cells(*box):
                    rects[words[2]][cell].append(box)
            elif words[0] == 'via' and words[1] == net:
                x, y, cuts = (int(value) for value in words[5:8])
                for cell in cells(x, y, x, y):
                    vias[(words[3], words[4])][cell].append((x, y, cuts, words[2]))
    return dbu, pitch, rects, vias


def containing(index, x, y):
    return [box for box in index.get((x // CELL, y // CELL), ()) if box[0] <= x <= box[2] and box[1] <= y <= box[3]]


def wire_width(index, x0, y0, x1, y1):
    """Width across the segment, as the solver takes it, and how it was found."""
    across = 3 if abs(x1 - x0) > abs(y1 - y0) else 2
    first = containing(index, x0, y0)
    second = containing(index, x1, y1)
    if not first or not second:
        return None, None
    extent = lambda box: box[across] - box[across - 2]
    # The widest drawn rectangle that holds the whole segment. A segment that crosses
    # from one rectangle into another, such as a pin joining a rail, takes the
    # narrower of the two.
    both = set(first) & set(second)
    if both:
        return max(extent(box) for box in both), 'rectangle'
    return min(max(extent(box) for box in first), max(extent(box) for box in second)), 'joint'


def via_cuts(index, pitch, bottom, top, x0, y0, x1, y1):
    """Cuts behind a via row. Merged nodes move a via's row by up to half the node
    pitch of each layer, and the fewest cuts of the vias that fit are taken."""
    reach0 = pitch[bottom] // 2 + 1
    reach1 = pitch[top] // 2 + 1
    found = []
    for cell in cells(min(x0, x1) - reach0, min(y0, y1) - reach0, max(x0, x1) + reach0, max(y0, y1) + reach0):
        for x, y, cuts, layer in index.get(cell, ()):
            if abs(x - x0) <= reach0 and abs(y - y0) <= reach0 and abs(x - x1) <= reach1 and abs(y - y1) <= reach1:
                found.append((cuts, layer))
    return min(found) if found else (None, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True)
    parser.add_argument('--shapes', required=True)
    parser.add_argument('--level', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--show', type=int, default=10)
    parser.add_argument('currents', nargs='+', help='NET=FILE')
    options = parser.parse_args()

    limits = read_limits(options.lef)
    worst_layer = {}
    worst_net = {}
    over = []
    failures = []
    joints = 0
    rows = 0
    report = open(options.report, 'w')
    report.write('net,kind,layer,x0,y0,x1,y1,current_a,width_um,cuts,limit_a,ratio\n')

    for item in options.currents:
        net, path = item.split('=', 1)
        dbu, pitch, rects, vias = read_shapes(options.shapes, net)
        if not rects:
            failures.append(f'{net}: no shapes in {options.shapes}')
            continue
        with open(path) as file:
            table = csv.reader(file)
            header = next(table, None)
            if header != ['Node0 Layer', 'Node0 X location', 'Node0 Y location', 'Node1 Layer',
                          'Node1 X location', 'Node1 Y location', 'Current']:
                failures.append(f'{net}: {path} has the header {header}')
                continue
            net_rows = 0
            for number, row in enumerate(table, start=2):
                net_rows += 1
                try:
                    layer0, layer1 = row[0], row[3]
                    x0, y0, x1, y1 = (round(float(value) * dbu) for value in (row[1], row[2], row[4], row[5]))
                    current = abs(float(row[6]))
                except (ValueError, IndexError):
                    failures.append(f'{net} line {number}: unreadable row {row}')
                    continue
                place = f'{layer0} ({row[1]}, {row[2]}) to {layer1} ({row[4]}, {row[5]})'

                # WIRES
                # A wire's limit is its density in mA per um times its width.
                if layer0 == layer1:
                    if layer0 not in limits or limits[layer0][0] != 'ROUTING':
                        failures.append(f'{net} line {number}: no limit for {layer0}')
                        continue
                    width, how = wire_width(rects[layer0], x0, y0, x1, y1)
                    if width is None:
                        failures.append(f'{net} line {number}: no {layer0} shape of the net under {place}')
                        continue
                    joints += how == 'joint'
                    layer = layer0
                    limit = limits[layer][1] * 1e-3 * width / dbu
                    kind, size, cuts = 'wire', f'{width / dbu:.3f}', ''

                # VIAS
                # The kit gives a cut layer's limit in mA for each cut, although LEF reads
                # the number as mA per square um.
                else:
                    cuts, layer = via_cuts(vias[(layer0, layer1)], pitch, layer0, layer1, x0, y0, x1, y1)
                    if cuts is None:
                        failures.append(f'{net} line {number}: no via of the net at {place}')
                        continue
                    if layer not in limits or limits[layer][0] != 'CUT':
                        failures.append(f'{net} line {number}: no limit for {layer}')
                        continue
                    limit = limits[layer][1] * 1e-3 * cuts
                    kind, size = 'via', ''

                ratio = current / limit
                rows += 1
                report.write(f'{net},{kind},{layer},{row[1]},{row[2]},{row[4]},{row[5]},{current:.4g},{size},{cuts},{limit:.4g},{ratio:.4g}\n')
                if ratio > worst_layer.get(layer, (0,))[0]:
                    worst_layer[layer] = (ratio, net, place, current, limit)
                if ratio > worst_net.get(net, (0,))[0]:
                    worst_net[net] = (ratio, layer, place, current, limit)
                if ratio > 1.0:
                    over.append((ratio, net, kind, layer, place, current, limit))
            if net_rows == 0:
                failures.append(f'{net}: {path} holds no rows')
    report.close()

    print(f'{options.level}: {rows} rows judged, {joints} wire rows across two rectangles')
    for layer in sorted(worst_layer, key=lambda name: list(limits).index(name) if name in limits else 0):
        ratio, net, place, current, limit = worst_layer[layer]
        print(f'{options.level} layer {layer}: worst {100 * ratio:.2f}% of the limit, {net} {place}, '
              f'{current * 1e3:.4f} mA against {limit * 1e3:.4f} mA')
    for net in sorted(worst_net):
        ratio, layer, place, current, limit = worst_net[net]
        print(f'{options.level} net {net}: worst {100 * ratio:.2f}% of the limit on {layer}')
    for ratio, net, kind, layer, place, current, limit in sorted(over, reverse=True)[:options.show]:
        print(f'FAIL check-current-density: {options.level} {net} {kind} {place}: '
              f'{current * 1e3:.4f} mA against {limit * 1e3:.4f} mA ({100 * ratio:.1f}%)')
    if len(over) > options.show:
        print(f'FAIL check-current-density: {options.level} {len(over) - options.show} more rows over the limit')
    for failure in failures[:options.show]:
        print(f'FAIL check-current-density: {options.level} {failure}')
    if len(failures) > options.show:
        print(f'FAIL check-current-density: {options.level} {len(failures) - options.show} more rows not judged')
    if over or failures or rows == 0:
        print(f'FAIL check-current-density: {options.level}: {len(over)} rows over the limit, {len(failures)} not judged')
        return 1
    print(f'PASS check-current-density: {options.level}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
