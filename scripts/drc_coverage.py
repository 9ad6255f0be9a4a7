import argparse
import csv
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
import textwrap
from multiprocessing import Pool
from pathlib import Path

import klayout.db as db
import numpy as np

WINDOW_UM = 10.0

# a standard cell that straddles a window edge is taken whole, so some of its
# shapes lie up to about 0.6 um outside the window
TOUCH_UM = 1.0
STRAY_SHAPES = 64

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows; --seed draws others")
MARKER = re.compile(r"\S+( -?\d+(\.\d+)?){4}")
WINDOW_FILE = re.compile(r"window(\d+)\.(gds|log|log\.cmd|lyrdb)")
OTHER_FILES = {"deck.drc", "violations.txt"}


class CoverageError(Exception):
    pass


def fail(folder, text):
    raise CoverageError(f"{folder}: {text}")


# window shapes

def locate(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        return {"error": f"{len(tops)} top cells"}
    top = tops[0]
    die = top.bbox()
    boxes = []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.bbox()
            if box != die:
                boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        return {"error": "no shapes besides the die boundary"}
    shapes = np.array(boxes, dtype=np.int64)

    # grid of the die
    dbu = layout.dbu
    columns = math.ceil(die.width() * dbu / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() * dbu / WINDOW_UM - 1e-9)
    xs = np.array([die.left + die.width() * c / columns for c in range(columns + 1)])
    ys = np.array([die.bottom + die.height() * r / rows for r in range(rows + 1)])

    # shapes touching each grid cell, widened by the tolerance
    touch = TOUCH_UM / dbu
    in_column = (shapes[:, 0][None, :] <= xs[1:, None] + touch) & (shapes[:, 2][None, :] >= xs[:-1, None] - touch)
    in_row = (shapes[:, 1][None, :] <= ys[1:, None] + touch) & (shapes[:, 3][None, :] >= ys[:-1, None] - touch)
    counts = in_column.astype(np.int32) @ in_row.astype(np.int32).T
    order = np.argsort(counts, axis=None, kind="stable")[::-1]
    best = np.unravel_index(order[0], counts.shape)
    second = np.unravel_index(order[1], counts.shape)
    total = len(shapes)
    return {
        "top": top.name,
        "die": (die.left, die.bottom, die.right, die.top),
        "dbu": dbu,
        "grid": (columns, rows),
        "cell": (int(best[0]), int(best[1])),
        "shapes": total,
        "stray": int(total - counts[best]),
        "second_stray": int(total - counts[second]),
    }


def locate_all(paths, jobs, cache):
    # results are kept by file size and date, since a draw's folder is emptied and rewritten whole
    known = {}
    if cache and cache.is_file():
        known = json.loads(cache.read_text())
    stamps = {path: [path.stat().st_size, path.stat().st_mtime_ns] for path in paths}
    located = {}
    todo = []
    for path in paths:
        entry = known.get(str(path.resolve()))
        if entry and entry["stamp"] == stamps[path]:
            located[path] = {key: tuple(value) if isinstance(value, list) else value
                             for key, value in entry["window"].items()}
        else:
            todo.append(path)
    if todo:
        with Pool(jobs) as pool:
            located.update(zip(todo, pool.map(locate, todo, chunksize=4)))
    if cache:
        for path in todo:
            known[str(path.resolve())] = {"stamp": stamps[path], "window": located[path]}
        cache.write_text(json.dumps(known))
    return located


# one draw's folder

def read_report(folder, level):
    report_path = folder / "report.json"
    if not report_path.is_file():
        fail(folder, "no report.json")
    try:
        report = json.loads(report_path.read_text())
        check = report["checks"]["drc"]
    except (ValueError, KeyError):
        fail(folder, "report.json holds no drc check")
    if check.get("status") not in ("pass", "fail"):
        fail(folder, f"drc check status is {check.get('status')!r}")
    counts = None
    for note in check.get("notes", []):
        match = NOTE.fullmatch(note)
        if match:
            counts = int(match.group(1)), int(match.group(2))
        elif "window" in note:
            fail(folder, f"unparsed line in the drc notes: {note!r}")
    if counts is None:
        fail(folder, "no DRC window data: the drc check names no sample of windows")
    inputs = report.get("inputs", {})
    layout = {}
    for suffix in ("def", "gds"):
        key = f"build/{level}/6_final.{suffix}"
        if key not in inputs:
            fail(folder, f"report.json lists no input {key}")
        layout[suffix] = inputs[key]
    figures = check.get("figures", {})
    try:
        violations = int(figures["drc_violations"]["value"])
        stock = int(figures["drc_stock_markers"]["value"])
    except (KeyError, TypeError, ValueError):
        fail(folder, "report.json has no drc marker figures")
    return {
        "top": report.get("top"),
        "status": check["status"],
        "taken": counts[0],
        "total": counts[1],
        "violations": violations,
        "stock": stock,
        "def": layout["def"],
        "gds": layout["gds"],
    }


def read_folder(folder):
    drc = folder / "drc"
    if not drc.is_dir():
        fail(folder, "no DRC window data: no drc folder")
    windows = {}
    for path in drc.iterdir():
        match = WINDOW_FILE.fullmatch(path.name)
        if match:
            windows.setdefault(int(match.group(1)), {})[match.group(2)] = path
        elif path.name not in OTHER_FILES:
            fail(folder, f"unexpected file drc/{path.name}")
    if not windows:
        fail(folder, "no DRC window data: no drc/window*.gds")
    if sorted(windows) != list(range(len(windows))):
        fail(folder, "window files are not numbered from 0 without gaps")
    for index, files in sorted(windows.items()):
        missing = {"gds", "log", "lyrdb"} - set(files)
        if missing:
            fail(folder, f"window{index} has no {', '.join(sorted(missing))}")
        lines = [line for line in files["log"].read_text().splitlines() if line.strip()]
        if lines != ["DECK FINISHED"]:
            odd = next((line for line in lines if line != "DECK FINISHED"), "no line")
            fail(folder, f"unparsed line in drc/window{index}.log: {odd!r}")

    markers = 0
    violations = drc / "violations.txt"
    if not violations.is_file():
        fail(folder, "no drc/violations.txt")
    with violations.open() as file:
        for number, line in enumerate(file, 1):
            if not MARKER.fullmatch(line.rstrip("\n")):
                fail(folder, f"unparsed line {number} in drc/violations.txt: {line.rstrip()!r}")
            markers += 1
    return [windows[index]["gds"] for index in sorted(windows)], markers


def read_draws(level, draws, jobs, cache):
    entries = []
    for seed, folder, source in draws:
        report = read_report(folder, level)
        gds_files, markers = read_folder(folder)
        if len(gds_files) != report["taken"]:
            fail(folder, f"{len(gds_files)} window shapes, the drc note says {report['taken']}")
        if markers != report["violations"] + report["stock"]:
            fail(folder, f"{markers} markers in violations.txt, the report counts "
                         f"{report['violations']} + {report['stock']}")
        entries.append((seed, folder, source, report, gds_files))

    paths = [path for entry in entries for path in entry[4]]
    located = locate_all(paths, jobs, cache)

    results = []
    reference = None
    shapes_of = {}
    for seed, folder, source, report, gds_files in entries:
        cells = []
        for path in gds_files:
            window = located[path]
            name = f"{folder}/drc/{path.name}"
            if "error" in window:
                fail(folder, f"drc/{path.name}: {window['error']}")
            if window["top"] != report["top"]:
                fail(folder, f"drc/{path.name} has top cell {window['top']}, not {report['top']}")
            # the window must be the one cell that nearly every shape touches
            if window["stray"] > STRAY_SHAPES:
                fail(folder, f"drc/{path.name}: {window['stray']} of {window['shapes']} shapes "
                             f"lie outside the best grid cell")
            if window["second_stray"] < 4 * STRAY_SHAPES:
                fail(folder, f"drc/{path.name}: two grid cells fit its shapes")
            key = (window["die"], window["dbu"], window["grid"], report["total"], report["def"], report["gds"])
            if reference is None:
                reference = key
                columns, rows = window["grid"]
                if columns * rows != report["total"]:
                    fail(folder, f"a grid of {columns} x {rows} windows of {WINDOW_UM:g} um "
                                 f"does not give the {report['total']} windows that the check names")
            elif key != reference:
                fail(folder, f"drc/{path.name} is not of the same layout, die or grid as the first draw")
            cell = window["cell"]
            if shapes_of.setdefault(cell, window["shapes"]) != window["shapes"]:
                fail(folder, f"drc/{path.name} holds {window['shapes']} shapes, another draw's "
                             f"window at the same place {shapes_of[cell]}")
            cells.append((cell, window, name))
        taken = [cell for cell, _, _ in cells]
        if len(set(taken)) != len(taken):
            fail(folder, "two window shapes of one draw lie at the same place")
        results.append({"seed": seed, "folder": folder, "source": source, "report": report, "cells": cells})
    die, dbu, grid = reference[0], reference[1], reference[2]
    return results, die, dbu, grid


# record

def window_box(cell, die, dbu, grid):
    column, row = cell
    columns, rows = grid
    width, height = die[2] - die[0], die[3] - die[1]
    return (
        (die[0] + width * column / columns) * dbu,
        (die[1] + height * row / rows) * dbu,
        (die[0] + width * (column + 1) / columns) * dbu,
        (die[1] + height * (row + 1) / rows) * dbu,
    )


def window_name(cell):
    return f"c{cell[0]:02d}r{cell[1]:02d}"


def command_line():
    return shlex.join(["python3", "scripts/drc_coverage.py"] + sys.argv[1:])


def paragraph(text):
    return textwrap.wrap(text, width=76, break_on_hyphens=False, break_long_words=False) + [""]


def write_csv(path, header, comments, rows):
    with open(path, "w", newline="") as file:
        for comment in comments:
            file.write(f"# {comment}\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def read_csv(path):
    comments = {}
    lines = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("# "):
            key, _, value = line[2:].partition(": ")
            comments[key] = value
        else:
            lines.append(line)
    return comments, list(csv.DictReader(lines))


def write_layout(out, level, label, results, die, dbu, grid):
    columns, rows = grid
    taken_by = {}
    extra_by = {}
    draw_rows = []
    seen = set()
    counted = [draw for draw in results if draw["source"] != "extra"]
    extra = [draw for draw in results if draw["source"] == "extra"]
    for draw in counted + extra:
        cells = [cell for cell, _, _ in draw["cells"]]
        new = [cell for cell in cells if cell not in seen]
        if draw["source"] == "extra":
            untaken_after = ""
            for cell in cells:
                extra_by.setdefault(cell, []).append(draw["seed"])
        else:
            seen.update(cells)
            untaken_after = columns * rows - len(seen)
            for cell in cells:
                taken_by.setdefault(cell, []).append(draw["seed"])
        report = draw["report"]
        draw_rows.append([
            draw["seed"], draw["folder"], draw["source"], len(cells), len(new), untaken_after,
            report["status"], report["violations"], report["stock"],
            max(window["stray"] for _, window, _ in draw["cells"]),
            report["def"], report["gds"],
        ])

    shapes = {cell: window["shapes"] for draw in results for cell, window, _ in draw["cells"]}
    window_rows = []
    for row in range(rows):
        for column in range(columns):
            cell = (column, row)
            box = window_box(cell, die, dbu, grid)
            seeds = taken_by.get(cell, [])
            window_rows.append([window_name(cell), column, row] + [f"{value:.3f}" for value in box]
                               + [len(seeds), " ".join(map(str, seeds)),
                                  " ".join(map(str, extra_by.get(cell, []))), shapes.get(cell, "")])

    comments = [
        f"generated by scripts/drc_coverage.py from the DRC folders of {level}; "
        f"command: {command_line()}",
        f"label: {label}",
        f"die_um: {die[0] * dbu:g} {die[1] * dbu:g} {die[2] * dbu:g} {die[3] * dbu:g}",
        f"grid: {columns} {rows}",
        f"touch_um: {TOUCH_UM:g}",
    ]
    write_csv(out / f"drc_coverage_{level}_draws.csv",
              ["seed", "folder", "source", "windows", "first_taken", "untaken_after", "drc_status",
               "drc_violations", "stock_markers", "max_stray_shapes", "def_sha256", "gds_sha256"],
              comments, draw_rows)
    write_csv(out / f"drc_coverage_{level}.csv",
              ["window", "column", "row", "x0_um", "y0_um", "x1_um", "y1_um", "draws", "seeds",
               "extra_seeds", "shapes"],
              comments, window_rows)


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [rule]


def seed_ranges(seeds):
    seeds = sorted(seeds)
    parts = []
    start = previous = None
    for seed in seeds + [None]:
        if seed is not None and previous is not None and seed == previous + 1:
            previous = seed
            continue
        if start is not None:
            parts.append(str(start) if start == previous else f"{start} to {previous}")
        start = previous = seed
    return ", ".join(parts)


def draw_name(draw):
    if draw["seed"] == "default":
        return f"the whole sign-off's draw (no ``--seed``) in ``{draw['folder']}``"
    return f"seed {draw['seed']} in ``{draw['folder']}``"


def numbered(draws):
    return [int(draw["seed"]) for draw in draws if draw["seed"] != "default"]


def layout_section(level, comments, draws, windows):
    columns, rows = map(int, comments["grid"].split())
    x0, y0, x1, y1 = map(float, comments["die_um"].split())
    total = columns * rows
    untaken = [window for window in windows if window["draws"] == "0"]
    taken = total - len(untaken)
    extra = [draw for draw in draws if draw["source"] == "extra"]
    earlier = [draw for draw in draws if draw["source"] == "earlier"]
    new = [draw for draw in draws if draw["source"] == "new"]
    counted = earlier + new
    failed = [draw for draw in draws if draw["drc_status"] != "pass" or draw["drc_violations"] != "0"]
    title = comments["label"] or level
    lines = [title, "-" * len(title), ""]

    lines += paragraph(
        f"Every draw's report lists the final DEF of ``{level}`` with SHA-256 "
        f"``{draws[0]['def_sha256']}`` and its GDS with ``{draws[0]['gds_sha256']}``. The die is "
        f"{x1 - x0:g} x {y1 - y0:g} um, so the grid has {columns} x {rows} = {total} windows of "
        f"{(x1 - x0) / columns:.3f} x {(y1 - y0) / rows:.3f} um, the count that the check's note names.")
    if earlier:
        earlier_shapes = sum(int(draw["windows"]) for draw in earlier)
        all_shapes = sum(int(draw["windows"]) for draw in counted)
        first = sum(int(draw["first_taken"]) for draw in earlier)
        lines += paragraph(
            f"{len(earlier)} of the {len(counted)} draws were made before this record, and their folders "
            f"were read as they stood: " + ", ".join(draw_name(d) for d in earlier)
            + f". They hold {earlier_shapes} of the {all_shapes} window files read, and {first} of the "
            f"{taken} windows taken were first taken by them.")
    if new:
        lines += paragraph(
            (f"{'The other' if earlier else 'All'} {len(new)} draws (seeds {seed_ranges(numbered(new))}) were"
             if len(new) > 1 else f"{'The other' if earlier else 'The'} draw (seed {new[0]['seed']}) was")
            + f" run for this record, into ``build/drc-{level}-s<seed>``.")
    if extra:
        def shared(one):
            return max(sum(1 for w in windows if one["seed"] in w["extra_seeds"].split()
                           and other["seed"] in w["seeds"].split()) for other in counted)

        lines += paragraph(
            "Draws marked extra ran past the limit of twenty and are not counted in the coverage: "
            + ", ".join(f"{draw_name(d)}, which shares at most {shared(d)} of its {d['windows']} windows "
                        f"with any counted draw" for d in extra)
            + f". {'They' if len(extra) > 1 else 'It'} took {sum(1 for w in untaken if w['extra_seeds'])} "
            f"of the windows that the counted draws left untaken.")
    if failed:
        lines += paragraph(
            f"DRC violations were found in {len(failed)} draws (seeds "
            f"{', '.join(d['seed'] for d in failed)}), "
            f"{sum(int(d['drc_violations']) for d in failed)} in all. This layout does not pass DRC.")
    else:
        lines += paragraph("Every draw passed, with no DRC violation in any window that it took.")

    lines += table(
        ["seed", "source", "windows taken", "first taken", "untaken after", "DRC", "violations",
         "stock markers"],
        [[d["seed"], d["source"], d["windows"], d["first_taken"], d["untaken_after"], d["drc_status"],
          d["drc_violations"], d["stock_markers"]] for d in draws],
    ) + [""]

    counts = {(int(w["column"]), int(w["row"])): int(w["draws"]) for w in windows}
    lines += paragraph(
        "The map gives the number of counted draws that took each window, north at the top, with "
        "``.`` for a window never taken and ``*`` for ten draws or more.")
    lines += ["::", ""]
    for row in reversed(range(rows)):
        marks = "".join("." if counts[(c, row)] == 0 else "*" if counts[(c, row)] >= 10 else str(counts[(c, row)])
                        for c in range(columns))
        lines.append(f"  r{row:02d}  {marks}")
    lines += ["       " + "".join(str(c % 10) for c in range(columns)), ""]

    lines += paragraph(
        f"After {len(counted)} draws, {taken} of the {total} windows were taken at least once and "
        f"{len(untaken)} never were. "
        + ("These are unchecked by DRC:" if untaken else "No window is left unchecked."))
    if untaken:
        header = ["window", "x0 (um)", "y0 (um)", "x1 (um)", "y1 (um)"]
        body = [[w["window"], w["x0_um"], w["y0_um"], w["x1_um"], w["y1_um"]] for w in untaken]
        if extra:
            header.append("extra draw")
            body = [row + [w["extra_seeds"]] for row, w in zip(body, untaken)]
        lines += table(header, body)
        lines.append("")
    return lines


def write_record(out):
    lines = ["DRC window coverage", "===================", ""]
    lines += paragraph(
        "Generated by ``scripts/drc_coverage.py`` from the ``drc_coverage_*.csv`` files beside it, each "
        "of which names the command that wrote it.")
    lines += paragraph(
        "On ASAP7 the sign-off's DRC deck runs on a sample of the die's windows in each draw, weighted "
        "toward windows with many wires, and ``--seed`` chooses the draw. A draw is run as "
        "``signoff run CONFIG --only drc --seed N -j 2 --out FOLDER``, and "
        "``scripts/drc_draws.sh CONFIG FIRST_SEED`` runs them two at a time. The check's note names "
        "the sample and the total (the deck ran on 74 of the die's 368 windows, for example), and the "
        "folder keeps each window's shapes as ``drc/windowN.gds``, where N is the order within the draw "
        "and not a place. Draws are added until fewer than ten windows are untaken or twenty "
        "draws have run, and the windows left untaken are unchecked.")
    lines += paragraph(
        f"The place of each window is therefore read from its shapes. The grid has as many columns and "
        f"rows as {WINDOW_UM:g} um windows need to cover the die, and the die is split evenly among "
        f"them. A draw is read only when that grid holds exactly the window count of the note. Each "
        f"window file is matched to the grid cell that most of its shapes touch, with {TOUCH_UM:g} um "
        f"of tolerance, because a cell that straddles the window's edge is kept whole. The match fails "
        f"unless all but at most {STRAY_SHAPES} shapes touch that cell and at least {4 * STRAY_SHAPES} "
        f"miss the next best one. A window found in several draws must hold the same number of shapes "
        f"each time. Each draw's markers, window logs and layout sums are checked against its report, "
        f"and the script exits non-zero where any of this fails or a line is not understood.")
    for draws_csv in sorted(Path(out).glob("drc_coverage_*_draws.csv")):
        level = draws_csv.name[len("drc_coverage_"):-len("_draws.csv")]
        comments, draws = read_csv(draws_csv)
        _, windows = read_csv(Path(out) / f"drc_coverage_{level}.csv")
        lines += layout_section(level, comments, draws, windows)

    selftest = Path(out) / "drc_coverage_selftest.csv"
    if selftest.is_file():
        _, cases = read_csv(selftest)
        lines += ["Failures seen", "-------------", ""]
        lines += paragraph(
            "The script was run on copies of one draw's folder, one unchanged and two with bad inputs "
            "(``--self-test``):")
        lines += table(["input", "exit", "message"], [[c["case"], c["exit"], c["message"]] for c in cases])
        lines.append("")
    Path(out, "drc_coverage.rst").write_text("\n".join(lines))


# self-test

def self_test(config, seed, folder, out):
    cases = []
    with tempfile.TemporaryDirectory(prefix="drc_coverage_") as scratch:
        def copy(name):
            target = Path(scratch) / name
            (target / "drc").mkdir(parents=True)
            shutil.copy(folder / "report.json", target / "report.json")
            for path in (folder / "drc").iterdir():
                os.symlink(path.resolve(), target / "drc" / path.name)
            return target

        copy("unchanged")
        empty = copy("windows-removed")
        for path in (empty / "drc").glob("window*"):
            path.unlink()
        garbled = copy("marker-garbled")
        (garbled / "drc" / "violations.txt").unlink()
        text = (folder / "drc" / "violations.txt").read_text()
        (garbled / "drc" / "violations.txt").write_text(text + "M2.S.1 12.5 40.0 12.6\n")

        for name, expect_pass in (("unchanged", True), ("windows-removed", False), ("marker-garbled", False)):
            run = subprocess.run(
                [sys.executable, __file__, "--config", str(config), "--draw",
                 f"{seed}={Path(scratch) / name}", "--jobs", "2", "--untaken"],
                capture_output=True, text=True)
            if run.returncode == 0:
                message = f"read, {run.stdout.strip()} windows untaken"
            else:
                message = (run.stderr.strip().splitlines() or ["no message"])[-1]
            message = message.replace(scratch + "/", "")
            cases.append([name, run.returncode, message])
            if (run.returncode == 0) != expect_pass:
                raise CoverageError(f"self-test: {name} gave exit {run.returncode}")
    write_csv(Path(out) / "drc_coverage_selftest.csv", ["case", "exit", "message"],
              [f"generated by scripts/drc_coverage.py; command: {command_line()}"], cases)
    write_record(out)


def draw_arg(text):
    seed, _, folder = text.partition("=")
    if not (seed.isdigit() or seed == "default") or not folder:
        raise argparse.ArgumentTypeError(f"expected SEED=FOLDER or default=FOLDER, got {text!r}")
    return (int(seed) if seed.isdigit() else seed), Path(folder)


def draw_order(draw):
    seed, _, source = draw
    return source == "extra", -1 if seed == "default" else seed


def read_needed(path, grid):
    """The windows of a CSV's window column, as grid cells; a name off the grid or a file without one fails."""
    needed = set()
    with open(path) as file:
        for row in csv.DictReader(line for line in file if not line.startswith("#")):
            match = re.fullmatch(r"c(\d+)r(\d+)", row.get("window") or "")
            if not match:
                raise CoverageError(f"{path}: cannot read the window '{row.get('window')}'")
            cell = (int(match.group(1)), int(match.group(2)))
            if cell[0] >= grid[0] or cell[1] >= grid[1]:
                raise CoverageError(f"{path}: window {row['window']} is off the {grid[0]} x {grid[1]} grid")
            needed.add(cell)
    if not needed:
        raise CoverageError(f"{path}: no window listed")
    return needed


def main():
    parser = argparse.ArgumentParser(description="DRC window coverage of one layout's draws")
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--earlier", action="append", default=[], type=draw_arg,
                        help="a draw made before the record, SEED=FOLDER")
    parser.add_argument("--draw", action="append", default=[], type=draw_arg,
                        help="a draw run for the record, SEED=FOLDER")
    parser.add_argument("--extra", action="append", default=[], type=draw_arg,
                        help="a draw run past the limit, read and listed but not counted, SEED=FOLDER")
    parser.add_argument("--label", default="")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--cache", type=Path, help="file that keeps each window file's place between runs")
    parser.add_argument("--untaken", action="store_true", help="print the count of untaken windows only")
    parser.add_argument("--need", type=Path, help="CSV of the windows that must be taken (column window); untaken counts "
                        "only these")
    parser.add_argument("--write", metavar="DIR", type=Path, help="write the CSV files and the record")
    parser.add_argument("--self-test", action="store_true", help="run bad copies of the first draw")
    args = parser.parse_args()

    level = args.config.stem
    draws = sorted([(seed, folder, "earlier") for seed, folder in args.earlier]
                   + [(seed, folder, "new") for seed, folder in args.draw]
                   + [(seed, folder, "extra") for seed, folder in args.extra], key=draw_order)
    if not draws:
        parser.error("no draw given")
    seeds = [seed for seed, _, source in draws if source != "extra"]
    if len(set(seeds)) != len(seeds):
        parser.error("a seed is given twice")

    try:
        if args.self_test:
            self_test(args.config, draws[0][0], draws[0][1], args.write or Path("runs"))
            return
        results, die, dbu, grid = read_draws(level, draws, args.jobs, args.cache)
    except CoverageError as error:
        sys.exit(f"drc_coverage: {error}")

    taken = {cell for draw in results if draw["source"] != "extra" for cell, _, _ in draw["cells"]}
    untaken = grid[0] * grid[1] - len(taken)
    if args.need:
        try:
            needed = read_needed(args.need, grid)
        except CoverageError as error:
            sys.exit(f"drc_coverage: {error}")
        untaken = len(needed - taken)
    if args.untaken:
        print(untaken)
        return
    if args.write:
        args.write.mkdir(parents=True, exist_ok=True)
        write_layout(args.write, level, args.label, results, die, dbu, grid)
        write_record(args.write)
    for draw in results:
        print(f"seed {draw['seed']}: {len(draw['cells'])} windows, {draw['report']['violations']} violations")
    counted = sum(draw["source"] != "extra" for draw in results)
    print(f"{len(taken)} of {grid[0] * grid[1]} windows taken by {counted} draws, {untaken} untaken")


if __name__ == "__main__":
    main()
