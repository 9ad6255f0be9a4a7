#!/usr/bin/env python3
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

# gates held open, by module file, instance and enable, each with the assertion that must name it
OPEN_GATES = [
    ("ksr_input.sv", "u_cg", "skid_en[i]", "skid_cg"),
    ("ksr_input.sv", "u_unpack_cg", "unpack_en", "unpack_cg"),
    ("ksr_ctrl.sv", "u_count_cg", "count_en", "count_cg"),
    ("ksr_config.sv", "u_cg", "weight_due[k]", "word_cg"),
    ("ksr_config.sv", "u_shadow_cg", "shadow_en", "shadow_cg"),
    ("ksr_config.sv", "u_active_cg", "active_en", "active_cg"),
    ("ksr_linebuf.sv", "u_stage1_cg", "slot_go", "stage1_cg"),
    ("ksr_linebuf.sv", "u_stage2_cg", "stage_valid[1]", "stage2_cg"),
    ("ksr_linebuf.sv", "u_stage3_cg", "stage_valid[2]", "stage3_cg"),
    ("ksr_linebuf.sv", "u_access_cg", "access_en", "access_cg"),
    ("ksr_linebuf.sv", "u_read_cg", "read_any", "read_cg"),
    ("ksr_linebuf.sv", "u_cg", "write_column[j]", "write_cg"),
    ("ksr_linebuf.sv", "u_col_cg", "stage_valid[3]", "col_cg"),
    ("ksr_lb_ram.sv", "u_cg", "ce", "lb_cg"),
    ("ksr_window.sv", "u_cg_stage", "col_valid", "stage_cg"),
    ("ksr_window.sv", "u_cg", "ring_write_q[entry]", "ring_cg"),
    ("ksr_window.sv", "u_cg_first", "first_load_q", "first_cg"),
    ("ksr_window.sv", "u_cg_second", "second_load_q", "second_cg"),
    ("ksr_window.sv", "u_cg", "slot_q[8]", "column_cg"),
    ("ksr_classify.sv", "u_cg_lane", "col_valid", "lane_cg"),
    ("ksr_classify.sv", "u_cg_setting", "col_valid", "setting_cg"),
    ("ksr_classify.sv", "u_cg_product", "slot_1_q", "product_cg"),
    ("ksr_classify.sv", "u_cg_store", "slot_2_q", "store_cg"),
    ("ksr_classify.sv", "u_cg_sum", "patch_2_q", "sum_cg"),
    ("ksr_classify.sv", "u_cg_term", "patch_3_q", "term_cg"),
    ("ksr_classify.sv", "u_cg_coherence", "patch_4_q", "coherence_cg"),
    ("ksr_weights.sv", "u_cg_pending", "wgt_wr_valid", "pending_cg"),
    ("ksr_wb_ram.sv", "u_cg", "ce", "wb0_cg"),
    ("ksr_weights.sv", "u_cg", "arrive_q", "next_cg"),
    ("ksr_weights.sv", "u_cg_shown", ("wgt_step", "wgt_step & wgt_load"), "shown_cg"),
    ("ksr_weights.sv", "u_cg_waiting", ("wgt_step", "wgt_step & wgt_load", "waiting_load_q"), "waiting_cg"),
    ("ksr_base.sv", "u_cg", "stage_enable[stage]", "base_cg"),
    ("ksr_recon.sv", "u_cg", "quarter_enable[quarter]", "quarter_cg"),
    ("ksr_outq.sv", "u_cg", "entry_en[i]", "entry_cg"),
    ("ksr_outq.sv", "u_out_cg", "out_en", "out_cg"),
    ("ksr_conv.sv", "u_pixel_cg", "valid & ~row", "pixel_gate"),
    ("ksr_conv.sv", "u_weight_cg", "valid", "weight_gate"),
    ("ksr_conv.sv", "u_first_cg", "stage_valid[0]", "first_gate"),
    ("ksr_conv.sv", "u_second_cg", "stage_valid[1]", "second_gate"),
    ("ksr_conv.sv", "u_final_cg", "stage_valid[2]", "final_gate"),
]

# release 1.6's second next weight gate, in the two-bank store alone
TWO_BANK_GATES = [
    ("ksr_weights.sv", "u_cg_second", "second_q", "next_second_cg"),
]

# gates held closed, each with the assertion that asks for the load
CLOSED_GATES = [
    ("ksr_input.sv", "u_unpack_cg", "unpack_en", "unpack_cg_load"),
    ("ksr_config.sv", "u_cg", "weight_due[k]", "word_cg_load"),
    ("ksr_lb_ram.sv", "u_cg", "ce", "lb_cg_read"),
    ("ksr_outq.sv", "u_cg", "entry_en[i]", "entry_cg_load"),
]

# faults of the same kind planted by hand
PLANTED = [
    ("lb_write_late", "ksr_linebuf.sv", "select_next = pending_select;", "select_next = '0;\n    else if (stage_valid[2] && pending_valid)\n      select_next = pending_select;",
     "test=idle", "lb_cg_write"),
    ("wb_write_on_fetch", "ksr_weights.sv", "we_q <= write_go;", "we_q <= write_go | fetch;", "test=idle", "wb_cg_write"),
    ("first_load_without_reset", "ksr_window.sv", "      first_load_q <= 1'b0;\n", "      first_load_q <= slot_q[7] & delayed.first_column;\n",
     "test=idle", "first_cg_reset"),
]

