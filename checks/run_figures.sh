#!/usr/bin/env bash
# Astilbe-SSU checks: each level's own figures (checks/figures.tcl): the slice at its stage and at
# 2_floorplan (the RTL-freeze netlist on the slice's core), the top at its stage. A tool run that
# cannot run is reported and the others still run; the judge then ends with status 2.
source checks/lib/common.sh

rm -rf "$RUN/figures"
for spec in "ssu_slice:2_floorplan" "ssu_slice:$SLICE_STAGE" "ssu_top:$TOP_STAGE"; do
  blk=${spec%%:*}; stage=${spec##*:}
  out=$RUN/figures/${blk}_$stage
  mkdir -p "$out"
  say "figures of $blk $stage"
  start=$(date +%s)
  ( BLOCK=$blk STAGE=$stage OUT=$out run_logged "$out/figures.log" \
      $OPENROAD -no_init -no_splash -threads "$THREADS" -exit checks/figures.tcl ) \
    || { say "  figures of $blk $stage could not be made (log $out/figures.log)"; continue; }
  say "  $(($(date +%s) - start)) s"
done
python3 checks/judge.py figures "$RUN"
