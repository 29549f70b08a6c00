#!/usr/bin/env python3
"""Astilbe-SSU checks: figures of a run against their limits.

usage: judge.py timing|figures|power|ir RUN_DIR
Reads RUN_DIR/<check>/**/figures.txt (one "name value" a line, written by the checks' tool runs),
prints each judged figure with its limit and source, writes RUN_DIR/summary_<check>.txt, and exits
0 when every limit is met, 1 when one is not, 2 when a figure is missing or unreadable (a missing
figure is never taken as zero). A figures file must end with "complete 1"; a line that is not
"name value", or a name given twice, makes it unreadable. Where one input of a check is missing the
others are still judged and printed, and the check ends with status 2.
checks/judge_selftest.py feeds it bad runs.
"""
import os
import re
import sys


# Clock pins of the staging SRAMs in the flat run: 32 macros (requirements), rclk and wclk each.
SRAM_CLOCK_PINS = 64


class Missing(Exception):
    pass


def figures(path):
    if not os.path.isfile(path):
        raise Missing(f"missing {path}")
    d = {}
    for k, line in enumerate(open(path), 1):
        parts = line.rstrip("\n").split(" ", 1)
        if len(parts) != 2 or not re.match(r"^[A-Za-z_][\w.]*$", parts[0]) or not parts[1].strip():
            raise Missing(f"{path}:{k}: line not understood: {line.strip()!r}")
        if parts[0] in d:
            raise Missing(f"{path}:{k}: figure {parts[0]} given twice")
        d[parts[0]] = parts[1]
    if d.get("complete") != "1":
        raise Missing(f"{path}: the tool run did not finish")
    return d


def num(d, key, path):
    if key not in d:
        raise Missing(f"{path}: no figure {key}")
    m = re.match(r"^\s*(-?\d+(\.\d+)?([eE][-+]?\d+)?)(\s|$)", d[key])
    if not m:
        raise Missing(f"{path}: figure {key} is '{d[key]}'")
    return float(m.group(1))


class Judge:
    def __init__(self, run, check):
        self.run, self.check, self.lines, self.fails, self.missing = run, check, [], 0, []

    def row(self, name, value, unit, limit, ok, source):
        verdict = "info" if ok is None else ("PASS" if ok else "FAIL")
        if ok is False:
            self.fails += 1
        lim = f"limit {limit}" if limit else ""
        self.lines.append(f"{verdict:5} {name:46} {value:>10} {unit:3} {lim:22} {source}")

    def note(self, text):
        self.lines.append(f"      {text}")

    def lack(self, text):
        """An input that is missing or unreadable: the check cannot pass (status 2)."""
        self.missing.append(text)
        self.lines.append(f"ERROR {text}")

    def finish(self):
        head = f"checks {self.check}: {self.run}"
        if self.missing:
            verdict = f"CHECK ERROR: {len(self.missing)} input(s) missing or unreadable; {self.fails} limit(s) not met"
        else:
            verdict = "all limits met" if not self.fails else f"{self.fails} limit(s) not met"
        out = [head] + self.lines + [f"checks {self.check}: {verdict}"]
        with open(os.path.join(self.run, f"summary_{self.check}.txt"), "w") as fh:
            fh.write("\n".join(out) + "\n")
        print("\n".join(out))
        return 2 if self.missing else (1 if self.fails else 0)


def export_line(run, blk):
    p = os.path.join(run, "export", blk, "export.txt")
    if not os.path.isfile(p):
        raise Missing(f"missing {p}")
    d = dict(l.rstrip("\n").split(" ", 1) for l in open(p) if " " in l)
    return f"{blk} {d.get('stage')} ({d.get('database')}, {d.get('database_time')}; parasitics {d.get('parasitics')})"


