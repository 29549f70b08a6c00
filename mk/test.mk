# Astilbe-SSU: the project's test command (README, "Build and test").
#   make test     model self-test, vectors and SRAM view checks, the flow's DRC-report reader
#                 (mk/flowcheck.mk), the own checks' CI part
#                 (mk/checks.mk, checks-ci), the four-state simulation of both levels and its
#                 spoiled resets (mk/ci.mk), then sign-off's lock, function checks (design, bench,
#                 coverage, mutants), early constraint checks (the slice placed, the top
#                 synthesised), and the placed slice's own checks and their bad inputs (mk/ci.mk).
#                 Each sign-off run has its own output folder.
#                 The steps run side by side, TEST_JOBS at a time (default 4), each step's output kept
#                 together (--output-sync): the slice's flow to 3_place, the top's synthesis and the
#                 sign-off function runs are the long ones, and none reads another's output.

SIGNOFF_J ?= 4
CI_OUT    ?= $(B)/ci
TEST_JOBS ?= 4
TEST_STEPS := model-test check-vectors check-views check-drc-count checks-ci fourstate fourstate-selftest \
  test-lock test-function test-early check-placed check-placed-selftest

.PHONY: test test-steps test-function test-function-slice test-function-top test-early test-early-slice \
  test-early-top test-lock

test:
	+@t0=$$(date +%s); $(MAKE) --no-print-directory -j $(TEST_JOBS) --output-sync=target test-steps \
	  && echo "test: all steps passed in $$(( $$(date +%s) - t0 )) s"

test-steps: $(TEST_STEPS)

test-lock:
	$(SIGNOFF) lock

test-function: test-function-slice test-function-top
test-function-slice:
	$(SIGNOFF) run signoff/ssu_slice.toml --only design,bench,coverage,mutants -j $(SIGNOFF_J) --out $(CI_OUT)/slice_function
test-function-top:
	$(SIGNOFF) run signoff/ssu_top.toml --only design,bench,coverage,mutants -j $(SIGNOFF_J) --out $(CI_OUT)/top_function

# The early check reads the slice placed (the flow to 3_place: synthesis, floorplan, placement
# with its global placement, scan stitching and repair; taps judged) and the top's synthesised
# netlist (CI builds no slice views, which the top's floorplan needs).
test-early: test-early-slice test-early-top
test-early-slice: $(B)/ssu_slice/3_place.odb
	$(SIGNOFF) run signoff/ssu_slice.toml --early $(B)/ssu_slice/3_place.odb -j $(SIGNOFF_J) --out $(CI_OUT)/slice_early_placed
test-early-top: $(B)/ssu_top/1_synth.v
	$(SIGNOFF) run signoff/ssu_top.toml --early $(B)/ssu_top/1_synth.v -j $(SIGNOFF_J) --out $(CI_OUT)/top_early
