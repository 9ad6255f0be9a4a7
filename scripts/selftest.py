#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys

OUT = "build/selftest"
PLACED = "build/koala_sr/3_place.def"
CHAINS = "build/koala_sr/3_2_scan_chains.tsv"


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
    text = open(PLACED).read()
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
    shutil.copy("build/koala_sr/3_1_global_place.odb", folder)
    sdc = "constraints/koala_sr.flow.sdc"
    if sdc_change:
        for file in ("koala_sr.flow.sdc", "koala_sr.ports.sdc"):
            shutil.copy(os.path.join("constraints", file), folder)
        ports = os.path.join(folder, "koala_sr.ports.sdc")
        text = open(ports).read()
        changed = sdc_change(text)
        if changed == text:
            sys.exit(f"selftest {name}: the bad constraints could not be made")
        open(ports, "w").write(changed)
        sdc = os.path.join(folder, "koala_sr.flow.sdc")
    command = ["make", "-s", "run-script", f"SCRIPT={script}", f"LOG={folder}/run.log",
               f"RESULTS_DIR={folder}", f"SDC_FILE={sdc}"]
    expect_failure(name, says, command)


def loose_supply_script():
    path = os.path.join(OUT, "loose_supply.tcl")
    open(path, "w").write(
        "source flow/settings.tcl\n"
        "source flow/load.tcl\n"
        "source flow/checks.tcl\n"
        "read_db build/koala_sr/3_4_detail_place.odb\n"
        "[[lindex [[ord::get_db_block] getInsts] 0] findITerm VDD] disconnect\n"
        "check_supplies\n")
    return path


def main():
    shutil.rmtree(OUT, ignore_errors=True)
    os.makedirs(OUT)

    expect_failure("ungated", "FAIL gated flops", ["python3", "scripts/netlist_check.py", netlist("ungated", 10, 8, 0)])
    expect_failure("slvt", "FAIL SLVT cells", ["python3", "scripts/netlist_check.py", netlist("slvt", 10, 10, 4)])

    bad_chains = os.path.join(OUT, "chains.tsv")
    lines = open(CHAINS).read().splitlines()
    open(bad_chains, "w").write("\n".join(lines[:1] + lines[2:]) + "\n")
    cases = [
        ("turned", "is turned to R90", placed("turned", turn_macro), CHAINS),
        ("order", "out of order", placed("order", swap_pins), CHAINS),
        ("halo", "inside the halo", placed("halo", into_halo), CHAINS),
        ("supply", "on no POWER net", placed("supply", loose_supply), CHAINS),
        ("chain", "chain 0 broken", PLACED, bad_chains),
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
