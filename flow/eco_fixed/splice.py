#!/usr/bin/env python3
"""Adds the new branches of the scratch session to the cut DEF.

Usage: splice.py CUT.def ROUTED.def TASKS.tsv OUT.def

For each net of the task list, the regular wires of the scratch session (only its new branches, since everything
that existed was held there as special wires) are appended to the net's wires in the cut DEF. A task net without a
new wire, or a new wire on a layer above M5, fails the stage.
"""
import re
import sys

TOP = {"M1", "M2", "M3", "M4", "M5"}


def net_blocks(text):
    begin = text.index("\nNETS ")
    end = text.index("\nEND NETS", begin)
    blocks, current = {}, []
    for line in text[begin + 1:end].split("\n")[1:]:
        if not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            blocks[current[0].split()[1].replace("\\", "")] = current
            current = []
    return begin, end, blocks


def routes(lines):
    return [re.sub(r"^\s*(\+ ROUTED|NEW) ", "", line.rstrip().rstrip(";").rstrip())
            for line in lines if re.match(r"\s*(\+ ROUTED|NEW) ", line)]


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    cut_path, routed_path, tasks_path, out_path = sys.argv[1:]
    cut = open(cut_path).read()
    routed = open(routed_path).read()
    tasks = sorted({line.split("\t")[0] for line in open(tasks_path).read().splitlines()[1:] if line})
    _, _, new_blocks = net_blocks(routed)
    begin, end, blocks = net_blocks(cut)
    added = 0
    for name in tasks:
        if name not in new_blocks or name not in blocks:
            sys.exit(f"splice: {name} is missing from a DEF")
        branch = routes(new_blocks[name])
        if not branch:
            sys.exit(f"splice: {name} has no new wire")
        for element in branch:
            layer = element.split()[0]
            if layer not in TOP:
                sys.exit(f"splice: {name} has a new wire on {layer}, above the router's top layer")
            via = re.search(r"\) (VIA\d+)", element)
            if via and via.group(1) not in ("VIA12", "VIA23", "VIA34", "VIA45"):
                sys.exit(f"splice: {name} has a new via {via.group(1)} above V4")
        lines = blocks[name]
        header = [line for line in lines if not re.match(r"\s*(\+ ROUTED|NEW) ", line)]
        header[-1] = header[-1].rstrip().rstrip(";").rstrip()
        old = routes(lines)
        merged = old + branch
        body = [("      + ROUTED " if index == 0 else "      NEW ") + element for index, element in enumerate(merged)]
        body[-1] += " ;"
        blocks[name] = header + body
        added += len(branch)
        print(f"{name}: {len(old)} old elements, {len(branch)} new")
    count = cut[begin + 1:end].split("\n")[0]
    text = "\n".join([count] + [line for block in blocks.values() for line in block])
    with open(out_path, "w") as out:
        out.write(cut[:begin + 1] + text + cut[end:])
    print(f"spliced {added} new elements on {len(tasks)} nets")


if __name__ == "__main__":
    main()
