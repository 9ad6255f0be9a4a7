#!/usr/bin/env python3
import re
import sys
from collections import defaultdict
from pathlib import Path

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(" + IDENT + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + IDENT + r"|\d+'[bh][01xz]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENT + r")\s*=\s*(" + IDENT + r"|\d+'[bh][01xz]+)\s*$")
MODEL = re.compile(r"^module\s+(\w+)\s*\(.*?\);\s*(.*?)^endmodule", re.S | re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
CONSTANT = re.compile(r"^(TIEHI|TIELO)")

# operand registers of the lanes and the sign-count rows, and the two carry-save tree registers
OPERAND = re.compile(r"^u_conv\.(pixel_operand\[|digit_operand\[|g_phase\[\d+\]\.g_sign\[\d+\]\.count\[)")
TREE = re.compile(r"^u_conv\.g_phase\[\d+\]\.g_level\[(\d+)\]\.g_held\.")
GATES = ["u_pixel_cg", "u_weight_cg", "u_first_cg", "u_second_cg", "u_final_cg"]


def read_outputs(cells_path):
    outputs = {}
    for name, body in MODEL.findall(Path(cells_path).read_text()):
        pins = set()
        for declared in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
            pins.update(pin.strip() for pin in declared.split(","))
        outputs[name] = pins
    return outputs


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    cells = []
    alias = {}
    for statement in text.split(";"):
        statement = re.sub(r"^\s*endmodule\b", "", statement)
        match = ASSIGN.match(statement)
        if match:
            alias[match.group(1).strip()] = match.group(2).strip()
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {pin: (net or "").strip() for pin, net in PIN.findall(match.group(3))}
        cells.append((match.group(1), match.group(2).strip().lstrip("\\"), pins))
    return cells, alias


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: isolation_probe.py NETLIST CELL_MODELS PROBE.sv NETS.tsv")
    netlist, models, probe_path, nets_path = sys.argv[1:]
    outputs = read_outputs(models)
    cells, alias = read_netlist(netlist)

    def net_of(net):
        for _ in range(16):
            if net not in alias:
                break
            net = alias[net]
        return net

    # drivers and loads of every net, through the netlist's assigns
    driver = {}
    loads = defaultdict(list)
    unknown = set()
    for index, (master, name, pins) in enumerate(cells):
        if master not in outputs:
            # the srams' buses are never on a lane's path, so they stay unread
            if not re.match(r"^(TAPCELL|FILLER|DECAP|fakeram)", master):
                unknown.add(master)
            continue
        for pin, net in pins.items():
            if not net or net.startswith(("1'", "0'")):
                continue
            net = net_of(net)
            if pin in outputs[master]:
                driver[net] = (index, pin)
            else:
                loads[net].append((index, pin))
    if unknown:
        sys.exit(f"isolation probe: no model of {', '.join(sorted(unknown)[:5])}")

    def sequential(index):
        return bool(SEQUENTIAL.match(cells[index][0]))

    def output_nets(indices):
        nets = set()
        for index in indices:
            master, name, pins = cells[index]
            nets.update(net_of(pins[pin]) for pin in outputs[master] if pins.get(pin))
        return nets

    operand_flops = [index for index, (master, name, pins) in enumerate(cells) if OPERAND.match(name) and sequential(index)]
    levels = sorted({int(TREE.match(name).group(1)) for master, name, pins in cells if TREE.match(name)})
    if len(operand_flops) == 0 or len(levels) != 2:
        sys.exit(f"isolation probe: {len(operand_flops)} operand registers and tree levels {levels} in {netlist}")
    stage_flops = [[index for index, (master, name, pins) in enumerate(cells)
                    if TREE.match(name) and int(TREE.match(name).group(1)) == level and sequential(index)]
                   for level in levels]

    def forward(nets):
        seen = set(nets)
        todo = list(nets)
        while todo:
            for index, pin in loads.get(todo.pop(), []):
                if sequential(index):
                    continue
                for net in output_nets([index]) - seen:
                    seen.add(net)
                    todo.append(net)
        return seen

    def backward(flops):
        seen = set()
        sources = set()
        todo = [net_of(cells[index][2].get("D", "")) for index in flops]
        while todo:
            net = todo.pop()
            if net in seen or not net:
                continue
            seen.add(net)
            if net not in driver:
                sources.add(f"port or constant {net}")
                continue
            index, pin = driver[net]
            master, name, pins = cells[index]
            if sequential(index):
                sources.add(name)
                continue
            if CONSTANT.match(master):
                continue
            todo.extend(net_of(value) for key, value in pins.items() if key not in outputs[master] and value)
        return seen, sources

    # a stage's nets lie on a path from the registers before it to the D pins of the registers after it
    groups = []
    faults = []
    before = operand_flops
    for stage, (level, after) in enumerate(zip(levels, stage_flops), start=1):
        start_nets = output_nets(before)
        reached, sources = backward(after)
        allowed = {cells[index][1] for index in before}
        for source in sorted(sources - allowed)[:10]:
            faults.append(f"stage {stage} register inputs depend on {source}")
        tree_nets = (forward(start_nets) & reached) - start_nets
        groups.append((f"tree{stage}", sorted(tree_nets)))
        before = after
    groups.insert(0, ("operand", sorted(output_nets(operand_flops))))
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(1)

    # enables and gated clocks of the five gates of the convolution unit
    controls = []
    for gate in GATES:
        found = [pins for master, name, pins in cells if name == f"u_conv.{gate}.u_icg"]
        if len(found) != 1:
            sys.exit(f"isolation probe: no single clock gate u_conv.{gate}.u_icg in {netlist}")
        controls.append((f"{gate}_en", net_of(found[0]["ENA"])))

    def reference(net):
        return f"isolation_tb.bench.dut.\\{net} " if not re.fullmatch(r"[A-Za-z_]\w*", net) else f"isolation_tb.bench.dut.{net}"

    lines = ["// generated by scripts/isolation_probe.py from the routed netlist", "", "`timescale 1ns/1ps", "",
             "module isolation_probe;", "", "  wire clk = isolation_tb.bench.dut.clk;",
             "  wire rst_n = isolation_tb.bench.dut.rst_n;", "  wire scan_en = isolation_tb.bench.dut.scan_en;",
             "  wire [4:0] gate_en;", ""]
    lines += [f"  assign gate_en[{bit}] = {reference(net)};" for bit, (label, net) in enumerate(controls)]
    rows = ["group\tbit\tnet"]
    for group, nets in groups:
        lines += ["", f"  wire [{len(nets) - 1}:0] {group};"]
        for bit, net in enumerate(nets):
            lines.append(f"  assign {group}[{bit}] = {reference(net)};")
            rows.append(f"{group}\t{bit}\t{net}")
    lines += ["", "endmodule", ""]
    Path(probe_path).write_text("\n".join(lines))
    Path(nets_path).write_text("\n".join(rows) + "\n")
    counts = ", ".join(f"{len(nets)} {group}" for group, nets in groups)
    print(f"isolation probe: {len(operand_flops)} operand registers, {len(stage_flops[0])} and {len(stage_flops[1])} "
          f"tree registers; nets {counts}")


if __name__ == "__main__":
    main()
