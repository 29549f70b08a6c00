#!/usr/bin/env bash
# Astilbe-SSU checks: each check seen to fail on a bad input. Every case must end non-zero with its
# reason; one that passes, or fails for another reason, fails this script. Needs a finished run
# (RUN) of export, power and IR; the scan flush's own bad input (a broken chain) is part of
# checks/run_scan.sh and is read from that run's summary.
source checks/lib/common.sh
out=$RUN/selftest
rm -rf "$out"; mkdir -p "$out"
bad=0
cases=0
expect_fail() {   # expect_fail NAME PATTERN COMMAND...: must exit non-zero and print PATTERN
  local name=$1 pat=$2; shift 2
  local log=$out/$name.log start; start=$(date +%s)
  cases=$((cases + 1))
  if timeout --kill-after=60 "$CHECKS_TIMEOUT" "$@" > "$log" 2>&1; then
    echo "selftest: $name: PASSED on a bad input (log $log)"; bad=$((bad + 1)); return
  fi
  if grep -qE "$pat" "$log"; then
    echo "selftest: $name: failed as it must ($(($(date +%s) - start)) s): $(grep -E "$pat" "$log" | head -1 | cut -c1-200)"
  else
    echo "selftest: $name: failed, but not for the expected reason (log $log)"; bad=$((bad + 1))
  fi
}
sta_env=(CORNER=SS MODE=func TOP="$(export_dir ssu_top)" SLICE="$(export_dir ssu_slice)")

# 1. Export: a database changed since its export (its recorded time differs): every check stops.
mkdir -p "$out/stale/export"
cp -r "$RUN/export/ssu_slice" "$out/stale/export/"
sed -i 's/^database_mtime .*/database_mtime 1/' "$out/stale/export/ssu_slice/export.txt"
expect_fail export_stale "changed since its export" \
  env RUN="$out/stale" bash -c "source checks/lib/common.sh; check_fresh ssu_slice $SLICE_STAGE"

# 2. Flat timing with the slices' parasitics missing: an error, not a run without wires.
expect_fail timing_missing_spef "CHECK ERROR: missing slice parasitics" \
  env "${sta_env[@]}" SLICE_SPEF=$out/none.spef OUT=$out/timing \
  $STA -no_splash -threads "$THREADS" -exit checks/flat_timing.tcl

# 3. Flat timing with the top's parasitics read for the slices: drivers left unannotated.
expect_fail timing_wrong_spef "have no parasitics" \
  env "${sta_env[@]}" SLICE_SPEF="$(export_dir ssu_top)/parasitics.spef" OUT=$out/timing2 \
  $STA -no_splash -threads "$THREADS" -exit checks/flat_timing.tcl

# 4. Figures of a level from a database of the other level: an error, not figures.
mkdir -p "$out/wrongdb/ssu_slice"
ln -sf "$(readlink -f "$CHECKS_DB/ssu_top/$TOP_STAGE.odb")" "$out/wrongdb/ssu_slice/$SLICE_STAGE.odb"
expect_fail figures_wrong_block "holds ssu_top, not ssu_slice" \
  env BUILD_DIR="$out/wrongdb" BLOCK=ssu_slice STAGE="$SLICE_STAGE" OUT=$out/figures \
  $OPENROAD -no_init -no_splash -threads "$THREADS" -exit checks/figures.tcl

# 5. Power from a dump of another scope: no pin activity, an error, not zero power.
printf '$timescale 1ps $end\n$scope module other $end\n$var wire 1 ! clk $end\n$upscope $end\n$enddefinitions $end\n#0\n0!\n#625\n1!\n#1250\n0!\n' > $out/other.vcd
expect_fail power_wrong_scope "no pin activity" \
  env TOP="$(export_dir ssu_top)" SLICE="$(export_dir ssu_slice)" VCD=$out/other.vcd SCOPE=chk_power_top/tb/dut \
  WINDOW=peak FROM_NS=0 TO_NS=1.25 OUT=$out/power $STA -no_splash -threads "$THREADS" -exit checks/power.tcl

