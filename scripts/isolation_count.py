#!/usr/bin/env python3
import sys
from pathlib import Path

GROUPS = ["operand", "tree1", "tree2"]
PIXEL, WEIGHT, FIRST, SECOND, FINAL = range(5)

# a load at the edge that starts cycle k changes the operands and the first tree stage in cycle k, and the second
# stage in cycle k + 1 after the first tree register has taken it
DEPTH = 2


def read_run(path, sizes):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[2::2] != [str(size) for size in sizes]:
        sys.exit(f"isolation count: {path} does not probe the nets of the net list ({lines[:1]})")
    cycles = []
    end = None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if fields and fields[0] == "C" and len(fields) == 9 and len(fields[5]) == 5 and end is None:
            enables = [fields[5][4 - bit] == "1" for bit in range(5)]
            cycles.append((int(fields[1]), float(fields[2]), fields[3] == "1", fields[4] == "1", enables,
                           [int(value) for value in fields[6:9]]))
        elif fields and fields[0] == "E" and len(fields) == 5 and end is None:
            end = [int(value) for value in fields[1:]]
        else:
            sys.exit(f"isolation count: {path} line {number} is not understood: {line}")
    if end is None:
        sys.exit(f"isolation count: {path} has no end line, so the run did not finish")
    if [cycle[0] for cycle in cycles] != list(range(1, len(cycles) + 1)) or end[0] != len(cycles) + 1:
        sys.exit(f"isolation count: {path} misses cycles")
    return cycles, end


def count(name, cycles, end, window, faults):
    first = DEPTH + 1
    history = {cycle[0]: cycle for cycle in cycles}

    # the per-cycle counts must add up to every change the run saw, or some net changed twice in a cycle
    for group, events in zip(GROUPS, end[1:]):
        settled = sum(cycle[5][GROUPS.index(group)] for cycle in cycles)
        if settled != events:
            faults.append(f"{name}: {group} changed {events} times but {settled} by cycle")

    rows = []
    for label, start, stop in [("run", None, None)] + ([("idle window", *window)] if window else []):
        totals = {"with": [0, 0, 0], "without": [0, 0, 0]}
        counted = {"with": 0, "without": 0}
        loads = 0
        offenders = []
        for number, time, reset_off, scan, enables, changes in cycles:
            if number < first or (start is not None and not start <= time <= stop):
                continue
            if scan:
                faults.append(f"{name}: scan_en high in cycle {number}")
            before = [history[number - step][4] for step in range(1, DEPTH + 1)]
            loaded = [enable[PIXEL] or enable[WEIGHT] for enable in before]
            loads += loaded[0]
            kind = "with" if any(loaded) else "without"
            counted[kind] += 1
            for index in range(3):
                totals[kind][index] += changes[index]
            if kind == "without" and any(changes) and len(offenders) < 5:
                offenders.append(f"cycle {number} at {time:.3f} ns: {', '.join(map(str, changes))}")
        if start is not None and counted["with"] + counted["without"] == 0:
            faults.append(f"{name}: no cycle in the window {start} to {stop} ns")
        if label == "run" and (loads == 0 or 0 in totals["with"]):
            faults.append(f"{name}: {loads} operand loads and {totals['with']} changes with a pixel, so the probe sees nothing")
        if any(totals["without"]):
            faults.append(f"{name} {label}: {sum(totals['without'])} changes in cycles without a pixel; " + "; ".join(offenders))
        rows.append((name, label, counted["with"], counted["without"], totals["with"], totals["without"], loads))

    # the gates of the convolution unit open as their rules give, once reset has been released for a while
    released = None
    for number, time, reset_off, scan, enables, changes in cycles:
        if not reset_off:
            released = None
            continue
        released = number if released is None else released
        if number < released + 4:
            continue
        previous = history[number - 1][4]
        rules = [(PIXEL, not enables[PIXEL] or enables[WEIGHT], "pixel gate open without the weight gate"),
                 (FIRST, enables[FIRST] == previous[WEIGHT], "first tree gate is not the weight gate one cycle late"),
                 (SECOND, enables[SECOND] == previous[FIRST], "second tree gate is not the first one cycle late"),
                 (FINAL, enables[FINAL] == previous[SECOND], "residual gate is not the second tree gate one cycle late")]
        for gate, holds, text in rules:
            if not holds:
                faults.append(f"{name}: {text} in cycle {number}")
                break
    return rows


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: isolation_count.py NETS.tsv IDLE_WINDOW RUN=CYCLES ...")
    nets, window_path = sys.argv[1:3]
    rows = [line.split("\t") for line in Path(nets).read_text().splitlines()[1:]]
    sizes = [sum(1 for row in rows if row[0] == group) for group in GROUPS]
    window = [float(value) for value in Path(window_path).read_text().split()]
    if len(window) != 2:
        sys.exit(f"isolation count: no idle window in {window_path}")

    faults = []
    table = []
    for argument in sys.argv[3:]:
        name, _, path = argument.partition("=")
        cycles, end = read_run(path, sizes)
        table += count(name, cycles, end, window if name == "idle" else None, faults)

    print(f"isolation nets: {sizes[0]} operand, {sizes[1]} first tree stage, {sizes[2]} second tree stage")
    print(f"{'run':8} {'window':12} {'with':>6} {'without':>8} {'loads':>6}  "
          f"{'operand':>17} {'first stage':>19} {'second stage':>17}")
    for name, label, with_count, without_count, with_totals, without_totals, loads in table:
        pairs = [f"{a:>9} / {b:<5}" for a, b in zip(with_totals, without_totals)]
        print(f"{name:8} {label:12} {with_count:6} {without_count:8} {loads:6}  {pairs[0]:>17} {pairs[1]:>19} {pairs[2]:>17}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("isolation: no lane operand or carry-save tree net changes in a cycle without a pixel")


if __name__ == "__main__":
    main()
