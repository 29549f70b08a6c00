# Astilbe-SSU checks: shell procedures shared by the run scripts (sourced, bash).
# Environment from mk/checks.mk: B (build folder), CHECKS_DB (where build/BLOCK/STAGE.odb lie),
# RUN (this run's output folder), SLICE_STAGE, TOP_STAGE, THREADS, KIT_LIB_DIR, SRAM_VIEW (and _SS, _FF).
set -euo pipefail

: "${B:?}" "${CHECKS_DB:?}" "${RUN:?}" "${SLICE_STAGE:?}" "${TOP_STAGE:?}"
THREADS=${THREADS:-4}
OPENROAD=${OPENROAD:-openroad}
STA=${STA:-sta}
export KIT_LIB_DIR=${KIT_LIB_DIR:-$B/kit/lib}
export SRAM_VIEW=${SRAM_VIEW:-$B/views/fakeregfile_64x64.lib}
export SRAM_VIEW_SS=${SRAM_VIEW_SS:-$B/views/fakeregfile_64x64_SS.lib}
export SRAM_VIEW_FF=${SRAM_VIEW_FF:-$B/views/fakeregfile_64x64_FF.lib}
export BUILD_DIR=$CHECKS_DB
export QT_QPA_PLATFORM=offscreen
export XDG_RUNTIME_DIR=${XDG_RUNTIME_DIR:-/tmp/runtime-ssu}
mkdir -p "$XDG_RUNTIME_DIR"

# Stop a check that cannot run: exit status 2 and the reason.
die() { echo "CHECK ERROR: $*" >&2; exit 2; }
say() { echo "checks: $*"; }

# Time limit of one tool run, seconds (CHECKS_TIMEOUT; the longest run seen, the gate-level build
# of the top with eight slices, took about 17 minutes).
CHECKS_TIMEOUT=${CHECKS_TIMEOUT:-7200}

# Run a tool into a log, within the time limit; on failure or time-out show the log's end and stop.
run_logged() {
  local log=$1; shift
  mkdir -p "$(dirname "$log")"
  local rc=0
  timeout --kill-after=60 "$CHECKS_TIMEOUT" "$@" > "$log" 2>&1 || rc=$?
  if [ $rc -ne 0 ]; then
    tail -25 "$log" >&2
    [ $rc -eq 124 ] || [ $rc -eq 137 ] && die "$(basename "$1") timed out after $CHECKS_TIMEOUT s (log $log)"
    die "$(basename "$1") failed, status $rc (log $log)"
  fi
}

# Run a simulation binary into a log, within the time limit; its own verdict line is judged by the
# caller, so its exit status only stops the check on a time-out or a crash (a signal).
run_sim() {
  local log=$1; shift
  local rc=0
  timeout --kill-after=60 "$CHECKS_TIMEOUT" "$@" > "$log" 2>&1 || rc=$?
  [ $rc -eq 124 ] || [ $rc -eq 137 ] && die "$(basename "$1") timed out after $CHECKS_TIMEOUT s (log $log)"
  [ $rc -gt 128 ] && die "$(basename "$1") crashed, status $rc (log $log)"
  return 0
}

# A figures file that a tool run finished (its last figure is "complete 1").
need_complete() {
  [ -s "$1" ] || die "missing figures $1"
  grep -q "^complete 1$" "$1" || die "tool run did not finish: $1"
}

# The export folder of a level, checked against its database: the database must not have changed
# since its netlist and parasitics were written.
export_dir() { echo "$RUN/export/$1"; }
check_fresh() {
  local blk=$1 stage=$2 dir; dir=$(export_dir "$blk")
  [ -s "$dir/export.txt" ] || die "no export of $blk: run make checks-export first ($dir)"
  local want; want=$(awk '$1=="database_mtime"{print $2}' "$dir/export.txt")
  local db=$CHECKS_DB/$blk/$stage.odb
  [ -f "$db" ] || die "missing database $db"
  [ "$want" = "$(stat -c %Y "$db")" ] || die "$db changed since its export ($dir): run make checks-export again"
  grep -q "^stage $stage$" "$dir/export.txt" || die "$dir holds another stage than $stage"
}

# The kit's supply at TT (nom_voltage of its TT Liberty).
tt_volts() {
  local lib=$KIT_LIB_DIR/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib
  [ -s "$lib" ] || die "missing $lib"
  awk -F: '/nom_voltage/{gsub(/[ ;]/,"",$2); print $2; exit}' "$lib"
}

# Cell models for gate-level runs (checks/sim/models.py): kit combinational models in three
# flavours, behavioural sequential models. Prints the files.
MODELS_DIR=$RUN/models
make_models() {
  [ -s "$MODELS_DIR/seq.v" ] && [ -s "$MODELS_DIR/asap7_SL.v" ] || \
    run_logged "$RUN/models.log" python3 checks/sim/models.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$MODELS_DIR"
  echo "$MODELS_DIR/asap7_R.v $MODELS_DIR/asap7_L.v $MODELS_DIR/asap7_SL.v $MODELS_DIR/seq.v"
}

# Build a Verilator binary: verilate OBJ_DIR TOP_MODULE [extra flags --] FILES...
verilate() {
  local obj=$1 top=$2; shift 2
  rm -rf "$obj"
  local start; start=$(date +%s)
  # Verilation and the C++ build run one after the other, each on THREADS.
  run_logged "$obj.build.log" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module "$top" -j "$THREADS" --build-jobs "$THREADS" --output-split 20000 --Mdir "$obj" "$@"
  [ -x "$obj/V$top" ] || die "no binary $obj/V$top"
  say "  built $obj/V$top in $(($(date +%s) - start)) s"
}

# The cell models of the gate-level runs, checked before use: each sequential model against the
# kit's own model under random inputs (checks/sim/seq_equiv.py), and the clock gate's behaviour
# (checks/sim/chk_icg_tb.sv). check_models OUT_DIR; stops the check when either fails.
check_models() {
  local out=$1 kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  mkdir -p "$out"
  say "sequential models against the kit's models"
  python3 checks/sim/seq_models.py "$out/seq_beh.v" --suffix _beh > /dev/null
  python3 checks/sim/seq_equiv.py "$kit" "$out/seq_beh.v" "$out/seq_equiv_tb.sv" || die "no comparison bench written"
  verilate "$out/seq_equiv" chk_seq_equiv_tb "$out/seq_equiv_tb.sv" "$out/seq_beh.v" "$kit"
  run_sim "$out/seq_equiv.log" "$out/seq_equiv/Vchk_seq_equiv_tb"
  grep -E "^seq_equiv:|SEQ EQUIV" "$out/seq_equiv.log"
  grep -q "^SEQ EQUIV PASS" "$out/seq_equiv.log" || die "sequential models differ from the kit's ($out/seq_equiv.log)"
  say "clock gate model"
  verilate "$out/icg" chk_icg_tb checks/sim/chk_icg_tb.sv $(make_models)
  run_sim "$out/icg.log" "$out/icg/Vchk_icg_tb"
  grep -E "^chk_icg_tb|CHK ICG" "$out/icg.log"
  grep -q "^CHK ICG PASS" "$out/icg.log" || die "clock gate model check failed ($out/icg.log)"
}
