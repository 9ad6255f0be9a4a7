#!/usr/bin/env python3
"""Mutants of release 1.6's eight weight sets and two-bank weight store, each run on bench tests that use them.

Usage: sets8_mutants.py OUT COMMAND RTL_FOLDER

COMMAND runs one bench run with {rtl} standing for the RTL files. The RTL of RTL_FOLDER must pass every run first.
Each mutant is one textual change of a copy of RTL_FOLDER, and at least one of its runs must exit non-zero; where a
mutant names an assertion, that assertion must be among those that failed. A change that does not apply exactly
once fails the script.
"""
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

# frames has the bit-2 partner sets and the writes at full fetch rate, config the ignored fields and FIXED and
# BILINEAR on sets 4 to 7, classes a frame on each of the eight sets and every class of sets 4 to 7, hd1080 fetches
# far apart, and stress resets and writes at random
RUNS = ["frames", "config", "classes", "hd1080", "stress"]
SEED = 1

FETCH_ADDRESS = "      addr_q <= {fetch_class_addr, 1'b0};"
SECOND_ADDRESS = "      addr_q[0] <= 1'b1;"
WRITE_ADDRESS = "      addr_q <= {pending_addr_q[8:2], pending_addr_q[1]};"
READS = FETCH_ADDRESS + "\n    else if (read_q)\n" + SECOND_ADDRESS
WRITE_GO = "  assign write_go = pending_q & ~we_q & ~fetch & ~read_q;"
BANK_ENABLE = "        ce_q[bank] <= fetch | read_q | (write_go & (pending_addr_q[0] == bank));"
NEXT_WORDS = ("      first_word_q <= read_word[bank][BITS-1:0];\n    end\n\n    always_ff @(posedge second_clk) begin\n"
              "      second_word_q <= read_word[bank][BITS-1:0];")
NEXT_PAIRS = "    assign next_q[bank] = first_word_q;\n    assign next_q[bank+2] = second_word_q;"
WAITING_LOAD = "    waiting_load_q <= wgt_step & wgt_load;"
STEP = "    if (wgt_step)\n      pair_q <= ~wgt_load & ~pair_q;"
FETCH = "  assign fetch = patch_5_q;"

