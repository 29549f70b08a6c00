#!/usr/bin/env bash
# Astilbe-SSU checks: the parts of the checks that need no flow output, for continuous integration.
#  1. checks/judge_selftest.py: the judge passes a run that meets every limit and fails each
#     spoiled one with the status it must (1 a limit, 2 an input missing or unreadable);
#  2. the gate-level cell models against the kit's (check_models in checks/lib/common.sh);
#  3. the scan flush on the small stitched example, and on its broken copy, where it must fail;
#  4. checks/skew/selftest.sh: the skew procedures (checks/lib/skew.tcl) on a small netlist of kit
#     cells, where flip-flops alone spread less than every register clock pin (about 1 s).
# Status 0 when all four hold; otherwise the first failing step's status.
source checks/lib/common.sh
rm -rf "$RUN"; mkdir -p "$RUN"
start=$(date +%s)
say "judge on good and spoiled runs"
python3 checks/judge_selftest.py "$RUN/judge" > "$RUN/judge_selftest.log" 2>&1 || { tail -20 "$RUN/judge_selftest.log"; exit 1; }
grep -E "^judge_selftest: [0-9]+ cases|^JUDGE SELFTEST" "$RUN/judge_selftest.log"
check_models "$RUN/models_check"
SCAN_EXAMPLE=1 bash checks/run_scan.sh
say "skew procedures on a small netlist"
bash checks/skew/selftest.sh "$RUN/skew" > "$RUN/skew_selftest.log" 2>&1 || { cat "$RUN/skew_selftest.log"; exit 1; }
grep -E "^skew selftest: |^SKEW SELFTEST" "$RUN/skew_selftest.log"
say "checks-ci: done in $(($(date +%s) - start)) s"
