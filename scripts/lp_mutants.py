#!/usr/bin/env python3
"""Mutants of release 1.5's pair select and load of the active weights, each run on bench tests that load weights.

Usage: lp_mutants.py OUT COMMAND RTL_FOLDER

COMMAND runs one bench run with {rtl} standing for the RTL files. Each mutant is one textual change of a copy of
RTL_FOLDER, and at least one of its runs must exit non-zero. A mutant that is equal at the ports to the RTL is listed
in EQUAL with its reason and must pass every run. A change that does not apply exactly once fails the script.
"""
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

# frames and classes change the weights at every patch, hd1080 leaves idle cycles between steps, and reset stops
# the pairs in mid-frame
RUNS = ["frames", "classes", "hd1080", "reset"]
SEED = 1

# the patch's own assertions, named in the table when a run fails on them
ASSERTIONS = ["pair_load", "pair_turn", "pair_hold", "pair_step", "pair_loaded", "pair_swapped", "pair_kept", "shown_cg", "waiting_cg"]

STEP = "    if (wgt_step)\n      pair_q <= ~wgt_load & ~pair_q;"
SELECT = "      pair_q <= ~wgt_load & ~pair_q;"
MUX = "assign shown_q[phase] = pair_q ? waiting_word_q : shown_word_q;"
SHOWN_GATE = "      .en      (wgt_step & wgt_load),\n      .test_en (scan_en),\n      .gclk    (shown_clk)"
WAITING_GATE = "      .en      (wgt_step & wgt_load),\n      .test_en (scan_en),\n      .gclk    (waiting_clk)"
SHOWN_WORD = "      shown_word_q <= next_q[phase];"
WAITING_WORD = "      waiting_word_q <= next_q[phase+2];"

MUTANTS = [
    ("select_set_on_load", "ksr_weights.sv", SELECT, "      pair_q <= wgt_load | ~pair_q;"),
    ("select_toggles_on_load", "ksr_weights.sv", SELECT, "      pair_q <= ~pair_q;"),
    ("select_held_on_load", "ksr_weights.sv", SELECT, "      pair_q <= wgt_load ? pair_q : ~pair_q;"),
    ("select_stuck", "ksr_weights.sv", SELECT, "      pair_q <= ~wgt_load & pair_q;"),
    ("select_every_cycle", "ksr_weights.sv", STEP, STEP.replace("if (wgt_step)", "if (1'b1)")),
    ("select_reset_not_load", "ksr_weights.sv", STEP,
     "    if (!rst_n_q)\n      pair_q <= 1'b0;\n    else if (wgt_step)\n      pair_q <= ~pair_q;"),
    ("mux_arms_swapped", "ksr_weights.sv", MUX, "assign shown_q[phase] = pair_q ? shown_word_q : waiting_word_q;"),
    ("mux_second_lane_inverted", "ksr_weights.sv", MUX,
     "assign shown_q[phase] = (pair_q ^ (phase == 1)) ? waiting_word_q : shown_word_q;"),
    ("mux_first_pair_only", "ksr_weights.sv", MUX, "assign shown_q[phase] = shown_word_q;"),
    ("shown_gate_every_step", "ksr_weights.sv", SHOWN_GATE, SHOWN_GATE.replace("wgt_step & wgt_load", "wgt_step")),
    ("waiting_gate_every_step", "ksr_weights.sv", WAITING_GATE, WAITING_GATE.replace("wgt_step & wgt_load", "wgt_step")),
    ("shown_gate_off_at_load", "ksr_weights.sv", SHOWN_GATE, SHOWN_GATE.replace("wgt_step & wgt_load", "wgt_step & ~wgt_load")),
    ("waiting_gate_closed", "ksr_weights.sv", WAITING_GATE, WAITING_GATE.replace("wgt_step & wgt_load", "1'b0")),
    ("shown_takes_second_pair", "ksr_weights.sv", SHOWN_WORD, "      shown_word_q <= next_q[phase+2];"),
    ("waiting_takes_first_pair", "ksr_weights.sv", WAITING_WORD, "      waiting_word_q <= next_q[phase];"),
    ("shown_lanes_crossed", "ksr_weights.sv", SHOWN_WORD, "      shown_word_q <= next_q[1-phase];"),
    ("waiting_lanes_crossed", "ksr_weights.sv", WAITING_WORD, "      waiting_word_q <= next_q[3-phase];"),
]

