#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
from pathlib import Path

from idle_window import fault, picoseconds

WORKLOADS = ["workload", "idle", "hd1080"]
RATIO_LIMITS = {"idle": 0.15, "hd1080": 0.40}
FIGURE = re.compile(r"^power (\w+): total ([\d.]+) mW, macro ([\d.]+) mW, standard cells ([\d.]+) mW, "
                    r"standard-cell leakage ([\d.]+) mW$", re.M)
PERIOD = re.compile(r"^period clk ([\d.]+) ps in (\S+), bench (\d+) ps$", re.M)
SAIF_TIME = re.compile(r"^\((TIMESCALE|DURATION) (\d+) ?(fs|ps|ns|us)?\)$")
SAIF_UNIT_PS = {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}


def saif_duration_ps(path):
    # the header carries the timescale and the duration before the first instance
    scale = None
    with open(path) as file:
        for line in file:
            match = SAIF_TIME.match(line.strip())
            if match and match[1] == "TIMESCALE":
                scale = int(match[2]) * SAIF_UNIT_PS[match[3] or "ps"]
            elif match and match[1] == "DURATION" and scale is not None:
                return round(int(match[2]) * scale)
            if line.lstrip().startswith("(INSTANCE"):
                break
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--idle-window", required=True, type=Path)
    parser.add_argument("folder", type=Path)
    parser.add_argument("signoff_report", type=Path)
    parser.add_argument("layout")
    parser.add_argument("extra", nargs="*")
    arguments = parser.parse_args()
    folder, signoff_report, layout = arguments.folder, arguments.signoff_report, arguments.layout
    extra = [workload for workload in arguments.extra if workload not in WORKLOADS]
    period_ps = picoseconds(arguments.period_ns)
    faults = []

    figures = {}
    clocks = set()
    for workload in WORKLOADS + extra:
        log = folder / f"{workload}.power.log"
        text = log.read_text() if log.is_file() else ""
        found = FIGURE.findall(text)
        if len(found) != 1 or found[0][0] != workload:
            raise SystemExit(f"FAIL power {workload}: no figure in {log}")
        figures[workload] = [float(value) for value in found[0][1:]]
        period = PERIOD.findall(text)
        if len(period) != 1:
            raise SystemExit(f"FAIL power {workload}: no clock period in {log}")
        clock_ps, sdc, bench_ps = float(period[0][0]), period[0][1], int(period[0][2])
        clocks.add((clock_ps, sdc))
        if abs(clock_ps - period_ps) > 0.05 or bench_ps != period_ps:
            faults.append(f"FAIL power {workload}: clk at {clock_ps:.1f} ps in {sdc}, bench at {bench_ps} ps, "
                          f"measured period {period_ps} ps")
    for clock_ps, sdc in sorted(clocks):
        print(f"period {period_ps / 1000:.3f} ns on the bench, clk {clock_ps:.1f} ps in {sdc}")

    # the idle figure is the activity of exactly the window, which must be 20,000 periods
    window = [picoseconds(value) for value in arguments.idle_window.read_text().split()] \
        if arguments.idle_window.is_file() else []
    if len(window) != 2:
        raise SystemExit(f"FAIL idle window: none in {arguments.idle_window}")
    start, end = window
    duration = saif_duration_ps(folder / "idle.saif") if (folder / "idle.saif").is_file() else None
    print(f"idle window {start / 1000:.3f} to {end / 1000:.3f} ns: {(end - start) / 1000:.3f} ns, "
          f"{(end - start) / period_ps:.1f} periods of {period_ps / 1000:.3f} ns; idle activity "
          + (f"{duration / 1000:.3f} ns" if duration is not None else "unknown"))
    problem = fault(end - start, arguments.period_ns)
    if problem:
        faults.append(f"FAIL idle window {start / 1000:.3f} to {end / 1000:.3f} ns: {problem}")
    if duration is None:
        faults.append(f"FAIL idle activity: no duration in {folder / 'idle.saif'}")
    elif duration != end - start:
        faults.append(f"FAIL idle activity lasts {duration / 1000:.3f} ns, the window {(end - start) / 1000:.3f} ns")

    print(f"{'workload':10} {'total mW':>10} {'macro mW':>10} {'cells mW':>10} {'leak mW':>9} {'leak':>6} {'of full':>8}")
    full = figures["workload"][2]
    for workload in WORKLOADS + extra:
        total, macro, cells, leakage = figures[workload]
        ratio = cells / full if full > 0 else float("inf")
        share = leakage / cells if cells > 0 else float("inf")
        limit = RATIO_LIMITS.get(workload)
        print(f"{workload:10} {total:10.3f} {macro:10.3f} {cells:10.3f} {leakage:9.3f} {100 * share:5.1f}% {100 * ratio:7.1f}%"
              + ("  no target" if workload in extra else f"  limit {100 * limit:.0f}%" if limit else ""))
        if limit is not None and not ratio <= limit:
            faults.append(f"FAIL {workload} standard-cell power {100 * ratio:.1f}% of full load, limit {100 * limit:.0f}%")

    # the sign-off run's figure on the same workload, when there is one
    if signoff_report.is_file():
        report = json.loads(signoff_report.read_text())
        power = report.get("figures", {})
        if "power_mw" in power and "macro_power_mw" in power:
            theirs = power["power_mw"] - power["macro_power_mw"]
            digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
            same = report.get("inputs", {}).get(layout) == digest
            print(f"sign-off standard cells {theirs:.3f} mW on {'this' if same else 'another'} layout, "
                  f"full load here {full:.3f} mW ({100 * (full - theirs) / theirs:+.1f}%)")
        else:
            print(f"sign-off report {signoff_report} holds no power figures")
    else:
        print(f"no sign-off report at {signoff_report}")

    for line in faults:
        print(line)
    raise SystemExit(1 if faults else 0)


if __name__ == "__main__":
    main()
