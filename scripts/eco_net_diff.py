#!/usr/bin/env python3
"""The nets whose pins or wires differ between two DEFs, against the list that a metal-only stage printed.

Usage: eco_net_diff.py START.def FINAL.def NETS.txt

A net that only one DEF has counts as changed. Exits non-zero when the two sets differ, and names the nets that
only one of them holds.
"""
import re
import sys


def nets_of(path):
    text = open(path).read()
    begin = text.index("\nNETS ")
    end = text.index("\nEND NETS", begin)
    blocks, current = {}, []
    for line in text[begin + 1:end].split("\n")[1:]:
        if not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            body = " ".join(item.strip() for item in current)
            name = current[0].split()[1].replace("\\", "")
            pins = sorted(re.findall(r"\( (\S+) (\S+) \)", body.split("+ ROUTED")[0]))
            wires = sorted(re.sub(r"^\s*(\+ ROUTED|NEW) ", "", item.rstrip().rstrip(";").rstrip())
                           for item in current if re.match(r"\s*(\+ ROUTED|NEW) ", item))
            blocks[name] = (pins, wires)
            current = []
    return blocks


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    start, final = nets_of(sys.argv[1]), nets_of(sys.argv[2])
    listed = {line.strip() for line in open(sys.argv[3]) if line.strip()}
    changed = {name for name in set(start) | set(final) if start.get(name) != final.get(name)}
    for name in sorted(changed - listed):
        print(f"FAIL {name} changed but is not in the stage's list")
    for name in sorted(listed - changed):
        print(f"FAIL {name} is in the stage's list but did not change")
    print(f"net diff: {len(changed)} nets changed, {len(listed)} listed by the stage, "
          f"{'the same' if changed == listed else 'not the same'}")
    sys.exit(0 if changed == listed else 1)


if __name__ == "__main__":
    main()
