#!/usr/bin/env python3
"""Astilbe-SSU checks: a spoiled copy of a netlist, to see the scan_in proof fail (prove.py).

In module MODULE, input A of the first two-input gate (AND2, NAND2, OR2, NOR2, XOR2 or XNOR2 of the
kit) whose A is a net is connected to PORT[BIT] (default scan_in[0]) instead: scan_in then drives
functional logic whatever scan_en is. Everything else is copied as it is.

usage: spoil.py NETLIST.v MODULE OUT.v [PORT [BIT]]
"""
import re
import sys

GATE = re.compile(r"^\s*((?:N?AND2|N?OR2|XN?OR2)x\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def main():
    if len(sys.argv) not in (4, 5, 6):
        sys.exit(__doc__)
    path, module, out = sys.argv[1:4]
    port = sys.argv[4] if len(sys.argv) > 4 else "scan_in"
    bit = int(sys.argv[5]) if len(sys.argv) > 5 else 0
    with open(path) as fh:
        text = fh.read()
    m = re.search(r"^\s*module\s+" + re.escape(module) + r"\b", text, re.M)
    if not m:
        sys.exit(f"spoil.py: no module {module} in {path}")
    end = text.index("endmodule", m.end())
    body = text[m.end():end]
    if not re.search(r"\binput\s*\[\s*\d+\s*:\s*\d+\s*\]\s*" + re.escape(port) + r"\s*;", body):
        sys.exit(f"spoil.py: {module} has no input bus {port}")
    for g in GATE.finditer(body):
        stop = body.index(";", g.end())
        inst = body[g.start():stop]
        a = re.search(r"\.A\s*\(\s*([^()\s][^()]*?)\s*\)", inst)
        if not a or re.match(r"\d+'", a.group(1)):
            continue
        new = inst[:a.start()] + f".A({port}[{bit}])" + inst[a.end():]
        at = m.end() + g.start()
        with open(out, "w") as fh:
            fh.write(text[:at] + new + text[at + len(inst):])
        print(f"spoil.py: {out}: input A of {g.group(2)} ({g.group(1)}) in {module}, was {a.group(1)}, "
              f"now {port}[{bit}]")
        return
    sys.exit(f"spoil.py: no two-input gate with a net on A in {module}")


if __name__ == "__main__":
    main()
