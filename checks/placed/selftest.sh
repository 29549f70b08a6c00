#!/usr/bin/env bash
# Astilbe-SSU: checks/placed/ fed bad inputs; each case must fail its own check (status 1 and that
# check's FAIL line), or the self-test fails. Spoiled databases by checks/placed/spoil.tcl, spoiled
# SDC copies by sed; the good inputs are read, never changed.
# Environment: as checks/placed/run.sh (OUT, B or FLOORPLAN_DB and PLACED_DB, KIT_LIB_DIR, SRAM_VIEW_SS).
# Exit status: 0 every case failed as it must; 1 a case passed or failed another check; 2 a spoiled
# input could not be made.
set -uo pipefail
cd "$(dirname "$0")/../.."
: "${OUT:?OUT not set}"
B=${B:-build}
fp=${FLOORPLAN_DB:-$B/ssu_slice/2_floorplan.odb}
pl=${PLACED_DB:-$B/ssu_slice/3_place.odb}
sdc=constraints/ssu_slice.sdc
OPENROAD=${OPENROAD:-openroad}
rm -rf "$OUT"; mkdir -p "$OUT"
start=$(date +%s)
for f in "$fp" "$pl" "$sdc"; do [[ -s $f ]] || { echo "placed-selftest: CANNOT RUN: missing $f"; exit 2; }; done

# case, part, spoiled input, the check that must fail
cases=(
  "die       floorplan fp  die_area"
  "util      floorplan fp  utilisation"
  "orient    layout    pl  macro_orientation"
  "overlap   layout    pl  macros_legal"
  "pin       layout    pl  pin_sides"
  "chain     layout    pl  scan_chains"
  "supply    layout    pl  supplies"
  "unmatched func      sdc sdc_objects_func"
  "unconstrained func  sdc endpoints_func"
)
bad=0
n=0
for c in "${cases[@]}"; do
  read -r name part kind check <<< "$c"
  d=$OUT/$name; mkdir -p "$d"
  export FLOORPLAN_DB=$fp PLACED_DB=$pl SDC=$sdc
  case $kind in
    fp|pl)
      in=$([[ $kind == fp ]] && echo "$fp" || echo "$pl")
      IN=$in OUT=$d/spoiled.odb CASE=$name "$OPENROAD" -no_init -no_splash -exit checks/placed/spoil.tcl > "$d/spoil.log" 2>&1
      [[ -s $d/spoiled.odb ]] || { tail -5 "$d/spoil.log"; echo "placed-selftest: CANNOT RUN: no spoiled database for $name"; exit 2; }
      if [[ $kind == fp ]]; then export FLOORPLAN_DB=$d/spoiled.odb; else export PLACED_DB=$d/spoiled.odb; fi
      ;;
    sdc)
      if [[ $name == unmatched ]]; then
        # an exception on a pin that does not exist
        { cat "$sdc"; echo 'set_false_path -to [get_pins no_such_cell/D]'; } > "$d/spoiled.sdc"
      else
        # the spine outputs' delays left out: sub_*, bist_*, scan_out unconstrained in func
        grep -v 'set_output_delay.*\$ssu_spine_out' "$sdc" > "$d/spoiled.sdc"
      fi
      cmp -s "$sdc" "$d/spoiled.sdc" && { echo "placed-selftest: CANNOT RUN: the spoiled SDC for $name is unchanged"; exit 2; }
      export SDC=$d/spoiled.sdc
      ;;
  esac
  OUT=$d/run PARTS=$part bash checks/placed/run.sh > "$d/run.log" 2>&1
  r=$?
  n=$((n + 1))
  if [[ $r -eq 1 ]] && grep -q "^placed: $check: FAIL" "$d/run.log"; then
    echo "placed-selftest: $name: fails as it must: $(grep -m1 "^placed: $check: FAIL" "$d/run.log" | cut -c1-180)"
  else
    bad=$((bad + 1))
    echo "placed-selftest: $name: MISSED: status $r, no FAIL line for $check ($d/run.log)"
    grep "^placed: " "$d/run.log" | head -12
  fi
done
echo "placed-selftest: $((n - bad)) of $n bad inputs failed as they must, $(( $(date +%s) - start )) s"
[[ $bad -eq 0 ]]
