#!/usr/bin/env bash
# Astilbe-SSU: the placed slice held to its floorplan and scan targets, and the flow's stops on a
# placed database (checks/README.md, section 5): checks/placed/placed.tcl in four OpenROAD
# sessions (floorplan figures; the placed database; the SDC in func and in shift).
# Environment: OUT (run folder, emptied first); FLOORPLAN_DB, PLACED_DB (default
# $B/ssu_slice/2_floorplan.odb and 3_place.odb), SDC (default constraints/ssu_slice.sdc),
# KIT_LIB_DIR, SRAM_VIEW_SS; OPENROAD (default openroad). PARTS (default "floorplan layout func shift")
# runs some parts only.
# Exit status: 0 every check passes; 1 a check fails; 2 a part could not run (status 2 before 1).
set -uo pipefail
cd "$(dirname "$0")/../.."
: "${OUT:?OUT not set}"
B=${B:-build}
export FLOORPLAN_DB=${FLOORPLAN_DB:-$B/ssu_slice/2_floorplan.odb}
export PLACED_DB=${PLACED_DB:-$B/ssu_slice/3_place.odb}
export SDC=${SDC:-constraints/ssu_slice.sdc}
OPENROAD=${OPENROAD:-openroad}
PARTS=${PARTS:-floorplan layout func shift}
command -v "$OPENROAD" > /dev/null 2>&1 || { echo "placed: CANNOT RUN: no $OPENROAD on PATH"; exit 2; }
rm -rf "$OUT"; mkdir -p "$OUT"
start=$(date +%s)
echo "placed: floorplan $FLOORPLAN_DB, placed $PLACED_DB, SDC $SDC"
st=0
for p in $PARTS; do
  case $p in
    floorplan|layout) part=$p; mode= ;;
    func|shift) part=sdc; mode=$p ;;
    *) echo "placed: CANNOT RUN: unknown part $p"; exit 2 ;;
  esac
  log=$OUT/$p.log
  t0=$(date +%s)
  PART=$part MODE=$mode timeout 1800 "$OPENROAD" -no_init -no_splash -exit checks/placed/placed.tcl > "$log" 2>&1
  r=$?
  grep "^placed: " "$log" | tee -a "$OUT/summary.txt"
  # a session that ends without its closing count did not run to the end
  if ! grep -q "^placed: .*checks, [0-9]* failed$" "$log"; then
    grep -q "^placed: CANNOT RUN" "$log" || { echo "placed: CANNOT RUN: $p ended with status $r and no closing line ($log)"; tail -5 "$log"; }
    r=2
  fi
  echo "placed: $p: status $r, $(( $(date +%s) - t0 )) s"
  if [[ $r -eq 2 ]]; then st=2; elif [[ $r -ne 0 && $st -eq 0 ]]; then st=1; fi
done
echo "placed: done in $(( $(date +%s) - start )) s, status $st ($OUT/summary.txt)"
exit $st