def timing(j):
    for blk in ("ssu_top", "ssu_slice"):
        j.note("read: " + export_line(j.run, blk))
    f = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            p = os.path.join(j.run, "timing", f"{mode}_{corner}", "figures.txt")
            f[mode, corner] = (figures(p), p)
    for mode in ("func", "shift"):
        d, p = f[mode, "SS"]
        j.row(f"setup WNS {mode} SS", f"{num(d, 'setup_wns_ps', p):.1f}", "ps", ">= 0", num(d, "setup_wns_ps", p) >= 0,
              "Exit: setup at SS, both modes")
        j.row(f"setup TNS {mode} SS", f"{num(d, 'setup_tns_ps', p):.1f}", "ps", "", None, "")
        dff, pff = f[mode, "FF"]
        j.row(f"setup WNS {mode} FF", f"{num(dff, 'setup_wns_ps', pff):.1f}", "ps", "", None, "not judged (Exit: setup at SS)")
        for corner in ("SS", "FF"):
            d, p = f[mode, corner]
            u = num(d, "unclocked_registers", p)
            j.row(f"registers no clock reaches, {mode} {corner}", f"{u:.0f}", "", "= 0", u == 0, "untimed otherwise")
            j.row(f"hold WNS {mode} {corner}", f"{num(d, 'hold_wns_ps', p):.1f}", "ps", ">= 0",
                  num(d, "hold_wns_ps", p) >= 0, "Exit: hold at SS and FF, both modes")
            if mode == "shift":
                j.row(f"  hold WNS of the chains' pins, shift {corner}", f"{num(d, 'hold_wns_chain_ps', p):.1f}", "ps",
                      "", None, "SI pins and lockup latches; part of the row above")
    # Staging SRAM paths at SS and FF rest on the SRAM's scaled corner model (specification 5.7):
    # estimates, each part of the judged rows above; a missing figure fails like any other.
    for corner in ("SS", "FF"):
        d, p = f["func", corner]
        for tag, what in (("sram_read_setup", "setup, reads"), ("sram_in_setup", "setup, SRAM inputs"),
                          ("sram_read_hold", "hold, reads"), ("sram_in_hold", "hold, SRAM inputs")):
            j.row(f"  SRAM {what}, func {corner}", f"{num(d, tag + '_ps', p):.1f}", "ps", "", None,
                  "estimate: SRAM corner model (specification 5.7); part of the rows above")
    for corner in ("SS", "FF"):
        d, p = f["func", corner]
        # Judged: every register clock pin (specification 10.10): flip-flops, latches, both SRAM
        # clock pins. A missing figure stops the check (status 2), never a pass.
        sk = num(d, "hier_sinks_skew_ps", p)
        fl = num(d, "hier_flops_skew_ps", p)
        j.row(f"core-clock skew, register clock pins, func {corner}", f"{sk:.1f}", "ps", "<= 100", sk <= 100.0,
              "Exit: core-clock skew across the hierarchy")
        j.note(f"  earliest {d['hier_sinks_latency_min_ps']}; latest {d['hier_sinks_latency_max_ps']}")
        n = {k: num(d, f"sink_count_{k}", p) for k in ("flop", "latch", "sram")}
        j.note(f"  sinks: {n['flop']:.0f} flip-flops, {n['latch']:.0f} latches, {n['sram']:.0f} SRAM clock pins; "
               f"{num(d, 'clock_gate_pins_left_out', p):.0f} clock-gate pins left out")
        if n["sram"] != SRAM_CLOCK_PINS:
            j.lack(f"func {corner}: {n['sram']:.0f} SRAM clock pins counted, not {SRAM_CLOCK_PINS} "
                   "(requirements: 32 SRAM macros, rclk and wclk each): the skew does not cover them")
        if sk < fl:
            j.lack(f"func {corner}: skew over every register clock pin {sk:.1f} ps is under the flops' {fl:.1f} ps: "
                   "the judged figure does not cover the flops")
        j.row(f"  skew over all flops, func {corner}", f"{fl:.1f}", "ps", "", None, "flip-flops only")
        j.row(f"  skew top's own flops, func {corner}", f"{num(d, 'top_flops_skew_ps', p):.1f}", "ps", "", None, "per level")
        worst = max(num(d, f"u_slice_{s}_flops_skew_ps", p) for s in range(8))
        j.row(f"  skew within a slice (worst of 8), func {corner}", f"{worst:.1f}", "ps", "", None, "per level")
        j.row(f"  skew over all slices' flops, func {corner}", f"{num(d, 'slice_all_flops_skew_ps', p):.1f}", "ps", "", None, "")
        rpt = os.path.join(os.path.dirname(p), "clock_skew.rpt")
        m = re.search(r"(-?\d+\.\d+)\s+setup skew", open(rpt).read()) if os.path.isfile(rpt) else None
        if m:
            j.row(f"  report_clock_skew (setup), func {corner}", m.group(1), "ps", "", None,
                  "OpenSTA's own: with uncertainty, derates, clock-gate checks")


