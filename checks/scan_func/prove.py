#!/usr/bin/env python3
"""Astilbe-SSU checks: proof that scan_in feeds nothing in functional mode (the func-mode exception
from scan_in, no setup check, in constraints/ssu_top.sdc and ssu_slice.sdc rests on it;
constraints/README.md, 4.1; checks/README.md, 2.8; make checks-scanfunc).

Statement, for a netlist whose top module is TOP: with the held ports at their values (func mode:
scan_en = 0 and, at the top, scan_mode = 0) and every scan_in bit free, no register's next state,
no latch, no macro input and no output port depends on any scan_in bit.

Method, Yosys on the netlist with the kit cells' own functions (not the simulation models):
 1. read_liberty without -lib: every combinational, flop and latch cell of the kit (RVT, LVT and
    SLVT; a cell's function is the same at every corner) as logic. The clock gates (ICG*, a
    statetable that Yosys does not read) get own models, written here once each cell's statetable
    and GCLK function are found equal to the ones modelled (a latch open while CLK is low takes
    ENA | SE; GCLK = CLK & latch). The staging SRAM is a black box (read_liberty -lib): any of its
    inputs counts as a sink. hierarchy -check: a cell without a model stops the run.
 2. A wrapper instantiates TOP with the held ports tied and each scan_in bit on a port of its own;
    flatten; splitnets (cones bit by bit); undriven nets and x constants become free signals
    (setundef -anyseq), so the proof chooses no value for them.
 3. Constant propagation (opt_expr, opt_merge; no unused cell is removed), then SAT sweeping of
    what remains of the scan_in cones (ABC on those cells only: strash, &fraig -x, dc2, all
    equivalence-preserving). The combinational forward cone of the scan_in bits (Yosys %coe*) and
    the sinks beyond it: registers, latches, macros, output ports. PASS when there are none.
 4. A second run (in parallel) does 2 without 3: each bit's sinks as wired, which is the scan path.
    With --stitched every bit must reach a register there, or the proof is about ports that drive
    nothing (an unstitched netlist) and fails.

usage: prove.py --top TOP --libs DIR --sram LIB --out DIR [--hold scan_en=0,scan_mode=0]
                [--port scan_in] [--stitched] [--label NAME] NETLIST.v [NETLIST.v ...]
Prints a line a scan_in bit and the verdict "SCAN FUNC PROOF PASS" or "SCAN FUNC PROOF FAIL";
writes OUT/summary.txt. Status: 0 proved; 1 a bit reaches a sink, or (--stitched) reaches no
register as wired; 2 not run (a missing file, a cell without a model, a clock gate whose table is
not the one modelled, a Yosys error or time-out, an output not understood).
"""
import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import netlist  # noqa: E402

# The kit's clock-gate statetable ("CLK ENA SE" -> "IQ") and output function, as modelled below:
# with CLK low the latch IQ takes ENA | SE; with CLK high it holds (N).
ICG_TABLE = ["L L L : - : L", "L L H : - : H", "L H L : - : H", "L H H : - : H", "H - - : - : N"]
ICG_FUNC = "CLK & IQ"
KIT_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
TIMEOUT = int(os.environ.get("CHECKS_TIMEOUT", "7200"))
TOP_W = "chk_scan_func"


def die(msg):
    print(f"CHECK ERROR: prove.py: {msg}", file=sys.stderr)
    sys.exit(2)


def kit_libs(libdir):
    """One Liberty file a group and flavour, at TT."""
    libs = []
    for vt in ("RVT", "LVT", "SLVT"):
        for g in KIT_GROUPS:
            found = sorted(glob.glob(os.path.join(libdir, f"asap7sc7p5t_{g}_{vt}_TT_nldm_*.lib")))
            if len(found) != 1:
                die(f"want one Liberty file for {g} {vt} at TT in {libdir}, found {len(found)}")
            libs.append(found[0])
    return libs


