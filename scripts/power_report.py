#!/usr/bin/env python3
import hashlib
import json
import re
import sys
from pathlib import Path

WORKLOADS = ["workload", "idle", "hd1080"]
RATIO_LIMITS = {"idle": 0.15, "hd1080": 0.40}
FIGURE = re.compile(r"^power (\w+): total ([\d.]+) mW, macro ([\d.]+) mW, standard cells ([\d.]+) mW$", re.M)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: power_report.py POWER_LOG_FOLDER SIGNOFF_REPORT DEF [WORKLOAD WITHOUT TARGET ...]")
    folder, signoff_report, layout = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    extra = [workload for workload in sys.argv[4:] if workload not in WORKLOADS]

    figures = {}
    for workload in WORKLOADS + extra:
        log = folder / f"{workload}.power.log"
        found = FIGURE.findall(log.read_text()) if log.is_file() else []
        if len(found) != 1 or found[0][0] != workload:
            sys.exit(f"FAIL power {workload}: no figure in {log}")
        figures[workload] = [float(value) for value in found[0][1:]]

    print(f"{'workload':10} {'total mW':>10} {'macro mW':>10} {'cells mW':>10} {'of full':>8}")
    full = figures["workload"][2]
    failed = False
    for workload in WORKLOADS:
        total, macro, cells = figures[workload]
        ratio = cells / full if full > 0 else float("inf")
        print(f"{workload:10} {total:10.3f} {macro:10.3f} {cells:10.3f} {100 * ratio:7.1f}%")
        limit = RATIO_LIMITS.get(workload)
        if limit is not None and not ratio <= limit:
            print(f"FAIL {workload} standard-cell power {100 * ratio:.1f}% of full load, limit {100 * limit:.0f}%")
            failed = True
    for workload in extra:
        total, macro, cells = figures[workload]
        ratio = cells / full if full > 0 else float("inf")
        print(f"{workload:10} {total:10.3f} {macro:10.3f} {cells:10.3f} {100 * ratio:7.1f}%  no target")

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
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
