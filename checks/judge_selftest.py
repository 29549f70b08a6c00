#!/usr/bin/env python3
"""Astilbe-SSU checks: checks/judge.py fed good and bad runs, without flow outputs.

For each judged check (timing, figures, power, IR) a run folder of figures that meets every limit
is written; judge.py must pass it (status 0). Then one figure at a time is spoiled, and judge.py
must end with the status given: 1 for a limit not met, 2 for an input that is missing, unfinished,
given twice, not a number or not understood. Prints one line a case and JUDGE SELFTEST PASS/FAIL.

usage: judge_selftest.py WORK_DIR
"""
import os
import shutil
import subprocess
import sys

JUDGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "judge.py")
SLICES = [f"u_slice_{s}" for s in range(8)]


def export(run):
    for blk, stage in (("ssu_slice", "7_eco"), ("ssu_top", "7_eco")):
        d = os.path.join(run, "export", blk)
        os.makedirs(d, exist_ok=True)
        with open(os.path.join(d, "export.txt"), "w") as fh:
            fh.write(f"block {blk}\nstage {stage}\ndatabase selftest/{blk}/{stage}.odb\n"
                     "database_time 2026-01-01 00:00:00\ndatabase_mtime 1\nparasitics synthetic\n")


def good_run():
    """{relative figures path: {name: value}} meeting every limit."""
    runs = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            f = {"setup_wns_ps": "12.0", "hold_wns_ps": "3.0", "setup_tns_ps": "0.0", "hold_tns_ps": "0.0",
                 "unclocked_registers": "0", "sink_count_flop": "29876", "sink_count_latch": "8",
                 "sink_count_sram": "64", "clock_gate_pins_left_out": "25", "hier_sinks_skew_ps": "90.0",
                 "hier_sinks_latency_min_ps": "395.0 scan_lockup_0/CLK", "hier_sinks_latency_max_ps": "485.0 m/wclk",
                 "hier_flops_skew_ps": "80.0",
                 "hier_flops_latency_min_ps": "400.0 a_reg/CLK", "hier_flops_latency_max_ps": "480.0 b_reg/CLK",
                 "top_flops_skew_ps": "60.0", "slice_all_flops_skew_ps": "70.0"}
            f.update({f"{s}_flops_skew_ps": "50.0" for s in SLICES})
            if mode == "func":
                f.update({"sram_read_setup_ps": "300.0", "sram_in_setup_ps": "400.0", "sram_read_hold_ps": "100.0",
                          "sram_in_hold_ps": "20.0"})
            if mode == "shift":
                f.update({"hold_wns_chain_ps": "5.0", "setup_wns_chain_ps": "4000.0"})
            runs[f"timing/{mode}_{corner}/figures.txt"] = f
    for name, util in (("ssu_slice_2_floorplan", "54.50"), ("ssu_slice_7_eco", "56.00")):
        runs[f"figures/{name}/figures.txt"] = {
            "database": f"selftest/{name}.odb", "cells": "1000", "cells_R": "700", "cells_L": "250", "cells_SL": "50",
            "share_SL_pct": "5.00", "utilisation_pct": util, "die_um": "100.000 78.000"}
    top = {"database": "selftest/ssu_top.odb", "cells": "1000", "cells_R": "700", "cells_L": "250", "cells_SL": "50",
           "share_SL_pct": "5.00", "utilisation_pct": "50.00", "die_um": "500.000 250.000", "aspect_w_over_h": "2.000",
           "channel_max_um": "8.000", "spine_um": "90.000"}
    runs["figures/ssu_top_7_eco/figures.txt"] = top
    for win, total in (("peak", "80.000"), ("idle", "4.000")):
        f = {"activity_coverage_pct": "100.00", "std_internal_mw": "50.000", "std_switching_mw": "29.900",
             "std_leakage_mw": "0.1000", "std_total_mw": total, "std_top_mw": "20.000", "sram_count": "32",
             "sram_mw": "64.000"}
        f.update({f"std_{s}_mw": "7.500" for s in SLICES})
        runs[f"power/{win}/figures.txt"] = f
    for blk in ("ssu_slice", "ssu_top"):
        f = {"power_entries": "10 (std 10)", "peak_power_mw": "100.000"}
        for net in ("VDD", "VSS"):
            for tag, v in (("1p0", 1.0), ("1p25", 1.25)):
                f[f"{net}_x{tag}_worst_cell_pct"] = f"{0.4 * v:.3f}" if blk == "ssu_slice" else f"{1.2 * v:.3f}"
                f[f"{net}_x{tag}_worst_cell_at"] = "x/VDD (1, 1) M1"
                f[f"{net}_x{tag}_picture"] = "none.png"
                if blk == "ssu_top":
                    f[f"{net}_x{tag}_slice_pins_worst_pct"] = f"{1.5 * v:.3f}"
        runs[f"ir/{blk}/figures.txt"] = f
    return runs


