#!/usr/bin/env python3
"""Spare map of a routed layout: every spare_* cell with its master, place and the units nearest to it.

Usage: spare_map.py [--map ECO_MAP.tsv] DEF OUT.tsv. Units are the first level of a cell's hierarchical name (u_conv,
u_weights, ...); for each spare cell the three units with the most cells within 10 um of its centre are listed with
their counts. With an ECO map, each row also says whether the metal-only change uses the cell and gives its pins and
nets from the DEF. Fails when the DEF has no spare cell, or a spare cell that is not placed, and when a spare cell of
the map is missing from the DEF, has another master there, or has a pin on another net than the map's new one.
"""
import bisect
import re
import sys
from pathlib import Path

RADIUS = 10.0
MAP_HEADER = ["cell", "master", "pin", "old_net", "new_net", "reason"]


# ECO map rows (cell, master, pin, old net, new net, reason); a cell named twice keeps one master
def read_map(path):
    rows = []
    masters = {}
    header = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if not header:
            if fields != MAP_HEADER:
                sys.exit(f"eco map {path}: line {number} is no header {' '.join(MAP_HEADER)}")
            header = True
            continue
        if len(fields) != len(MAP_HEADER) or not all(fields):
            sys.exit(f"eco map {path}: line {number} has not six filled fields")
        cell, master = fields[0], fields[1]
        if masters.setdefault(cell, master) != master:
            sys.exit(f"eco map {path}: line {number} gives {cell} as {master}, an earlier line as {masters[cell]}")
        rows.append(tuple(fields))
    if not rows:
        sys.exit(f"eco map {path}: no rows")
    return rows


# spare cells that the map uses, with their masters
def used_spares(rows):
    return {row[0]: row[1] for row in rows if row[0].startswith("spare_")}


# pins and nets of the named cells from the DEF's NETS section, escapes dropped
def cell_nets(text, names):
    start = text.index("\nNETS ")
    section = text[start:text.index("\nEND NETS", start)]
    nets = {name: {} for name in names}
    for entry in section.split(";"):
        if "spare_" not in entry:
            continue
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        connections = re.split(r"\s\+\s", match.group(2) + " ", maxsplit=1)[0]
        for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            cell = cell.replace("\\", "")
            if cell in nets:
                nets[cell][pin] = match.group(1).replace("\\", "")
    return nets


def main():
    arguments = sys.argv[1:]
    map_path = None
    if arguments[:1] == ["--map"] and len(arguments) > 1:
        map_path = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 2:
        sys.exit(__doc__)
    rows = read_map(map_path) if map_path else []
    used = used_spares(rows)
    text = open(arguments[0]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    spares, others = [], []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.group(1).replace("\\", ""), match.group(2), match.group(3)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if name.startswith("spare_"):
            if not place:
                sys.exit(f"spare map: {name} is not placed")
            spares.append((name, master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)))
        elif place and "." in name and not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            others.append((int(place.group(2)) / units, int(place.group(3)) / units, name.split(".")[0]))
    if not spares:
        sys.exit("spare map: no spare_* cell in the DEF")

    # the map's spare cells against the layout: the same masters, and each changed pin on its new net
    nets = {}
    if map_path:
        masters = {spare[0]: spare[1] for spare in spares}
        faults = [f"{name} of the map is no spare cell of the DEF" for name in sorted(set(used) - set(masters))]
        faults += [f"{name} is a {masters[name]} in the DEF, a {master} in the map"
                   for name, master in sorted(used.items()) if name in masters and masters[name] != master]
        nets = cell_nets(text, list(masters))
        for cell, master, pin, old_net, new_net, reason in rows:
            if cell in used and cell in masters and nets[cell].get(pin, "-") != new_net.replace("\\", ""):
                faults.append(f"{cell} {pin} is on {nets[cell].get(pin, '-')} in the DEF, on {new_net} in the map")
        if faults:
            sys.exit("\n".join(f"spare map: {fault}" for fault in faults[:20]))

    others.sort()
    xs = [item[0] for item in others]
    with open(arguments[1], "w") as out:
        if map_path:
            out.write("# spare cells of the routed layout, generated by scripts/spare_map.py from the final DEF and "
                      f"{map_path}\n")
            out.write("cell\tmaster\tx_um\ty_um\torient\tnearest_units\tuse\tnets\n")
        else:
            out.write("# spare cells of the routed layout, generated by scripts/spare_map.py from the final DEF\n")
            out.write("cell\tmaster\tx_um\ty_um\torient\tnearest_units\n")
        for name, master, x, y, orient in sorted(spares):
            counts = {}
            for index in range(bisect.bisect_left(xs, x - RADIUS), bisect.bisect_right(xs, x + RADIUS)):
                ox, oy, unit = others[index]
                if (ox - x) ** 2 + (oy - y) ** 2 <= RADIUS ** 2:
                    counts[unit] = counts.get(unit, 0) + 1
            near = sorted(counts.items(), key=lambda item: (-item[1], item[0]))[:3]
            listed = ",".join(f"{unit}:{count}" for unit, count in near) or "none"
            row = f"{name}\t{master}\t{x:.3f}\t{y:.3f}\t{orient}\t{listed}"
            if map_path:
                pins = ",".join(f"{pin}={net}" for pin, net in sorted(nets[name].items())) or "-"
                row += f"\t{'used' if name in used else 'free'}\t{pins}"
            out.write(row + "\n")
    clusters = len({s[0].rsplit('_', 1)[0] for s in spares})
    print(f"spare map: {len(spares)} spare cells in {clusters} clusters" + (f", {len(used)} used" if map_path else ""))


if __name__ == "__main__":
    main()