# name, file, old text, new text, the assertion that must fail (or None where the output compare catches it)
MUTANTS = [
    ("header_bit8_dropped", "ksr_config.sv", "      address <= cfg_data[8:0];",
     "      address <= {1'b0, cfg_data[7:0]};", None),
    ("wset_bit2_dropped", "ksr_config.sv", "        8'h05: next_wset = cfg_data[2:0];",
     "        8'h05: next_wset = {1'b0, cfg_data[1:0]};", None),
    ("fetch_set_bit2_dropped", "ksr_classify.sv", "  assign fetch_addr = {wset_q, angle_q, strong_4_q, coherent};",
     "  assign fetch_addr = {1'b0, wset_q[1:0], angle_q, strong_4_q, coherent};", None),
    ("write_set_bit2_dropped", "ksr_weights.sv", WRITE_ADDRESS,
     "      addr_q <= {1'b0, pending_addr_q[7:2], pending_addr_q[1]};", None),
    ("write_word_from_bank_bit", "ksr_weights.sv", WRITE_ADDRESS,
     "      addr_q <= {pending_addr_q[8:2], pending_addr_q[0]};", None),
    ("banks_swapped", "ksr_weights.sv", NEXT_WORDS, NEXT_WORDS.replace("read_word[bank]", "read_word[1-bank]"), None),
    ("reads_swapped", "ksr_weights.sv", READS,
     READS.replace("fetch_class_addr, 1'b0", "fetch_class_addr, 1'b1").replace("<= 1'b1;", "<= 1'b0;"), "first_read"),
    ("next_pairs_crossed", "ksr_weights.sv", NEXT_PAIRS,
     "    assign next_q[bank] = second_word_q;\n    assign next_q[bank+2] = first_word_q;", None),
    ("second_read_skipped", "ksr_weights.sv", BANK_ENABLE, BANK_ENABLE.replace("fetch | read_q | ", "fetch | "),
     "second_read"),
    ("second_read_at_word_0", "ksr_weights.sv", SECOND_ADDRESS, "      addr_q[0] <= 1'b0;", "second_read"),
    ("write_in_second_read", "ksr_weights.sv", WRITE_GO, "  assign write_go = pending_q & ~we_q & ~fetch;",
     "write_apart"),
    ("write_in_first_read", "ksr_weights.sv", WRITE_GO, "  assign write_go = pending_q & ~we_q & ~read_q;",
     "first_read"),
    ("write_right_after_write", "ksr_weights.sv", WRITE_GO, "  assign write_go = pending_q & ~fetch & ~read_q;",
     "wb_cg_write"),
    ("write_to_both_banks", "ksr_weights.sv", BANK_ENABLE,
     BANK_ENABLE.replace("(write_go & (pending_addr_q[0] == bank))", "write_go"), "write_apart"),
    ("write_to_other_bank", "ksr_weights.sv", BANK_ENABLE, BANK_ENABLE.replace("== bank", "!= bank"), "write_apart"),
    ("write_waits_three", "ksr_weights.sv", WRITE_GO,
     "  assign write_go = pending_q & ~we_q & ~fetch & ~read_q & ~arrive_q;", "write_wait"),
    ("fixed_mask_dropped", "ksr_weights.sv",
     "  assign fetch_class_addr = {fetch_addr[6:4], fetch_addr[3:0] & {4{~fetch_fixed}}};",
     "  assign fetch_class_addr = fetch_addr;", None),
    ("fixed_mask_skipped_at_read", "ksr_weights.sv", FETCH_ADDRESS, "      addr_q <= {fetch_addr, 1'b0};",
     "first_read"),
    ("fetch_echo_three_cycles_later", "ksr_classify.sv", FETCH,
     "  logic [2:0] fetch_echo_q;\n\n  always_ff @(posedge clk) begin\n"
     "    fetch_echo_q <= {fetch_echo_q[1:0], patch_5_q};\n  end\n\n"
     "  assign fetch = patch_5_q | fetch_echo_q[2];", "fetch_apart"),
    ("next_gate_a_cycle_early", "ksr_weights.sv", "      .en      (arrive_q),", "      .en      (read_q),",
     "next_cg"),
    ("next_second_gate_a_cycle_early", "ksr_weights.sv", "      .en      (second_q),",
     "      .en      (arrive_q),", "next_second_cg"),
    ("bank0_gate_on_bank1", "ksr_weights.sv", "    .ce      (ce_q[0]),", "    .ce      (ce_q[0] | ce_q[1]),",
     "wb0_cg"),
    ("bank1_gate_on_bank0", "ksr_weights.sv", "    .ce      (ce_q[1]),", "    .ce      (ce_q[1] | ce_q[0]),",
     "wb1_cg"),
    ("waiting_gate_at_load", "ksr_weights.sv", "      .en      (waiting_load_q),",
     "      .en      (wgt_step & wgt_load),", "waiting_cg"),
    ("waiting_load_on_arrival", "ksr_weights.sv", WAITING_LOAD,
     "    waiting_load_q <= (wgt_step & wgt_load) | arrive_q;", "waiting_ready"),
    ("shown_takes_second_pair", "ksr_weights.sv", "      shown_word_q <= next_q[phase];",
     "      shown_word_q <= next_q[phase+2];", "pair_loaded"),
    ("waiting_takes_first_pair", "ksr_weights.sv", "      waiting_word_q <= next_q[phase+2];",
     "      waiting_word_q <= next_q[phase];", "pair_loaded_second"),
    ("mux_first_pair_only", "ksr_weights.sv", "    assign shown_q[phase] = pair_q ? waiting_word_q : shown_word_q;",
     "    assign shown_q[phase] = shown_word_q;", "pair_swapped"),
    ("select_every_cycle", "ksr_weights.sv", STEP, STEP.replace("if (wgt_step)", "if (1'b1)"), "pair_kept"),
]


