#!/usr/bin/env python3
import csv
import hashlib
import math
import re
import subprocess
import sys
from bisect import bisect_right
from itertools import product
from pathlib import Path

LIMIT_PS = 0.5
LIMIT_SHARE = 0.01
TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")
KINDS = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "clock-to-output",
    "min_clock_tree_path": "clock insertion",
    "max_clock_tree_path": "clock insertion",
    "min_pulse_width": "min pulse width",
    "minimum_period": "minimum period",
}
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = []
        self.groups = []

    def attribute(self, name):
        values = [value for key, value, line in self.attributes if key == name]
        return values[0] if values else None


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    line = 1
    at = 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match or match.end() == at:
            if text[at:].strip() == "":
                return
            raise LibertyError(f"{path}:{line}: cannot read {text[at:at + 20]!r}")
        line += text.count("\n", at, match.start(match.lastindex))
        value = match.group(match.lastindex)
        yield value[1:-1] if match.lastindex == 1 else value, match.lastindex == 2, line
        line += value.count("\n")
        at = match.end()


def parse(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(f"{path}: cannot be read ({error})")
    stream = list(tokens(text, path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise LibertyError(f"{path}: ends inside a group")
        value, punctuation, line = stream[position]
        if expected is not None and (value != expected or not punctuation):
            raise LibertyError(f"{path}:{line}: {expected!r} expected, found {value!r}")
        position += 1
        return value, punctuation, line

    def arguments():
        values = []
        while True:
            value, punctuation, line = take()
            if punctuation and value == ")":
                return values
            if punctuation and value == ",":
                continue
            if punctuation:
                raise LibertyError(f"{path}:{line}: {value!r} inside an argument list")
            values.append(value)

    def body(group):
        while True:
            name, punctuation, line = take()
            if punctuation and name == "}":
                return
            if punctuation:
                raise LibertyError(f"{path}:{line}: a name expected, found {name!r}")
            mark, _, _ = take()
            if mark == ":":
                words = []
                while True:
                    value, punctuation, _ = take()
                    if punctuation and value == ";":
                        break
                    words.append(value)
                group.attributes.append((name, " ".join(words), line))
            elif mark == "(":
                values = arguments()
                after, _, _ = take()
                if after == "{":
                    child = Group(name, values, line)
                    body(child)
                    group.groups.append(child)
                elif after == ";":
                    group.attributes.append((name, values, line))
                else:
                    raise LibertyError(f"{path}:{line}: {name}(...) followed by {after!r}")
            else:
                raise LibertyError(f"{path}:{line}: {name} followed by {mark!r}")

    name, _, line = take()
    if name != "library":
        raise LibertyError(f"{path}:{line}: no library group")
    take("(")
    library = Group("library", arguments(), line)
    take("{")
    body(library)
    if position != len(stream):
        raise LibertyError(f"{path}:{stream[position][2]}: text after the library group")
    return library


def numbers(text, path, line):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise LibertyError(f"{path}:{line}: not a list of numbers: {text!r}")


def templates(library, path):
    found = {}
    for group in library.groups:
        if group.kind != "lu_table_template":
            continue
        variables = {}
        indices = {}
        for key, value, line in group.attributes:
            if key.startswith("variable_"):
                variables[key[-1]] = value
            elif key.startswith("index_"):
                indices[key[-1]] = numbers(" ".join(value), path, line)
        if sorted(variables) != sorted(indices):
            raise LibertyError(f"{path}:{group.line}: template {group.args[0]} has variables {variables} and indices {sorted(indices)}")
        found[group.args[0]] = [(variables[number], indices[number]) for number in sorted(variables)]
    return found


def table(group, known, path):
    template = group.args[0] if group.args else ""
    if template == "scalar":
        axes = []
    elif template in known:
        axes = [list(axis) for axis in known[template]]
    else:
        raise LibertyError(f"{path}:{group.line}: {group.kind} uses no known template ({template!r})")
    rows = None
    for key, value, line in group.attributes:
        if key.startswith("index_"):
            number = int(key[-1]) - 1
            if number >= len(axes):
                raise LibertyError(f"{path}:{line}: {key} beyond the template of {group.kind}")
            axes[number][1] = numbers(" ".join(value), path, line)
        elif key == "values":
            rows = [numbers(row, path, line) for row in value]
    if rows is None:
        raise LibertyError(f"{path}:{group.line}: {group.kind} has no values")
    shape = [len(axis[1]) for axis in axes]
    expected = [1, 1] if not shape else ([1] + shape if len(shape) == 1 else shape)
    if len(rows) != expected[0] or any(len(row) != expected[1] for row in rows):
        raise LibertyError(f"{path}:{group.line}: {group.kind} holds {len(rows)} rows of {sorted({len(row) for row in rows})} "
                           f"values, its template {template} asks for {expected[0]} of {expected[1]}")
    return axes, rows


def cell_of(library, path):
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, one expected")
    return cells[0]


def pins(cell):
    found = {}

    def walk(group):
        for child in group.groups:
            if child.kind in ("pin", "bus", "pg_pin"):
                found[f"{child.kind} {child.args[0]}"] = child
                walk(child)
    walk(cell)
    return found


def arcs(pin, known, path, where):
    found = {}
    for group in pin.groups:
        if group.kind != "timing":
            continue
        key = tuple(group.attribute(name) or "" for name in ARC_KEYS)
        number = 0
        while (key, number) in found:
            number += 1
        tables = {}
        for child in group.groups:
            if child.kind not in TABLES:
                raise LibertyError(f"{path}:{child.line}: {child.kind} in a timing group of {where} is not a known table")
            if child.kind in tables:
                raise LibertyError(f"{path}:{child.line}: {child.kind} twice in one timing group of {where}")
            tables[child.kind] = table(child, known, path)
        others = [(name, value) for name, value, line in group.attributes if name not in ARC_KEYS]
        found[(key, number)] = (tables, others)
    return found


def arc_name(pin, key, number):
    related, timing_type, sense, sdf_cond, when = key
    side = " early" if sdf_cond else ""
    condition = f" when {when}" if when else ""
    suffix = f" #{number + 1}" if number else ""
    return f"{pin.split(' ', 1)[1]} {timing_type}{side}{condition}{suffix}"


def share(old, new):
    if old == new:
        return 0.0
    return abs(new - old) / abs(old) if old else math.inf


def beyond(old, new):
    return abs(new - old) > LIMIT_PS and abs(new - old) > LIMIT_SHARE * abs(old)


# the largest share is taken over the values that moved by more than the absolute limit, because values near zero
# give shares of several hundred percent for a tenth of a picosecond
class Spread:
    def __init__(self):
        self.arcs = set()
        self.values = 0
        self.beyond = 0
        self.worst = (0.0, "")
        self.worst_share = (0.0, "")

    def add(self, old, new, where):
        self.values += 1
        difference = new - old
        if abs(difference) > abs(self.worst[0]) or not self.worst[1]:
            self.worst = (difference, where)
        if abs(difference) > LIMIT_PS and share(old, new) > self.worst_share[0]:
            self.worst_share = (share(old, new), where)
        self.beyond += beyond(old, new)


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect_right(axis, point) - 1, 0), len(axis) - 2)
    part = (point - axis[at]) / (axis[at + 1] - axis[at])
    return values[at] + part * (values[at + 1] - values[at])


def lookup(axes, rows, point):
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0], point[axes[0][0]])
    column = [interpolate(axes[1][1], row, point[axes[1][0]]) for row in rows]
    return interpolate(axes[0][1], column, point[axes[0][0]])