def write(run, figs, spoil=None):
    shutil.rmtree(run, ignore_errors=True)
    export(run)
    os.makedirs(os.path.join(run, "ir"), exist_ok=True)
    with open(os.path.join(run, "ir", "sources.txt"), "w") as fh:
        fh.write("sources selftest\n")
    for rel, f in figs.items():
        path = os.path.join(run, rel)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        lines = [f"{k} {v}" for k, v in f.items()] + ["complete 1"]
        if spoil and spoil[0] == rel:
            lines = spoil[1](lines)
        with open(path, "w") as fh:
            fh.write("\n".join(lines) + "\n")


def setv(name, value):
    return lambda lines: [f"{name} {value}" if l.split(" ", 1)[0] == name else l for l in lines]


def drop(name):
    return lambda lines: [l for l in lines if l.split(" ", 1)[0] != name]


# (check, name, figures file, spoiling, expected status)
CASES = [
    ("timing", "setup WNS below 0", "timing/func_SS/figures.txt", setv("setup_wns_ps", "-1.0"), 1),
    ("timing", "hold WNS at FF below 0", "timing/shift_FF/figures.txt", setv("hold_wns_ps", "-0.5"), 1),
    ("timing", "skew over every register clock pin over 100 ps", "timing/func_FF/figures.txt",
     setv("hier_sinks_skew_ps", "100.1"), 1),
    ("timing", "skew over flops 84.3 ps, over every register clock pin 100.1 ps (late SRAM clock)",
     "timing/func_SS/figures.txt", lambda l: setv("hier_sinks_skew_ps", "100.1")(setv("hier_flops_skew_ps", "84.3")(l)), 1),
    ("timing", "the skew over every register clock pin missing", "timing/func_SS/figures.txt",
     drop("hier_sinks_skew_ps"), 2),
    ("timing", "the skew over every register clock pin missing at FF", "timing/func_FF/figures.txt",
     drop("hier_sinks_skew_ps"), 2),
    ("timing", "SRAM clock pins not all counted (rclk only)", "timing/func_SS/figures.txt",
     setv("sink_count_sram", "32"), 2),
    ("timing", "skew over every register clock pin under the flops' skew", "timing/func_FF/figures.txt",
     setv("hier_sinks_skew_ps", "79.9"), 2),
    ("timing", "an unclocked register", "timing/func_SS/figures.txt", setv("unclocked_registers", "1"), 1),
    ("timing", "a tool run that did not finish", "timing/shift_SS/figures.txt", drop("complete"), 2),
    ("timing", "a missing figure", "timing/func_SS/figures.txt", drop("hold_wns_ps"), 2),
    ("timing", "an SRAM path figure missing", "timing/func_FF/figures.txt", drop("sram_in_hold_ps"), 2),
    ("timing", "a figure that is not a number", "timing/func_FF/figures.txt", setv("hold_wns_ps", "nan"), 2),
    ("timing", "a figure with trailing text", "timing/func_FF/figures.txt", setv("hold_wns_ps", "3.0ps"), 2),
    ("timing", "a line not understood", "timing/func_SS/figures.txt", lambda l: l[:3] + ["garbage"] + l[3:], 2),
    ("timing", "a figure given twice", "timing/func_SS/figures.txt", lambda l: l[:1] + l, 2),
    ("timing", "a tool run's figures missing", "timing/shift_FF/figures.txt", lambda l: None, 2),
    ("figures", "SLVT share over 32%", "figures/ssu_top_7_eco/figures.txt", setv("share_SL_pct", "32.01"), 1),
    ("figures", "RTL-freeze utilisation under 54%", "figures/ssu_slice_2_floorplan/figures.txt",
     setv("utilisation_pct", "53.99"), 1),
    ("figures", "a channel over 12 um", "figures/ssu_top_7_eco/figures.txt", setv("channel_max_um", "12.001"), 1),
    ("figures", "aspect outside 1.8 to 2.2", "figures/ssu_top_7_eco/figures.txt", setv("aspect_w_over_h", "2.201"), 1),
    ("figures", "the RTL-freeze figures missing", "figures/ssu_slice_2_floorplan/figures.txt", lambda l: None, 2),
    ("figures", "the top's tool run unfinished", "figures/ssu_top_7_eco/figures.txt", drop("complete"), 2),
    ("power", "idle over 15% of peak", "power/idle/figures.txt", setv("std_total_mw", "12.100"), 1),
    ("power", "activity under 95% from the dump", "power/peak/figures.txt", setv("activity_coverage_pct", "94.00"), 1),
    ("power", "peak power zero", "power/peak/figures.txt", setv("std_total_mw", "0.000"), 2),
    ("power", "the idle window missing", "power/idle/figures.txt", lambda l: None, 2),
    ("power", "a slice's power missing", "power/peak/figures.txt", drop("std_u_slice_5_mw"), 2),
    ("ir", "top + slice over 2.4% at peak", "ir/ssu_top/figures.txt", setv("VSS_x1p0_slice_pins_worst_pct", "2.001"), 1),
    ("ir", "top + slice at 3% at 1.25 x peak", "ir/ssu_slice/figures.txt", setv("VDD_x1p25_worst_cell_pct", "1.125"), 1),
    ("ir", "top's own cells at 3% at 1.25 x peak", "ir/ssu_top/figures.txt", setv("VDD_x1p25_worst_cell_pct", "3.000"), 1),
    ("ir", "the slice's tool run unfinished", "ir/ssu_slice/figures.txt", drop("complete"), 2),
    ("ir", "a drop figure missing", "ir/ssu_top/figures.txt", drop("VSS_x1p25_slice_pins_worst_pct"), 2),
]