def apply(name, source, file, old, new, out):
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(source, folder / "rtl")
    if old is None:
        return folder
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

    # the failed assertions by label, in the order of their first failure
    fired = []
    for label in re.findall(r"(?:Scope:|Assertion failed in)\s+\S*?\.(\w+)\s*$", text, re.M):
        if label not in fired:
            fired.append(label)
    for file_name, line in re.findall(r"/rtl/(\w+\.sv):(\d+): \[ProcAssertFail\]", text):
        lines = (folder / "rtl" / file_name).read_text().splitlines()[:int(line)]
        labels = [match[1] for row in reversed(lines) if (match := re.match(r"\s*(\w+): assert property", row))]
        if labels and labels[0] not in fired:
            fired.append(labels[0])

    # the bench's own first error, and its verdict
    seen = []
    error = re.search(r"^ERROR cycle \d+: (.*)$", text, re.M)
    if error:
        seen.append(error.group(1)[:90])
    verdict = re.search(r"^BENCH FAIL test=\S+: (.*)$", text, re.M)
    if verdict:
        seen.append(verdict.group(1))
    elif not re.search(r"^BENCH PASS", text, re.M):
        seen.append("no verdict")
    if fired:
        seen.append("assert " + "+".join(fired))
    if not seen and result.returncode != 0:
        seen.append(f"exit {result.returncode}")
    return passed, "; ".join(seen) or "pass", fired, seconds


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    out, command, source = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    if not source.is_dir():
        sys.exit(f"sets8 mutants: no rtl folder {source}")
    out.mkdir(parents=True, exist_ok=True)
    faults = 0
    total = time.monotonic()

    # the unchanged RTL must pass, or a failing run would kill every mutant
    folder = apply("unchanged", source, None, None, None, out)
    for test in RUNS:
        passed, seen, _, seconds = run(folder, test, command)
        print(f"unchanged rtl: {test} {'passes' if passed else 'fails'} in {seconds:.1f} s ({seen})")
        if not passed:
            print(f"FAIL unchanged rtl: {folder / f'{test}.log'}")
            faults += 1
    if faults:
        print(f"sets8 mutants: {faults} failed")
        sys.exit(1)

    killed_count = 0
    print("| mutant | file | killed by | assertion or check that fired |")
    print("|---|---|---|---|")
    for name, file, old, new, expected in MUTANTS:
        folder = apply(name, source, file, old, new, out)
        if folder is None:
            print(f"FAIL {name}: the change does not apply once to {file}")
            faults += 1
            continue

        outcomes = []
        fired_all = []
        for test in RUNS:
            passed, seen, fired, _ = run(folder, test, command)
            outcomes.append((test, passed, seen))
            fired_all += [label for label in fired if label not in fired_all]
        failing = [(test, seen) for test, passed, seen in outcomes if not passed]
        if failing:
            killed_count += 1
            runs = ", ".join(test for test, _ in failing)
            print(f"| {name} | {file} | {runs} | " + "; ".join(f"{test}: {seen}" for test, seen in failing) + " |")
        else:
            print(f"| {name} | {file} | survives | every run passes |")
            print(f"FAIL {name}: no run fails ({', '.join(str(folder / f'{test}.log') for test in RUNS)})")
            faults += 1
            continue
        if expected and expected not in fired_all:
            print(f"FAIL {name}: {expected} never failed (failed: {', '.join(fired_all) or 'none'})")
            faults += 1
    print(f"sets8 mutants: {killed_count} of {len(MUTANTS)} killed, {time.monotonic() - total:.0f} s"
          if faults == 0 else f"sets8 mutants: {faults} failed")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
