#!/usr/bin/env python3
import argparse
import math
import re
import statistics
from pathlib import Path

LAYERS = [f"M{index}" for index in range(1, 10)]
CUTS = [f"V{index}" for index in range(1, 9)]
ROUTED = LAYERS[1:7]


def read_def_nets(path):
    nets, area = {}, None
    with open(path) as file:
        for line in file:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                area = (numbers[2] - numbers[0]) * (numbers[3] - numbers[1]) / 1e6
            if line.startswith("NETS "):
                break
        statement = []
        for line in file:
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                net = parse_net(" ".join(statement).split())
                nets[net["name"]] = net
                statement = []
    return nets, area


def parse_net(tokens):
    net = {"name": tokens[1].replace("\\", ""), "use": "SIGNAL", "rule": None, "pins": [],
           "length": dict.fromkeys(LAYERS, 0.0), "vias": dict.fromkeys(CUTS, 0)}
    position = 2

    # pin list
    while position < len(tokens) and tokens[position] == "(":
        net["pins"].append((tokens[position + 1], tokens[position + 2]))
        position += 4

    while position < len(tokens):
        token = tokens[position]
        if token == "+" and tokens[position + 1] == "USE":
            net["use"] = tokens[position + 2]
            position += 3
        elif token == "+" and tokens[position + 1] == "NONDEFAULTRULE":
            net["rule"] = tokens[position + 2]
            position += 3
        elif token in ("ROUTED", "NEW", "FIXED", "COVER"):
            position = parse_segment(tokens, position + 1, net)
        else:
            position += 1
    return net


