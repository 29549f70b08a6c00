#!/usr/bin/env python3
"""Astilbe-SSU checks: trace the scan chains of a stitched netlist, from each scan_in port to its
scan_out port, through the hierarchy (the top's netlist and the slice's, which the top instantiates).

A chain element is a scan flop (a kit cell SDF*, data in at SI, out at QN or Q) or a lockup latch
(DLL*/DHL*, in at D, out at Q). Between elements only buffers and inverters (BUF*, HB*, INV*) may
stand; other loads of a net are functional and not followed. An element whose output reaches no
next element, or two, stops the trace with an error that names it.

usage: chains.py --top ssu_top --models M.v [M.v ...] --out chains.json NETLIST.v [NETLIST.v ...]
Writes chains.json: for each chain its ports, length in flops (the cycles a bit takes from scan_in
to scan_out), latches, inversion (odd number of inverting stages), and the flops in scan order.
Prints one line a chain, and the count of scan flops in the design that no chain reaches.
Status: 0 every chain traced and every flop on one; 1 a chain broken or forked, or a flop on none;
2 the netlists or models could not be read.
"""
import argparse
import json
import re
import sys
from collections import defaultdict

sys.path.insert(0, __import__("os").path.dirname(__file__))
import netlist  # noqa: E402

FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")
BUF = re.compile(r"^(BUF|HB)")
INV = re.compile(r"^INV")


class Design:
    def __init__(self, mods, cells, top):
        self.mods, self.cells, self.top = mods, cells, top
        if top not in mods:
            raise SystemExit(f"chains.py: no module {top} in the netlists")
        self.loads = {}
        self.inst_of = {}
        self.opaque = set()
        for name, m in mods.items():
            loads = defaultdict(list)
            insts = {}
            for cell, inst, conns in m.insts:
                insts[inst] = (cell, conns)
                if cell in mods:
                    sub = mods[cell]
                    for port, bits in conns.items():
                        if sub.ports[port][0] != "input":
                            continue
                        for pbit, net in zip(sub.port_bits(port), bits):
                            loads[net].append((inst, port, pbit))
                    continue
                pins = cells.get(cell)
                if pins is None:
                    # A macro (the staging SRAM): a functional load, never part of a chain.
                    self.opaque.add(cell)
                    continue
                for pin, bits in conns.items():
                    if pins.get(pin) == "input" and bits:
                        loads[bits[0]].append((inst, pin, None))
            for lhs, rhs in m.assigns:
                for l_bit, r_bit in zip(lhs, rhs):
                    loads[r_bit].append(("=", l_bit, None))
            self.loads[name] = loads
            self.inst_of[name] = insts

    def out_port_bits(self, mod):
        m = self.mods[mod]
        return {b: p for p in m.ports if m.ports[p][0] == "output" for b in m.port_bits(p)}

    def successors(self, ctx, net, scan_outs):
        """Scan endpoints reached from net through buffers, inverters and hierarchy.
        ctx: list of (module, instance path) from the top down. Returns [(kind, ctx, inst, inverted)]."""
        found = []
        stack = [(ctx, net, 0)]
        seen = set()
        while stack:
            c, n, inv = stack.pop()
            key = (tuple(p for _, p in c), n)
            if key in seen:
                continue
            seen.add(key)
            mod, path = c[-1]
            # Leaving a module through its output port.
            outs = self.out_port_bits(mod)
            if n in outs:
                if len(c) == 1:
                    if n in scan_outs:
                        found.append(("port", c, n, inv))
                else:
                    pmod, ppath = c[-2]
                    inst = path.rsplit("/", 1)[-1]
                    cell, conns = self.inst_of[pmod][inst]
                    sub = self.mods[mod]
                    port = outs[n]
                    bits = conns.get(port, [])
                    pos = sub.port_bits(port).index(n)
                    if pos < len(bits):
                        stack.append((c[:-1], bits[pos], inv))
            for inst, pin, pbit in self.loads[mod].get(n, []):
                if inst == "=":
                    stack.append((c, pin, inv))
                    continue
                cell, conns = self.inst_of[mod][inst]
                ipath = f"{path}/{inst}" if path else inst
                if cell in self.mods:
                    stack.append((c + [(cell, ipath)], pbit, inv))
                elif FLOP.match(cell) and pin == "SI":
                    found.append(("flop", c, inst, inv))
                elif LATCH.match(cell) and pin == "D":
                    found.append(("latch", c, inst, inv))
                elif BUF.match(cell) or INV.match(cell):
                    outs_ = [p for p, d in self.cells[cell].items() if d == "output"]
                    for o in outs_:
                        if conns.get(o):
                            stack.append((c, conns[o][0], inv + (1 if INV.match(cell) else 0)))
        return found

    def element_output(self, ctx, inst):
        mod, path = ctx[-1]
        cell, conns = self.inst_of[mod][inst]
        for pin, inverting in (("QN", 1), ("Q", 0)):
            if conns.get(pin):
                return conns[pin][0], inverting, cell
        raise ChainError(f"{path}/{inst} ({cell}) has no connected output")

    def trace(self, in_bit, out_bits):
        top = self.mods[self.top]
        ctx = [(self.top, "")]
        net, inv = in_bit, 0
        flops, latches = [], 0
        where = f"port {in_bit}"
        for _ in range(200000):
            succ = self.successors(ctx, net, out_bits)
            if len(succ) != 1:
                names = [s[2] if s[0] == "port" else f"{s[1][-1][1]}/{s[2]}".lstrip("/") for s in succ]
                raise ChainError(f"after {where}: {len(succ)} next elements {names[:4]}")
            kind, c, inst, dinv = succ[0]
            inv += dinv
            if kind == "port":
                return {"in": in_bit, "out": inst, "length": len(flops), "latches": latches,
                        "inverted": bool(inv % 2), "flops": flops}
            ctx = c
            name = f"{c[-1][1]}/{inst}".lstrip("/")
            net, dinv, cell = self.element_output(ctx, inst)
            inv += dinv
            where = f"{kind} {name}"
            if kind == "flop":
                flops.append(name)
            else:
                latches += 1
        raise ChainError(f"after {where}: no end found")

    def count_flops(self, mod=None):
        mod = mod or self.top
        n = 0
        for cell, inst, conns in self.mods[mod].insts:
            if cell in self.mods:
                n += self.count_flops(cell)
            elif FLOP.match(cell) or cell.startswith("DFF"):
                n += 1
        return n


