import csv
import json
import re
import subprocess
import sys
from pathlib import Path


def source_commit():
    commit = subprocess.run(["git", "describe", "--always"], capture_output=True, text=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
    changed = [line[3:] for line in status.splitlines() if not line.endswith(".csv")]
    return commit + ("-dirty" if changed else "")

LIMIT_PS = 1.0


def port_slacks(rows, ports):
    worst = {}
    for side, endpoint, startpoint, slack in rows:
        for name in (endpoint, startpoint):
            if name in ports:
                key = (name, side)
                worst[key] = min(worst.get(key, slack), slack)
    return worst


def signoff_rows(path):
    rows, ports = [], set()
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            rows.append((fields[1], fields[5], fields[6], float(fields[4]) * 1000))
        elif fields[0] == "port":
            ports.add(fields[1])
    if not rows or not ports:
        sys.exit(f"{path}: no slacks or no ports")
    return rows, ports


def handoff_rows(path):
    rows = []
    for line in path.read_text().splitlines():
        side, endpoint, startpoint, slack = line.split("\t")
        rows.append((side, endpoint, startpoint, float(slack)))
    if not rows:
        sys.exit(f"{path}: no slacks")
    return rows


def folded_arrivals(path):
    text = path.read_text()
    register = re.search(r"^# (\S+), the register nearest the mean arrival", text, re.MULTILINE)
    late = re.search(r"^set late_arrival (\S+)$", text, re.MULTILINE)
    early = re.search(r"^set early_arrival (\S+)$", text, re.MULTILINE)
    if not (register and late and early):
        sys.exit(f"{path}: no reference register or arrivals")
    return register.group(1), float(late.group(1)), float(early.group(1))


def write_table(path, header, rows):
    with path.open("w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def main():
    # the views' name, for a later release whose views stand under a name of their own
    global view_name
    view_name = "koala_sr"
    if len(sys.argv) > 2 and sys.argv[1] == "--view-name":
        view_name = sys.argv[2]
        del sys.argv[1:3]
    signoff_dir, views_dir, handoff_dir, table = (Path(word) for word in sys.argv[1:5])
    modes, corners = sys.argv[5].split(), sys.argv[6].split()
    measure_only = len(sys.argv) > 8 and sys.argv[8] == "measure"

    results, summary, arrivals, faults = [], [], [], 0
    for mode in modes:
        for corner in corners:
            signoff, ports = signoff_rows(signoff_dir / "timing" / mode / corner.upper() / "sta.tsv")
            handoff = handoff_rows(handoff_dir / f"{mode}.{corner}.tsv")
            register, late, early = folded_arrivals(views_dir / f"{view_name}.{mode}.{corner}.sdc")
            if mode == modes[0]:
                arrivals.append([corner.upper(), register, f"{late:.2f}", f"{early:.2f}"])
            expected = port_slacks(signoff, ports)
            measured = port_slacks(handoff, ports)
            for side, check, arrival in (("max", "setup", late), ("min", "hold", early)):
                keys = sorted(key for key in set(expected) | set(measured) if key[1] == side)
                differences = []
                for key in keys:
                    before, after = expected.get(key), measured.get(key)
                    if before is None or after is None:
                        faults += 1
                        print(f"FAIL {key[0]} {mode} {corner} {check}: timed on one side only")
                        results.append([key[0], mode, corner, check, before, after, ""])
                        continue
                    difference = after - before
                    differences.append(abs(difference))
                    if abs(difference) > LIMIT_PS:
                        faults += 1
                        print(f"FAIL {key[0]} {mode} {corner} {check}: {after:.2f} ps against {before:.2f} ps")
                    results.append([key[0], mode, corner, check, f"{before:.2f}", f"{after:.2f}", f"{difference:+.2f}"])
                worst = min((key for key in keys if key in expected), key=lambda key: expected[key])
                summary.append([mode, corner.upper(), check, register, f"{arrival:.2f}", len(keys), worst[0],
                                f"{expected[worst]:.2f}", f"{measured.get(worst, float('nan')):.2f}",
                                f"{max(differences, default=0):.2f}"])

    write_table(table, ["port", "mode", "corner", "check", "sign-off slack (ps)", "handed-off slack (ps)",
                        "difference (ps)"], results)
    write_table(table.with_name(table.stem + "_summary.csv"),
                ["mode", "corner", "check", "reference register", "arrival folded in (ps)", "ports",
                 "least slack at", "sign-off (ps)", "handed-off (ps)", "largest difference (ps)"], summary)
    write_table(Path(sys.argv[7]), ["corner", "reference register", "late arrival (ps)", "early arrival (ps)"], arrivals)
    commit = source_commit()
    inputs = json.loads((signoff_dir / "report.json").read_text())["inputs"]
    # the final DEF of the build whose views are compared
    final_def = str(views_dir.parent / "6_final.def")
    if final_def not in inputs:
        sys.exit(f"{signoff_dir}/report.json: {final_def} is not among its inputs")
    layout = inputs[final_def]
    largest = max(float(row[-1]) for row in summary)
    write_table(table.with_name(table.stem + "_run.csv"),
                ["command", "commit", "sign-off layout (DEF sha256)", "port slacks", "largest difference (ps)", "over 1 ps"],
                [["make handoff-spef" if measure_only else "make handoff-check", commit, layout[:16], len(results), f"{largest:.2f}", faults]])

    print(f"{len(results)} port slacks compared, largest difference {largest:.2f} ps, {faults} over {LIMIT_PS} ps or unmatched")
    sys.exit(1 if faults and not measure_only else 0)


main()
