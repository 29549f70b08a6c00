#!/usr/bin/env bash
# Astilbe-SSU checks: the skew procedures (checks/lib/skew.tcl) on the small netlist
# checks/skew/tiny.v, four sta runs of checks/skew/selftest.tcl (under a second each):
#   good SS, good FF  flops alone under 60 ps, every register clock pin over it: the procedure must
#                     give the larger figure (SKEW CASE PASS, status 0)
#   unclocked SS      the SRAM's wclk on a data net: returned as unclocked (SKEW CASE PASS, status 0)
#   unknown SS        an SRAM of a kind the procedure does not know: the run must stop, status 2,
#                     naming the pins
# usage: selftest.sh OUT_DIR   (environment of checks/lib/common.sh: KIT_LIB_DIR, STA)
# Prints one line a case and SKEW SELFTEST PASS or FAIL; exit 0 or 1.
source checks/lib/common.sh
out=${1:?usage: selftest.sh OUT_DIR}
rm -rf "$out"; mkdir -p "$out"
for lib in SEQ_RVT_SS_nldm_220123 SEQ_RVT_FF_nldm_220123 INVBUF_RVT_SS_nldm_220122 INVBUF_RVT_FF_nldm_220122; do
  [ -s "$KIT_LIB_DIR/asap7sc7p5t_$lib.lib" ] || die "missing $KIT_LIB_DIR/asap7sc7p5t_$lib.lib (make the kit's Liberty first)"
done
bad=0
run_case() {   # run_case CASE CORNER WANT_STATUS PATTERN
  local case=$1 corner=$2 want=$3 pat=$4 log=$out/$1_$2.log rc=0
  CASE=$case CORNER=$corner OUT=$out timeout --kill-after=10 120 $STA -no_splash -exit checks/skew/selftest.tcl \
    > "$log" 2>&1 || rc=$?
  if [ $rc -eq "$want" ] && grep -qE "$pat" "$log"; then
    echo "skew selftest: $case $corner: status $rc as it must: $(grep -E "$pat" "$log" | head -1 | cut -c1-220)"
  else
    echo "skew selftest: $case $corner: status $rc, expected $want and '$pat' (log $log)"; bad=$((bad + 1))
  fi
  grep -E "^skew_selftest: $case $corner: " "$log" | sed "s/^skew_selftest: $case $corner: /  /" || true
}
run_case good SS 0 "^SKEW CASE PASS"
run_case good FF 0 "^SKEW CASE PASS"
run_case unclocked SS 0 "^SKEW CASE PASS"
run_case unknown SS 2 "^CHECK ERROR: .* of a kind not known"
[ $bad -eq 0 ] || { echo "SKEW SELFTEST FAIL: $bad of 4 case(s) wrong"; exit 1; }
echo "SKEW SELFTEST PASS: 4 of 4 cases as they must be"
