#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        while block := file.read(1 << 20):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: own_stamp.py STAMP SETTINGS INPUT...")
    stamp, settings = Path(sys.argv[1]), sys.argv[2]
    inputs = list(dict.fromkeys(sys.argv[3:]))

    # an input that cannot be read stops the measurement, and the old stamp stays as it was
    missing = [name for name in inputs if not Path(name).is_file()]
    if missing:
        sys.exit(f"FAIL stamp {stamp}: input {', '.join(missing)} missing or not a file")
    lines = [f"{digest(name)}  {name}" for name in inputs] + [f"settings {' '.join(settings.split())}"]
    text = "\n".join(lines) + "\n"

    old = stamp.read_text().splitlines() if stamp.is_file() else None
    if old == lines:
        return
    if old is None:
        print(f"stamp {stamp}: new")
    else:
        changed = sorted({line.split("  ", 1)[1] if "  " in line else "settings" for line in set(lines) ^ set(old)})
        print(f"stamp {stamp}: changed {', '.join(changed)}")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    part = stamp.with_name(stamp.name + ".part")
    part.write_text(text)
    part.replace(stamp)


if __name__ == "__main__":
    main()
