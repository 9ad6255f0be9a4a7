#!/usr/bin/env python3
import re
import sys

from spare_map import read_map, used_spares

MIN_GATED = 0.90
MAX_SLVT = 0.28

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(" + IDENT + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + IDENT + r"|\d+'[bh][01xz]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENT + r")\s*=\s*(" + IDENT + r"|\d+'[bh][01xz]+)\s*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_PATH = re.compile(r"^(BUF|INV|HB)")
SPARE = re.compile(r"^\\?spare_")


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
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
        cells.append((match.group(1), match.group(2).strip(), pins))
    return cells, alias


def gated_share(cells, alias, used=frozenset()):
    drivers = {}
    for cell, name, pins in cells:
        for pin in ("Y", "GCLK"):
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (cell, pins)
    tied_high = {pins["H"] for cell, name, pins in cells if cell.startswith("TIEHI") and pins.get("H")}

    def behind_gate(net):
        for _ in range(64):
            net = alias.get(net, net)
            if net not in drivers:
                return False
            cell, pins = drivers[net]
            if cell.startswith("ICG"):
                return pins.get("ENA") not in tied_high and not pins.get("ENA", "").startswith("1'b1")
            if not CLOCK_PATH.match(cell):
                return False
            net = pins.get("A", "")
        return False

    # spare flops stand by for a metal-only fix with their clock tied, so they are counted apart; those that the fix
    # uses are clocked from the tree, gated or not, and count as ordinary flops
    def spare(name):
        return bool(SPARE.match(name)) and name.lstrip("\\") not in used

    flops = [pins.get("CLK", "") for cell, name, pins in cells if re.match(r"^(DFF|SDF)", cell) and not spare(name)]
    spares = sum(1 for cell, name, pins in cells if re.match(r"^(DFF|SDF)", cell) and spare(name))
    gated = sum(1 for clock in flops if behind_gate(clock))
    return gated, len(flops), spares


def slvt_share(cells):
    standard = [cell for cell, name, pins in cells if re.search(r"_ASAP7_75t_\w+$", cell) and not PHYSICAL.match(cell)]
    slvt = sum(1 for cell in standard if cell.endswith("_ASAP7_75t_SL"))
    return slvt, len(standard)


def main():
    arguments = sys.argv[1:]
    eco_map = None
    if arguments[:1] == ["--map"] and len(arguments) > 1:
        eco_map = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 1:
        sys.exit("usage: netlist_check.py [--map ECO_MAP] NETLIST")
    netlist = arguments[0]
    cells, alias = read_netlist(netlist)
    used = set(used_spares(read_map(eco_map))) if eco_map else set()
    missing = used - {name.lstrip("\\") for cell, name, pins in cells}
    if missing:
        sys.exit(f"{netlist}: the eco map names {', '.join(sorted(missing)[:10])}, not in the netlist")
    gated, flops, spares = gated_share(cells, alias, used)
    slvt, standard = slvt_share(cells)
    if not flops or not standard:
        sys.exit(f"{netlist}: no flops or no cells found")
    failed = False
    share = f"gated flops {gated} of {flops} ({100.0 * gated / flops:.1f}%)"
    used_flops = sum(1 for cell, name, pins in cells if re.match(r"^(DFF|SDF)", cell) and name.lstrip("\\") in used)
    if eco_map:
        share += f" with the {used_flops} used spare flops as ordinary flops"
    if spares:
        share += (f", {'free ' if eco_map else ''}spare flops excluded; {100.0 * gated / (flops + spares):.1f}% with "
                  f"the {spares} {'free ' if eco_map else ''}spare flops counted as ungated")
    print(share)
    if gated < MIN_GATED * flops:
        print(f"FAIL gated flops under {100 * MIN_GATED:.0f}%")
        failed = True
    print(f"SLVT cells {slvt} of {standard} ({100.0 * slvt / standard:.1f}%)")
    if slvt > MAX_SLVT * standard:
        print(f"FAIL SLVT cells over {100 * MAX_SLVT:.0f}%")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
