#!/usr/bin/env python3
import re
import sys

COUNT = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG|DURATION) (\d+)\)")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: saif_window.py SCOPE START.saif END.saif WINDOW.saif")
    scope, start_path, end_path, window_path = sys.argv[1:]

    # both runs start at time 0 and record the same nets, so the window under the scope is the difference of their
    # counts; the bench's own variables differ between the runs and keep the end run's counts
    with open(start_path) as start, open(end_path) as end, open(window_path, "w") as window:
        lines = 0
        depth = 0
        path = []
        found = False
        for before, after in zip(start, end, strict=True):
            lines += 1
            if COUNT.sub("", before) != COUNT.sub("", after):
                sys.exit(f"saif window: line {lines} differs in its names:\n  {before.strip()}\n  {after.strip()}")
            match = INSTANCE.match(after)
            if match:
                path.append((match.group(1), depth))
            inside = "/".join(name for name, _ in path).startswith(scope)
            found = found or inside
            counts = [int(value) for _, value in COUNT.findall(before)]

            def less(match):
                before_value = counts.pop(0)
                if not inside and match.group(1) != "DURATION":
                    return match.group(0)
                value = int(match.group(2)) - before_value
                if value < 0:
                    sys.exit(f"saif window: line {lines} counts back in time: {after.strip()}")
                return f"({match.group(1)} {value})"

            window.write(COUNT.sub(less, after))
            depth += after.count("(") - after.count(")")
            while path and depth <= path[-1][1]:
                path.pop()
    if not found:
        sys.exit(f"saif window: no instance {scope} in {end_path}")
    print(f"saif window: {lines} lines from {start_path} to {end_path}")


if __name__ == "__main__":
    main()
