# ============================================================================
# check_pad_map.py : pad map of a database against the reference
# ============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("pad_map")
args = parser.parse_args()

EDGES = ("west", "east", "north", "south")
TOLERANCE_UM = 0.001


def read_rows(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"pad_map FAIL cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 5 or fields[0] not in EDGES:
            sys.exit(f"pad_map FAIL {path}:{number} is not a pad row: {line.strip()}")
        edge, order, offset, net, cell = fields[:5]
        key = (edge, int(order))
        if key in rows:
            sys.exit(f"pad_map FAIL {path}:{number} repeats {edge} pad {order}")
        rows[key] = (float(offset), net, cell)
    if not rows:
        sys.exit(f"pad_map FAIL {path} holds no pad")
    return rows


reference = read_rows(args.reference)
found = read_rows(args.pad_map)

# ----------------------------------------------------------------------------
# Pad by pad
# ----------------------------------------------------------------------------
differences = []
for key in sorted(set(reference) | set(found), key=lambda key: (EDGES.index(key[0]), key[1])):
    edge, order = key
    place = f"{edge} {order}"
    if key not in found:
        differences.append(f"{place}: {reference[key][1]} is missing")
        continue
    if key not in reference:
        differences.append(f"{place}: {found[key][1]} is not in the reference")
        continue
    offset, net, cell = found[key]
    expected_offset, expected_net, expected_cell = reference[key]
    if net != expected_net:
        differences.append(f"{place}: net {net}, expected {expected_net}")
    if cell != expected_cell:
        differences.append(f"{place}: cell {cell}, expected {expected_cell}")
    if abs(offset - expected_offset) > TOLERANCE_UM:
        differences.append(f"{place}: offset {offset:.3f} um, expected {expected_offset:.3f} um")

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Signals on one pad each
supplies = {"VDD", "VSS", "IOVDD", "IOVSS"}
for net in sorted({row[1] for row in reference.values()} - supplies):
    count = sum(1 for row in found.values() if row[1] == net)
    if count != 1:
        differences.append(f"{net}: {count} pads")

for difference in differences:
    print(f"  {difference}")
if differences:
    print(f"pad_map FAIL {len(differences)} differences between {args.pad_map} and {args.reference}")
    sys.exit(1)
print(f"pad_map PASS {len(found)} pads as in {args.reference}")
