#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

from selftest import SPARE_FLOP, SPARE_NAND, chain_head, chain_with, eco_map, used_netlist

OUT = Path("build/own/selftest")
PORTS_SDC = Path("constraints/koala_sr.ports.sdc")


def make(name, target, variables):
    log = OUT / f"{name}.log"
    command = ["make", "-s", "--no-print-directory", target] + [f"{key}={value}" for key, value in variables.items()]
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT)
    return result.returncode, log


def expect_failure(name, says, target, **variables):
    returncode, log = make(name, target, variables)
    if returncode == 0:
        sys.exit(f"selftest {name}: the check passed a bad input ({log})")
    if not re.search(says, log.read_text()):
        sys.exit(f"selftest {name}: the check failed without saying '{says}' ({log})")
    print(f"selftest {name}: fails as it should")


def expect_pass(name, says, target, **variables):
    returncode, log = make(name, target, variables)
    if returncode or not re.search(says, log.read_text()):
        sys.exit(f"selftest {name}: the check does not pass a good input ({log})")
    print(f"selftest {name}: passes as it should")


def planted(name, source, change):
    text = Path(source).read_text()
    changed = change(text)
    if changed == text:
        sys.exit(f"selftest {name}: the bad input could not be made")
    path = OUT / f"{name}{Path(source).suffix}"
    path.write_text(changed)
    return path


def swap_flops(chains):
    rows = [line.split("\t") for line in Path(chains).read_text().splitlines()[1:]]
    first, second = ("\\" + rows[index][2].replace("\\", "") + " " for index in (3, 10))

    def change(text):
        if text.count(first) != 1 or text.count(second) != 1:
            return text
        return text.replace(first, "\0").replace(second, first).replace("\0", second)
    return change


def sram_on_scan(text):
    return re.sub(r"\.ce_in\([^)]*\)", ".ce_in(scan_en)", text, count=1)


def all_slvt(text):
    return re.sub(r"_ASAP7_75t_(L|R)\b", "_ASAP7_75t_SL", text)


def clock_off_tree(text):
    # the in_ready flop is a port register; its clock pin moves from its leaf net to the clock port's net
    match = re.search(r"\( (u_input\.in_ready\S*) CLK \) ", text)
    if not match:
        return text
    text = text[:match.start()] + text[match.end():]
    port_net = "\n    - clk ( PIN clk )"
    return text.replace(port_net, f"{port_net} ( {match.group(1)} CLK )", 1)


def tree_from_control(text):
    # a first-stage tree register takes its D from the row flag, a register outside the lanes
    flag = re.search(r"\\u_conv\.first_row\S* +\([^;]*?\.QN\((\w+)\)", text)
    tree = re.search(r"(\\u_conv\.g_phase\[0\]\.g_level\[\d+\]\.g_held\S* +\([^;]*?\.D\()(\w+)\)", text)
    if not flag or not tree:
        return text
    return text[:tree.start(2)] + flag.group(1) + text[tree.end(2):]


def idle_toggle(text):
    # one change on the first tree stage in a cycle of the idle window, and in the run's total, as a real change would
    lines = text.splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "C" and int(fields[1]) == 10000 and fields[5] == "00000":
            fields[7] = str(int(fields[7]) + 1)
            lines[index] = " ".join(fields)
            end = lines[-1].split()
            end[3] = str(int(end[3]) + 1)
            lines[-1] = " ".join(end)
            return "\n".join(lines) + "\n"
    return text


def other_clock(text):
    # the functional constraints of the other release: 889 ps for the speed grade, 800 ps for the others
    return re.sub(r"^set period (\d+)$", lambda match: "set period " + ("800" if match[1] == "889" else "889"), text,
                  count=1, flags=re.M)


def idle_longer(text):
    # the idle run one nanosecond longer than its 20,000 periods
    return re.sub(r"^FIGURE idle_end_ns (\d+)\.(\d+)$", lambda match: f"FIGURE idle_end_ns {int(match[1]) + 1}.{match[2]}",
                  text, count=1, flags=re.M)


