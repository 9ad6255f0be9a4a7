#!/usr/bin/env python3
import argparse
import csv
import gzip
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L", "rd_out"}
TREE_PREFIXES = ("clkbuf_", "clkinv_", "clkload")
BUFFER_PREFIXES = {"input": "port buffers", "output": "port buffers", "rebuffer": "repair buffers",
                   "load_slew": "repair buffers", "split": "repair buffers", "wire": "repair buffers"}
KINDS = ["clock-tree buffers", "clock gates", "flops", "hold buffers", "port buffers", "repair buffers",
         "tie cells", "spare cells", "logic"]
COLUMNS = ["table", "item", "detail", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"]
GOAL_MW = 17.40


def read_instances(path):
    power = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["internal_w"]) * 1e3,
                                      float(row["switching_w"]) * 1e3, float(row["leakage_w"]) * 1e3)
    return power


def read_netlist(path):
    text = Path(path).read_text()
    body = text.split(");", 1)[1]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "assign", "endmodule", "//")):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"{path}: cannot read statement {statement[:60]!r}")
        cell, name, pins = match.groups()
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,\s*\.|\s*$)", pins, re.S):
            connections[pin[1]] = pin[2]
        instances[name.lstrip("\\")] = (cell, connections)
    return instances


def read_names(path):
    # a stage list is a netlist, or one instance name a line (more columns after a tab are ignored)
    if path.endswith(".v"):
        return set(read_netlist(path))
    with open(path) as file:
        return {line.split("\t")[0].strip() for line in file if line.strip()}


def threshold(cell):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith(suffix):
            return name
    return "other"


def kind_of(name, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith(TREE_PREFIXES):
        return "clock-tree buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF", "ASYNC", "DHL", "DLL")):
        return "flops"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers"
    prefix = re.match(r"([a-z_]+?)_?\d+$", name)
    if prefix and prefix[1] in BUFFER_PREFIXES:
        return BUFFER_PREFIXES[prefix[1]]
    if cell.startswith("TIE"):
        return "tie cells"
    return "logic"


def sums(power, names):
    internal = sum(power[name][1] for name in names)
    switching = sum(power[name][2] for name in names)
    leakage = sum(power[name][3] for name in names)
    return internal, switching, leakage, internal + switching + leakage


def row(table, item, detail, cells, figures, whole):
    internal, switching, leakage, total = figures
    share = f"{100 * total / whole:.2f}" if whole else ""
    return [table, item, detail, cells, f"{internal:.4f}", f"{switching:.4f}", f"{leakage:.4f}", f"{total:.4f}", share]


# the nets of a pin, bus concatenations of the macros included, constants left out
def bits(value):
    nets = [net.strip().lstrip("\\") for net in value.strip("{}").split(",")]
    return [net for net in nets if net and "'" not in net]


def connectivity(netlist):
    drivers = {}
    sinks = defaultdict(list)
    for name, (cell, connections) in netlist.items():
        for pin, value in connections.items():
            for net in bits(value):
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    sinks[net].append((name, pin))
    return drivers, sinks


def outputs(netlist, name):
    return [net for pin, value in netlist[name][1].items() if pin in OUTPUT_PINS for net in bits(value)]


# hold buffers: what the chain that starts at each one ends on
def hold_causes(netlist, sinks, kinds):
    causes = {}
    for name in netlist:
        if kinds.get(name) != "hold buffers":
            continue
        ends = set()
        stack = outputs(netlist, name)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in sinks:
                ends.add("output ports")
            for sink, pin in sinks[net]:
                if kinds.get(sink) == "hold buffers":
                    stack.extend(outputs(netlist, sink))
                elif kinds.get(sink) == "macro":
                    ends.add("SRAM inputs")
                elif kinds.get(sink) == "flops":
                    ends.add("scan links" if pin == "SI" else "register data")
                elif kinds.get(sink) == "clock gates":
                    ends.add("clock-gate enables")
                else:
                    ends.add("logic inputs")
        causes[name] = ends.pop() if len(ends) == 1 else "mixed"
    return causes


