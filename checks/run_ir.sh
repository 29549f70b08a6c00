#!/usr/bin/env bash
# Astilbe-SSU checks: our own static IR maps at both levels (checks/ir.tcl), at the peak power of
# checks/run_power.sh and at 1.25 x that (architecture plan 6; design review DR-12). The top is fed
# at the bump points written with its database, the slice over its own supply pins.
# Judged by checks/judge.py ir.
source checks/lib/common.sh
check_fresh ssu_slice "$SLICE_STAGE"
check_fresh ssu_top "$TOP_STAGE"
out=$RUN/ir
pics=$RUN/pictures
rm -rf "$out" "$pics"; mkdir -p "$out" "$pics"
for lvl in ssu_slice ssu_top; do
  need_complete "$RUN/power/peak/figures.txt"
  [ -s "$RUN/power/peak/instances_$lvl.tsv" ] || die "no instances' power for $lvl: run make checks-power first"
done
volts=$(tt_volts)
[ -n "$volts" ] || die "no nom_voltage in the TT Liberty"
say "supply at TT: $volts V"
# The bump points the grid script wrote with the top's database (flow/lib/pdn.tcl); sign-off reads
# the committed copy (flow/ssu_top/power_sources.toml): a difference is reported, not judged.
sources=${CHECKS_SOURCES:-$CHECKS_DB/ssu_top/power_sources.toml}
[ -s "$sources" ] || die "missing $sources"
if cmp -s "$sources" flow/ssu_top/power_sources.toml; then
  echo "sources $sources (the same as flow/ssu_top/power_sources.toml, which sign-off reads)" > "$out/sources.txt"
else
  echo "sources $sources (DIFFERS from flow/ssu_top/power_sources.toml, which sign-off reads)" > "$out/sources.txt"
fi
say "$(cat "$out/sources.txt")"
python3 checks/ir_sources.py "$sources" "$volts" 1.0 "$out/vsrc"
for spec in "ssu_slice:$SLICE_STAGE:" "ssu_top:$TOP_STAGE:$out/vsrc"; do
  IFS=: read -r blk stage vsrc <<< "$spec"
  say "IR of $blk $stage (peak power from $RUN/power/peak/instances_$blk.tsv)"
  # The GUI run's own exit status is not to be trusted: its figures must end with "complete 1".
  start=$(date +%s)
  rc=0
  BLOCK=$blk STAGE=$stage POWER=$RUN/power/peak/instances_$blk.tsv VOLTS=$volts SCALES="1.0 1.25" \
    VSRC_DIR=$vsrc OUT=$out/$blk PICTURES=$pics \
    timeout --kill-after=60 "$CHECKS_TIMEOUT" $OPENROAD -gui -no_init -no_splash -threads "$THREADS" checks/ir.tcl \
    > "$out/$blk.log" 2>&1 || rc=$?
  [ $rc -eq 124 ] || [ $rc -eq 137 ] && die "IR of $blk timed out after $CHECKS_TIMEOUT s ($out/$blk.log)"
  if grep -q "ERROR" "$out/$blk.log"; then
    grep "ERROR" "$out/$blk.log" | head -5 >&2; die "IR of $blk failed ($out/$blk.log)"
  fi
  need_complete "$out/$blk/figures.txt"
  say "  $(($(date +%s) - start)) s"
  grep -E "_worst_cell_pct|slice_pins_worst_pct|peak_power_mw" "$out/$blk/figures.txt" | sed 's/^/  /'
done
python3 checks/judge.py ir "$RUN"