def parse_segment(tokens, position, net):
    layer = tokens[position]
    position += 1
    while tokens[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        position += 1 if tokens[position] == "TAPER" else 2

    last = None
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            close = tokens.index(")", position)
            x, y = tokens[position + 1], tokens[position + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None and layer in net["length"]:
                net["length"][layer] += (abs(x - last[0]) + abs(y - last[1])) / 1000.0
            last = (x, y)
            position = close + 1
        elif token == "RECT":
            position = tokens.index(")", position) + 1
        elif token in ("NEW", "+", ";"):
            break
        else:
            cut = via_cut(token)
            if cut in net["vias"]:
                net["vias"][cut] += 1
            position += 1
    return position


def via_cut(name):
    match = re.search(r"(?i)via(\d)_?(\d)", name)
    if not match:
        return None
    return f"V{min(int(match.group(1)), int(match.group(2)))}"


def read_spef(path):
    names, nets = {}, {}
    with open(path) as file:
        section = None
        current = None
        for line in file:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*PORTS"):
                section = None
                continue
            if section == "map":
                if line.startswith("*"):
                    key, name = line.split(maxsplit=1)
                    names[key] = name.strip().replace("\\", "")
                continue
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                current = {"total": float(total), "ground": 0.0, "coupling": 0.0, "res": 0.0,
                           "res_count": 0, "conn": []}
                nets[names.get(key, key)] = current
                continue
            if line.startswith(("*CONN", "*CAP", "*RES")):
                section = line.strip()
                continue
            if line.startswith("*END"):
                section, current = None, None
                continue
            if current is None or not line.strip():
                continue
            fields = line.split()
            if section == "*CONN":
                current["conn"].append((fields[1], fields[2], fields[4] if len(fields) > 4 else ""))
            elif section == "*CAP":
                if len(fields) == 3:
                    current["ground"] += float(fields[2])
                else:
                    current["coupling"] += float(fields[3])
            elif section == "*RES":
                current["res"] += float(fields[3])
                current["res_count"] += 1
    return nets, names


def read_rules(path):
    tables, key, rows = {}, None, None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "Metal" and len(fields) >= 4 and fields[2] in ("OVER", "UNDER", "RESOVER"):
                key = " ".join(fields[1:])
            elif fields[0] == "DIST" and key is not None:
                rows = []
                width = float(fields[fields.index("width") + 1])
            elif fields[0] == "END" and rows is not None:
                tables[key] = (width, rows)
                key, rows = None, None
            elif rows is not None and len(fields) == 4:
                rows.append(tuple(float(value) for value in fields))
    return tables


def solve_nnls(gram, target, sweeps=20000):
    size = len(target)
    solution = [0.0] * size
    for _ in range(sweeps):
        change = 0.0
        for j in range(size):
            if gram[j][j] <= 0.0:
                continue
            gradient = sum(gram[j][k] * solution[k] for k in range(size)) - target[j]
            updated = max(0.0, solution[j] - gradient / gram[j][j])
            change = max(change, abs(updated - solution[j]))
            solution[j] = updated
        if change < 1e-15:
            break
    return solution


def invert(matrix):
    size = len(matrix)
    work = [row[:] + [1.0 if i == j else 0.0 for j in range(size)] for i, row in enumerate(matrix)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(work[row][column]))
        if abs(work[pivot][column]) < 1e-30:
            return None
        work[column], work[pivot] = work[pivot], work[column]
        scale = work[column][column]
        work[column] = [value / scale for value in work[column]]
        for row in range(size):
            if row != column:
                factor = work[row][column]
                work[row] = [a - factor * b for a, b in zip(work[row], work[column])]
    return [row[size:] for row in work]


def fit(rows, columns):
    used = [name for name in columns if any(row[0].get(name, 0) for row in rows)]
    size = len(used)
    gram = [[0.0] * size for _ in range(size)]
    target = [0.0] * size
    for features, value in rows:
        vector = [features.get(name, 0.0) for name in used]
        for i in range(size):
            if vector[i]:
                target[i] += vector[i] * value
                for j in range(size):
                    gram[i][j] += vector[i] * vector[j]
    solution = solve_nnls(gram, target)

    residuals, relative = [], []
    for features, value in rows:
        predicted = sum(features.get(name, 0.0) * coefficient for name, coefficient in zip(used, solution))
        residuals.append(value - predicted)
        if value > 0:
            relative.append(abs(value - predicted) / value)
    mean = sum(value for _, value in rows) / len(rows)
    total = sum((value - mean) ** 2 for _, value in rows)
    squared = sum(residual ** 2 for residual in residuals)

    # standard errors from the unconstrained normal equations
    errors = dict.fromkeys(used, float("nan"))
    inverse = invert(gram)
    if inverse is not None and len(rows) > size:
        variance = squared / (len(rows) - size)
        errors = {name: math.sqrt(max(inverse[i][i] * variance, 0.0)) for i, name in enumerate(used)}

    return {"value": dict(zip(used, solution)), "error": errors, "count": len(rows),
            "r2": 1.0 - squared / total if total > 0 else float("nan"),
            "median_relative": statistics.median(relative) if relative else float("nan")}


def is_clock(net, spef_net, names):
    drivers = [(names.get(pin.split(":")[0], pin), cell) for pin, direction, cell in spef_net["conn"] if direction == "O"]

    # spare cells tie their flops' clock pins low, so a tie-driven net is no clock
    if any(cell.startswith("TIE") for _, cell in drivers):
        return []
    reasons = []
    if net["use"] == "CLOCK":
        reasons.append("use")
    if any(pin == "CLK" for _, pin in net["pins"]):
        reasons.append("pin")
    if any(instance.startswith("clkbuf") for instance, _ in drivers):
        reasons.append("driver")
    return reasons


def read_lef_spacing(path):
    spacing, layer = {}, None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["SPACING"] and layer and layer not in spacing:
                spacing[layer] = float(fields[1])
            elif fields[:1] == ["END"]:
                layer = None
    return spacing


def interpolate(rows, spacing):
    below = [row for row in rows if row[0] <= spacing]
    above = [row for row in rows if row[0] >= spacing]
    if not below:
        return above[0]
    if not above:
        return below[-1]
    low, high = below[-1], above[0]
    if high[0] == low[0]:
        return low
    share = (spacing - low[0]) / (high[0] - low[0])
    return tuple(a + share * (b - a) for a, b in zip(low, high))


def rule_figures(tables, level, spacing):
    if level == 1:
        key = "1 UNDER 2"
    elif level == 9:
        key = "9 OVER 8"
    else:
        key = f"{level} OVER {level - 1} UNDER {level + 1}"
    figures = {}
    for name, table_key in (("substrate", f"{level} OVER 0"), ("embedded", key)):
        if table_key not in tables or not tables[table_key][1]:
            continue
        width, rows = tables[table_key]
        dense = interpolate(rows, spacing)
        double = interpolate(rows, 2 * spacing)
        figures[name] = {"width": width, "dense": 1000 * (dense[2] + 2 * dense[1]),
                         "double": 1000 * (double[2] + 2 * double[1]), "alone": 1000 * rows[-1][2]}

    # the wire resistance comes from the RESOVER tables, not the last column of the capacitance tables
    resistance = tables.get(f"{level} RESOVER 0")
    figures["res"] = 1000 * resistance[1][0][3] if resistance and resistance[1] else None
    return figures


def number(value, digits=3):
    if value is None or (isinstance(value, float) and math.isnan(value)):
        return "n/a"
    return f"{value:.{digits}f}"


def main():
    build = Path(__file__).resolve().parent.parent / "build" / "signoff-compact-eco"
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default=build / "layout" / "final.def")
    parser.add_argument("--spef", default=build / "parasitics" / "TT.spef")
    parser.add_argument("--rules", default="/opt/orfs/flow/platforms/asap7/rcx_patterns.rules")
    parser.add_argument("--lef", default="/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    nets, area = read_def_nets(arguments.def_path)
    parasitics, names = read_spef(arguments.spef)
    tables = read_rules(arguments.rules)

    # net groups
    groups = {"signal": [], "clock": [], "clock_rule": []}
    reasons = {}
    missing = 0
    for name, net in nets.items():
        if sum(net["length"].values()) <= 0:
            continue
        if name not in parasitics:
            missing += 1
            continue
        spef_net = parasitics[name]
        why = is_clock(net, spef_net, names)
        for reason in why:
            reasons[reason] = reasons.get(reason, 0) + 1
        entry = (net, spef_net)
        if why:
            groups["clock"].append(entry)
            if net["rule"]:
                groups["clock_rule"].append(entry)
        else:
            groups["signal"].append(entry)

    # capacitance per micron
    lines = []
    capacitance, resistance = {}, {}
    for group, entries in groups.items():
        rows = [(net["length"], 1000.0 * spef_net["total"]) for net, spef_net in entries]
        capacitance[group] = fit(rows, LAYERS) if rows else None
        rows = [({**net["length"], **net["vias"]}, spef_net["res"]) for net, spef_net in entries]
        resistance[group] = fit(rows, LAYERS + CUTS) if rows else None

    # nets on mostly one layer
    single = {layer: [] for layer in LAYERS}
    for net, spef_net in groups["signal"]:
        total = sum(net["length"].values())
        layer = max(net["length"], key=net["length"].get)
        if total >= 5.0 and net["length"][layer] >= 0.8 * total:
            single[layer].append(1000.0 * spef_net["total"] / total)

    signal_counts = {layer: sum(1 for net, _ in groups["signal"] if net["length"][layer] > 0) for layer in LAYERS}
    clock_counts = {layer: sum(1 for net, _ in groups["clock"] if net["length"][layer] > 0) for layer in LAYERS}
    signal_length = {layer: sum(net["length"][layer] for net, _ in groups["signal"]) for layer in LAYERS}
    clock_length = {layer: sum(net["length"][layer] for net, _ in groups["clock"]) for layer in LAYERS}
    root_length = {layer: sum(net["length"][layer] for net, _ in groups["clock_rule"]) for layer in LAYERS}
    coupling = sum(spef_net["coupling"] for _, spef_net in groups["signal"])
    wire = sum(spef_net["total"] for _, spef_net in groups["signal"])

    lines.append(f"DEF   {arguments.def_path}")
    lines.append(f"SPEF  {arguments.spef}")
    lines.append(f"rules {arguments.rules}")
    lines.append(f"routed nets {sum(len(entries) for key, entries in groups.items() if key != 'clock_rule')}, "
                 f"without a SPEF net {missing}")
    lines.append(f"signal nets {len(groups['signal'])}, clock nets {len(groups['clock'])} "
                 f"(of them {len(groups['clock_rule'])} with the nondefault rule)")
    lines.append("clock criteria met: " + ", ".join(f"{key} {value}" for key, value in sorted(reasons.items())))
    lines.append(f"coupling share of signal wire capacitance {100 * coupling / wire:.1f}%")
    lines.append("")

    lines.append("Fitted capacitance per micron (total net C against routed length per layer, NNLS)")
    header = (f"{'layer':<6}{'signal fF/um':>13}{'+-':>7}{'nets':>7}{'length um':>11}"
              f"{'clock fF/um':>13}{'+-':>7}{'nets':>6}{'length um':>11}"
              f"{'root fF/um':>12}{'length um':>11}{'1-layer med':>13}{'1-layer n':>11}{'R ohm/um':>10}{'+-':>7}")
    lines.append(header)
    for layer in ROUTED:
        signal = capacitance["signal"]
        clock = capacitance["clock"]
        root = capacitance["clock_rule"]
        res = resistance["signal"]
        lines.append(
            f"{layer:<6}{number(signal['value'].get(layer)):>13}{number(signal['error'].get(layer)):>7}"
            f"{signal_counts[layer]:>7}{signal_length[layer]:>11.0f}"
            f"{number(clock['value'].get(layer)):>13}{number(clock['error'].get(layer)):>7}"
            f"{clock_counts[layer]:>6}{clock_length[layer]:>11.1f}"
            f"{number(root['value'].get(layer) if root else None):>12}{root_length[layer]:>11.1f}"
            f"{number(statistics.median(single[layer]) if single[layer] else None):>13}{len(single[layer]):>11}"
            f"{number(res['value'].get(layer), 2):>10}{number(res['error'].get(layer), 2):>7}")
    for group in ("signal", "clock", "clock_rule"):
        result = capacitance[group]
        if result:
            lines.append(f"capacitance fit {group}: {result['count']} nets, R2 {result['r2']:.4f}, "
                         f"median relative error {100 * result['median_relative']:.1f}%")
    for group in ("clock", "clock_rule"):
        wire_total = sum(spef_net["total"] for _, spef_net in groups[group])
        length_total = sum(sum(net["length"].values()) for net, _ in groups[group])
        lines.append(f"{group} wire: {1000 * wire_total:.1f} fF over {length_total:.1f} um "
                     f"({1000 * wire_total / length_total:.3f} fF/um)")
    lines.append("root figures on a layer with under 100 um of root wire are not determined by the fit")
    result = resistance["signal"]
    lines.append(f"resistance fit signal: {result['count']} nets, R2 {result['r2']:.4f}, "
                 f"median relative error {100 * result['median_relative']:.1f}%")
    lines.append("fitted via ohms (signal): " + ", ".join(
        f"{cut} {number(result['value'].get(cut), 1)}" for cut in CUTS if cut in result["value"]))
    lines.append("")

    lines.append("Rules file, fF/um for a wire with a neighbour on each side (fringe + 2 coupling), "
                 "embedded between the layers above and below or over substrate")
    lines.append(f"{'layer':<6}{'width um':>9}{'space um':>9}"
                 f"{'sub dense':>11}{'sub alone':>11}{'emb dense':>11}{'emb 2x sp':>11}{'emb alone':>11}"
                 f"{'R ohm/um':>10}{'tracks used %':>15}")
    spacing = read_lef_spacing(arguments.lef)
    for level, layer in enumerate(LAYERS, start=1):
        if layer not in ROUTED:
            continue
        figures = rule_figures(tables, level, spacing[layer])
        substrate = figures.get("substrate", {})
        embedded = figures.get("embedded", substrate)
        pitch = embedded["width"] + spacing[layer]
        usage = 100.0 * (signal_length[layer] + clock_length[layer]) * pitch / area
        lines.append(f"{layer:<6}{embedded['width']:>9.3f}{spacing[layer]:>9.3f}"
                     f"{number(substrate.get('dense')):>11}{number(substrate.get('alone')):>11}"
                     f"{number(embedded['dense']):>11}{number(embedded['double']):>11}{number(embedded['alone']):>11}"
                     f"{number(figures['res'], 1):>10}{usage:>15.1f}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