def hold_rows(release, netlist, kinds, sinks, stages, power, total):
    causes = hold_causes(netlist, sinks, kinds)
    holds = sorted(causes)
    stage_of = {}
    for entry in stages:
        label, path = entry.split("=", 1)
        for name in read_names(path):
            stage_of.setdefault(name, label)
    labels = [entry.split("=", 1)[0] for entry in stages] + ["in no stage list"]
    rows = []
    for label in labels:
        members = [name for name in holds if stage_of.get(name, "in no stage list") == label]
        if not members and label == "in no stage list":
            continue
        numbers = sorted(int(name[4:]) for name in members)
        span = f"hold{numbers[0]} to hold{numbers[-1]}" if numbers else ""
        for cause in ["all"] + sorted({causes[name] for name in members}):
            chosen = [name for name in members if cause == "all" or causes[name] == cause]
            detail = span if cause == "all" else cause
            if power:
                rows.append(row("hold", f"release {release} {label}", detail, len(chosen), sums(power, chosen), total))
            else:
                rows.append(["hold", f"release {release} {label}", detail, len(chosen), "", "", "", "", ""])
    if power:
        rows.append(row("hold", f"release {release} all stages", "", len(holds), sums(power, holds), total))
    else:
        rows.append(["hold", f"release {release} all stages", "no power run on this netlist", len(holds), "", "", "", "", ""])
    return rows


def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") and "." in name else None


# every cell that is not a register takes the units of the registers, clock gates and SRAMs that its outputs reach
# through logic; a cell that reaches none takes the units of the registers that drive it
def cell_units(netlist, drivers, sinks, kinds):
    ends = {"flops", "clock gates", "macro"}
    forward = {}
    for start in sorted(netlist):
        if kinds[start] in ends or start in forward or kinds[start] in ("fill and taps", "spare cells"):
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if name in forward:
                stack.pop()
                continue
            pending = []
            units = set()
            for net in outputs(netlist, name):
                for sink, pin in sinks.get(net, []):
                    if kinds[sink] in ends:
                        if pin not in ("SI", "SE", "CLK", "clk"):
                            units.add(unit_of(sink))
                    elif kinds[sink] not in ("fill and taps", "spare cells", "clock-tree buffers"):
                        if sink in forward:
                            units |= forward[sink]
                        elif sink not in stack:
                            pending.append(sink)
            if pending:
                stack.extend(pending)
            else:
                forward[name] = units
                stack.pop()
    backward = {}
    for start in sorted(netlist):
        if start not in forward or forward[start]:
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if name in backward:
                stack.pop()
                continue
            pending = []
            units = set()
            inputs = [net for pin, value in netlist[name][1].items() if pin not in OUTPUT_PINS for net in bits(value)]
            for net in inputs:
                if net not in drivers:
                    continue
                driver = drivers[net]
                if kinds[driver] in ends:
                    units.add(unit_of(driver))
                elif kinds[driver] in ("clock-tree buffers", "spare cells"):
                    continue
                elif driver in backward:
                    units |= backward[driver]
                elif driver not in stack:
                    pending.append(driver)
            if pending:
                stack.extend(pending)
            else:
                backward[name] = units
                stack.pop()
    units = {}
    for name, reached in forward.items():
        reached = (reached or backward.get(name, set())) - {None}
        units[name] = sorted(reached)
    return units


# liberty: each cell's pin capacitances and internal energy tables at vdd
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for block in re.split(r"\n\s*cell \(", text)[1:]:
            name = block.split(")", 1)[0].strip('"')
            pins = {}
            for pin in re.finditer(r"\n\s*pin \((\w+)\) \{\s*(.*?)(?=\n\s*pin \(|\Z)", block, re.S):
                capacitance = re.search(r"\n\s*capacitance : ([\d.]+)", pin[2])
                energies = []
                clock_energies = []
                for group in re.finditer(r"internal_power \(\) \{(.*?)\n\s*\}\s*\n\s*\}\s*\n", pin[2], re.S):
                    if "related_pg_pin : VDD" not in group[1]:
                        continue
                    tables = [[float(number) for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values)]
                              for values in re.findall(r"values \((.*?)\);", group[1], re.S)]
                    for numbers in tables:
                        energies.extend(numbers)
                    if pin[1] == "CLK":
                        # rise and fall at a 40 ps clock edge, the fourth slew of the kit's tables
                        clock_energies.append(sum(numbers[3] if len(numbers) > 3 else numbers[0] for numbers in tables))
                pins[pin[1]] = {
                    "capacitance": float(capacitance[1]) if capacitance else 0.0,
                    "energies": energies,
                    "clock_cycle_energy": sum(clock_energies) / len(clock_energies) if clock_energies else None,
                }
            cells[name] = pins
    return cells


