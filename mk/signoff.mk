# Astilbe-SSU: the whole sign-off, from a clean checkout. Included from the root Makefile; paths
# from the repository root.
#
#   make signoff   every level to GDS, ECO stages included (signoff-inputs, slice-final, top-synth,
#                  slice-views, top-final),
#                  signoff run at both levels: the slice's whole run with --record (signoff-run-slice,
#                  -j 6), then its release bars (signoff-release-slice, --release), the top's
#                  release bars (signoff-release-top, --release, -j 8; sign-off refuses --record
#                  beside --release, and a release compares its figures with the committed record),
#                  the project's own checks (checks), the four-state
#                  simulation (fourstate), the scan_in proof on both levels' final netlists
#                  (checks-scanfunc) and the hand-off with its check (handoff); each step a make
#                  of its own, in three phases whose steps run side by side (mk/signoff.sh). Every
#                  step runs whatever the status of those before it. The run ends with a table of
#                  each step's status and time (also in SIGNOFF_LOG/summary.txt, each step's log
#                  beside it) and fails if any step failed (make then ends with status 2).
#
# The top's sign-off reads the slice's run in build/signoff/ssu_slice (signoff help levels): the
# slice runs first. The sign-off configurations name build/ ([files]), so B must be build.
# --record writes a run's figures to runs/signoff.csv (signoff help project, record); after a
# failed build step the sign-off runs judge older databases, so they still run, but unrecorded.
# make -n signoff prints each step's own dry run and writes no log.
# Variables: SIGNOFF_LOG (default build/signoff/make_signoff).

SIGNOFF_LOG ?= $(SIGNOFF_DIR)/make_signoff
SIGNOFF_RECORD ?= --record
# The release bars at both levels (signoff help overview): nothing may be open, and only the
# design's own bench counts for the mutants check.
SIGNOFF_RELEASE ?= --release
signoff_dry := $(findstring n,$(firstword -$(MAKEFLAGS)))

.PHONY: signoff signoff-inputs signoff-run-slice signoff-release-slice signoff-run-top signoff-release-top

# What every later step reads, made once before the first phase's steps run side by side.
signoff-inputs: $(SRAM_VIEWS) $(KIT_LIBS)

signoff-run-slice:
	$(SIGNOFF) run signoff/ssu_slice.toml -j 6 $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/ssu_slice

# The slice's release bars in a run of their own: its whole run above is the one the top's levels
# check reads (signoff help levels), and a release run of the slice fails its mutants bar (README,
# open items), which would fail the top's levels check too and hide the top's own verdict.
signoff-release-slice:
	$(SIGNOFF) run signoff/ssu_slice.toml -j 6 $(SIGNOFF_RELEASE) --out $(SIGNOFF_DIR)/ssu_slice_release

# The top's whole run, recorded: writes its figures to runs/signoff.csv, which a release run then
# compares with (not a step of make signoff; run it when the record is to change).
signoff-run-top:
	$(SIGNOFF) run signoff/ssu_top.toml -j 8 $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/ssu_top_record

# The top's release bars: nothing may be open; the record check compares with runs/signoff.csv.
# signoff 1.6d stops a run given both --release and --record ("CI and releases compare figures with
# the record; write it in a run of your own"; record 053 m).
signoff-release-top:
	$(SIGNOFF) run signoff/ssu_top.toml -j 8 $(SIGNOFF_RELEASE) --out $(SIGNOFF_DIR)/ssu_top

signoff:
	@[ "$(abspath $(B))" = "$(abspath build)" ] || \
	  { echo "make signoff: the sign-off configurations read build/, so B must be build, not $(B)"; exit 2; }
	+@MAKE="$(MAKE)" bash mk/signoff.sh $(SIGNOFF_LOG) "$(SIGNOFF_RECORD)" $(signoff_dry)
