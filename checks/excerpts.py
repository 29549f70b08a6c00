#!/usr/bin/env python3
"""Astilbe-SSU checks: short excerpts of a run's reports, for the committed folder reports/.

usage: excerpts.py RUN_DIR REPORTS_DIR
Writes REPORTS_DIR/<check>/<name>.txt, a few dozen lines each, for the checks that the run holds,
each headed by its source file, the commit and the databases the run read. Nothing else is copied.
"""
import os
import re
import subprocess
import sys


def head(run):
    try:
        rev = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True).stdout.strip()
    except OSError:
        rev, dirty = "unknown", ""
    lines = [f"commit {rev}{' with uncommitted changes' if dirty else ''}; run folder {run}"]
    for blk in ("ssu_slice", "ssu_top"):
        p = os.path.join(run, "export", blk, "export.txt")
        if os.path.isfile(p):
            d = dict(l.rstrip("\n").split(" ", 1) for l in open(p) if " " in l)
            lines.append(f"{blk}: {d.get('database')} ({d.get('database_time')}), parasitics {d.get('parasitics')}")
    return lines


def write(out_dir, check, name, source, body, hdr):
    os.makedirs(os.path.join(out_dir, check), exist_ok=True)
    path = os.path.join(out_dir, check, name + ".txt")
    with open(path, "w") as fh:
        fh.write(f"# Excerpt of {source}, written by checks/excerpts.py\n")
        for l in hdr:
            fh.write(f"# {l}\n")
        fh.write("\n".join(body).rstrip("\n") + "\n")
    print(f"excerpts.py: {path} ({len(body)} lines)")


def lines(path, first=None, pattern=None, limit=40):
    if not os.path.isfile(path):
        return None
    text = open(path, errors="replace").read().splitlines()
    if pattern:
        text = [l for l in text if re.search(pattern, l)]
    if first is not None:
        text = text[:first]
    return text[:limit]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    run, out = sys.argv[1], sys.argv[2]
    hdr = head(run)
    n = 0
    for check in ("figures", "timing", "power", "ir"):
        s = os.path.join(run, f"summary_{check}.txt")
        body = lines(s, limit=60)
        if body:
            write(out, check, "summary", s, body, hdr)
            n += 1
    for mode, corner, kind in (("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup")):
        p = os.path.join(run, "timing", f"{mode}_{corner}", f"{kind}_paths.rpt")
        body = lines(p, first=45)
        if body:
            write(out, "timing", f"{kind}_{mode}_{corner}", p, body, hdr)
    for corner in ("SS",):
        p = os.path.join(run, "timing", f"func_{corner}")
        body = (lines(os.path.join(p, "clock_skew.rpt")) or []) + (lines(os.path.join(p, "clock_latency.rpt")) or [])
        if body:
            write(out, "timing", f"clock_func_{corner}", p + "/clock_{skew,latency}.rpt", body, hdr)
    p = os.path.join(run, "power", "workload_full.log")
    body = lines(p, pattern=r"^(FIGURE|BENCH|ssu_tb workload:|- Verilator: (cpu|\$finish))")
    if body:
        extra = (lines(os.path.join(run, "power", "seq_equiv.log"), pattern=r"^(seq_equiv|SEQ)") or []) + \
                (lines(os.path.join(run, "power", "icg.log"), pattern=r"^(chk_icg_tb|CHK)") or [])
        write(out, "power", "gate_level_workload", p, body + extra, hdr)
    for w in ("peak", "idle"):
        p = os.path.join(run, "power", w, "report_power.rpt")
        body = lines(p, limit=20)
        if body:
            body += lines(os.path.join(run, "power", w, "activity_annotation.rpt"), limit=4) or []
            write(out, "power", f"report_power_{w}", p, body, hdr)
    for blk in ("ssu_slice", "ssu_top"):
        p = os.path.join(run, "ir", f"{blk}.log")
        body = lines(p, pattern=r"^(Net  |Total power|Supply voltage|Worstcase|Average IR|Percentage|chk: analyze_power_grid)", limit=60)
        if body:
            write(out, "ir", f"psm_{blk}", p, body, hdr)
    for sub in ("scan", "scan_example"):
        d = os.path.join(run, sub)
        body = (lines(os.path.join(run, f"summary_{sub}.txt"), limit=50) or [])
        for name in ("good", "broken"):
            b = lines(os.path.join(d, f"{name}.log"), pattern=r"^(chk_flush_tb: [0-9]|CHK FLUSH)")
            if b:
                body += [f"-- flush, {name} netlist:"] + b
        if body:
            write(out, "scan", "flush" if sub == "scan" else "flush_example", d, body, hdr)
    if not n:
        sys.exit(f"excerpts.py: no summaries in {run}")


if __name__ == "__main__":
    main()
