#!/usr/bin/env python3
import re
import sys

CYCLES = 20000
FIGURE = re.compile(r"^FIGURE idle_(start|end)_ns (\d+(?:\.\d+)?)$", re.M)


def picoseconds(nanoseconds):
    return round(float(nanoseconds) * 1000)


def fault(length_ps, period_ns):
    # the bench's clock is a whole number of picoseconds, so the window is compared exactly
    period_ps = picoseconds(period_ns)
    if period_ps <= 0:
        return f"period {period_ns} ns is not a clock period"
    if length_ps != CYCLES * period_ps:
        return (f"{length_ps / 1000:.3f} ns is {length_ps / period_ps:.1f} periods of {period_ps / 1000:.3f} ns, "
                f"not {CYCLES} ({CYCLES * period_ps / 1000:.3f} ns)")
    return None


def read_window(path):
    text = open(path).read()
    figures = FIGURE.findall(text)
    names = [name for name, _ in figures]
    if names != ["start", "end"]:
        return None
    return [picoseconds(value) for _, value in figures]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: idle_window.py RTL_IDLE_LOG PERIOD_NS WINDOW")
    log, period_ns, window_path = sys.argv[1:]
    window = read_window(log)
    if window is None:
        sys.exit(f"FAIL idle window: no single idle start and end in {log}")
    start, end = window
    problem = fault(end - start, period_ns)
    if problem:
        sys.exit(f"FAIL idle window {start / 1000:.3f} to {end / 1000:.3f} ns: {problem}")
    with open(window_path, "w") as file:
        file.write(f"{start / 1000:.3f} {end / 1000:.3f}\n")
    print(f"idle window {start / 1000:.3f} to {end / 1000:.3f} ns: {(end - start) / 1000:.3f} ns, "
          f"{CYCLES} periods of {picoseconds(period_ns) / 1000:.3f} ns")


if __name__ == "__main__":
    main()
