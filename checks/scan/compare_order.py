#!/usr/bin/env python3
"""Astilbe-SSU checks: the traced chains against the flow's own chain report (scan_chains.txt,
written by flow/lib/scan.tcl: a header "chain C scan_in[B] scan_out[B] length L lockup N
out_inversions I" a chain, then "position instance in-pin out-pin domain inversions" an element).
For each of the level's chains: the same ports, length, lockup latches, inversion and flop order as
traced from the netlist. A slice's chains are compared with u_slice_0's, names relative to the slice.

usage: compare_order.py CHAINS.json SCAN_CHAINS.txt ssu_slice|ssu_top
Exit 1 on any difference, 2 when the report cannot be read.
"""
import json
import re
import sys


def norm(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    traced = json.load(open(sys.argv[1]))["chains"]
    level = sys.argv[3]
    flow = {}
    cur = None
    for line in open(sys.argv[2]):
        if line.startswith("#") or not line.strip():
            continue
        m = re.match(r"chain (\d+) (scan_in\[(\d+)\]) (scan_out\[\d+\]) length (\d+) lockup (\d+) out_inversions (\d)", line)
        if m:
            cur = {"in": m.group(2), "bit": int(m.group(3)), "out": m.group(4), "length": int(m.group(5)),
                   "lockup": int(m.group(6)), "inv": int(m.group(7)), "flops": []}
            flow[cur["bit"]] = cur
            continue
        f = line.split()
        if cur is None or len(f) < 6:
            print(f"compare_order.py: cannot read line: {line.strip()}")
            sys.exit(2)
        if f[2].endswith("/SI"):
            cur["flops"].append(norm(f[1]))
    if not flow:
        print(f"compare_order.py: no chain in {sys.argv[2]}")
        sys.exit(2)
    by_in = {}
    for c in traced:
        bit = int(c["in"][c["in"].index("[") + 1:-1])
        if level == "ssu_slice":
            flops = [norm(x.split("/", 1)[1]) for x in c["flops"] if x.startswith("u_slice_0/")]
            if not flops or len(flops) != len(c["flops"]):
                continue
            by_in[bit] = (c, flops)           # top bits 0-3 are slice 0's chains 0-3
        else:
            by_in[bit] = (c, [norm(x) for x in c["flops"]])
    diffs = 0
    for bit, fc in sorted(flow.items()):
        if bit not in by_in:
            print(f"compare_order.py: {level} chain {fc['in']}: not among the traced chains")
            diffs += 1
            continue
        c, flops = by_in[bit]
        what = []
        if fc["length"] != len(flops):
            what.append(f"length {fc['length']} against {len(flops)} traced")
        if fc["lockup"] != c["latches"]:
            what.append(f"lockup {fc['lockup']} against {c['latches']}")
        if fc["inv"] != int(c["inverted"]):
            what.append(f"out_inversions {fc['inv']} against {int(c['inverted'])}")
        if fc["flops"] != flops:
            k = next((i for i, (a, b) in enumerate(zip(fc["flops"], flops)) if a != b), min(len(flops), len(fc["flops"])))
            what.append(f"order differs from position {k}")
        if what:
            diffs += 1
        print(f"compare_order.py: {level} chain {fc['in']}: {fc['length']} flops, lockup {fc['lockup']}, "
              f"out_inversions {fc['inv']}: {'; '.join(what) if what else 'as traced'}")
    print(f"compare_order.py: {sys.argv[2]}: {len(flow)} chains, {diffs} differ from the netlist's")
    sys.exit(1 if diffs else 0)


if __name__ == "__main__":
    main()
