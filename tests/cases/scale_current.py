#!/usr/bin/env python3
import argparse
import csv

parser = argparse.ArgumentParser()
parser.add_argument('source')
parser.add_argument('output')
parser.add_argument('--layer', default='Metal5')
parser.add_argument('--factor', type=float, default=400.0)
options = parser.parse_args()

with open(options.source) as file:
    rows = list(csv.reader(file))

# The wire segment on the layer with the largest current is scaled, so the copy has
# exactly one row far over its limit.
candidates = [index for index, row in enumerate(rows[1:], start=1) if row[0] == row[3] == options.layer]
if not candidates:
    raise SystemExit(f'no {options.layer} segment in {options.source}')
chosen = max(candidates, key=lambda index: abs(float(rows[index][6])))
row = rows[chosen]
row[6] = f'{float(row[6]) * options.factor:.3e}'

with open(options.output, 'w', newline='') as file:
    csv.writer(file, lineterminator='\n').writerows(rows)
print(f'{row[0]} ({row[1]}, {row[2]}) to {row[3]} ({row[4]}, {row[5]})')
