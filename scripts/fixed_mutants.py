#!/usr/bin/env python3
"""Mutants of release 1.4's FIXED logic, each run on the bench's FIXED cases, which must fail.

Usage: fixed_mutants.py OUT COMMAND RTL_FOLDER

COMMAND runs one bench run with {rtl} standing for the RTL files. Each mutant is one textual change of a copy of
RTL_FOLDER; the run must exit non-zero. A mutant that is equal at the ports to the RTL is listed in EQUAL with the
reason, is run too, and must pass, since no port-level test can tell it apart; the equivalence check of the layout
covers it. A change that does not apply exactly once fails the script.
"""
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

RUN = "+test=fixed +seed=1"

MUTANTS = [
    ("mask_on_write", "ksr_weights.sv", "      addr_q <= pending_addr_q[7:2];",
     "      addr_q <= {pending_addr_q[7:6], pending_addr_q[5:2] & {4{~fetch_fixed}}};"),
    ("mask_off", "ksr_weights.sv", "fetch_addr[3:0] & {4{~fetch_fixed}}", "fetch_addr[3:0]"),
    ("mask_inverted", "ksr_weights.sv", "fetch_addr[3:0] & {4{~fetch_fixed}}", "fetch_addr[3:0] & {4{fetch_fixed}}"),
    ("mask_set_bits", "ksr_weights.sv", "{fetch_addr[5:4], fetch_addr[3:0] & {4{~fetch_fixed}}}",
     "fetch_addr & {6{~fetch_fixed}}"),
    ("mask_one_bit", "ksr_weights.sv", "fetch_addr[3:0] & {4{~fetch_fixed}}", "fetch_addr[3:0] & {3'b111, ~fetch_fixed}"),
    ("any_address", "ksr_config.sv", "        8'h07: next_fixed = cfg_data[0];", "        default: next_fixed = cfg_data[0];"),
    ("any_bit", "ksr_config.sv", "        8'h07: next_fixed = cfg_data[0];", "        8'h07: next_fixed = |cfg_data[31:0];"),
    ("wrong_bit", "ksr_config.sv", "        8'h07: next_fixed = cfg_data[0];", "        8'h07: next_fixed = cfg_data[1];"),
    ("shadow_no_reset", "ksr_config.sv", "      shadow_fixed <= 1'b0;", "      shadow_fixed <= shadow_fixed;"),
    ("active_from_shadow", "ksr_config.sv", "      fixed <= next_fixed;", "      fixed <= shadow_fixed;"),
    ("frame_copy_stuck", "ksr_classify.sv", "      fixed_q <= set_fixed;", "      fixed_q <= 1'b1;"),
]

# equal at the ports. The active FIXED changes only between a frame's last fetch and the next frame's first column,
# so a copy taken on every setting-gate edge holds the same value whenever a class is fetched. The active gate stays
# open for one edge after reset, when no frame runs, so an active copy that keeps its value through reset takes the
# reset shadow at that edge, before any frame can start
EQUAL = [
    ("active_no_reset", "ksr_config.sv", "      fixed <= 1'b0;", "      fixed <= fixed;"),
    ("frame_copy_every_column", "ksr_classify.sv", "  always_ff @(posedge setting_clk) begin\n    if (col_first) begin\n      strength_q <= set_strength;\n      coherence_q <= set_coherence;\n      wset_q <= set_wset;\n      fixed_q <= set_fixed;\n    end\n  end",
     "  always_ff @(posedge setting_clk) begin\n    if (col_first) begin\n      strength_q <= set_strength;\n      coherence_q <= set_coherence;\n      wset_q <= set_wset;\n    end\n    fixed_q <= set_fixed;\n  end"),
]


def run(name, source, file, old, new, command, out):
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(source, folder / "rtl")
    path = folder / "rtl" / file
    text = path.read_text()
    if text.count(old) != 1:
        return None
    path.write_text(text.replace(old, new))
    files = " ".join(str(item) for item in sorted((folder / "rtl").glob("*.sv")))
    log = folder / "sim.log"
    with open(log, "w") as stream:
        result = subprocess.run(shlex.split(command.replace("{rtl}", files) + " " + RUN), stdout=stream,
                                stderr=subprocess.STDOUT, timeout=1800)
    passed = result.returncode == 0 and re.search(r"^BENCH PASS", log.read_text(errors="replace"), re.M)
    return bool(passed), log


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    out, command, source = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    if not source.is_dir():
        sys.exit(f"fixed mutants: no rtl folder {source}")
    faults = 0
    for group, expected in ((MUTANTS, False), (EQUAL, True)):
        for name, file, old, new in group:
            result = run(name, source, file, old, new, command, out)
            if result is None:
                print(f"FAIL {name}: the change does not apply once to {file}")
                faults += 1
                continue
            passed, log = result
            if passed != expected:
                print(f"FAIL {name}: the bench {'passes' if passed else 'fails'} ({log})")
                faults += 1
            else:
                print(f"mutant {name}: {'passes, equal at the ports' if passed else 'killed'}")
    print(f"fixed mutants: {len(MUTANTS)} of {len(MUTANTS)} killed, {len(EQUAL)} equal at the ports and passing"
          if faults == 0 else f"fixed mutants: {faults} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