def judge(check, run):
    r = subprocess.run([sys.executable, JUDGE, check, run], capture_output=True, text=True, timeout=60)
    last = (r.stdout.strip().splitlines() or [""])[-1]
    return r.returncode, last


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    work = sys.argv[1]
    os.makedirs(work, exist_ok=True)
    figs = good_run()
    bad = 0
    run = os.path.join(work, "good")
    write(run, figs)
    for check in ("timing", "figures", "power", "ir"):
        rc, last = judge(check, run)
        ok = rc == 0
        bad += not ok
        print(f"judge_selftest: {check}: good run: status {rc} ({'as it must' if ok else 'WRONG, expected 0'}): {last}")
    for k, (check, name, rel, spoil, want) in enumerate(CASES):
        run = os.path.join(work, f"case_{k:02d}")
        f = dict(figs)
        if spoil(["x 1"]) is None:
            del f[rel]
            write(run, f)
        else:
            write(run, f, (rel, spoil))
        rc, last = judge(check, run)
        ok = rc == want
        bad += not ok
        print(f"judge_selftest: {check}: {name}: status {rc} ({'as it must' if ok else f'WRONG, expected {want}'}): {last}")
    n = 4 + len(CASES)
    print(f"judge_selftest: {n} cases, {bad} wrong")
    print("JUDGE SELFTEST PASS" if bad == 0 else "JUDGE SELFTEST FAIL")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