# the median over the table entries of the rvt twin's internal energy against the lvt cell's, both at vdd
def energy_ratio(lvt, rvt):
    ratios = []
    for pin, figures in lvt.items():
        twin = rvt.get(pin, {}).get("energies", [])
        if len(twin) != len(figures["energies"]):
            continue
        ratios.extend(b / a for a, b in zip(figures["energies"], twin) if a > 1e-3)
    if not ratios:
        return None
    ratios.sort()
    return ratios[len(ratios) // 2]


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as file:
        for line in file:
            match = pattern.match(line.strip())
            if match:
                activity[match[1].replace("\\", "")] = float(match[2])
    return activity


def read_spef_caps(path, wanted):
    names = {}
    caps = {}
    with open(path) as file:
        for line in file:
            if line.startswith("*") and not line.startswith("*D_NET") and re.match(r"^\*\d+ ", line):
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, index, total = line.split()
                net = names.get(index, index)
                if wanted(net):
                    caps[net] = float(total)
    return caps


def unit_scale(path):
    # the spef's capacitance unit, in fF
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                return float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
    return 1e3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off folder with report.json and power/instances.tsv")
    parser.add_argument("netlist", help="final netlist of the layout that the sign-off measured")
    parser.add_argument("--stage", action="append", default=[], metavar="LABEL=FILE",
                        help="instance list or netlist of a saved stage, in flow order")
    parser.add_argument("--count-netlist", help="another release's final netlist, for the hold-buffer count")
    parser.add_argument("--count-stage", action="append", default=[], metavar="LABEL=FILE")
    parser.add_argument("--liberty", nargs="*", default=[], help="the TT Liberty files, for the estimates")
    parser.add_argument("--release", default="1.4")
    parser.add_argument("--count-release", default="1.0")
    parser.add_argument("--csv")
    args = parser.parse_args()

    folder = Path(args.signoff)
    figures = json.loads((folder / "report.json").read_text())["figures"]
    power = read_instances(folder / "power" / "instances.tsv")
    netlist = read_netlist(args.netlist)
    missing = sorted(set(power) ^ set(netlist))
    if missing:
        sys.exit(f"{len(missing)} instances are in only one of the power table and the netlist, first {missing[0]}")
    kinds = {name: kind_of(name, netlist[name][0]) for name in netlist}
    rows = []

    # sign-off groups
    cell_mw = figures["power_mw"] - figures["macro_power_mw"]
    standard = [name for name in power if kinds[name] not in ("macro", "fill and taps")]
    macros = [name for name in power if kinds[name] == "macro"]
    # the sign-off groups by function, so the spare flops count as sequential
    groups = defaultdict(list)
    for name in standard:
        if kinds[name] in ("clock-tree buffers", "clock gates"):
            groups["clock"].append(name)
        elif kind_of("", netlist[name][0]) == "flops":
            groups["sequential"].append(name)
        else:
            groups["combinational"].append(name)
    total = sums(power, standard)[3]
    for group in ("clock", "sequential", "combinational"):
        names = groups[group]
        measured = sums(power, names)
        reported = figures[f"{group}_power_mw"]
        if abs(measured[3] - reported) > 1e-4:
            sys.exit(f"{group}: the table gives {measured[3]:.4f} mW, the report {reported:.4f} mW")
        rows.append(row("groups", group, "standard cells", len(names), measured, total))
    rows.append(row("groups", "standard cells", "sum of the three groups", len(standard), sums(power, standard), total))
    macro_table = sums(power, macros)
    allowance = figures["macro_power_mw"] - macro_table[3]
    rows.append(row("groups", "macros", "instance table", len(macros), macro_table, total))
    rows.append(["groups", "macros", "allowance added by the sign-off", "", "", "", "", f"{allowance:.4f}", ""])
    rows.append(["groups", "power_mw", "report", "", "", "", "", f"{figures['power_mw']:.4f}", ""])
    rows.append(["groups", "macro_power_mw", "report", "", "", "", "", f"{figures['macro_power_mw']:.4f}", ""])
    rows.append(["groups", "power_mw - macro_power_mw", f"goal at most {GOAL_MW:.2f}", "", "", "", "",
                 f"{cell_mw:.4f}", f"{100 * cell_mw / total:.2f}"])
    rows.append(["groups", "saving needed", "to reach the goal", "", "", "", "", f"{cell_mw - GOAL_MW:.4f}", ""])
    for figure in ("internal", "switching", "leakage"):
        reported = figures[f"{figure}_power_mw"]
        index = ("internal", "switching", "leakage").index(figure)
        rows.append(["groups", figure, "report (macro instances included)", "", "", "", "", f"{reported:.4f}", ""])
        rows.append(["groups", figure, "standard cells", "", "", "", "", f"{sums(power, standard)[index]:.4f}", ""])

    # cell kinds
    by_kind = defaultdict(list)
    for name in standard:
        by_kind[kinds[name]].append(name)
    for kind in KINDS:
        rows.append(row("kinds", kind, "", len(by_kind[kind]), sums(power, by_kind[kind]), total))

    # clock network: the drivers' switching is split into wire and pin load, and the flops' clock pins priced
    activity_path = folder / "activity" / "activity.tcl"
    spef_path = folder / "parasitics" / "TT.spef"
    liberty = read_liberty(sorted(args.liberty)) if args.liberty else {}
    if liberty and activity_path.exists() and spef_path.exists():
        activity = read_activity(activity_path)
        volts = 0.7
        clock_drivers = by_kind["clock-tree buffers"] + by_kind["clock gates"]
        drivers, sinks = connectivity(netlist)
        clock_nets = {net for name in clock_drivers for net in outputs(netlist, name)} | {"clk"}
        scale = unit_scale(spef_path)
        wire_caps = read_spef_caps(spef_path, lambda net: net in clock_nets)
        wire_mw = 0.0
        pin_mw = defaultdict(float)
        unpriced = set()
        for net in sorted(clock_nets):
            rate = activity.get(net, activity.get(f"{drivers.get(net)}.GCLK", activity.get(f"{drivers.get(net)}.Y")))
            if rate is None:
                continue
            wire_mw += 0.5 * wire_caps.get(net, 0.0) * scale * 1e-15 * volts ** 2 * rate * 1e3
            for sink, pin in sinks.get(net, []):
                if pin not in liberty.get(netlist[sink][0], {}):
                    unpriced.add(netlist[sink][0])
                    continue
                capacitance = liberty[netlist[sink][0]][pin]["capacitance"]
                pin_mw[kinds[sink]] += 0.5 * capacitance * 1e-15 * volts ** 2 * rate * 1e3
        switching = sums(power, clock_drivers)[1]
        rows.append(["clock", "clock-net switching", "instance table (tree buffers and gates)", len(clock_drivers),
                     "", f"{switching:.4f}", "", f"{switching:.4f}", f"{100 * switching / total:.2f}"])
        rows.append(["clock", "clock wires", "spef capacitance, estimate", len(clock_nets), "", f"{wire_mw:.4f}", "",
                     f"{wire_mw:.4f}", f"{100 * wire_mw / total:.2f}"])
        for kind in sorted(pin_mw):
            rows.append(["clock", "clock pins", f"{kind}, liberty capacitance, estimate", "", "",
                         f"{pin_mw[kind]:.4f}", "", f"{pin_mw[kind]:.4f}", f"{100 * pin_mw[kind] / total:.2f}"])
        if unpriced:
            rows.append(["clock", "clock pins", "not priced, no Liberty: " + " ".join(sorted(unpriced)),
                         "", "", "", "", "", ""])
        clock_pin_mw = 0.0
        for name in by_kind["flops"]:
            energy = liberty.get(netlist[name][0], {}).get("CLK", {}).get("clock_cycle_energy")
            rate = activity.get(f"{name}.CLK")
            if energy is not None and rate is not None:
                clock_pin_mw += energy * 1e-15 * rate / 2 * 1e3
        rows.append(["clock", "flop internal energy at CLK", "liberty at a 40 ps edge, estimate", len(by_kind["flops"]),
                     f"{clock_pin_mw:.4f}", "", "", f"{clock_pin_mw:.4f}", f"{100 * clock_pin_mw / total:.2f}"])
    else:
        drivers, sinks = connectivity(netlist)
        rows.append(["clock", "estimates", "not made: no Liberty, activity or spef", "", "", "", "", "", ""])

    # hold buffers by stage and by what their chain ends on
    rows.extend(hold_rows(args.release, netlist, kinds, sinks, args.stage, power, total))
    if args.count_netlist:
        other = read_netlist(args.count_netlist)
        other_kinds = {name: kind_of(name, other[name][0]) for name in other}
        rows.extend(hold_rows(args.count_release, other, other_kinds, connectivity(other)[1], args.count_stage, None, total))

    # units
    units = cell_units(netlist, drivers, sinks, kinds)
    shares = defaultdict(lambda: defaultdict(lambda: [0.0, [0.0, 0.0, 0.0]]))
    for name in standard:
        kind = kinds[name]
        if kind in ("flops", "clock gates"):
            owners = [unit_of(name) or "top"]
            column = "registers" if kind == "flops" else "clock gates"
        elif kind in ("clock-tree buffers", "spare cells"):
            owners = ["shared"]
            column = kind
        else:
            owners = units.get(name) or ["none"]
            column = "hold buffers" if kind == "hold buffers" else "combinational"
        for owner in owners:
            entry = shares[owner][column]
            entry[0] += 1 / len(owners)
            for index in range(3):
                entry[1][index] += power[name][index + 1] / len(owners)
    for owner in sorted(shares):
        for column in ("registers", "clock gates", "combinational", "hold buffers", "clock-tree buffers", "spare cells"):
            if column not in shares[owner]:
                continue
            count, (internal, switching, leakage) = shares[owner][column]
            rows.append(row("units", owner, column, round(count), (internal, switching, leakage,
                                                                    internal + switching + leakage), total))
    shared = [name for name in standard if len(units.get(name, [])) > 1]
    rows.append(row("units", "cells reaching more than one unit", "split evenly, included above", len(shared),
                    sums(power, shared), total))

    # threshold voltage by class
    for kind in KINDS:
        for flavour in ("LVT", "RVT", "SLVT", "other"):
            members = [name for name in by_kind[kind] if threshold(netlist[name][0]) == flavour]
            if members:
                rows.append(row("threshold", flavour, kind, len(members), sums(power, members), total))
    for flavour in ("LVT", "RVT", "SLVT", "other"):
        members = [name for name in standard if threshold(netlist[name][0]) == flavour]
        if members:
            rows.append(row("threshold", flavour, "all standard cells", len(members), sums(power, members), total))

    # internal energy of the lvt masters in use against their rvt twins
    if liberty:
        internal_lvt = 0.0
        internal_as_rvt = 0.0
        for name in standard:
            cell = netlist[name][0]
            if threshold(cell) != "LVT" or kinds[name] == "clock-tree buffers":
                continue
            ratio = energy_ratio(liberty.get(cell, {}), liberty.get(cell[:-2] + "_R", {}))
            if ratio is None:
                continue
            internal_lvt += power[name][1]
            internal_as_rvt += power[name][1] * ratio
        saving = internal_lvt - internal_as_rvt
        rows.append(["threshold", "LVT to RVT", "internal power of the LVT cells (tree aside), and as RVT", "",
                     f"{internal_lvt:.4f}", "", "", f"{internal_as_rvt:.4f}", ""])
        rows.append(["threshold", "LVT to RVT", "internal power saved if every one changed, estimate", "",
                     f"{saving:.4f}", "", "", f"{saving:.4f}", f"{100 * saving / total:.2f}"])

    writer = csv.writer(open(args.csv, "w", newline="") if args.csv else sys.stdout, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerows(rows)


if __name__ == "__main__":
    main()
