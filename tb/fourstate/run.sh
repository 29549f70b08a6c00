#!/usr/bin/env bash
# Astilbe-SSU: four-state simulation of one level's RTL in Icarus Verilog (tb/fourstate/README.md).
#   tb/fourstate/run.sh LEVEL OUT [SPOIL]
# LEVEL: slice or top. OUT: the run's folder (emptied first). SPOIL, for the bad-input runs:
#   short_reset      rst_n low for 1 rising edge (the specification's least is 5, section 10.2)
#   lane_err_noreset a copy of rtl/slice/lane_in.sv whose sticky lane-error flop is left out of reset
# Environment: FLOW_HOME (the kit's Verilog models), KIT_LIB_DIR (decompressed kit Liberty),
# SRAM_LIB (the SRAM's Liberty, a black box at elaboration), PYTHON (default python3).
# Exit status: 0 FOURSTATE PASS; 1 FOURSTATE FAIL; 2 the run could not be made (a missing tool or
# file, an elaboration or compile error, a simulation without its closing line).
set -uo pipefail
cd "$(dirname "$0")/../.."
level=${1:?level: slice or top}
out=${2:?output folder}
spoil=${3:-none}
PYTHON=${PYTHON:-python3}
case $level in
  slice) block=ssu_slice ;;
  top)   block=ssu_top ;;
  *) echo "fourstate: level must be slice or top, not $level"; exit 2 ;;
esac
cant() { echo "fourstate $level: CANNOT RUN: $*"; exit 2; }
for t in yosys iverilog vvp "$PYTHON"; do command -v "$t" > /dev/null 2>&1 || cant "no $t on PATH"; done
models=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/verilog/stdcell
kit_v=("$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
       "$models/asap7sc7p5t_AO_RVT_TT_201020.v")
for f in "${kit_v[@]}" "${SRAM_LIB:?SRAM_LIB not set}" tb/fakeregfile_64x64.sv tb/ssu_fault_pkg.sv; do
  [[ -f $f ]] || cant "missing $f"
done
rm -rf "$out"; mkdir -p "$out"
start=$(date +%s)
echo "fourstate $level: $(iverilog -V 2>&1 | head -1), $(yosys -V)"

# RTL file list of the level, as synthesis reads it (designs/BLOCK.json)
mapfile -t rtl < <("$PYTHON" flow/tools/design_files.py "designs/$block.json" | tr ' ' '\n' | grep .)
[[ ${#rtl[@]} -gt 0 ]] || cant "no RTL files from designs/$block.json"
rst_cycles=4
case $spoil in
  none) ;;
  short_reset) rst_cycles=1 ;;
  lane_err_noreset)
    # lane_err <= rst_g ? 1'b0 : lane_err  becomes  lane_err <= lane_err: the flop never resets
    sed 's/lane_err <= rst_g ? 1'"'"'b0 : lane_err;/lane_err <= lane_err;/' rtl/slice/lane_in.sv > "$out/lane_in.sv"
    cmp -s rtl/slice/lane_in.sv "$out/lane_in.sv" && cant "the spoiled copy of lane_in.sv is unchanged"
    for i in "${!rtl[@]}"; do [[ ${rtl[$i]} == rtl/slice/lane_in.sv ]] && rtl[$i]=$out/lane_in.sv; done
    ;;
  *) cant "unknown spoil $spoil" ;;
esac

# The SRAM model, with string.getc(i) written as the index [i] that Icarus 13 reads (same value).
sed 's/path\.getc(i)/path[i]/g' tb/fakeregfile_64x64.sv > "$out/fakeregfile_64x64.sv"
cmp -s tb/fakeregfile_64x64.sv "$out/fakeregfile_64x64.sv" && cant "the SRAM model's copy for Icarus is unchanged"
grep -q getc "$out/fakeregfile_64x64.sv" && cant "getc left in the SRAM model's copy"

"$PYTHON" tb/fourstate/stimulus.py "$out/stim" > "$out/stimulus.log" 2>&1 || { cat "$out/stimulus.log"; cant "stimulus from the model failed"; }
cat "$out/stimulus.log"
BLOCK=$block RTL="${rtl[*]}" OUT="$out/${block}_elab.v" yosys -c tb/fourstate/elab.tcl > "$out/elab.log" 2>&1 \
  || { grep -i -m10 "error" "$out/elab.log"; cant "elaboration failed ($out/elab.log)"; }
# -gspecify: the kit models' timing checks are not run, but their delayed signals become copies of
# the pins (otherwise the clock gate's latch would see no clock).
iverilog -g2012 -gspecify -o "$out/sim.vvp" -s "fourstate_${level}_tb" "${kit_v[@]}" tb/ssu_fault_pkg.sv \
  "$out/fakeregfile_64x64.sv" "$out/${block}_elab.v" "tb/fourstate/fourstate_${level}_tb.sv" > "$out/compile.log" 2>&1 \
  || { grep -v -e "Timing checks are not supported" -e "ifnone with an edge-sensitive path" "$out/compile.log" | head -20
       cant "compile failed ($out/compile.log)"; }
# Icarus 12 (Debian 13's /usr/bin/iverilog) leaves those delayed signals undriven: every clock gate
# would then give an unknown clock. Such a simulator cannot run this bench.
grep -q "will not be driven" "$out/compile.log" && cant "$(iverilog -V 2>&1 | head -1) leaves the kit models' delayed timing-check signals undriven (Icarus 13 copies them)"
vvp -n "$out/sim.vvp" +dir="$out/stim" +rst_cycles=$rst_cycles > "$out/sim.log" 2>&1
grep -v "^VCD\|^\$finish\|^WARNING: .*: \$readmem" "$out/sim.log" | tail -25
echo "fourstate $level ($spoil): $(( $(date +%s) - start )) s, $out/sim.log"
if grep -q "^FOURSTATE PASS$" "$out/sim.log"; then exit 0; fi
if grep -q "^FOURSTATE FAIL$" "$out/sim.log"; then exit 1; fi
cant "the simulation ended without FOURSTATE PASS or FAIL ($out/sim.log)"
