import csv
import re
import subprocess
import sys
from bisect import bisect_right
from pathlib import Path


def source_commit():
    commit = subprocess.run(["git", "describe", "--always"], capture_output=True, text=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
    changed = [line[3:] for line in status.splitlines() if not line.endswith(".csv")]
    return commit + ("-dirty" if changed else "")

LIMIT_PS = 2.0
LIMIT_SHARE = 0.01


def read_templates(text):
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"variable_(\d) : (\w+);", body))
        indices = {number: [float(value) for value in values.split(",")]
                   for number, values in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
        templates[name] = [(variables[number], indices[number]) for number in sorted(variables)]
    return templates


def pin_block(text, pin):
    start = text.index(f'pin("{pin}")')
    depth, at = 0, text.index("{", start)
    for at in range(at, len(text)):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        if depth == 0:
            return text[start:at]
    raise ValueError(pin)


def timing_groups(block):
    groups = []
    for part in block.split("timing()")[1:]:
        kind = re.search(r"timing_type : (\w+);", part).group(1)
        early = "sdf_cond" in part.split("(template")[0]
        tables = {}
        for table, template, values in re.findall(r"(\w+)\((\w+)\) \{\s*values\((.*?)\);", part, re.S):
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
            tables[table] = (template, rows)
        groups.append((kind, early, tables))
    return groups


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[at]) / (axis[at + 1] - axis[at])
    return values[at] + share * (values[at + 1] - values[at])


def lookup(templates, template, rows, point):
    axes = templates[template]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0], point[axes[0][0]])
    column = [interpolate(axes[1][1], row, point[axes[1][0]]) for row in rows]
    return interpolate(axes[0][1], column, point[axes[0][0]])


def model_figures(path, load):
    text = path.read_text()
    templates = read_templates(text)
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
             "total_output_net_capacitance": load}
    figures = {}
    for port in ("in_data[0]", "in_valid"):
        for kind, early, tables in timing_groups(pin_block(text, port)):
            check = {"setup_rising": "setup", "hold_rising": "hold"}[kind]
            for table, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                figures[f"{port} {check} {edge}"] = lookup(templates, *tables[table], point)
    for port in ("out_valid", "out_data[0]"):
        for kind, early, tables in timing_groups(pin_block(text, port)):
            side = "early" if early else "late"
            for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                figures[f"{port} clock-to-output {side} {edge}"] = lookup(templates, *tables[table], point)
    for kind, early, tables in timing_groups(pin_block(text, "clk")):
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            side = "early" if kind.startswith("min") else "late"
            figures[f"clk insertion {side}"] = lookup(templates, *tables["cell_rise"], point)
    return figures


def block_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        name, value = line.split("\t")
        figures[name] = float(value)
    return figures


def main():
    table = Path(sys.argv[1])
    load = float(sys.argv[2])
    rows, faults = [], 0
    for corner, model_path, signoff_path, flow_path in zip(*[iter(sys.argv[3:])] * 4):
        model = model_figures(Path(model_path), load)
        block = block_figures(Path(signoff_path))
        flow = block_figures(Path(flow_path))
        for name, value in model.items():
            if name not in block or name not in flow:
                sys.exit(f"{signoff_path} or {flow_path}: no figure for {name}")
            difference = value - block[name]
            over = abs(difference) > LIMIT_PS and abs(difference) > LIMIT_SHARE * abs(block[name])
            faults += over
            if over:
                print(f"OVER {corner} {name}: model {value:.2f} ps, block {block[name]:.2f} ps")
            rows.append([corner, name, f"{value:.2f}", f"{block[name]:.2f}", f"{difference:+.2f}",
                         f"{100 * difference / abs(block[name]):+.1f}", "yes" if over else "",
                         f"{flow[name]:.2f}", f"{value - flow[name]:+.2f}"])
    commit = source_commit()
    with table.open("w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["corner", "figure", "model (ps)", "block (ps)", "difference (ps)", "difference (%)",
                         "over 2 ps and 1%", "block on the flow's extraction (ps)", "difference (ps)"])
        writer.writerows(rows)
    with table.with_name(table.stem + "_run.csv").open("w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["command", "commit", "figures", "over 2 ps and 1%"])
        writer.writerow(["make liberty-check", commit, len(rows), faults])
    print(f"{len(rows)} model figures compared at commit {commit}, {faults} over {LIMIT_PS} ps and {LIMIT_SHARE:.0%}")
    sys.exit(1 if faults else 0)


main()