EQUAL = [
    ("select_reset_clear", "ksr_weights.sv", STEP,
     "    if (!rst_n_q)\n      pair_q <= 1'b0;\n    else if (wgt_step)\n      pair_q <= ~wgt_load & ~pair_q;",
     "the first step after a reset is a frame's first load, which clears the select before any pixel is valid"),
    ("select_step_or_load", "ksr_weights.sv", STEP, STEP.replace("if (wgt_step)", "if (wgt_step | wgt_load)"),
     "the window raises a load only in a step cycle (pair_step), so the select enable is the same"),
    ("shown_gate_load_only", "ksr_weights.sv", SHOWN_GATE, SHOWN_GATE.replace("wgt_step & wgt_load", "wgt_load"),
     "a load comes only with a step, so the gate opens on the same edges"),
    ("shown_word_old_mux", "ksr_weights.sv", SHOWN_WORD,
     "      shown_word_q <= wgt_load ? next_q[phase] : waiting_word_q;",
     "outside scan shift the gate opens only with wgt_load high, and a load follows every shift before a valid pixel"),
]


def apply(name, source, file, old, new, out):
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(source, folder / "rtl")
    path = folder / "rtl" / file
    text = path.read_text()
    if text.count(old) != 1:
        return None
    path.write_text(text.replace(old, new))
    return folder


def run(folder, test, command):
    files = " ".join(str(item) for item in sorted((folder / "rtl").glob("*.sv")))
    log = folder / f"{test}.log"
    start = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run(shlex.split(command.replace("{rtl}", files) + f" +test={test} +seed={SEED}"),
                                stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    passed = result.returncode == 0 and re.search(r"^BENCH PASS", text, re.M) is not None

    # what the run saw: bench errors at the ports, then the assertions that failed
    seen = []
    verdict = re.search(r"^BENCH FAIL test=\S+: (.*)$", text, re.M)
    if verdict:
        seen.append(verdict.group(1))
    elif not re.search(r"^BENCH PASS", text, re.M):
        seen.append("no verdict")
    # the four-state run names a failed assertion by its line, the two-state run by its label
    fired = [label for label in ASSERTIONS if re.search(r"\." + label + r"\b", text)]
    for file_name, line in sorted(set(re.findall(r"/rtl/(\w+\.sv):(\d+): \[ProcAssertFail\]", text))):
        lines = (folder / "rtl" / file_name).read_text().splitlines()[:int(line)]
        labels = [match[1] for row in reversed(lines) if (match := re.match(r"\s*(\w+): assert property", row))]
        if labels and labels[0] not in fired:
            fired.append(labels[0])
    if fired:
        seen.append("assert " + "+".join(fired))
    if not seen and result.returncode != 0:
        seen.append(f"exit {result.returncode}")
    return passed, "; ".join(seen) or "pass", seconds


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    out, command, source = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    if not source.is_dir():
        sys.exit(f"lp mutants: no rtl folder {source}")
    out.mkdir(parents=True, exist_ok=True)
    faults = 0
    total = time.monotonic()
    for group, expected in ((MUTANTS, False), (EQUAL, True)):
        for name, file, old, new, *reason in group:
            folder = apply(name, source, file, old, new, out)
            if folder is None:
                print(f"FAIL {name}: the change does not apply once to {file}")
                faults += 1
                continue

            outcomes = []
            seconds = 0.0
            for test in RUNS:
                passed, seen, elapsed = run(folder, test, command)
                outcomes.append((test, passed, seen))
                seconds += elapsed
            killed = not all(passed for _, passed, _ in outcomes)
            table = ", ".join(f"{test}: {seen}" for test, _, seen in outcomes)
            state = "killed" if killed else "passes, equal at the ports" if expected else "survives"
            print(f"mutant {name}: {state} in {seconds:.1f} s ({table})")
            if reason:
                print(f"  {reason[0]}")
            if killed == expected:
                failing = [test for test, passed, _ in outcomes if passed != expected]
                print(f"FAIL {name}: the bench {'fails' if expected else 'passes'} "
                      f"({', '.join(str(folder / f'{test}.log') for test in failing)})")
                faults += 1
    print(f"lp mutants: {len(MUTANTS)} of {len(MUTANTS)} killed, {len(EQUAL)} equal at the ports and passing, "
          f"{time.monotonic() - total:.0f} s" if faults == 0 else f"lp mutants: {faults} failed")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