def figures(cell_arcs, load):
    # the figures of the liberty check: zero transitions and the model load
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
             "total_output_net_capacitance": load}
    found = {}
    for port in ("in_data[0]", "in_valid"):
        for ((related, kind, sense, sdf_cond, when), number), (tables, others) in cell_arcs[f"pin {port}"].items():
            check = {"setup_rising": "setup", "hold_rising": "hold"}.get(kind)
            if check:
                for name, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    found[f"{port} {check} {edge}"] = lookup(*tables[name], point)
    for port in ("out_valid", "out_data[0]"):
        for ((related, kind, sense, sdf_cond, when), number), (tables, others) in cell_arcs[f"pin {port}"].items():
            if kind == "rising_edge":
                side = "early" if sdf_cond else "late"
                for name, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    found[f"{port} clock-to-output {side} {edge}"] = lookup(*tables[name], point)
    for ((related, kind, sense, sdf_cond, when), number), (tables, others) in cell_arcs["pin clk"].items():
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            found[f"clk insertion {'early' if kind.startswith('min') else 'late'}"] = lookup(*tables["cell_rise"], point)
    return found


def read(path):
    library = parse(path)
    known = templates(library, path)
    cell = cell_of(library, path)
    groups = pins(cell)
    cell_arcs = {name: arcs(group, known, path, name) for name, group in groups.items()}
    return cell, groups, cell_arcs


