#!/usr/bin/env python3
"""Own check of a metal-only map against the spare map of the layout that it changes.

Usage: eco_map_check.py MAP.tsv SPARES.tsv CELLS.lef [CELLS.lef ...]

Every spare cell that the map names must be in the spare map with the master that the map gives, and free there:
its inputs come off its cluster's tie and its outputs had no net. Each pin is changed once, every input of a used
spare gets a net, and a row on an ordinary cell moves a pin from one net to another. Fails on the first line it
cannot read.
"""
import re
import sys


def inputs_of(lef_paths):
    pins = {}
    for path in lef_paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            pins[macro.group(1)] = {pin.group(1) for pin in re.finditer(r"PIN (\S+)\s+DIRECTION INPUT", macro.group(2))}
    if not pins:
        sys.exit("map check: no macro in the LEFs")
    return pins


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    map_path, spares_path = sys.argv[1:3]
    inputs = inputs_of(sys.argv[3:])
    spares = {}
    for number, line in enumerate(open(spares_path), 1):
        if line.startswith("#") or line.startswith("cell\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 2:
            sys.exit(f"map check: {spares_path}:{number} cannot be read")
        spares[fields[0]] = fields[1]
    if not spares:
        sys.exit(f"map check: {spares_path} lists no spare cell")

    faults, seen, used = [], set(), {}
    rows = 0
    for number, line in enumerate(open(map_path), 1):
        if line.startswith("#") or line.startswith("cell\t") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6 or not all(fields[:5]):
            sys.exit(f"map check: {map_path}:{number} has {len(fields)} fields, six wanted")
        cell, master, pin, old, new, reason = fields
        rows += 1
        if (cell, pin) in seen:
            faults.append(f"{cell} {pin} is changed twice")
        seen.add((cell, pin))
        if master not in inputs:
            faults.append(f"{cell}: master {master} is in no LEF")
            continue
        if not cell.startswith("spare_"):
            if old == "-" or new == "-" or old == new:
                faults.append(f"{cell} {pin}: a pin of an ordinary cell must move from one net to another")
            continue
        if cell not in spares:
            faults.append(f"{cell} is not in the spare map")
            continue
        if spares[cell] != master:
            faults.append(f"{cell} is {spares[cell]} in the spare map, not {master}")
        tie = cell.rsplit("_", 1)[0] + "_tie_lo"
        if pin in inputs[master]:
            if old != tie:
                faults.append(f"{cell} {pin} is on {old}, not free on {tie}")
            if new == "-" or new == tie:
                faults.append(f"{cell} {pin} is left without a net")
        elif old != "-":
            faults.append(f"{cell} {pin} had net {old}, not free")
        used.setdefault(cell, set()).add(pin)
        if not reason.strip():
            faults.append(f"{cell} {pin} gives no reason")
    if rows == 0:
        sys.exit(f"map check: {map_path} has no row")
    for cell, pins in sorted(used.items()):
        master = spares.get(cell)
        if master in inputs:
            for pin in sorted(inputs[master] - pins):
                faults.append(f"{cell} {pin} is left on its tie on a used spare")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"map check: {rows} rows, {len(used)} spare cells used, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
