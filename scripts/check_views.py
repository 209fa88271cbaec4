#!/usr/bin/env python3
# ============================================================================
# check_views.py : corner scaling of the hand-off parasitics
# ============================================================================
"""Compares the slow and fast SPEF of the final views with the typical one.

Sign-off builds its slow and fast corners from the kit's nominal rules by
scaling every capacitance by 1.12 and 0.88 and leaving resistance nominal.
Every net's resistance and capacitance summed over the die must show those
ratios.
"""

import argparse
import sys

EXPECTED = {"slow": (1.0, 1.12), "fast": (1.0, 0.88)}
TOLERANCE = 0.01

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def totals(path):
    """Sums of every resistor and every net's total capacitance, in ohms and farads."""
    resistance = 0.0
    capacitance = 0.0
    resistors = 0
    nets = 0
    r_unit = c_unit = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*R_UNIT":
                r_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*C_UNIT":
                c_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*D_NET":
                capacitance += float(fields[2])
                nets += 1
            elif key.startswith("*"):
                section = key
            elif section == "*RES" and len(fields) == 4:
                resistance += float(fields[3])
                resistors += 1
    if r_unit is None or c_unit is None or nets == 0 or resistors == 0:
        raise ValueError(f"{path}: no units, nets or resistors read")
    return resistance * r_unit, capacitance * c_unit, nets, resistors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="folder holding final_slow.spef, final_typ.spef and final_fast.spef")
    args = parser.parse_args()

    failures = 0
    try:
        typical = totals(f"{args.build}/final_typ.spef")
        print(f"typ   R {typical[0]:14.1f} ohm  C {typical[1] * 1e12:12.3f} pF  {typical[2]} nets  {typical[3]} resistors")
        for corner, expected in EXPECTED.items():
            values = totals(f"{args.build}/final_{corner}.spef")
            r_ratio = values[0] / typical[0]
            c_ratio = values[1] / typical[1]
            verdict = "ok"
            if abs(r_ratio - expected[0]) > TOLERANCE or abs(c_ratio - expected[1]) > TOLERANCE or values[2] != typical[2]:
                verdict = "FAIL"
                failures += 1
            print(f"{corner:5} R {values[0]:14.1f} ohm  C {values[1] * 1e12:12.3f} pF  {values[2]} nets  "
                  f"R x{r_ratio:.4f}  C x{c_ratio:.4f}  expected R x{expected[0]:.2f} C x{expected[1]:.2f}  {verdict}")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1
    print("views scaling", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