def compare(corner, old_path, new_path, load, faults):
    old_cell, old_groups, old_arcs = read(old_path)
    new_cell, new_groups, new_arcs = read(new_path)
    kinds = {}
    moved = []
    attributes = Spread()
    indices = Spread()
    everything = Spread()
    regridded = set()

    if old_cell.args != new_cell.args:
        faults.append(f"{corner}: cell {old_cell.args} against {new_cell.args}")
    for name in sorted(set(old_groups) ^ set(new_groups)):
        faults.append(f"{corner}: {name} only in {old_path if name in old_groups else new_path}")

    # plain attributes of the cell and its pins: numbers within the limits, words equal
    for name, old_group, new_group in [("cell", old_cell, new_cell)] + \
            [(name, old_groups[name], new_groups[name]) for name in sorted(set(old_groups) & set(new_groups))]:
        old_values = [(key, value) for key, value, line in old_group.attributes]
        new_values = [(key, value) for key, value, line in new_group.attributes]
        if [key for key, value in old_values] != [key for key, value in new_values]:
            faults.append(f"{corner}: {name} has attributes {[key for key, value in old_values]} against "
                          f"{[key for key, value in new_values]}")
            continue
        for (key, old_value), (_, new_value) in zip(old_values, new_values):
            old_list = old_value if isinstance(old_value, list) else [old_value]
            new_list = new_value if isinstance(new_value, list) else [new_value]
            try:
                pairs = [(float(old), float(new)) for old, new in zip(old_list, new_list, strict=True)]
            except ValueError:
                if old_value != new_value:
                    faults.append(f"{corner}: {name} {key} is {old_value!r} against {new_value!r}")
                continue
            for index, (old, new) in enumerate(pairs):
                attributes.add(old, new, f"{name} {key}" + (f"[{index}]" if len(pairs) > 1 else ""))

    # every arc and table value
    for name in sorted(set(old_arcs) & set(new_arcs)):
        old_group, new_group = old_arcs[name], new_arcs[name]
        for key in sorted(set(old_group) ^ set(new_group)):
            faults.append(f"{corner}: arc {arc_name(name, *key)} only in {old_path if key in old_group else new_path}")
        for key in sorted(set(old_group) & set(new_group)):
            (old_tables, old_others), (new_tables, new_others) = old_group[key], new_group[key]
            label = arc_name(name, *key)
            if old_others != new_others:
                faults.append(f"{corner}: arc {label} has {old_others} against {new_others}")
            for table_name in sorted(set(old_tables) ^ set(new_tables)):
                faults.append(f"{corner}: arc {label} has {table_name} only in "
                              f"{old_path if table_name in old_tables else new_path}")
            kind = KINDS.get(key[0][1], key[0][1])
            for table_name in sorted(set(old_tables) & set(new_tables)):
                (old_axes, old_rows), (new_axes, new_rows) = old_tables[table_name], new_tables[table_name]
                table_kind = f"{kind} transition" if table_name.endswith("_transition") else kind
                spread = kinds.setdefault(table_kind, Spread())
                spread.arcs.add(label)
                single = Spread()
                if [axis[0] for axis in old_axes] != [axis[0] for axis in new_axes]:
                    faults.append(f"{corner}: arc {label} {table_name} on other axes, {old_axes} against {new_axes}")
                    continue
                if [axis[1] for axis in old_axes] != [axis[1] for axis in new_axes]:
                    # the writer picks each table's index points, so tables of other points are compared at the
                    # points of both, each read between its own points as the timer reads it
                    grid = [sorted(set(old_axis[1]) | set(new_axis[1])) for old_axis, new_axis in zip(old_axes, new_axes)]
                    names = [axis[0] for axis in old_axes]
                    for point in product(*grid):
                        at = dict(zip(names, point))
                        old = lookup(old_axes, old_rows, at)
                        new = lookup(new_axes, new_rows, at)
                        where = f"{label} {table_name} at {','.join(f'{value:g}' for value in point)}"
                        spread.add(old, new, where)
                        everything.add(old, new, where)
                        single.add(old, new, f"at {','.join(f'{value:g}' for value in point)}")
                        regridded.add(label)
                    if single.beyond:
                        single.arcs.add(label)
                        moved.append((f"{label} {table_name}", single))
                    continue
                for number, (old_axis, new_axis) in enumerate(zip(old_axes, new_axes), start=1):
                    for index, (old, new) in enumerate(zip(old_axis[1], new_axis[1])):
                        indices.add(old, new, f"{label} {table_name} index_{number}[{index}]")
                for row, (old_row, new_row) in enumerate(zip(old_rows, new_rows)):
                    for column, (old, new) in enumerate(zip(old_row, new_row)):
                        where = f"{label} {table_name}[{row}][{column}]"
                        spread.add(old, new, where)
                        everything.add(old, new, where)
                        single.add(old, new, f"[{row}][{column}]")
                if single.beyond:
                    single.arcs.add(label)
                    moved.append((f"{label} {table_name}", single))

    old_figures = figures(old_arcs, load) if not faults else {}
    new_figures = figures(new_arcs, load) if not faults else {}
    if not faults and (len(old_figures) != 18 or sorted(old_figures) != sorted(new_figures)):
        faults.append(f"{corner}: {len(old_figures)} and {len(new_figures)} figures of the liberty check, 18 expected")
    return kinds, moved, attributes, indices, everything, old_figures, new_figures, regridded


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def source_commit():
    commit = subprocess.run(["git", "describe", "--always"], capture_output=True, text=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
    return commit + ("-dirty" if status.strip() else "")


def spread_row(section, corner, item, spread):
    share_text = f"{100 * spread.worst_share[0]:.3f}" if spread.worst_share[1] else ""
    return [section, corner, item, len(spread.arcs) or "", spread.values, "", "", f"{spread.worst[0]:+.3f}", spread.worst[1],
            share_text, spread.worst_share[1], spread.beyond]


def main():
    if len(sys.argv) < 6 or (len(sys.argv) - 3) % 3:
        sys.exit("usage: liberty_diff.py CSV LOAD CORNER OLD.lib NEW.lib [CORNER OLD.lib NEW.lib ...]")
    out = Path(sys.argv[1])
    load = float(sys.argv[2])
    corners = [sys.argv[at:at + 3] for at in range(3, len(sys.argv), 3)]

    rows = []
    faults = []
    figures_beyond = 0
    table_beyond = 0
    other_beyond = 0
    for corner, old_path, new_path in corners:
        try:
            kinds, moved, attributes, indices, everything, old_figures, new_figures, regridded = \
                compare(corner, old_path, new_path, load, faults)
        except LibertyError as error:
            faults.append(str(error))
            continue
        if faults:
            continue
        for name in sorted(old_figures):
            old, new = old_figures[name], new_figures[name]
            over = beyond(old, new)
            figures_beyond += over
            rows.append(["figure", corner, name, "", 1, f"{old:.2f}", f"{new:.2f}", f"{new - old:+.3f}", "",
                         f"{100 * share(old, new):.3f}", "", int(over)])
        for kind in sorted(kinds):
            rows.append(spread_row("arc kind", corner, kind, kinds[kind]))
        for label, spread in moved:
            rows.append(spread_row("table beyond", corner, label, spread))
        rows.append(spread_row("all", corner, "every table value", everything))
        rows.append(spread_row("other", corner, "table indices", indices))
        rows.append(spread_row("other", corner, "cell and pin attributes", attributes))
        rows.append(["other", corner, "arcs with tables on other index points, compared at the points of both",
                     len(regridded), "", "", "", "", "", "", "", ""])
        table_beyond += everything.beyond
        other_beyond += indices.beyond + attributes.beyond
        for item, spread in (("table values", everything), ("table indices", indices), ("attributes", attributes)):
            print(f"{corner} {item}: {spread.values}, largest difference {spread.worst[0]:+.3f} "
                  f"({spread.worst[1]}), {spread.beyond} beyond {LIMIT_PS} and {LIMIT_SHARE:.0%}")

    if faults:
        for fault in faults[:20]:
            print(f"FAIL {fault}")
        if len(faults) > 20:
            print(f"FAIL {len(faults) - 20} more differences in structure")
        sys.exit(1)

    with out.open("w", newline="") as file:
        file.write(f"# generated by scripts/liberty_diff.py at commit {source_commit()}, release 1.0 against release 1.1\n")
        for corner, old_path, new_path in corners:
            file.write(f"# {corner}: {old_path} {digest(old_path)}, {new_path} {digest(new_path)}\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["section", "corner", "item", "arcs", "values", "release 1.0 (ps)", "release 1.1 (ps)",
                         "largest difference (ps)", "at", f"largest difference over {LIMIT_PS} ps (%)", "at",
                         f"beyond {LIMIT_PS} ps and {LIMIT_SHARE:.0%}"])
        writer.writerows(rows)
    print(f"liberty diff: {table_beyond} table values, {figures_beyond} of {sum(row[0] == 'figure' for row in rows)} "
          f"check figures and {other_beyond} indices and attributes beyond {LIMIT_PS} and {LIMIT_SHARE:.0%}, written to {out}")


if __name__ == "__main__":
    main()
