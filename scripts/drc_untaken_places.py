#!/usr/bin/env python3
"""Where the windows that no DRC draw took lie on a layout.

Reads a coverage table written by scripts/drc_coverage.py (runs/drc_coverage_LEVEL.csv),
the layout's final DEF and the macros' LEFs, and counts the untaken windows that lie at
least half over a macro, those on the die's edge (first or last column or row) outside
that, and the rest. Exits non-zero when the table has no window rows or no die line, or
when the DEF places no macro that the LEFs size.

  python3 scripts/drc_untaken_places.py --csv runs/drc_coverage_koala_sr_1g25.csv \
      --def build/koala_sr_1g25/6_final.def --lef PLATFORM/lef/fakeram_256x128.lef ...
"""
import argparse
import csv
import re
import sys


def fail(msg):
    sys.exit(f"drc_untaken_places: {msg}")


ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
ap.add_argument("--csv", required=True)
ap.add_argument("--def", dest="defp", required=True)
ap.add_argument("--lef", action="append", required=True)
ap.add_argument("--list", action="store_true", help="print the class of each untaken window")
a = ap.parse_args()

sizes = {}
for lef in a.lef:
    text = open(lef).read()
    for m in re.finditer(r"^MACRO (\S+)\s*\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[m.group(1)] = (float(m.group(2)), float(m.group(3)))

macros = []
units = None
for line in open(a.defp):
    if units is None:
        m = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if m:
            units = int(m.group(1))
        continue
    m = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
    if m and m.group(2) in sizes:
        w, h = sizes[m.group(2)]
        if m.group(5) in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = int(m.group(3)) / units, int(m.group(4)) / units
        macros.append((m.group(1), x, y, x + w, y + h))
if not macros:
    fail(f"no macro of {sorted(sizes) or 'the LEFs'} placed in {a.defp}")

die = None
rows = []
with open(a.csv) as f:
    body = []
    for line in f:
        if line.startswith("# die_um:"):
            die = tuple(float(v) for v in line.split(":", 1)[1].split())
        elif not line.startswith("#"):
            body.append(line)
    rows = list(csv.DictReader(body))
if die is None or len(die) != 4:
    fail(f"no die line in {a.csv}")
if not rows or "draws" not in rows[0]:
    fail(f"no window rows in {a.csv}")
last_col = max(int(r["column"]) for r in rows)
last_row = max(int(r["row"]) for r in rows)

count = {"macro": 0, "edge": 0, "logic": 0}
for r in rows:
    if r["draws"] != "0":
        continue
    x0, y0, x1, y1 = (float(r[k]) for k in ("x0_um", "y0_um", "x1_um", "y1_um"))
    area = (x1 - x0) * (y1 - y0)
    over = sum(max(0.0, min(x1, m[3]) - max(x0, m[1])) * max(0.0, min(y1, m[4]) - max(y0, m[2]))
               for m in macros)
    col, row = int(r["column"]), int(r["row"])
    if over >= 0.5 * area:
        cls = "macro"
    elif col in (0, last_col) or row in (0, last_row):
        cls = "edge"
    else:
        cls = "logic"
    count[cls] += 1
    if a.list:
        print(r["window"], cls)
total = sum(count.values())
print(f"{a.csv}: {total} untaken windows: {count['macro']} at least half over one of "
      f"{len(macros)} macros, {count['edge']} on the die's edge outside them, {count['logic']} elsewhere")
