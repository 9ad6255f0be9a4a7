#!/usr/bin/env python3
import re
import subprocess
import sys
from pathlib import Path


def group_end(text, start):
    depth = 0
    for at in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        if depth == 0:
            return at + 1
    raise ValueError("unbalanced group")


def without_arc(text, pin, timing_type):
    start = text.index(f'pin("{pin}")')
    end = group_end(text, start)
    for match in re.finditer(r"\n\s*timing\(\) \{", text[start:end]):
        begin = start + match.start()
        finish = group_end(text, begin)
        if f"timing_type : {timing_type};" in text[begin:finish]:
            return text[:begin] + text[finish:]
    raise ValueError(f"no {timing_type} arc on {pin}")


def short_table(text, pin):
    start = text.index(f'pin("{pin}")')
    match = re.compile(r'(values\("[^"]*",\\\n)( "[^"]*",\\\n)').search(text, start)
    return text[:match.start()] + match.group(1) + text[match.end():]


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: liberty_diff_selftest.py FOLDER LOAD CORNER OLD.lib NEW.lib")
    folder, load, corner, old, new = Path(sys.argv[1]), sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5]
    folder.mkdir(parents=True, exist_ok=True)
    text = Path(new).read_text()

    # each bad input with the message that it must fail with
    cases = [
        ("arc_removed", without_arc(text, "in_valid", "setup_rising"), r"^FAIL \w+: arc in_valid setup_rising only in"),
        ("table_short", short_table(text, "in_valid"), r"^FAIL .*holds 7 rows .* asks for 8 of 8"),
        ("file_cut", text[:len(text) // 2], r"^FAIL .*(ends inside a group|cannot read)"),
        ("file_missing", None, r"^FAIL .*cannot be read"),
    ]
    failed = False
    for name, bad, expected in cases:
        path = folder / f"{name}.lib"
        path.unlink(missing_ok=True)
        if bad is not None:
            path.write_text(bad)
        result = subprocess.run([sys.executable, str(Path(__file__).with_name("liberty_diff.py")), str(folder / f"{name}.csv"),
                                 load, corner, old, str(path)], capture_output=True, text=True)
        first = next((line for line in result.stdout.splitlines() if line.startswith("FAIL")), "")
        if result.returncode == 0 or not re.search(expected, first):
            print(f"FAIL liberty diff selftest {name}: exit {result.returncode}, {first or result.stdout.strip()[-200:]}")
            failed = True
        elif (folder / f"{name}.csv").exists():
            print(f"FAIL liberty diff selftest {name}: a table was written for a bad input")
            failed = True
        else:
            print(f"liberty diff selftest {name}: {first}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
