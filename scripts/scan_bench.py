#!/usr/bin/env python3
import math
import re
import sys
from pathlib import Path

from spare_map import read_map, used_spares

SHIFT_PERIOD_NS = 10
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
# pins that drive a net in the kit's cells and the srams
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}


def escaped(name):
    return "\\" + name.lstrip("\\") + " "


def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    users = {}
    for master, name, body in INSTANCE.findall(text):
        if master == "module":
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, connected in CONNECTION.findall(body):
            nets = [net.strip().lstrip("\\").strip() for net in connected.strip("{}").split(",")]
            pins[pin] = [net for net in nets if net]
            for net in pins[pin]:
                users.setdefault(net, []).append((name, pin))
        instances[name] = (master, pins)
    ports = {port.strip() for names in PORT.findall(text) for port in names.split(",")}
    assigned = {net.lstrip("\\") for pair in ASSIGN.findall(text) for net in pair}
    return instances, users, ports | assigned


# a spare flop's clock, scan enable and scan input are tied: a constant, or a net that only tie cells drive
def spare_faults(name, pins, instances, users, outside):
    faults = []
    for pin in ("CLK", "SE", "SI"):
        nets = pins.get(pin, [])
        if len(nets) != 1:
            faults.append(f"spare flop {name} has {pin} not tied")
            continue
        net = nets[0]
        if net in ("1'b0", "1'b1"):
            continue
        drivers = [(user, used) for user, used in users.get(net, []) if used in OUTPUT_PINS]
        if (net.split("[")[0] in outside or not drivers
                or any(not instances[user][0].startswith("TIE") for user, _ in drivers)):
            faults.append(f"spare flop {name} has {pin} not tied")
    for net in pins.get("QN", []):
        loads = [user for user, used in users.get(net, []) if user != name and used not in OUTPUT_PINS]
        if loads:
            faults.append(f"spare flop {name} drives {len(loads)} loads from QN")
        if net.split("[")[0] in outside:
            faults.append(f"spare flop {name} drives a port or an assignment from QN")
    return faults


# a used spare flop is clocked like an ordinary one: its clock net is reached from the clock port through buffers,
# inverters and clock gates
def clocked(net, instances, users):
    for _ in range(64):
        if net == "clk":
            return True
        drivers = [user for user, used in users.get(net, []) if used in OUTPUT_PINS]
        if len(drivers) != 1:
            return False
        master, pins = instances[drivers[0]]
        source = "CLK" if master.startswith("ICG") else "A" if master.startswith(("BUF", "INV", "HB")) else None
        if source is None or len(pins.get(source, [])) != 1:
            return False
        net = pins[source][0]
    return False


def read_chains(path):
    rows = [line.split("\t") for line in Path(path).read_text().splitlines()[1:] if line.strip()]
    chains = {}
    for row in rows:
        if len(row) != 4:
            sys.exit(f"scan bench: bad line in {path}: {row}")
        chain, position, instance, inverted = int(row[0]), int(row[1]), row[2].replace("\\", ""), int(row[3])
        chains.setdefault(chain, []).append((position, instance, inverted))
    for chain, flops in chains.items():
        if [position for position, _, _ in flops] != list(range(len(flops))):
            sys.exit(f"scan bench: chain {chain} positions are not 0 to {len(flops) - 1} in order")
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"scan bench: chains in {path} are not numbered from 0 without a gap")
    return [chains[chain] for chain in sorted(chains)]


