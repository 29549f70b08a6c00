#!/usr/bin/env bash
# Astilbe-SSU checks: flat timing, one sta run a mode and corner (checks/flat_timing.tcl):
# func and shift, each at SS (setup, hold) and FF (hold). Judged by checks/judge.py timing.
source checks/lib/common.sh
check_fresh ssu_slice "$SLICE_STAGE"
check_fresh ssu_top "$TOP_STAGE"
for mode in func shift; do
  for corner in SS FF; do
    out=$RUN/timing/${mode}_$corner
    rm -rf "$out"; mkdir -p "$out"
    say "flat timing $mode $corner"
    start=$(date +%s)
    CORNER=$corner MODE=$mode TOP=$(export_dir ssu_top) SLICE=$(export_dir ssu_slice) OUT=$out \
      run_logged "$out/sta.log" $STA -no_splash -threads "$THREADS" -exit checks/flat_timing.tcl
    need_complete "$out/figures.txt"
    say "  $(($(date +%s) - start)) s; $(grep -E '^(setup_wns_ps|hold_wns_ps|hier_sinks_skew_ps|hier_flops_skew_ps) ' "$out/figures.txt" | tr '\n' ' ')"
  done
done
python3 checks/judge.py timing "$RUN"
