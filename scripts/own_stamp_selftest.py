#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
from pathlib import Path


def run(*command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def stamp(out, *inputs, settings="period 0.889"):
    return run("python3", "scripts/own_stamp.py", str(out / "stamp"), settings, *(str(path) for path in inputs))


def expect(name, condition, text):
    if not condition:
        sys.exit(f"selftest {name}: unexpected result\n{text}")
    print(f"selftest {name}: as it should")


def netlist(out, name, flops, gated, spares):
    lines = ["module bad (input clk, input en, input d, output q);",
             "  ICGx1_ASAP7_75t_R u_cg (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));"]
    for index in range(flops):
        lines.append(f"  DFFHQNx1_ASAP7_75t_R r{index} (.CLK({'gclk' if index < gated else 'clk'}), .D(d), .QN(n{index}));")
    for index in range(spares):
        lines.append(f"  SDFHx1_ASAP7_75t_R spare_{index}_flop (.CLK(1'b0), .D(1'b0), .SE(1'b0), .SI(1'b0), .QN());")
    lines += ["  INVx1_ASAP7_75t_R u_out (.A(n0), .Y(q));", "endmodule"]
    path = out / f"{name}.v"
    path.write_text("\n".join(lines) + "\n")
    return run("python3", "scripts/netlist_check.py", str(path))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: own_stamp_selftest.py OUT")
    out = Path(sys.argv[1])
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    layout, script = out / "layout.def", out / "check.tcl"
    layout.write_text("DESIGN koala_sr ;\n")
    script.write_text("read_def\n")

    code, text = stamp(out, layout, script)
    expect("stamp_new", code == 0 and "new" in text, text)
    first = (out / "stamp").read_text()

    # an older stamp date shows whether the stamp was written again
    os.utime(out / "stamp", ns=(1, 1))
    code, text = stamp(out, layout, script)
    expect("stamp_same", code == 0 and not text and (out / "stamp").stat().st_mtime_ns == 1, text)
    os.utime(layout)
    code, text = stamp(out, layout, script)
    expect("stamp_touch", code == 0 and not text and (out / "stamp").stat().st_mtime_ns == 1, text)

    with open(layout, "a") as file:
        file.write("# planted\n")
    code, text = stamp(out, layout, script)
    expect("stamp_content", code == 0 and f"changed {layout}" in text and (out / "stamp").read_text() != first, text)
    layout.write_text("DESIGN koala_sr ;\n")
    code, text = stamp(out, layout, script)
    expect("stamp_restored", code == 0 and (out / "stamp").read_text() == first, text)
    code, text = stamp(out, layout, script, settings="period 0.8")
    expect("stamp_settings", code == 0 and "changed settings" in text, text)

    # a missing input stops the measurement and leaves the stamp as it was
    before = (out / "stamp").read_text()
    code, text = stamp(out, layout, out / "missing.spef")
    expect("stamp_missing", code == 1 and "FAIL stamp" in text and "missing.spef" in text
           and (out / "stamp").read_text() == before, text)

    # the gated-flop figure with and without spare flops; the spares never rescue a figure under the limit
    code, text = netlist(out, "plain", 20, 19, 0)
    expect("gated_plain", code == 0 and text.startswith("gated flops 19 of 20 (95.0%)\n"), text)
    code, text = netlist(out, "spares", 20, 19, 2)
    expect("gated_spares", code == 0 and "gated flops 19 of 20 (95.0%), spare flops excluded; 86.4% with the 2 spare "
           "flops counted as ungated" in text, text)
    code, text = netlist(out, "ungated", 10, 8, 2)
    expect("gated_ungated", code == 1 and "FAIL gated flops under 90%" in text, text)
    print("own stamp selftest: 10 passed, 0 failed")


if __name__ == "__main__":
    main()