def icg_models(seq_libs, path):
    """Models of every clock gate of the SEQ libraries, each after its statetable and GCLK function
    are checked to be the modelled ones. Returns the cell names."""
    names = []
    for lib in seq_libs:
        with open(lib) as fh:
            text = fh.read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)]
        for k, (pos, cell) in enumerate(starts):
            body = text[pos:starts[k + 1][0] if k + 1 < len(starts) else len(text)]
            if "clock_gating_integrated_cell" not in body:
                continue
            m = re.search(r'statetable\s*\(\s*"([^"]*)"\s*,\s*"([^"]*)"\s*\)\s*\{\s*\\?\s*table\s*:\s*"(.*?)"\s*;',
                          body, re.S)
            if not m:
                die(f"{cell} ({lib}): no statetable found")
            inputs, state = m.group(1).split(), m.group(2).strip()
            rows = [" ".join(r.replace("\\", " ").split()) for r in m.group(3).split(",")]
            if inputs != ["CLK", "ENA", "SE"] or state != "IQ" or rows != ICG_TABLE:
                die(f"{cell} ({lib}): statetable {inputs} -> {state} {rows} is not the one modelled {ICG_TABLE}")
            f = re.search(r'pin\s*\(\s*GCLK\s*\).*?state_function\s*:\s*"([^"]*)"', body, re.S)
            if not f or " ".join(f.group(1).split()) != ICG_FUNC:
                die(f"{cell} ({lib}): GCLK function is not {ICG_FUNC!r}")
            names.append(cell)
    if not names:
        die("no clock-gate cell found in the SEQ libraries")
    with open(path, "w") as fh:
        fh.write("// Generated by checks/scan_func/prove.py: the kit's clock gates, from their statetable\n"
                 "// (checked against it for each cell). Do not edit.\n")
        for cell in names:
            fh.write(f"module {cell} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n  reg iq;\n"
                     "  always @* if (!CLK) iq = ENA | SE;\n  assign GCLK = CLK & iq;\nendmodule\n")
    return names


def wrapper(mod, hold, port, path):
    """chk_scan_func: TOP with the held ports tied and each bit of PORT on a port of its own.
    Returns [(port bit, wrapper port)]."""
    for p in hold:
        if p not in mod.ports or mod.ports[p][0] != "input":
            die(f"{mod.name} has no input port {p} to hold")
    if port not in mod.ports or mod.ports[port][0] != "input":
        die(f"{mod.name} has no input port {port}")
    decl, conns, bits = [], [], []
    for name in mod.port_order:
        d, msb, lsb = mod.ports[name]
        if name in hold:
            conns.append(f".{name}(1'b{hold[name]})")
        elif name == port:
            bits = [(b, f"chk_{port}_{(re.findall(r'[0-9]+', b) or ['0'])[-1]}") for b in mod.port_bits(name)]
            decl += [f"  input {w};" for _, w in bits]
            conns.append(f".{name}({{{', '.join(w for _, w in bits)}}})")
        else:
            rng = f" [{msb}:{lsb}]" if msb is not None else ""
            decl.append(f"  {d}{rng} {name};")
            conns.append(f".{name}({name})")
    names = [n for n in mod.port_order if n not in hold and n != port] + [w for _, w in bits]
    with open(path, "w") as fh:
        fh.write("// Generated by checks/scan_func/prove.py. Do not edit.\n")
        fh.write(f"module {TOP_W} ({', '.join(names)});\n" + "\n".join(decl) + "\n")
        fh.write(f"  {mod.name} u_dut ({', '.join(conns)});\nendmodule\n")
    return bits


def cone_cmds(sel, tag, out):
    """Yosys commands: the combinational forward cone of SEL in the wrapper, and the sinks beyond
    it (cells that read a cone signal and are not combinational; output ports), to files."""
    return [f"select -set cone {TOP_W}/{sel} %coe*",
            f"tee -q -o {out}/{tag}.cells dump @cone %co1 @cone %d c:* %i",
            f"tee -q -o {out}/{tag}.outs select -list @cone o:* %i",
            f"tee -q -o {out}/{tag}.size select -count @cone c:* %i"]


def per_bit_cmds(sel, bits, tag, out):
    """Keep only the cone of every bit and its sinks (the rest is deleted: per-bit cones are then
    quick and exact), then each bit's cone and sinks."""
    cmds = [f"select -set keep {TOP_W}/{sel} %coe* %co1",
            f"delete {TOP_W}/* @keep %d"]
    for _, w in bits:
        cmds += cone_cmds(f"w:{w}", f"{tag}_{w}", out)
    return cmds


def read_cone(out, tag):
    try:
        with open(f"{out}/{tag}.cells") as fh:
            cells = re.findall(r"^\s*cell\s+(\S+)\s+(\S+)", fh.read(), re.M)
        with open(f"{out}/{tag}.outs") as fh:
            outs = [ln.strip().split("/", 1)[1] for ln in fh if "/" in ln]
        with open(f"{out}/{tag}.size") as fh:
            m = re.search(r"(\d+) objects?", fh.read())
    except OSError as e:
        die(f"Yosys wrote no cone file: {e}")
    if not m:
        die(f"cone size ({out}/{tag}.size) not understood")
    return cells, outs, int(m.group(1))


def instance(name):
    """The kit instance a flattened cell came from: $flatten\\u_dut.\\x_reg.$auto$... -> u_dut.x_reg."""
    name = name[len("$flatten\\"):] if name.startswith("$flatten\\") else name.lstrip("\\")
    return name.split(".$auto$", 1)[0].split(".$flatten", 1)[0].split(".$", 1)[0].replace("\\", "")