def figures_check(j):
    runs = os.path.join(j.run, "figures")
    found, unread = {}, {}
    fp = "ssu_slice_2_floorplan"
    for name in sorted(os.listdir(runs)) if os.path.isdir(runs) else []:
        p = os.path.join(runs, name, "figures.txt")
        try:
            found[name] = (figures(p), p)
        except Missing as e:
            unread[name] = str(e)
            if name != fp:
                j.lack(f"{name}: {e}")
    slices = [k for k in found if k.startswith("ssu_slice_")]
    tops = [k for k in found if k.startswith("ssu_top_")]
    if not tops or not [k for k in slices if k != fp]:
        raise Missing(f"{runs}: need figures of the slice at its stage and of the top")
    for k in sorted(found):
        d, p = found[k]
        j.note(f"read: {d.get('database')}")
    for k in sorted(slices + tops):
        if k == fp:
            continue
        d, p = found[k]
        sl = num(d, "share_SL_pct", p)
        j.row(f"SLVT share of cells, {k}", f"{sl:.2f}", "%", "<= 32", sl <= 32.0, "Exit: SLVT at most 32% at each level")
        j.note(f"  cells {d['cells']}: RVT {d['cells_R']}, LVT {d['cells_L']}, SLVT {d['cells_SL']}")
    if fp in found:
        d, p = found[fp]
        u = num(d, "utilisation_pct", p)
        j.row("slice utilisation at RTL freeze (2_floorplan)", f"{u:.2f}", "%", ">= 54", u >= 54.0,
              "Exit: 54% at RTL freeze (read as at least)")
    else:
        j.lack("slice utilisation at RTL freeze (2_floorplan): " + unread.get(fp, f"no {os.path.join(runs, fp)}"))
    for k in sorted(slices):
        if k != fp:
            d, p = found[k]
            j.row(f"slice utilisation, {k}", f"{num(d, 'utilisation_pct', p):.2f}", "%", "", None, "cells, taps, SRAMs over the core")
            j.row(f"slice outline, {k}", d["die_um"].replace(" ", "x"), "um", "", None, "")
    for k in tops:
        d, p = found[k]
        ch = num(d, "channel_max_um", p)
        j.row(f"widest channel between slices, {k}", f"{ch:.3f}", "um", "<= 12", ch <= 12.0, "Exit: channels 12 um at most")
        for key in sorted(x for x in d if x.startswith("channel_u_slice")):
            j.note(f"  {key} {d[key]}")
        ar = num(d, "aspect_w_over_h", p)
        j.row(f"outline aspect w/h, {k}", f"{ar:.3f}", "", "1.8 .. 2.2", 1.8 <= ar <= 2.2,
              "requirements 7: about 2:1 (read as within 10%)")
        j.row(f"outline, {k}", d["die_um"].replace(" ", "x"), "um", "", None, "")
        j.row(f"spine between the rows, {k}", d["spine_um"], "um", "", None, "")
        j.row(f"top utilisation, {k}", f"{num(d, 'utilisation_pct', p):.2f}", "%", "", None, "")


