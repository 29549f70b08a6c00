#!/usr/bin/env bash
# Astilbe-SSU checks: each level's netlist and parasitics from its database (checks/export.tcl).
source checks/lib/common.sh
for spec in "ssu_slice:$SLICE_STAGE" "ssu_top:$TOP_STAGE"; do
  blk=${spec%%:*}; stage=${spec##*:}
  out=$(export_dir "$blk")
  rm -rf "$out"; mkdir -p "$out"
  say "export $blk $stage from $CHECKS_DB/$blk/$stage.odb"
  BLOCK=$blk STAGE=$stage OUT=$out run_logged "$out/export.log" \
    $OPENROAD -no_init -no_splash -threads "$THREADS" -exit checks/export.tcl
  [ -s "$out/export.txt" ] || die "export of $blk wrote no record"
  sed 's/^/  /' "$out/export.txt"
done
