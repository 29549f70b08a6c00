# Astilbe-SSU: the project's test command (README, "Build and test").
#   make test     model self-test, vectors and SRAM view checks, the own checks' CI part
#                 (mk/checks.mk, checks-ci), then sign-off's lock,
#                 function checks (design, bench, coverage, mutants) and early constraint
#                 checks at both levels. Each sign-off run has its own output folder.

SIGNOFF_J ?= 4
CI_OUT    ?= $(B)/ci

.PHONY: test test-function test-early test-lock

test: model-test check-vectors check-views checks-ci test-lock test-function test-early
	@echo "test: all steps passed"

test-lock:
	$(SIGNOFF) lock

test-function:
	$(SIGNOFF) run signoff/ssu_slice.toml --only design,bench,coverage,mutants -j $(SIGNOFF_J) --out $(CI_OUT)/slice_function
	$(SIGNOFF) run signoff/ssu_top.toml --only design,bench,coverage,mutants -j $(SIGNOFF_J) --out $(CI_OUT)/top_function

# The early check reads the synthesised netlists (CI does not place).
test-early: $(B)/ssu_slice/1_synth.v $(B)/ssu_top/1_synth.v
	$(SIGNOFF) run signoff/ssu_slice.toml --early $(B)/ssu_slice/1_synth.v --out $(CI_OUT)/slice_early
	$(SIGNOFF) run signoff/ssu_top.toml --early $(B)/ssu_top/1_synth.v --out $(CI_OUT)/top_early