def saif_longer(text):
    return re.sub(r"^\(DURATION (\d+)\)$", lambda match: f"(DURATION {int(match[1]) + 1000})", text, count=1, flags=re.M)


def main():
    global OUT
    if len(sys.argv) != 10:
        sys.exit("usage: own_selftest.py OUT RTL_FOLDER NETLIST DEF CHAINS POWER_FOLDER ISOLATION_FOLDER SDC IDLE_RTL_LOG")
    OUT = Path(sys.argv[1])
    rtl_folder, netlist, layout, chains, power, isolation, sdc, idle_log = sys.argv[2:]
    shutil.rmtree(OUT, ignore_errors=True)
    OUT.mkdir(parents=True)

    # scan shift: two flops of chain 0 trade places, and an sram enable follows scan_en
    expect_failure("scan_swap", r"FAIL chain 0 position", "own-scan",
                   OWN_NETLIST=planted("scan_swap", netlist, swap_flops(chains)), OWN_RUN=OUT / "scan_swap")
    expect_failure("scan_sram", r"FAIL \S+ ce_in is 1 with scan_en high", "own-scan",
                   OWN_NETLIST=planted("scan_sram", netlist, sram_on_scan), OWN_RUN=OUT / "scan_sram")

    # release 1.4's map: a spare flop on the clock leaf of a chain's first flop, used and out of the chain file, then
    # free, then used and stitched ahead of that flop, where the shift must pass through it
    chain, head = chain_head(chains)
    unchained, clock = used_netlist(netlist, OUT / "eco_unchained.v", "spare_selftest", head, False)
    stitched, _ = used_netlist(netlist, OUT / "eco.v", "spare_selftest", head, True)
    used_map = eco_map(OUT / "eco_used.tsv", [("spare_selftest_flop", SPARE_FLOP, "CLK", "spare_selftest_low", clock)])
    gate_map = eco_map(OUT / "eco_gate.tsv", [("spare_selftest_nand2a", SPARE_NAND, "Y", "-", "spare_selftest_y")])
    expect_failure("scan_eco_unchained", r"FAIL used spare flop spare_selftest_flop is on no chain", "own-scan",
                   OWN_NETLIST=unchained, OWN_ECO_MAP=used_map, OWN_RUN=OUT / "scan_eco_unchained")
    expect_failure("scan_eco_free_clock", r"FAIL spare flop spare_selftest_flop has CLK not tied", "own-scan",
                   OWN_NETLIST=unchained, OWN_ECO_MAP=gate_map, OWN_RUN=OUT / "scan_eco_free_clock")
    expect_pass("scan_eco", r"scan shift: 12 chains, \d+ flops, \d+ passes, \d+ edges at 10 ns, 0 faults", "own-scan",
                OWN_NETLIST=stitched, OWN_CHAINS=chain_with(chains, chain, "spare_selftest_flop", OUT / "eco_chains.tsv"),
                OWN_ECO_MAP=used_map, OWN_RUN=OUT / "scan_eco")

    # four-state: the skid buffer's count loses its reset
    rtl = OUT / "rtl"
    shutil.copytree(rtl_folder, rtl)
    source = rtl / "ksr_input.sv"
    text = source.read_text()
    source.write_text(text.replace("      skid_count <= '0;\n", "", 1))
    if source.read_text() == text:
        sys.exit("selftest four_state: the bad input could not be made")
    expect_failure("four_state", r"FAIL cycle \d+: in_ready unknown", "own-four-state",
                   OWN_RTL=" ".join(str(path) for path in sorted(rtl.glob("*.sv"))), OWN_RUN=OUT / "four_state")

    # power: idle with full-load activity, and the bench's activity in place of the design's; the workloads without a
    # target are left out
    for name in ("power_ratio", "power_scope"):
        folder = OUT / name
        folder.mkdir()
        for workload in ("workload", "idle", "hd1080"):
            source = "workload" if name == "power_ratio" else workload
            activity = Path(power) / f"{source}.saif"
            if not activity.is_file():
                sys.exit(f"selftest {name}: {activity} is missing; run make own-power first")
            os.symlink(activity.resolve(), folder / f"{workload}.saif")
    expect_failure("power_ratio", r"FAIL idle standard-cell power", "own-power-sessions", OWN_POWER=OUT / "power_ratio",
                   OWN_EXTRA_WORKLOADS="")
    expect_failure("power_scope", r"FAIL activity workload: under 95%", "own-power-sessions", OWN_POWER=OUT / "power_scope",
                   OWN_POWER_SCOPE="power_tb/bench", OWN_EXTRA_WORKLOADS="")

    # the idle window: an rtl run and an idle activity that last longer than 20,000 periods
    expect_failure("idle_window", r"FAIL idle window .* not 20000", "own-idle-window",
                   OWN_IDLE_LOG=planted("idle_rtl", idle_log, idle_longer), OWN_IDLE_WINDOW=OUT / "idle_window.window")
    folder = OUT / "power_window"
    folder.mkdir()
    for workload in ("workload", "hd1080"):
        os.symlink((Path(power) / f"{workload}.saif").resolve(), folder / f"{workload}.saif")
    planted("power_window", Path(power) / "idle.saif", saif_longer).rename(folder / "idle.saif")
    expect_failure("power_window", r"FAIL idle activity lasts", "own-power-sessions", OWN_POWER=folder, OWN_EXTRA_WORKLOADS="")

    # the other release's clock period in the constraints that power, clock and sram checks read
    wrong = OUT / "wrong_period"
    wrong.mkdir()
    shutil.copy(PORTS_SDC, wrong)
    wrong_sdc = planted("wrong_period", sdc, other_clock).rename(wrong / Path(sdc).name)
    (OUT / "power_period").mkdir()
    says = r"FAIL clock clk period \d+\.\d ps in \S+, the bench runs at"
    expect_failure("power_period", says, "own-power-sessions", OWN_SDC=wrong_sdc, OWN_POWER=OUT / "power_period",
                   OWN_EXTRA_WORKLOADS="")
    expect_failure("clock_period", says, "own-clock", OWN_SDC=wrong_sdc, OWN_RUN=OUT / "clock_period")
    expect_failure("sram_period", says, "own-sram", OWN_SDC=wrong_sdc, OWN_RUN=OUT / "sram_period")

    # isolation: a tree register fed from outside the lanes, and a change in a cycle of the idle window
    expect_failure("isolation_probe", r"FAIL stage 1 register inputs depend on u_conv\.first_row",
                   str(OUT / "isolation_probe" / "isolation" / "isolation_probe.sv"),
                   OWN_NETLIST=planted("isolation_probe", netlist, tree_from_control), OWN_RUN=OUT / "isolation_probe")
    runs = {name: Path(isolation) / f"{name}.cycles" for name in ("idle", "hd1080")}
    for activity in runs.values():
        if not activity.is_file():
            sys.exit(f"selftest isolation_count: {activity} is missing; run make own-isolation first")
    expect_failure("isolation_count", r"FAIL idle idle window: 1 changes in cycles without a pixel", "own-isolation-count",
                   OWN_ISOLATION_COUNTED=f"idle={planted('isolation_count', runs['idle'], idle_toggle)} hd1080={runs['hd1080']}")

    # clock: a port register clocked straight from the clock port
    expect_failure("clock", r"FAIL clock SS: port register u_input\.in_ready", "own-clock",
                   OWN_DEF=planted("clock", layout, clock_off_tree), OWN_RUN=OUT / "clock")

    # final figures: every cell in the super-low threshold
    expect_failure("final", r"FAIL SLVT cells over", "own-final",
                   OWN_NETLIST=planted("final", netlist, all_slvt), OWN_RUN=OUT / "final")


if __name__ == "__main__":
    main()
