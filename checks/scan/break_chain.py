#!/usr/bin/env python3
"""Astilbe-SSU checks: a broken copy of a stitched netlist, to see the flush test fail.

Ties the SI pin of one scan flop to 1'b0: the middle flop of the first chain that runs through the
top module's own flops (so one chain breaks), else of the first chain. Everything else is copied
as it is.

usage: break_chain.py CHAINS.json NETLIST.v OUT.v   (NETLIST.v: the file that defines the module
                                                     holding that flop)
"""
import json
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    with open(sys.argv[1]) as fh:
        chains = json.load(fh)["chains"]
    with open(sys.argv[2]) as fh:
        text = fh.read()
    pick = None
    for c in chains:
        top_flops = [f for f in c["flops"] if "/" not in f]
        if top_flops:
            pick = top_flops[len(top_flops) // 2]
            break
    if pick is None:
        pick = chains[0]["flops"][len(chains[0]["flops"]) // 2].rsplit("/", 1)[-1]
    name = re.escape(pick) + (r"\s" if pick.startswith("\\") else r"\b")
    m = re.search(r"\b\w+\s+" + name + r"\s*\(", text)
    if not m:
        sys.exit(f"break_chain.py: instance {pick} not found in {sys.argv[2]}")
    end = text.index(";", m.end())
    inst = text[m.start():end]
    new, n = re.subn(r"\.SI\s*\((?:[^()]*)\)", ".SI(1'b0)", inst)
    if n != 1:
        sys.exit(f"break_chain.py: {pick} has {n} SI connections")
    with open(sys.argv[3], "w") as fh:
        fh.write(text[:m.start()] + new + text[end:])
    print(f"break_chain.py: {sys.argv[3]}: SI of {pick} tied to 1'b0")


if __name__ == "__main__":
    main()