def is_register(celltype):
    return bool(re.match(r"^\$_(DFF|SDFF|DFFE|SDFFE|DFFSR|DFFSRE|ALDFF|ALDFFE)_|^\$(dff|sdff|adff|dffe|dffsr|aldff)\b",
                         celltype))


def count(n, word):
    return f"{n} {word}{'' if n == 1 else 's'}"


def describe(cells):
    regs = sorted({instance(n) for t, n in cells if is_register(t)})
    other = sorted({f"{instance(n)} ({t})" for t, n in cells if not is_register(t)})
    return regs, other


def run_yosys(script, log):
    try:
        return subprocess.Popen(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                                stderr=subprocess.PIPE, text=True)
    except FileNotFoundError:
        die("yosys not found on PATH")


def wait_yosys(p, log, done):
    try:
        _, err = p.communicate(timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        p.kill()
        die(f"Yosys timed out after {TIMEOUT} s (log {log})")
    if p.returncode != 0 or not os.path.exists(done):
        tail = open(log).read().splitlines()[-12:] if os.path.exists(log) else []
        die(f"Yosys failed, status {p.returncode} (log {log}):\n  " + "\n  ".join(tail + err.splitlines()[-5:]))


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--top", required=True)
    ap.add_argument("--libs", required=True)
    ap.add_argument("--sram", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--hold", default="scan_en=0")
    ap.add_argument("--port", default="scan_in")
    ap.add_argument("--stitched", action="store_true")
    ap.add_argument("--label", default="")
    ap.add_argument("netlists", nargs="+")
    a = ap.parse_args()
    start = time.time()
    out = a.out
    os.makedirs(out, exist_ok=True)
    for f in glob.glob(f"{out}/*.cells") + glob.glob(f"{out}/*.outs") + glob.glob(f"{out}/*.size") + \
            glob.glob(f"{out}/*.done") + glob.glob(f"{out}/summary.txt"):
        os.remove(f)
    for p in a.netlists + [a.sram]:
        if not os.path.isfile(p):
            die(f"missing {p}")
    hold = {}
    for item in filter(None, a.hold.split(",")):
        k, _, v = item.partition("=")
        if v not in ("0", "1"):
            die(f"--hold {item}: a port and 0 or 1")
        hold[k] = v
    try:
        mods = netlist.read(a.netlists)
    except ValueError as e:
        die(str(e))
    if a.top not in mods:
        die(f"no module {a.top} in {' '.join(a.netlists)}")
    libs = kit_libs(a.libs)
    icg = icg_models([p for p in libs if "_SEQ_" in p], f"{out}/icg_models.v")
    bits = wrapper(mods[a.top], hold, a.port, f"{out}/wrapper.v")

    read = [f"read_liberty -ignore_miss_func {p}" for p in libs]
    read += [f"read_verilog {out}/icg_models.v", "proc", "simplemap", f"read_liberty -lib {a.sram}"]
    read += [f"read_verilog {p}" for p in a.netlists]
    read += [f"read_verilog {out}/wrapper.v", f"hierarchy -check -top {TOP_W}", "flatten", "splitnets",
             # An undriven net or an x constant becomes a free signal: the proof chooses no value for it.
             "setundef -undriven -anyseq"]
    sel = f"w:chk_{a.port}_*"
    proof = read + [f"tee -q -o {out}/stat_flat.txt stat"]
    proof += ["opt_expr", "opt_merge", "opt_expr", "opt_merge", "opt_expr"]
    proof += cone_cmds(sel, "const", out)
    proof += [f"select -set sweep {TOP_W}/{sel} %coe* c:* %i",
              f"tee -q -o {out}/sweep.size select -count @sweep",
              "abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX @sweep"]
    proof += cone_cmds(sel, "final", out)
    proof += per_bit_cmds(sel, bits, "final", out)
    proof += [f"tee -q -o {out}/proof.done echo off"]
    wired = read + per_bit_cmds(sel, bits, "wired", out) + [f"tee -q -o {out}/wired.done echo off"]
    for name, cmds in (("proof", proof), ("wired", wired)):
        with open(f"{out}/{name}.ys", "w") as fh:
            fh.write("# Generated by checks/scan_func/prove.py. Do not edit.\n" + "\n".join(cmds) + "\n")
    procs = {name: run_yosys(f"{out}/{name}.ys", f"{out}/{name}.log") for name in ("proof", "wired")}
    for name, p in procs.items():
        wait_yosys(p, f"{out}/{name}.log", f"{out}/{name}.done")

    with open(f"{out}/proof.log") as fh:
        ylog = fh.read()
    ignored = sorted(set(re.findall(r"Ignoring cell (\S+) with missing function", ylog)))
    unmodelled = [c for c in ignored if c not in icg]
    if unmodelled:
        die(f"cells that Yosys read without a function and no own model covers: {unmodelled}")
    with open(f"{out}/stat_flat.txt") as fh:
        stat = fh.read()
    m = re.search(r"(\d+)\s+cells\n", stat)
    if not m:
        die(f"cell count of the flat design not understood ({out}/stat_flat.txt)")
    flat_cells = int(m.group(1))
    boxes = sorted({b for b in re.findall(r"^\s*\d+\s+(\w+)\s*$", stat, re.M)} - {"cells", "wires", "ports"})
    with open(f"{out}/sweep.size") as fh:
        ms = re.search(r"(\d+) objects?", fh.read())
    if not ms:
        die("count of the swept cells not understood")

    def ident(p):
        with open(p, "rb") as fh:
            md5 = hashlib.md5(fh.read()).hexdigest()[:12]
        return f"{p} ({time.strftime('%Y-%m-%d %H:%M', time.localtime(os.path.getmtime(p)))}, md5 {md5})"

    held = ", ".join(f"{k} = {v}" for k, v in hold.items()) or "nothing held"
    lines = [f"scan func proof{(' ' + a.label) if a.label else ''}: top {a.top}",
             *[f"netlist: {ident(p)}" for p in a.netlists],
             f"held: {held}; free: {a.port} ({len(bits)} bits)",
             f"cells: kit functions from {len(libs)} Liberty files (TT), {len(icg)} clock-gate models checked "
             f"against their statetable, black boxes: {', '.join(boxes) or 'none'}; flat design {flat_cells} cells",
             f"cone cells left after constant propagation, swept by ABC: {ms.group(1)}"]
    c_cells, c_outs, _ = read_cone(out, "const")
    f_cells, f_outs, f_size = read_cone(out, "final")
    c_regs, c_other = describe(c_cells)
    f_regs, f_other = describe(f_cells)
    lines.append(f"all bits, after constant propagation: {count(len(c_regs), 'register')}, "
                 f"{count(len(c_other), 'other sink')}, {count(len(c_outs), 'output')} structurally reached")
    lines.append(f"all bits, after SAT sweeping: {count(len(f_regs), 'register')}, {count(len(f_other), 'other sink')}, "
                 f"{count(len(f_outs), 'output')} reached ({count(f_size, 'cone cell')})")
    fails, unreached, per_bit = [], [], []
    for port_bit, w in bits:
        w_cells, w_outs, _ = read_cone(out, f"wired_{w}")
        b_cells, b_outs, _ = read_cone(out, f"final_{w}")
        w_regs, w_other = describe(w_cells)
        b_regs, b_other = describe(b_cells)
        first = f" ({', '.join(w_regs[:2])}{', ...' if len(w_regs) > 2 else ''})" if w_regs else ""
        per_bit.append(f"{port_bit}: as wired {count(len(w_regs), 'register')}{first}, "
                       f"{count(len(w_other), 'other sink')}, {count(len(w_outs), 'output')}; left after both steps: "
                       f"{count(len(b_regs) + len(b_other), 'sink')}, {count(len(b_outs), 'output')}")
        per_bit += [f"  reaches {x}" for x in (b_regs + b_other)[:4]]
        per_bit += [f"  reaches output {o}" for o in b_outs[:4]]
        if not w_regs:
            unreached.append(port_bit)
        if b_cells or b_outs:
            fails.append(port_bit)
    wired_n = len(bits) - len(unreached)
    lines.append(f"as wired (the scan path, before constant propagation): {wired_n} of {len(bits)} bits reach a "
                 f"register{'; the netlist is not stitched' if wired_n == 0 else ''}")
    lines += per_bit
    if not a.stitched:
        unreached = []
    # The union and the bits must agree: a bit's cone is part of the union's.
    if bool(f_cells or f_outs) != bool(fails):
        die("the cone of all bits and the cones bit by bit disagree")
    if unreached:
        lines.append(f"FAIL  --stitched: {len(unreached)} bits reach no register even as wired "
                     f"({', '.join(unreached[:8])}): no scan path to prove anything about")
    if fails:
        lines.append(f"FAIL  {len(fails)} of {len(bits)} bits reach a register, latch, macro or output with {held}")
    verdict = "FAIL" if (fails or unreached) else "PASS"
    lines.append(f"SCAN FUNC PROOF {verdict} ({int(time.time() - start)} s)")
    with open(f"{out}/summary.txt", "w") as fh:
        fh.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