# 6. A sequential model that does not invert (as SDFH does): the comparison with the kit's fails.
kit_seq=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
python3 checks/sim/seq_models.py "$out/seq_bad.v" --suffix _beh > /dev/null
sed -i 's/QN <= ~(SE ? SI : D)/QN <= (SE ? SI : D)/' "$out/seq_bad.v"
python3 checks/sim/seq_equiv.py "$kit_seq" "$out/seq_bad.v" "$out/seq_bad_tb.sv" > /dev/null
verilate "$out/seq_bad" chk_seq_equiv_tb "$out/seq_bad_tb.sv" "$out/seq_bad.v" "$kit_seq"
expect_fail seq_model_wrong "SEQ EQUIV FAIL" bash -c "'$out/seq_bad/Vchk_seq_equiv_tb' | tee /dev/stderr | grep -q 'SEQ EQUIV PASS'"

# 7. IR with one instance's power left out of the power file: an error, not a zero current.
awk -F'\t' 'BEGIN{n=0} $3=="std" && n==0 {n=1; next} {print}' "$RUN/power/peak/instances_ssu_slice.tsv" > "$out/slice_less_one.tsv"
cmp -s "$out/slice_less_one.tsv" "$RUN/power/peak/instances_ssu_slice.tsv" && die "no power file to spoil"
expect_fail ir_missing_power "have no power" bash -c "BLOCK=ssu_slice STAGE=$SLICE_STAGE POWER=$out/slice_less_one.tsv VOLTS=$(tt_volts) SCALES=1.0 OUT=$out/ir PICTURES=$out/ir timeout 900 $OPENROAD -gui -no_init -no_splash -threads $THREADS checks/ir.tcl; grep -q '^complete 1' $out/ir/figures.txt"

# 8. The judge with a tool run that did not finish (from this run's own figures): an error.
mkdir -p "$out/judge/power/peak" "$out/judge/power/idle" "$out/judge/export"
cp -r "$RUN/export/"* "$out/judge/export/"
grep -v "^complete" "$RUN/power/peak/figures.txt" > "$out/judge/power/peak/figures.txt"
cp "$RUN/power/idle/figures.txt" "$out/judge/power/idle/figures.txt"
expect_fail judge_unfinished "did not finish" python3 checks/judge.py power "$out/judge"

# 9. The judge on good and spoiled runs of every check (limits not met: 1; inputs bad: 2).
cases=$((cases + 1))
if python3 checks/judge_selftest.py "$out/judge_cases" > "$out/judge_cases.log" 2>&1; then
  echo "selftest: judge_cases: $(grep -E '^judge_selftest: [0-9]+ cases' "$out/judge_cases.log") (checks/judge_selftest.py)"
else
  grep WRONG "$out/judge_cases.log"; echo "selftest: judge_cases: FAILED ($out/judge_cases.log)"; bad=$((bad + 1))
fi

# 10. The scan flush on a broken chain: from checks/run_scan.sh's run.
cases=$((cases + 1))
if grep -q "the flush fails on the broken copy, as it must" "$RUN/summary_scan.txt" 2>/dev/null; then
  echo "selftest: scan_broken_chain: $(grep -m1 'SI of' "$RUN/summary_scan.txt" | cut -c1-160); the trace and the flush failed on it (summary_scan.txt)"
else
  echo "selftest: scan_broken_chain: no scan run with its broken copy in $RUN (make checks-scan first)"; bad=$((bad + 1))
fi

# 11. The skew procedures on a small netlist: every register clock pin counted where flip-flops
# alone spread less, an unclocked SRAM pin returned, a sink of an unknown kind stopping the run.
cases=$((cases + 1))
if bash checks/skew/selftest.sh "$out/skew" > "$out/skew_selftest.log" 2>&1; then
  echo "selftest: skew_sinks: $(grep -E '^SKEW SELFTEST' "$out/skew_selftest.log") (checks/skew/selftest.sh)"
else
  grep -E "status|WRONG" "$out/skew_selftest.log"; echo "selftest: skew_sinks: FAILED ($out/skew_selftest.log)"; bad=$((bad + 1))
fi

[ $bad -eq 0 ] || { echo "selftest: $bad of $cases case(s) did not fail as they must"; exit 1; }
echo "selftest: all $cases bad inputs failed as they must"