def power(j):
    for blk in ("ssu_top", "ssu_slice"):
        j.note("read: " + export_line(j.run, blk))
    w = {}
    for win in ("peak", "idle"):
        p = os.path.join(j.run, "power", win, "figures.txt")
        w[win] = (figures(p), p)
    for win in ("peak", "idle"):
        d, p = w[win]
        j.row(f"{win}: activity from the dump", f"{num(d, 'activity_coverage_pct', p):.2f}", "%", ">= 95",
              num(d, "activity_coverage_pct", p) >= 95.0, "pins annotated")
        for k in ("internal", "switching", "leakage", "total"):
            j.row(f"{win}: standard cells, {k}", d[f"std_{k}_mw"], "mW", "", None, "TT, flat")
        j.row(f"{win}: standard cells, top's own", d["std_top_mw"], "mW", "", None, "")
        j.row(f"{win}: standard cells, slices (mean of 8)",
              f"{sum(num(d, f'std_u_slice_{s}_mw', p) for s in range(8)) / 8:.3f}", "mW", "", None, "")
        j.row(f"{win}: SRAMs, {d['sram_count']} x 2 mW", d["sram_mw"], "mW", "", None, "requirements 8, DR-13")
    pk = num(w["peak"][0], "std_total_mw", w["peak"][1])
    idl = num(w["idle"][0], "std_total_mw", w["idle"][1])
    if pk <= 0:
        raise Missing("peak standard-cell power is not positive")
    r = 100.0 * idl / pk
    j.row("idle / peak, standard cells", f"{r:.2f}", "%", "<= 15", r <= 15.0, "Exit; requirements 9")


def ir(j):
    src = os.path.join(j.run, "ir", "sources.txt")
    if not os.path.isfile(src):
        raise Missing(f"missing {src}")
    j.note(open(src).read().strip())
    f = {}
    for blk in ("ssu_slice", "ssu_top"):
        p = os.path.join(j.run, "ir", blk, "figures.txt")
        f[blk] = (figures(p), p)
        j.note(f"{blk}: peak power {f[blk][0]['peak_power_mw']} mW over {f[blk][0]['power_entries']}")
    ds, ps = f["ssu_slice"]
    dt, pt = f["ssu_top"]
    for net in ("VDD", "VSS"):
        for tag, scale in (("1p0", "1.0"), ("1p25", "1.25")):
            s = num(ds, f"{net}_x{tag}_worst_cell_pct", ps)
            t = num(dt, f"{net}_x{tag}_slice_pins_worst_pct", pt)
            tc = num(dt, f"{net}_x{tag}_worst_cell_pct", pt)
            j.row(f"{net} x{scale}: slice's own worst", f"{s:.3f}", "%", "", None, ds[f"{net}_x{tag}_worst_cell_at"])
            j.row(f"{net} x{scale}: top at the slice pins", f"{t:.3f}", "%", "", None, "worst of 8 slices")
            j.row(f"{net} x{scale}: top's own cells", f"{tc:.3f}", "%", "< 3.0" if tag == "1p25" else "",
                  (tc < 3.0) if tag == "1p25" else None, dt[f"{net}_x{tag}_worst_cell_at"])
            lim, src = (2.4, "plan 6: 2.4% at peak") if tag == "1p0" else (3.0, "Exit: under 3% at 1.25 x peak")
            j.row(f"{net} x{scale}: top at pins + slice", f"{s + t:.3f}", "%", f"<= {lim}" if tag == "1p0" else f"< {lim}",
                  (s + t <= lim) if tag == "1p0" else (s + t < lim), src)
            j.note(f"  map {dt[f'{net}_x{tag}_picture']}; {ds[f'{net}_x{tag}_picture']}")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("timing", "figures", "power", "ir"):
        sys.exit(__doc__)
    check, run = sys.argv[1], sys.argv[2]
    j = Judge(run, check)
    try:
        {"timing": timing, "figures": figures_check, "power": power, "ir": ir}[check](j)
    except (Missing, KeyError, OSError, ValueError) as e:
        print(f"CHECK ERROR: judge {check}: {e}")
        sys.exit(2)
    sys.exit(j.finish())


if __name__ == "__main__":
    main()
