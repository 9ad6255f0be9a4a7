#!/usr/bin/env python3
"""The map check on planted faults: each bad copy of the map must fail with its own message, and the map must pass.

Usage: eco_map_selftest.py FOLDER MAP.tsv SPARES.tsv CELLS.lef [CELLS.lef ...]
"""
import os
import subprocess
import sys


def run(map_path, spares, lefs):
    result = subprocess.run([sys.executable, "scripts/eco_map_check.py", map_path, spares] + lefs,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    folder, map_path, spares, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    os.makedirs(folder, exist_ok=True)
    lines = open(map_path).read().splitlines(keepends=True)
    rows = [index for index, line in enumerate(lines) if not line.startswith("#") and not line.startswith("cell\t")]
    spare_row = next(index for index in rows if lines[index].startswith("spare_") and "\tA\t" in lines[index])
    cell = lines[spare_row].split("\t")[0]

    def replaced(index, column, value):
        fields = lines[index].rstrip("\n").split("\t")
        fields[column] = value
        copy = list(lines)
        copy[index] = "\t".join(fields) + "\n"
        return copy

    cases = [
        ("unknown_spare", replaced(spare_row, 0, "spare_99_nand2a"), "spare_99_nand2a is not in the spare map"),
        ("master", replaced(spare_row, 1, "NOR2x1_ASAP7_75t_R"), "is NAND2x1_ASAP7_75t_R in the spare map"),
        ("not_free", replaced(spare_row, 3, "_00001_"), "is on _00001_, not free"),
        ("floating", replaced(spare_row, 4, "-"), "is left without a net"),
        ("twice", lines + [lines[spare_row]], "is changed twice"),
        ("left_on_tie", [line for index, line in enumerate(lines) if index != spare_row], "is left on its tie"),
        ("short_line", lines + ["spare_00_nand2a\tNAND2x1_ASAP7_75t_R\n"], "fields, six wanted"),
    ]
    failed = 0
    for name, copy, message in cases:
        path = os.path.join(folder, f"{name}.tsv")
        open(path, "w").writelines(copy)
        code, text = run(path, spares, lefs)
        if code == 0 or message not in text:
            print(f"selftest {name}: the check did not fail with '{message}' (exit {code})")
            failed += 1
        else:
            print(f"selftest {name}: fails as planted ({message})")
    code, text = run(map_path, spares, lefs)
    if code != 0:
        print(f"selftest: the committed map fails\n{text}")
        failed += 1
    else:
        print(f"selftest: the committed map passes, with {cell} as the planted cell")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
