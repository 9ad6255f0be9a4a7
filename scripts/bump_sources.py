#!/usr/bin/env python3
"""Supply source points of the soc's bumps for a die, by release 1.0's bump rule.

Each rail's bumps stand on a 50 um lattice, the other rail's lattice 25 um off in both directions, and the two
arrays mirror each other through the die's centre. The lattice is fixed by the die up to which rail takes the lower
of the two offsets in x and in y; each bump then lands on the nearest m9 strap of its own rail, one source point a
bump. Usage: bump_sources.py DEF VDD_X VDD_Y, where VDD_X and VDD_Y are 'low' or 'high' (the VDD lattice's offset in
that direction is the lower or the higher of the two that the mirror allows). Prints the [power] source lists.
"""
import re
import sys

PITCH = 50.0


def straps(def_text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    start = def_text.index("\nSPECIALNETS")
    section = def_text[start:def_text.index("END SPECIALNETS", start)]
    found = {}
    net = None
    for line in section.split("\n"):
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1)
            found[net] = set()
        match = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( (?:\d+|\*) \d+ \)", line)
        if match and net:
            found[net].add(int(match.group(1)) / units)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text)
    width, height = (int(die.group(3)) - int(die.group(1))) / units, (int(die.group(4)) - int(die.group(2))) / units
    if not found.get("VDD") or not found.get("VSS"):
        sys.exit("bump sources: no m9 straps of VDD and VSS in the DEF")
    return found, width, height


def offsets(length):
    # a mirror through the centre takes x0 + 50 i to length - x0 - 50 i, which must be x0 + 25 + 50 k
    first = ((length - PITCH / 2) / 2) % (PITCH / 2)
    return first, first + PITCH / 2


def main():
    if len(sys.argv) != 4 or sys.argv[2] not in ("low", "high") or sys.argv[3] not in ("low", "high"):
        sys.exit(__doc__)
    found, width, height = straps(open(sys.argv[1]).read())
    x_low, x_high = offsets(width)
    y_low, y_high = offsets(height)
    vdd_x = x_low if sys.argv[2] == "low" else x_high
    vdd_y = y_low if sys.argv[3] == "low" else y_high
    vss_x = x_high if vdd_x == x_low else x_low
    vss_y = y_high if vdd_y == y_low else y_low
    print(f"# die {width:.3f} x {height:.3f} um; VDD lattice from ({vdd_x:.3f}, {vdd_y:.3f}), VSS from ({vss_x:.3f}, {vss_y:.3f})")
    for net, x0, y0 in (("VDD", vdd_x, vdd_y), ("VSS", vss_x, vss_y)):
        points = []
        y = y0
        while y < height:
            x = x0
            while x < width:
                strap = min(found[net], key=lambda s: abs(s - x))
                if abs(strap - x) > 5.0:
                    sys.exit(f"bump sources: no {net} strap within 5 um of x = {x:.3f}")
                points.append(f'["M9", {strap:.3f}, {y:.2f}]')
                x += PITCH
            y += PITCH
        print(f"sources.{net} = [")
        for row in range(0, len(points), 4):
            print("  " + ", ".join(points[row:row + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