def main():
    arguments = sys.argv[1:]
    eco_map = None
    # five line buffers and four weight banks unless the build gives its own count
    srams = 9
    while arguments[:1] in (["--map"], ["--srams"]) and len(arguments) > 1:
        if arguments[0] == "--map":
            eco_map = arguments[1]
        else:
            srams = int(arguments[1])
        arguments = arguments[2:]
    if len(arguments) != 3:
        sys.exit("usage: scan_bench.py [--map ECO_MAP] [--srams COUNT] NETLIST CHAINS BENCH")
    netlist, chain_file, bench = arguments
    used = set(used_spares(read_map(eco_map))) if eco_map else set()
    chains = read_chains(chain_file)
    if not chains:
        sys.exit("scan bench: no chains")

    # the chain file must hold every scan flop of the netlist once; the spare flops stand apart by name, tied and
    # unloaded, except those that an eco map uses, which are clocked and chained as any other
    instances, users, outside = read_netlist(netlist)
    netlist_flops = {name for name, (master, _) in instances.items() if master.startswith("SDFH")}
    spares = sorted(name for name in netlist_flops if name.startswith("spare_") and name not in used)
    used_flops = sorted(netlist_flops & used)
    scan_flops = netlist_flops - set(spares)
    macros = sorted(name for name, (master, _) in instances.items() if master.startswith("fakeram"))
    listed = [instance for flops in chains for _, instance, _ in flops]
    faults = []
    for name in spares:
        faults += spare_faults(name, instances[name][1], instances, users, outside)
    del faults[10:]
    for name in sorted(used - set(instances)):
        faults.append(f"eco map names {name}, which is no cell of the netlist")
    for name in used_flops:
        clock = instances[name][1].get("CLK", [])
        if len(clock) != 1 or not clocked(clock[0], instances, users):
            faults.append(f"used spare flop {name} has CLK on no clock net")
        if name not in listed:
            faults.append(f"used spare flop {name} is on no chain")
    if len(set(listed)) != len(listed):
        faults.append("a flop stands twice in the chain file")
    for name in sorted(scan_flops - set(used_flops) - set(listed))[:10]:
        faults.append(f"scan flop {name} is on no chain")
    for name in sorted(set(listed) & set(spares))[:10]:
        faults.append(f"chain flop {name} is a {'free ' if eco_map else ''}spare flop")
    for name in sorted(set(listed) - netlist_flops)[:10]:
        faults.append(f"chain flop {name} is not a scan flop of the netlist")
    if len(macros) != srams:
        faults.append(f"{len(macros)} SRAM instances in the netlist, not {srams}")
    if eco_map:
        print(f"scan bench: spare flops {len(spares) + len(used_flops)}, {len(used_flops)} used as scan flops, "
              f"{len(spares)} free set aside")

        # the used flops count with the chain flops: one chain a scan_in bit, each within one flop of the others
        ports = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", Path(netlist).read_text(), re.M)
        lengths = [len(flops) for flops in chains]
        print(f"scan bench: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops")
        if not ports or len(chains) != int(ports.group(1)) + 1:
            faults.append(f"{len(chains)} chains, not one a scan_in bit")
        if max(lengths) - min(lengths) > 1:
            faults.append(f"chains unbalanced: {lengths}")
    else:
        print(f"scan bench: spare flops {len(spares)}, set aside")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(1)

    # every flop gets a code from its row, one bit a pass, so that any two flops differ in some pass
    total = len(listed)
    passes = max(1, math.ceil(math.log2(total + 1)))
    longest = max(len(flops) for flops in chains)
    shifts = (passes + 1) * longest
    codes = []
    row = 0
    for flops in chains:
        codes.append([row + position + 1 for position in range(len(flops))])
        row += len(flops)

    # scan_in bit before edge j lands at position longest - 1 - (j mod longest) when its pass ends
    drives = []
    for chain, flops in enumerate(chains):
        bits = []
        for edge in range(shifts):
            step, offset = divmod(edge, longest)
            position = longest - 1 - offset
            bits.append(step < passes and position < len(flops) and (codes[chain][position] >> step) & 1)
        drives.append("".join("1" if bit else "0" for bit in reversed(bits)))

    lines = ["`timescale 1ns/1ps", "", "module own_scan_tb;", ""]
    lines += [f"  localparam int CHAINS = {len(chains)};",
              f"  localparam int FLOPS = {total};",
              f"  localparam int PASSES = {passes};",
              f"  localparam int LONGEST = {longest};",
              f"  localparam int SHIFTS = {shifts};",
              f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(len(flops)) for flops in chains)}}};", ""]
    lines += ["  logic clk = 0;", "  logic rst_n = 0;", "  logic in_valid = 0;", "  logic in_cfg = 0;",
              "  logic [39:0] in_data = '0;", "  logic out_ready = 0;", "  logic scan_en = 1;",
              "  logic [CHAINS-1:0] scan_in = '0;", "  wire in_ready;", "  wire [79:0] out_data;",
              "  wire out_valid;", "  wire [CHAINS-1:0] scan_out;", "  int faults = 0;", "  int edges = 0;", ""]
    lines += ["  koala_sr dut (", "    .clk(clk),", "    .rst_n(rst_n),", "    .in_valid(in_valid),",
              "    .in_ready(in_ready),", "    .in_cfg(in_cfg),", "    .in_data(in_data),",
              "    .out_data(out_data),", "    .out_valid(out_valid),", "    .out_ready(out_ready),",
              "    .scan_en(scan_en),", "    .scan_in(scan_in),", "    .scan_out(scan_out)", "  );", ""]

    lines.append("  // scan_in stream of each chain, bit j before edge j")
    lines.append(f"  logic [SHIFTS-1:0] drive [CHAINS];")
    lines.append("  initial begin")
    for chain, bits in enumerate(drives):
        lines.append(f"    drive[{chain}] = {shifts}'b{bits};")
    lines += ["  end", ""]

    lines.append("  // expected state of each flop after each pass, with the chain file's inversion")
    lines.append("  logic [PASSES-1:0] expect_state [FLOPS];")
    lines.append("  int chain_of [FLOPS];")
    lines.append("  int position_of [FLOPS];")
    lines.append("  initial begin")
    index = 0
    for chain, flops in enumerate(chains):
        for position, instance, inverted in flops:
            state = codes[chain][position] ^ (((1 << passes) - 1) if inverted else 0)
            lines.append(f"    expect_state[{index}] = {passes}'d{state}; chain_of[{index}] = {chain}; "
                         f"position_of[{index}] = {position};")
            index += 1
    lines += ["  end", ""]

    lines.append("  task automatic sample_states(output logic state [FLOPS]);")
    index = 0
    for flops in chains:
        for position, instance, inverted in flops:
            lines.append(f"    state[{index}] = !dut.{escaped(instance)}.QN;")
            index += 1
    lines += ["  endtask", ""]

    lines.append("  function automatic string flop_name(int index);")
    lines.append("    case (index)")
    index = 0
    for flops in chains:
        for position, instance, inverted in flops:
            lines.append(f"      {index}: return \"{instance}\";")
            index += 1
    lines += ["      default: return \"?\";", "    endcase", "  endfunction", ""]

    lines += ["  task automatic fault(string text);", "    faults++;",
              "    if (faults <= 20)", "      $display(\"FAIL %s\", text);", "  endtask", ""]

    lines.append("  // no sram is enabled while scan_en is high")
    lines.append("  task automatic check_srams(string when);")
    for macro in macros:
        lines.append(f"    if (dut.{escaped(macro)}.ce_in !== 1'b0)")
        lines.append(f"      fault($sformatf(\"{macro} ce_in is %b with scan_en high, %s\", "
                     f"dut.{escaped(macro)}.ce_in, when));")
    lines += ["  endtask", ""]

    half = SHIFT_PERIOD_NS / 2
    lines += [
        "  // functional inputs change at random under scan_en",
        "  task automatic scramble();",
        "    rst_n = $urandom_range(1);",
        "    in_valid = $urandom_range(1);",
        "    in_cfg = $urandom_range(1);",
        "    in_data = {$urandom, $urandom};",
        "    out_ready = $urandom_range(1);",
        "  endtask",
        "",
        "  initial begin",
        "    logic state [FLOPS];",
        "    int seed;",
        "    if (!$value$plusargs(\"seed=%d\", seed))",
        "      seed = 1;",
        "    void'($urandom(seed));",
        f"    #{half};",
        "    for (int edge_index = 0; edge_index < SHIFTS; edge_index++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        scan_in[chain] = drive[chain][edge_index];",
        "      scramble();",
        f"      #{half};",
        "      check_srams(\"clock low\");",
        "      clk = 1;",
        "      edges++;",
        f"      #{half / 2};",
        "      check_srams(\"clock high\");",
        "",
        "      // scan_out shows bit edges - length of the stream, inverted on an odd length, and nothing known before",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (edges < LENGTH[chain]) begin",
        "          if (scan_out[chain] !== 1'bx)",
        "            fault($sformatf(\"chain %0d: scan_out known after %0d edges, so the chain is shorter than %0d\", chain, edges, LENGTH[chain]));",
        "        end else if (scan_out[chain] !== (drive[chain][edges - LENGTH[chain]] ^ LENGTH[chain][0])) begin",
        "          fault($sformatf(\"chain %0d: scan_out %b after %0d edges, expected %b for a chain of %0d\", chain, scan_out[chain],",
        "                          edges, drive[chain][edges - LENGTH[chain]] ^ LENGTH[chain][0], LENGTH[chain]));",
        "        end",
        "      end",
        f"      #{half / 2};",
        "      clk = 0;",
        "",
        "      // at the end of each pass every flop holds its code bit, in the chain file's order and parity",
        "      if (edges % LONGEST == 0 && edges / LONGEST <= PASSES) begin",
        "        sample_states(state);",
        "        for (int index = 0; index < FLOPS; index++) begin",
        "          if (state[index] !== expect_state[index][edges / LONGEST - 1])",
        "            fault($sformatf(\"chain %0d position %0d (%s) holds %b after pass %0d, expected %b\", chain_of[index], position_of[index],",
        "                            flop_name(index), state[index], edges / LONGEST - 1, expect_state[index][edges / LONGEST - 1]));",
        "        end",
        "      end",
        "    end",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"scan chain %0d: %0d flops, scan_out %s\", chain, LENGTH[chain], LENGTH[chain][0] ? \"inverted\" : \"true\");",
        "    $display(\"scan shift: %0d chains, %0d flops, %0d passes, %0d edges at %0d ns, %0d faults\", CHAINS, FLOPS, PASSES, edges,"
        f" {SHIFT_PERIOD_NS}, faults);",
        "    if (faults == 0)",
        "      $display(\"SCAN PASS\");",
        "    else",
        "      $error(\"SCAN FAIL\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(bench).parent.mkdir(parents=True, exist_ok=True)
    Path(bench).write_text("// generated by scripts/scan_bench.py from the netlist and the chain file\n" + "\n".join(lines) + "\n")
    print(f"scan bench: {len(chains)} chains, {total} flops, {len(macros)} SRAMs, {passes} passes")


if __name__ == "__main__":
    main()
