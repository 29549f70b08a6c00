# Astilbe-SSU: the project's own measurements over the hierarchy (checks/README.md): flat timing
# and skew, standard-cell power at peak and idle, IR maps, each level's figures, scan chain flush.
# Sign-off does not make these. Included from the root Makefile; paths from the repository root.
#
#   make checks            all of them on the final databases (build/BLOCK/7_eco.odb)
#   make checks-export     each level's netlist and parasitics from its database (the others need it)
#   make checks-figures    SLVT share, utilisation, channels, outline (requirements 7, Exit)
#   make checks-timing     flat timing, func and shift, SS and FF; core-clock skew (Exit)
#   make checks-power      gate-level workload, power at peak and idle windows, idle/peak (Exit)
#   make checks-ir         IR maps of both levels at peak and 1.25 x peak (plan 6, DR-12)
#   make checks-scan       chain flush on the stitched netlists, and on a broken copy
#   make checks-scan-example   the same on a small stitched example (no flow output needed)
#   make checks-selftest   each check fed a bad input, failing as it must (needs a finished run)
#   make checks-ci         what needs no flow output: the judge on good and spoiled runs, the cell
#                          models against the kit's, the flush on the small example, the skew
#                          procedures on a small netlist (about 1 minute)
#   make checks-skew-selftest  the skew procedures (checks/lib/skew.tcl) alone on checks/skew/tiny.v
#   make checks-reports    short excerpts of a run under reports/<check>/ (committed)
# Variables: CHECKS_SLICE_STAGE, CHECKS_TOP_STAGE (default 7_eco), CHECKS_DB (the folder that
# holds BLOCK/STAGE.odb; default the build folder), CHECKS_RUN (outputs of the run), CHECKS_THREADS (4).
# Exit status of each checks/run_*.sh: 0 all limits met, 1 a limit not met, 2 a check that could not
# run. make itself ends with status 2 on either failure and names the script's status ("Error 1").

CHECKS_SLICE_STAGE ?= 7_eco
CHECKS_TOP_STAGE   ?= 7_eco
CHECKS_DB          ?= $(B)
CHECKS_RUN         ?= $(B)/checks/run_$(CHECKS_SLICE_STAGE)_$(CHECKS_TOP_STAGE)
# Threads of a check's tool runs (the flow's THREADS is not used: the checks share the machine with
# a running flow; 4 threads kept the largest run, flat timing of the top with eight slices, at 4.3 GB).
CHECKS_THREADS     ?= 4

CHECKS_ENV = B=$(B) CHECKS_DB=$(CHECKS_DB) RUN=$(CHECKS_RUN) SLICE_STAGE=$(CHECKS_SLICE_STAGE) \
  TOP_STAGE=$(CHECKS_TOP_STAGE) THREADS=$(CHECKS_THREADS) OPENROAD=$(OPENROAD)

.PHONY: checks checks-export checks-figures checks-timing checks-power checks-ir checks-scan \
        checks-scan-example checks-selftest checks-ci checks-reports checks-skew-selftest

checks-export: | $(KIT_LIBS)
	$(CHECKS_ENV) bash checks/run_export.sh

checks-figures:
	$(CHECKS_ENV) bash checks/run_figures.sh

checks-timing checks-power checks-ir checks-scan checks-selftest: checks-%: | $(KIT_LIBS)
	$(CHECKS_ENV) bash checks/run_$*.sh

checks-scan-example:
	$(CHECKS_ENV) SCAN_EXAMPLE=1 bash checks/run_scan.sh

# No database is read: stages and database folder are not used; its own output folder. The kit's
# Liberty for the skew procedures' small netlist.
checks-ci: | $(KIT_LIBS)
	$(CHECKS_ENV) RUN=$(B)/checks/ci bash checks/run_ci.sh

checks-skew-selftest: | $(KIT_LIBS)
	$(CHECKS_ENV) RUN=$(B)/checks/skew_selftest bash checks/skew/selftest.sh $(B)/checks/skew_selftest

# Every check runs, and the run fails after all of them if one failed (status 2 before 1).
checks: checks-export
	@st=0; for c in figures timing power ir scan; do t0=$$(date +%s); \
	  $(CHECKS_ENV) bash checks/run_$$c.sh || { r=$$?; [ $$st -eq 2 ] || st=$$r; }; \
	  echo "checks: $$c took $$(( $$(date +%s) - t0 )) s"; done; \
	 echo "checks: done, status $$st (summaries in $(CHECKS_RUN)/summary_*.txt)"; exit $$st

checks-reports:
	$(PY) checks/excerpts.py $(CHECKS_RUN) reports

# ---- scan_in in func mode (checks/scan_func/; constraints/README.md, section 4) ----
# The proof behind the func-mode exception from scan_in in constraints/ssu_top.sdc: with scan_en = 0
# and scan_mode = 0, scan_in reaches no register, latch, SRAM input or output (Yosys on the kit
# cells' functions), on the slice alone and on the top and slices flat; then bad inputs that must
# fail it. Two Yosys runs at a time (two threads).
#   make checks-scanfunc           on the final netlists build/BLOCK/7_eco.v (CHECKS_*_STAGE), about 6 min
#   make checks-scanfunc-synth     on the synthesised netlists build/BLOCK/1_synth.v, about 3 min
#   make checks-scanfunc-example   on the small stitched example of checks/scan/make_example.py, 10 s
# The last two run in checks-ci (make test), in their own folder: checks-ci empties its own.
.PHONY: checks-scanfunc checks-scanfunc-synth checks-scanfunc-example

checks-scanfunc: | $(KIT_LIBS)
	$(CHECKS_ENV) SRAM_KIT_LIB=$(SRAM_KIT_LIB) bash checks/run_scanfunc.sh

checks-scanfunc-synth: $(B)/ssu_slice/1_synth.v $(B)/ssu_top/1_synth.v | $(KIT_LIBS)
	$(CHECKS_ENV) SLICE_STAGE=1_synth TOP_STAGE=1_synth CHECKS_DB=$(B) RUN=$(B)/checks/ci_scanfunc \
	  SRAM_KIT_LIB=$(SRAM_KIT_LIB) bash checks/run_scanfunc.sh

checks-scanfunc-example: | $(KIT_LIBS)
	$(CHECKS_ENV) SCANFUNC_EXAMPLE=1 RUN=$(B)/checks/ci_scanfunc SRAM_KIT_LIB=$(SRAM_KIT_LIB) \
	  bash checks/run_scanfunc.sh

checks-ci: checks-scanfunc-example checks-scanfunc-synth
