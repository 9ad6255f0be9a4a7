#!/usr/bin/env python3
"""Scan chains of the metal-only fix: release 1.3's chains with each used spare flop stitched in by the map.

Usage: chains.py CHAINS.tsv MAP.tsv OUT.tsv

A used spare flop takes its scan input from the net that fed the flop it now precedes, whose scan input the map
moves to the spare flop's output. It takes that flop's place in the chain, and the flops after it move down one.
Since every scan flop inverts, each flop's inversion is its position's parity, as the stitching stage writes it.
"""
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    chains_path, map_path, out_path = sys.argv[1:]
    rows = [line.rstrip("\n").split("\t") for line in open(chains_path)]
    header, body = rows[0], rows[1:]
    chains = {}
    for chain, position, inst, inverted in body:
        chains.setdefault(int(chain), []).append(inst)
    rows = [line.rstrip("\n").split("\t") for line in open(map_path) if not line.startswith("#")][1:]
    scan_in = {cell: new for cell, master, pin, old, new, reason in rows if pin == "SI" and cell.startswith("spare_")}
    outputs = {cell: new for cell, master, pin, old, new, reason in rows if pin == "QN" and cell.startswith("spare_")}
    moved = {(old, new): cell for cell, master, pin, old, new, reason in rows if pin == "SI" and not cell.startswith("spare_")}
    plain = {inst.replace("\\", ""): (chain, index) for chain, order in chains.items() for index, inst in enumerate(order)}
    for spare, net in sorted(scan_in.items()):
        follower = moved.get((net, outputs.get(spare)))
        if follower is None:
            sys.exit(f"chains: no flop moves its scan input from {net} to {spare}'s output")
        if follower not in plain:
            sys.exit(f"chains: {follower} is in no chain")
        chain, index = plain[follower]
        chains[chain].insert(index, spare)
        plain = {inst.replace("\\", ""): (number, place) for number, order in chains.items() for place, inst in enumerate(order)}
        print(f"chain {chain}: {spare} ahead of {follower}, {len(chains[chain])} flops")
    lengths = [len(order) for order in chains.values()]
    if max(lengths) - min(lengths) > 1:
        sys.exit(f"chains: lengths {min(lengths)} to {max(lengths)} differ by more than one flop")
    with open(out_path, "w") as out:
        out.write("\t".join(header) + "\n")
        for chain in sorted(chains):
            for position, inst in enumerate(chains[chain]):
                out.write(f"{chain}\t{position}\t{inst}\t{position % 2}\n")


if __name__ == "__main__":
    main()
