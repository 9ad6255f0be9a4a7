#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys

# release 1.0 unless a build, its flow constraints and a thread count are given
OUT = "build/selftest"
BUILD = "build/koala_sr"
FLOW_SDC = "constraints/koala_sr.flow.sdc"
THREADS = None


def expect_failure(name, says, command, env=None):
    log = os.path.join(OUT, name + ".log")
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=env)
    text = open(log).read()
    if result.returncode == 0:
        sys.exit(f"selftest {name}: the check passed a bad input ({log})")
    if says not in text:
        sys.exit(f"selftest {name}: the check failed without saying '{says}' ({log})")
    print(f"selftest {name}: fails as it should")


def netlist(name, flops, gated, slvt):
    lines = ["module bad (input clk, input en, input d, output q);"]
    lines.append("  ICGx1_ASAP7_75t_R u_cg (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));")
    for index in range(flops):
        clock = "gclk" if index < gated else "clk"
        vt = "SL" if index < slvt else "R"
        lines.append(f"  DFFHQNx1_ASAP7_75t_{vt} r{index} (.CLK({clock}), .D(d), .QN(n{index}));")
    lines.append("  INVx1_ASAP7_75t_R u_out (.A(n0), .Y(q));")
    lines.append("endmodule")
    path = os.path.join(OUT, name + ".v")
    open(path, "w").write("\n".join(lines) + "\n")
    return path


def placed(name, change):
    text = open(os.path.join(BUILD, "3_place.def")).read()
    changed = change(text)
    if changed == text:
        sys.exit(f"selftest {name}: the bad input could not be made")
    path = os.path.join(OUT, name + ".def")
    open(path, "w").write(changed)
    return path


def turn_macro(text):
    return re.sub(r"(fakeram_256x128 \+ \w+ \( \d+ \d+ \) )\w+", r"\1W", text, count=1)


def swap_pins(text):
    first = re.search(r"- in_data\[0\] .*?\+ (?:PLACED|FIXED) (\( \d+ \d+ \))", text, re.S)
    second = re.search(r"- in_data\[1\] .*?\+ (?:PLACED|FIXED) (\( \d+ \d+ \))", text, re.S)
    text = text[:first.start(1)] + second.group(1) + text[first.end(1):]
    return text[:second.start(1)] + first.group(1) + text[second.end(1):]


def into_halo(text):
    macro = re.search(r"fakeram7_64x256 \+ \w+ \( (\d+) (\d+) \)", text)
    x, y = int(macro.group(1)) - 1000, int(macro.group(2)) + 5400
    return re.sub(r"(- \S+ [A-Z]\w+_ASAP7_75t_\w+ (?:\+ SOURCE \w+ )?\+ PLACED )\( \d+ \d+ \)", rf"\1( {x} {y} )", text, count=1)


def loose_supply(text):
    return text.replace("( * VDD )", "", 1)


def flow_gate(name, says, script, sdc_change=None):
    folder = os.path.join(OUT, name)
    os.makedirs(folder)
    shutil.copy(os.path.join(BUILD, "3_1_global_place.odb"), folder)
    sdc = FLOW_SDC
    if sdc_change:
        # the flow constraints source the port constraints from their own folder
        for file in (FLOW_SDC, "constraints/koala_sr.ports.sdc"):
            shutil.copy(file, folder)
        ports = os.path.join(folder, "koala_sr.ports.sdc")
        text = open(ports).read()
        changed = sdc_change(text)
        if changed == text:
            sys.exit(f"selftest {name}: the bad constraints could not be made")
        open(ports, "w").write(changed)
        sdc = os.path.join(folder, os.path.basename(FLOW_SDC))
    command = ["make", "-s", "run-script", f"SCRIPT={script}", f"LOG={folder}/run.log",
               f"RESULTS_DIR={folder}", f"SDC_FILE={sdc}"] + ([f"THREADS={THREADS}"] if THREADS else [])
    expect_failure(name, says, command)


def loose_supply_script():
    path = os.path.join(OUT, "loose_supply.tcl")
    open(path, "w").write(
        "source flow/settings.tcl\n"
        "source flow/load.tcl\n"
        "source flow/checks.tcl\n"
        f"read_db {BUILD}/3_4_detail_place.odb\n"
        "[[lindex [[ord::get_db_block] getInsts] 0] findITerm VDD] disconnect\n"
        "check_supplies\n")
    return path


def main():
    global OUT, BUILD, FLOW_SDC, THREADS
    if len(sys.argv) == 5:
        OUT, BUILD, FLOW_SDC, THREADS = sys.argv[1:]
    elif len(sys.argv) != 1:
        sys.exit("usage: selftest.py [OUT BUILD FLOW_SDC THREADS]")
    chains_file = os.path.join(BUILD, "3_2_scan_chains.tsv")
    placed_file = os.path.join(BUILD, "3_place.def")
    shutil.rmtree(OUT, ignore_errors=True)
    os.makedirs(OUT)

    expect_failure("ungated", "FAIL gated flops", ["python3", "scripts/netlist_check.py", netlist("ungated", 10, 8, 0)])
    expect_failure("slvt", "FAIL SLVT cells", ["python3", "scripts/netlist_check.py", netlist("slvt", 10, 10, 4)])

    bad_chains = os.path.join(OUT, "chains.tsv")
    lines = open(chains_file).read().splitlines()
    open(bad_chains, "w").write("\n".join(lines[:1] + lines[2:]) + "\n")
    cases = [
        ("turned", "is turned to R90", placed("turned", turn_macro), chains_file),
        ("order", "out of order", placed("order", swap_pins), chains_file),
        ("halo", "inside the halo", placed("halo", into_halo), chains_file),
        ("supply", "on no POWER net", placed("supply", loose_supply), chains_file),
        ("chain", "chain 0 broken", placed_file, bad_chains),
    ]
    for name, says, layout, chains in cases:
        env = dict(os.environ, CHECK_DEF=layout, CHECK_CHAINS=chains)
        expect_failure(name, says, ["openroad", "-exit", "scripts/floorplan_check.tcl"], env)

    flow_gate("unmatched", "a constraint matches nothing", "flow/scan_stitch.tcl",
              lambda text: text + "set_load 5 [get_ports in_valid_missing]\n")
    flow_gate("unconstrained", "untimed", "flow/scan_stitch.tcl",
              lambda text: re.sub(r"set_output_delay [^\n]*scan_out[^\n]*\n", "", text))
    flow_gate("unsupplied", "supply pins on no supply net", loose_supply_script())


if __name__ == "__main__":
    main()
