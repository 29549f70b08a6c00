#!/usr/bin/env bash
# Astilbe-SSU checks: scan_in feeds nothing in func mode (checks/scan_func/prove.py), the proof
# behind the func-mode exception from scan_in in constraints/ssu_slice.sdc and ssu_top.sdc
# (constraints/README.md, section 4).
#  1. the slice's netlist alone, scan_en = 0; the top's and the slice's netlists flat, scan_en = 0
#     and scan_mode = 0; scan_in free; both must prove;
#  2. bad inputs, each of which must fail the proof, or the check cannot be trusted (status 2):
#     a copy of the slice's netlist where scan_in[0] drives a gate's input (checks/scan_func/
#     spoil.py); on stitched netlists also the slice with scan_en left free (the scan path itself).
# Netlists: $CHECKS_DB/ssu_slice/$SLICE_STAGE.v and $CHECKS_DB/ssu_top/$TOP_STAGE.v (mk/checks.mk:
# the final 7_eco.v; 1_synth for the synthesised ones, which are not stitched, so that the bad input
# with scan_en free does not apply there and the proof does not ask for a scan path).
# SCANFUNC_EXAMPLE=1: the same on the small stitched example of checks/scan/make_example.py.
# Status: 0 proved and every bad input fails; 1 a proof fails; 2 not run.
source checks/lib/common.sh
stage=$SLICE_STAGE
[ "$TOP_STAGE" = "$SLICE_STAGE" ] || stage=${SLICE_STAGE}_$TOP_STAGE
sram=${SRAM_KIT_LIB:-$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib}
if [ -n "${SCANFUNC_EXAMPLE:-}" ]; then
  out=$RUN/scanfunc_example
  summary=$RUN/summary_scanfunc_example.txt
else
  out=$RUN/scanfunc_$stage
  summary=$RUN/summary_scanfunc_$stage.txt
fi
rm -rf "$out" "$summary"; mkdir -p "$out"
start=$(date +%s)
note() { echo "$*" >> "$summary"; say "$*"; }
echo "checks scanfunc: $out" > "$summary"
if [ -n "${SCANFUNC_EXAMPLE:-}" ]; then
  python3 checks/scan/make_example.py "$out/example.v" > /dev/null || die "no example written"
  part=(ex_part "$out/example.v"); top=(ex_top "$out/example.v"); names=(part top)
  stitched=--stitched
  note "read: the example of checks/scan/make_example.py ($out/example.v)"
else
  slice_v=$CHECKS_DB/ssu_slice/$SLICE_STAGE.v
  top_v=$CHECKS_DB/ssu_top/$TOP_STAGE.v
  for f in "$slice_v" "$top_v"; do [ -s "$f" ] || die "missing netlist $f"; done
  part=(ssu_slice "$slice_v"); top=(ssu_top "$slice_v" "$top_v"); names=(slice top)
  stitched=--stitched
  [ "$SLICE_STAGE" = 1_synth ] || [ "$TOP_STAGE" = 1_synth ] && stitched=
  note "read: $slice_v, $top_v ($([ -n "$stitched" ] && echo stitched || echo "not stitched"))"
fi
prove() {   # prove NAME HOLD TOP NETLIST...: the proof's status, its summary appended
  local name=$1 hold=$2 topm=$3; shift 3
  local rc=0
  python3 checks/scan_func/prove.py --label "$name" --top "$topm" --libs "$KIT_LIB_DIR" --sram "$sram" \
    --out "$out/$name" --hold "$hold" $stitched "$@" > "$out/$name.log" 2>&1 || rc=$?
  if [ $rc -le 1 ]; then
    [ -s "$out/$name/summary.txt" ] || { tail -5 "$out/$name.log"; die "$name: no summary"; }
    grep -vE "^scan_in\[[0-9]+\]: |^  reaches" "$out/$name/summary.txt" >> "$summary"
  else
    tail -8 "$out/$name.log" >&2
  fi
  return $rc
}
# One proof after the other (each is two Yosys runs side by side: two threads in all).
rc_p=0; rc_t=0
prove "${names[0]}" scan_en=0 "${part[@]}" || rc_p=$?
prove "${names[1]}" scan_en=0,scan_mode=0 "${top[@]}" || rc_t=$?
status=0
for x in "${names[0]} $rc_p" "${names[1]} $rc_t"; do set -- $x
  case $2 in
    0) note "PASS  $1: scan_in proved to feed nothing with its ports held" ;;
    1) note "FAIL  $1: $(grep -m1 '^FAIL' "$out/$1/summary.txt")"; status=1 ;;
    *) die "$1: the proof did not run ($out/$1.log)" ;;
  esac
done

say "bad inputs: each must fail the proof"
expect_fail() {   # expect_fail NAME HOLD TOP NETLIST...
  local name=$1; shift
  local rc=0
  prove "$name" "$@" || rc=$?
  case $rc in
    1) note "PASS  bad input $name fails the proof, as it must: $(grep -m1 -E '^  reaches|^FAIL' "$out/$name/summary.txt" | sed 's/^ *//')" ;;
    0) die "bad input $name: the proof passed on it ($out/$name/summary.txt)" ;;
    *) die "bad input $name: the proof did not run ($out/$name.log)" ;;
  esac
}
msg=$(python3 checks/scan_func/spoil.py "${part[1]}" "${part[0]}" "$out/spoiled.v") || die "no spoiled copy written"
note "$msg"
expect_fail spoiled scan_en=0 "${part[0]}" "$out/spoiled.v"
if [ -n "$stitched" ]; then
  expect_fail scan_en_free "" "${part[@]}"
fi
case $status in
  0) note "checks scanfunc: scan_in feeds nothing in func mode at both levels; every bad input fails ($(($(date +%s) - start)) s)" ;;
  1) note "checks scanfunc: FAIL: a proof fails ($(($(date +%s) - start)) s)" ;;
esac
exit $status
