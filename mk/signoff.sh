#!/usr/bin/env bash
# Astilbe-SSU: the steps of make signoff (mk/signoff.mk), each a make of its own, in three phases;
# the steps of a phase run side by side, a phase starts when the one before it has ended:
#   1  signoff-inputs (the kit's Liberty and the SRAM's view, which every later step reads), then
#      slice-final   beside   top-synth
#   2  slice-views then top-final   beside   signoff-run-slice then signoff-release-slice
#   3  signoff-release-top   beside   checks   beside   fourstate, checks-scanfunc, handoff
# The top's synthesis reads no view of the slice; its floorplan does. The top's sign-off reads the
# slice's run (signoff help levels), so it waits for phase 2; checks, the scan_in proof on the final
# netlists (constraints/README.md, section 4) and the hand-off read only the final databases. Threads: phase 2 top-final THREADS (8) and the
# slice's sign-off -j 6; phase 3 the top's sign-off -j 8, checks 4, hand-off 2 (15 cores).
# Run in series, the steps took 5 h 8 min in the release run of commit df85e2a (record 042); the
# closure build's stages and runs (records 044-045) add up to about 10 h in series.
#
# Every step runs whatever the status of those before it. The slice's whole run is recorded
# (--record) unless slice-final failed; the release-bar runs are not recorded (signoff refuses
# --record beside --release) and compare their figures with the committed record.
# Each step's log is LOG/STEP.log; the table of status and time goes to stdout and LOG/summary.txt.
#
# Usage: mk/signoff.sh LOG RECORD [dry]   (RECORD: --record or empty; MAKE from the environment)
# Exit status: 0 every step passed, 1 a step failed.
set -u
log=$1
rec=$2
dry=${3:-}
make_cmd=${MAKE:-make}
steps="signoff-inputs slice-final top-synth slice-views top-final signoff-run-slice signoff-release-slice signoff-release-top checks fourstate checks-scanfunc handoff"

if [ -n "$dry" ]; then
  # make -n signoff: each step's own dry run, in series, no log.
  for s in $steps; do
    echo "== signoff: $s (dry run)"
    case $s in
      signoff-run-*) $make_cmd --no-print-directory -n "$s" SIGNOFF_RECORD="$rec" ;;
      *) $make_cmd --no-print-directory -n "$s" ;;
    esac
  done
  exit 0
fi

t_start=$(date +%s)
mkdir -p "$log"
rm -f "$log"/*.log "$log"/*.status "$log"/summary.txt

# One step: its make, its log, and LOG/STEP.status = "exit-status seconds note".
step() {
  local s=$1 r t0 t note=
  echo "== signoff: $s started $(date -u +%H:%M:%S)"
  t0=$(date +%s)
  case $s in
    signoff-run-*) $make_cmd --no-print-directory "$s" SIGNOFF_RECORD="$2" > "$log/$s.log" 2>&1 ;;
    *) $make_cmd --no-print-directory "$s" > "$log/$s.log" 2>&1 ;;
  esac
  r=$?
  t=$(( $(date +%s) - t0 ))
  case $s in
    signoff-run-*)
      note=$(grep -o 'SIGNOFF [A-Z]*' "$log/$s.log" | tail -1)
      note="${note:-no verdict}, $([ -n "$2" ] && echo recorded || echo 'not recorded: a build step failed')" ;;
    signoff-release-*)
      note=$(grep -o 'SIGNOFF [A-Z]*' "$log/$s.log" | tail -1)
      note="${note:-no verdict}, release bars, not recorded" ;;
  esac
  echo "$r $t $note" > "$log/$s.status"
  if [ "$r" = 0 ]; then
    echo "== signoff: $s pass ($t s)"
  else
    echo "== signoff: $s FAIL ($r, $t s); the end of $log/$s.log:"
    tail -20 "$log/$s.log"
  fi
}
passed() { [ "$(cut -d' ' -f1 "$log/$1.status" 2>/dev/null)" = 0 ]; }

# Phase 1
step signoff-inputs ""
( step slice-final "" ) &
( step top-synth "" ) &
wait
slice_rec=$rec
for s in signoff-inputs slice-final; do passed $s || slice_rec=; done

# Phase 2
( step slice-views ""; step top-final "" ) &
( step signoff-run-slice "$slice_rec"; step signoff-release-slice "" ) &
wait


# Phase 3
( step signoff-release-top "" ) &
( step checks "" ) &
( step fourstate ""; step checks-scanfunc ""; step handoff "" ) &
wait

failed=0
table=$(printf '%-18s %-9s %9s  %s' step status time note)
for s in $steps; do
  if [ -f "$log/$s.status" ]; then
    read -r r t note < "$log/$s.status"
  else
    r=missing t=0 note="no status written"
  fi
  if [ "$r" = 0 ]; then st=pass; else st="FAIL ($r)"; failed=1; fi
  table="$table"$'\n'"$(printf '%-18s %-9s %3d:%02d:%02d  %s' "$s" "$st" $((t / 3600)) $((t % 3600 / 60)) $((t % 60)) "$note")"
done
t=$(( $(date +%s) - t_start ))
table="$table"$'\n'"$(printf '%-18s %-9s %3d:%02d:%02d  %s' total "" $((t / 3600)) $((t % 3600 / 60)) $((t % 60)) "wall clock, phases side by side")"
echo "== signoff: summary"
printf '%s\n' "$table" | tee "$log/summary.txt"
if [ $failed = 0 ]; then echo "make signoff: every step passed"; exit 0; fi
echo "make signoff: a step failed"
exit 1