class ChainError(Exception):
    pass


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--top", required=True)
    ap.add_argument("--models", nargs="+", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--in-port", default="scan_in")
    ap.add_argument("--out-port", default="scan_out")
    ap.add_argument("--ports", help="only these chain numbers, e.g. 0-31 (then flops off those chains are"
                                    " not counted as an error: say so where it is used)")
    ap.add_argument("netlists", nargs="+")
    a = ap.parse_args()
    mods = netlist.read(a.netlists)
    design = Design(mods, netlist.cell_pins(a.models), a.top)
    top = mods[a.top]
    for p in (a.in_port, a.out_port):
        if p not in top.ports:
            raise SystemExit(f"chains.py: {a.top} has no port {p}")
    ins = top.port_bits(a.in_port)
    outs = set(top.port_bits(a.out_port))
    chains, errors = [], []
    wanted = None
    if a.ports:
        lo, hi = (int(x) for x in a.ports.split("-"))
        wanted = set(range(lo, hi + 1))
        print(f"chains.py: only chains {lo} to {hi} traced (--ports); flops off them are not counted")
    for k, b in enumerate(reversed(ins)):      # scan_in[0] first
        if wanted is not None and k not in wanted:
            continue
        try:
            ch = design.trace(b, outs)
            ch["index"] = k
            chains.append(ch)
            print(f"chains.py: {ch['in']} -> {ch['out']}: {ch['length']} flops, {ch['latches']} lockup latches, "
                  f"{'inverted' if ch['inverted'] else 'not inverted'}")
        except ChainError as e:
            errors.append(f"{b}: {e}")
            print(f"chains.py: {b}: BROKEN {e}")
    if design.opaque:
        print(f"chains.py: cells without a model, taken as functional loads: {' '.join(sorted(design.opaque))}")
    total = design.count_flops()
    on_chains = sum(c["length"] for c in chains)
    distinct = len({f for c in chains for f in c["flops"]})
    outs_used = [c["out"] for c in chains]
    print(f"chains.py: {len(chains)} of {len(ins)} chains traced; {on_chains} flops on chains "
          f"({distinct} distinct) of {total} flops in the design")
    result = {"top": a.top, "netlists": a.netlists, "chains": chains, "errors": errors, "ports": a.ports,
              "flops_in_design": total, "flops_on_chains": on_chains}
    with open(a.out, "w") as fh:
        json.dump(result, fh, indent=1)
    bad = list(errors)
    if distinct != on_chains:
        bad.append("a flop stands on two chains")
    if len(set(outs_used)) != len(outs_used):
        bad.append("two chains end on one scan_out")
    if on_chains != total and wanted is None:
        bad.append(f"{total - on_chains} flops on no chain")
    for b in bad:
        print(f"chains.py: ERROR {b}")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit as e:
        if isinstance(e.code, str):
            print(e.code)
            sys.exit(2)
        raise
    except (ValueError, OSError, KeyError) as e:
        print(f"chains.py: CHECK ERROR: {e}")
        sys.exit(2)
