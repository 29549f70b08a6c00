#!/usr/bin/env bash
# Astilbe-SSU checks: standard-cell power at peak and idle from the bench's activity on the
# netlists of the databases (requirements 8, 9; Exit: idle at most 15% of peak).
#  1. cell models; the sequential models against the kit's (seq_equiv) and the clock gate's
#     behaviour (chk_icg_tb);
#  2. the bench's workload run on the gate-level netlists (top and eight slices), to its end:
#     BENCH PASS, and the windows it prints (FIGURE peak_start_ns ... idle_end_ns);
#  3. one run a window, dumped by Verilator's own tracing (the wrapper checks/sim/chk_power_top.sv);
#  4. power of each window in sta at TT (checks/power.tcl). Judged by checks/judge.py power.
source checks/lib/common.sh
check_fresh ssu_slice "$SLICE_STAGE"
check_fresh ssu_top "$TOP_STAGE"
out=$RUN/power
rm -rf "$out"; mkdir -p "$out"
models=$(make_models)

check_models "$out"

sim_slice=$(export_dir ssu_slice)/netlist.v
say "gate-level build of the bench on $(export_dir ssu_top)/netlist.v and $sim_slice"
verilate "$out/sim" chk_power_top --trace --trace-underscore \
  rtl/ssu_pkg.sv tb/ssu_fault_pkg.sv tb/fakeregfile_64x64.sv tb/ssu_gate_pkg.sv tb/ssu_tb.sv checks/sim/chk_power_top.sv \
  "$sim_slice" "$(export_dir ssu_top)/netlist.v" $models
sim=$out/sim/Vchk_power_top

say "gate-level run of +test=workload to its end"
start=$(date +%s)
run_sim "$out/workload_full.log" "$sim" +test=workload
say "  $(($(date +%s) - start)) s wall"
grep -E "^FIGURE|^ssu_tb workload:|^BENCH" "$out/workload_full.log"
[ "$(grep -E '^BENCH (PASS|FAIL)' "$out/workload_full.log" | tail -1)" = "BENCH PASS" ] || \
  die "the bench did not pass on the gate-level netlist ($out/workload_full.log)"
fig() { awk -v n="$1" '$1=="FIGURE" && $2==n {print $3}' "$out/workload_full.log" | tail -1; }
for w in peak idle; do
  from=$(fig ${w}_start_ns); to=$(fig ${w}_end_ns)
  [ -n "$from" ] && [ -n "$to" ] || die "the bench printed no $w window"
  say "window $w: $from to $to ns"
  run_sim "$out/workload_$w.log" "$sim" +test=workload +chk_from_ns="$from" +chk_to_ns="$to" +chk_vcd="$out/$w.vcd"
  grep -q "^CHK dump to" "$out/workload_$w.log" || die "the $w window's run did not reach its end ($out/workload_$w.log)"
  [ -s "$out/$w.vcd" ] || die "no dump $out/$w.vcd"
  say "  dump $out/$w.vcd: $(du -h "$out/$w.vcd" | cut -f1)"
  TOP=$(export_dir ssu_top) SLICE=$(export_dir ssu_slice) VCD=$out/$w.vcd SCOPE=chk_power_top/tb/dut \
    WINDOW=$w FROM_NS=$from TO_NS=$to OUT=$out/$w \
    run_logged "$out/$w.sta.log" $STA -no_splash -threads "$THREADS" -exit checks/power.tcl
  need_complete "$out/$w/figures.txt"
  grep -E "^(activity_coverage_pct|std_total_mw|std_internal_mw|std_switching_mw|std_leakage_mw|sram_mw) " "$out/$w/figures.txt" | sed 's/^/  /'
  rm -f "$out/$w.vcd"
done
python3 checks/judge.py power "$RUN"
