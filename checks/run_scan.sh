#!/usr/bin/env bash
# Astilbe-SSU checks: scan chain flush (closing notes, Scan: sign-off does not trace chains).
#  1. trace the chains of the stitched netlists (checks/scan/chains.py): ports, length, inversion,
#     every flop on a chain; compared with the flow's scan_chains.txt where it exists;
#  2. the flush bench (checks/scan/gen_flush_tb.py) on the gate-level netlists: CHK FLUSH PASS;
#  3. a copy with one SI pin tied off (checks/scan/break_chain.py): the trace must find the break
#     and the same bench must fail on it; otherwise the check cannot be trusted (status 2).
# SCAN_EXAMPLE=1 runs all three on the small stitched example of checks/scan/make_example.py.
# Status: 0 the chains flush, 1 a chain is broken or differs from the flow's report, 2 not run.
source checks/lib/common.sh
out=$RUN/scan${SCAN_EXAMPLE:+_example}
summary=$RUN/summary_scan${SCAN_EXAMPLE:+_example}.txt
sram_model=()
rm -rf "$out" "$summary"; mkdir -p "$out"
models=$(make_models)
if [ -n "${SCAN_EXAMPLE:-}" ]; then
  python3 checks/scan/make_example.py "$out/example.v"
  top=ex_top
  nets=("$out/example.v")
  read_what="example of checks/scan/make_example.py ($out/example.v)"
else
  check_fresh ssu_slice "$SLICE_STAGE"
  check_fresh ssu_top "$TOP_STAGE"
  top=ssu_top
  nets=("$(export_dir ssu_slice)/netlist.v" "$(export_dir ssu_top)/netlist.v")
  read_what="$(awk '$1=="database"{print $2}' "$(export_dir ssu_slice)/export.txt") and $(awk '$1=="database"{print $2}' "$(export_dir ssu_top)/export.txt") (netlists of $RUN/export)"
  # The staging SRAM's model (a functional load of no chain) for the simulation.
  sram_model=(tb/ssu_fault_pkg.sv tb/fakeregfile_64x64.sv)
fi
note() { echo "$*" >> "$summary"; say "$*"; }
echo "checks scan: $RUN" > "$summary"
note "read: $read_what"
status=0
say "chains of ${nets[*]}"
# SCAN_PORTS (e.g. 0-31): only those chains, while the others are not stitched yet; such a run
# judges part of the design and ends with status 2.
ports=()
[ -n "${SCAN_PORTS:-}" ] && { ports=(--ports "$SCAN_PORTS"); note "NOTE: only chains $SCAN_PORTS traced: a partial run"; status=2; }
rc=0
python3 checks/scan/chains.py "${ports[@]}" --top $top --models $models --out "$out/chains.json" "${nets[@]}" \
  > "$out/chains.log" 2>&1 || rc=$?
grep -vE "^chains.py: scan_in\[[0-9]+\] -> scan_out" "$out/chains.log" | tee -a "$summary"
grep -E "^chains.py: scan_in\[[0-9]+\] -> scan_out" "$out/chains.log" | sed -E 's/^chains.py: scan_in\[[0-9]+\] -> scan_out\[[0-9]+\]: //' \
  | sort | uniq -c | sed -E 's/^ *([0-9]+) /  \1 chains of /' | tee -a "$summary"
case $rc in
  0) ;;
  1) note "FAIL  chains broken, forked or flops off every chain ($out/chains.log)"; exit 1 ;;
  *) tail -12 "$out/chains.log"; die "chains not traced ($out/chains.log)" ;;
esac
if [ -z "${SCAN_EXAMPLE:-}" ]; then
  # The flow's own chain report (flow/lib/scan.tcl, ssu_scan_trace) must name the same chains.
  for blk in ssu_slice ssu_top; do
    var=SCAN_REPORT_${blk#ssu_}; var=${var^^}
    f=${!var:-$CHECKS_DB/$blk/reports/scan_chains.txt}
    if [ -s "$f" ]; then
      rc=0
      python3 checks/scan/compare_order.py "$out/chains.json" "$f" $blk >> "$out/chains.log" 2>&1 || rc=$?
      tail -1 "$out/chains.log" | tee -a "$summary"
      case $rc in
        0) ;;
        1) note "FAIL  $f differs from the netlist's chains"; status=1 ;;
        *) die "$f not read ($out/chains.log)" ;;
      esac
    else
      note "info  no $f: the flow's chain report of $blk not compared"
    fi
  done
fi
python3 checks/scan/gen_flush_tb.py "$out/chains.json" "${nets[@]}" --top $top --out "$out/flush_tb.sv" \
  || die "no flush bench written"
flush() {   # flush NAME NETLISTS...
  local name=$1; shift
  verilate "$out/$name" chk_flush_tb "${sram_model[@]}" "$out/flush_tb.sv" "$@" $models
  local start; start=$(date +%s)
  run_sim "$out/$name.log" "$out/$name/Vchk_flush_tb"
  grep -E "^chk_flush_tb|^CHK FLUSH" "$out/$name.log" | tail -12
  say "  ran in $(($(date +%s) - start)) s"
  grep -qE "^CHK FLUSH (PASS|FAIL)" "$out/$name.log" || die "the flush bench gave no verdict ($out/$name.log)"
}
say "flush of the stitched netlist"
flush good "${nets[@]}"
grep -E "^chk_flush_tb: [0-9]+ chains" "$out/good.log" >> "$summary"
if grep -q "^CHK FLUSH PASS" "$out/good.log"; then
  note "PASS  flush of every chain of the stitched netlist"
else
  note "FAIL  flush of the stitched netlist ($out/good.log)"; exit 1
fi

say "a copy with one SI pin tied off: the trace and the flush must both fail on it"
pick=$(python3 - "$out/chains.json" <<'PY'
import json, sys
c = json.load(open(sys.argv[1]))["chains"]
print("top" if any("/" not in f for ch in c for f in ch["flops"]) else "sub")
PY
)
broken=()
if [ "$pick" = top ]; then
  msg=$(python3 checks/scan/break_chain.py "$out/chains.json" "${nets[-1]}" "$out/broken_top.v") || die "no broken copy written"
  broken=("${nets[@]:0:${#nets[@]}-1}" "$out/broken_top.v")
else
  msg=$(python3 checks/scan/break_chain.py "$out/chains.json" "${nets[0]}" "$out/broken_sub.v") || die "no broken copy written"
  broken=("$out/broken_sub.v" "${nets[@]:1}")
fi
note "$msg"
rc=0
python3 checks/scan/chains.py "${ports[@]}" --top $top --models $models --out "$out/broken_chains.json" "${broken[@]}" \
  > "$out/broken_chains.log" 2>&1 || rc=$?
if [ $rc -eq 1 ] && grep -q "BROKEN" "$out/broken_chains.log"; then
  note "PASS  the trace finds the break: $(grep -m1 BROKEN "$out/broken_chains.log" | cut -c1-160)"
else
  die "the trace did not find the break in the broken copy (status $rc, $out/broken_chains.log)"
fi
flush broken "${broken[@]}"
if grep -q "^CHK FLUSH FAIL" "$out/broken.log"; then
  note "PASS  the flush fails on the broken copy, as it must"
else
  die "the flush test did not fail on the broken copy ($out/broken.log)"
fi
case $status in
  0) note "checks scan: all chains flush; the check fails on a broken chain" ;;
  1) note "checks scan: the flow's chain report differs" ;;
  2) note "checks scan: CHECK ERROR: partial run (SCAN_PORTS)" ;;
esac
exit $status
