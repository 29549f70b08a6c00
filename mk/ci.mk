# Astilbe-SSU: what continuous integration adds to the flow (make test, mk/test.mk): the placed
# slice held to its floorplan and scan targets and the flow's stops (checks/placed/), and the
# four-state simulation of both levels' RTL (tb/fourstate/). Included from the root Makefile;
# paths from the repository root.
#
#   make check-placed           checks/placed/run.sh on the slice's 2_floorplan and 3_place
#   make check-placed-selftest  the same checks on nine spoiled copies, each of which must fail
#   make fourstate              four-state simulation (Icarus) of ssu_slice and ssu_top
#   make fourstate-selftest     the same on a reset held 1 edge (top) and on a flop left out of
#                               reset (slice), which must fail
# Outputs under $(CI_OUT) (default build/ci). The slice is built to 3_place by the flow's own
# rules, at make's THREADS.

CI_OUT ?= $(B)/ci

.PHONY: check-placed check-placed-selftest fourstate fourstate-selftest

CI_PLACED_INPUTS := $(B)/ssu_slice/2_floorplan.odb $(B)/ssu_slice/3_place.odb $(SRAM_VIEWS)
CI_PLACED_ENV = B=$(B) FLOORPLAN_DB=$(B)/ssu_slice/2_floorplan.odb PLACED_DB=$(B)/ssu_slice/3_place.odb \
  OPENROAD=$(OPENROAD)

check-placed: $(CI_PLACED_INPUTS) | $(KIT_LIBS)
	$(CI_PLACED_ENV) OUT=$(CI_OUT)/placed bash checks/placed/run.sh

check-placed-selftest: $(CI_PLACED_INPUTS) | $(KIT_LIBS)
	$(CI_PLACED_ENV) OUT=$(CI_OUT)/placed_selftest bash checks/placed/selftest.sh

# The kit's SRAM Liberty (black box at elaboration) and the kit's Liberty for the cells.
CI_FOURSTATE_ENV = SRAM_LIB=$(SRAM_KIT_LIB) PYTHON=$(PY)

fourstate: | $(KIT_LIBS)
	$(CI_FOURSTATE_ENV) bash tb/fourstate/run.sh slice $(CI_OUT)/fourstate/slice
	$(CI_FOURSTATE_ENV) bash tb/fourstate/run.sh top $(CI_OUT)/fourstate/top

# Each spoiled run must end with status 1 (FOURSTATE FAIL) and name the signal it must find
# unknown; status 0 (a pass) or 2 (could not run) fails the target.
fourstate-selftest: | $(KIT_LIBS)
	@mkdir -p $(CI_OUT)/fourstate; \
	for c in "top short_reset dp_en_q" "slice lane_err_noreset sub_err"; do set -- $$c; \
	  out=$(CI_OUT)/fourstate/$$1_$$2; r=0; \
	  $(CI_FOURSTATE_ENV) bash tb/fourstate/run.sh $$1 $$out $$2 > $$out.log 2>&1 || r=$$?; \
	  if [ $$r -eq 1 ] && grep -q "^%Error: cycle [0-9]*: .*$$3" $$out/sim.log; then \
	    echo "fourstate-selftest: $$1 $$2: FOURSTATE FAIL as it must: $$(grep -m1 "^%Error" $$out/sim.log)"; \
	  else tail -20 $$out.log; echo "fourstate-selftest: FAIL: $$1 $$2 ended with status $$r, no unknown $$3 found"; exit 1; fi; \
	done; echo "fourstate-selftest: PASS: both spoiled resets found"