# survivors of the sign-off's mutant draws, as edits of the rtl, each with the assertion that catches it
MUTANTS = [
    ("mutant_91_draw_1", "ksr_linebuf.sv", "read_any <= !write && select != 5'd0;", "read_any <= !write;", "test=reset +seed=1", "read_cg"),
    ("mutant_93_draw_2", "ksr_outq.sv", "out_en <= count + {4'd0, beat_valid} != 5'd0;", "out_en <= 1'b1;", "test=idle", "out_cg"),
    ("mutant_105_draw_2", "ksr_config.sv", "shadow_en <= control_due_next || !rst_n_q;", "shadow_en <= 1'b1;", "test=idle", "shadow_cg"),
    ("mutant_100_draw_4", "ksr_input.sv",
     "unpack_en <= skid_count_next != 2'd0\n              && (!unpack_valid_next || (slot_go_next && unpack_index_next == 2'd3));",
     "unpack_en <= skid_count_next != 2'd0;", "test=idle", "unpack_cg"),
    ("mutant_101_draw_3", "ksr_classify.sv", "last_4_q <= last_3_q;", "last_4_q <= !last_3_q;", "test=idle", "fetched_pulse"),
    ("mutant_107_draw_4", "ksr_window.sv", "      second_load_q <= 1'b0;\n", "      second_load_q <= slot_q[7] & delayed.second_column;\n",
     "test=idle", "second_cg_reset"),
]

# a gate held open fails in the idle run's first frame or its idle cycles
RUN = "test=idle"


# an enable may be given as the forms that the releases use, since release 1.5 loads the active weights at a load
# alone and release 1.6 the waiting pair a cycle later
def hold(text, instance, enable, value):
    found = []
    for form in enable if isinstance(enable, tuple) else (enable,):
        pattern = r"\.en(\s*)\(" + re.escape(form) + r"\)"
        found += [(match, pattern) for match in re.finditer(r"ksr_cg\s+(\w+)\s*\((.*?)\);", text, re.S)
                  if match[1] == instance and re.search(pattern, match[2])]
    if len(found) != 1:
        return None
    block, pattern = found[0]
    held = re.sub(pattern, r".en\1(1'b" + value + ")", block[0])
    return text[:block.start()] + held + text[block.end():]


def prepare(folder, source_folder, file, change):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(source_folder, folder / "rtl")
    source = folder / "rtl" / file
    changed = change(source.read_text())
    if changed is None:
        return False
    source.write_text(changed)
    return True


def run(name, folder, plusargs, label, command):
    files = " ".join(str(path) for path in sorted((folder / "rtl").glob("*.sv")))
    line = command.replace("{rtl}", files) + " " + " ".join("+" + word.lstrip("+") for word in plusargs.split())
    log = folder / "sim.log"
    with open(log, "w") as stream:
        result = subprocess.run(shlex.split(line), stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
    text = log.read_text(errors="replace")
    if result.returncode == 0:
        return f"FAIL {name}: the run passes on the bad input ({log})"
    if not re.search(r"\." + label + r"\b", text):
        return f"FAIL {name}: the run fails, but not on {label} ({log})"
    return f"gate check {name}: {label} fails as it should"


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: gate_selftest.py OUT COMMAND [RTL_FOLDER]")
    out = Path(sys.argv[1])
    command = sys.argv[2]
    source_folder = Path(sys.argv[3] if len(sys.argv) == 4 else "rtl")
    if not source_folder.is_dir():
        sys.exit(f"gate check: no rtl folder {source_folder}")
    # the two-bank store is known by its macro, so that a missing gate fails and is never skipped
    open_gates = OPEN_GATES
    if "fakeram7_256x256" in (source_folder / "ksr_wb_ram.sv").read_text():
        open_gates = OPEN_GATES + TWO_BANK_GATES
    cases = []
    for gates, value, kind in ((open_gates, "1", "open"), (CLOSED_GATES, "0", "closed")):
        for index, (file, instance, enable, label) in enumerate(gates):
            name = f"{kind}_{index:02d}_{Path(file).stem}_{instance}"
            cases.append((name, file, lambda text, instance=instance, enable=enable, value=value: hold(text, instance, enable, value), RUN, label))
    for name, file, old, new, plusargs, label in PLANTED + MUTANTS:
        cases.append((name, file, lambda text, old=old, new=new: text.replace(old, new) if text.count(old) == 1 else None, plusargs, label))

    def one(case):
        name, file, change, plusargs, label = case
        folder = out / name
        if not prepare(folder, source_folder, file, change):
            return f"FAIL {name}: the bad input could not be made"
        return run(name, folder, plusargs, label, command)

    results = [one(case) for case in cases]
    for line in results:
        print(line)
    failed = [line for line in results if line.startswith("FAIL")]
    print(f"gate checks: {len(results) - len(failed)} of {len(results)} fail on their bad input")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
