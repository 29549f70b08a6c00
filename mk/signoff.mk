# Astilbe-SSU: the whole sign-off, from a clean checkout. Included from the root Makefile; paths
# from the repository root.
#
#   make signoff   in this order, each step a make of its own:
#                    slice-final, slice-views, top-final   every level to GDS, ECO stages included
#                    signoff-run-slice   signoff run signoff/ssu_slice.toml -j 6 --record
#                    signoff-run-top     signoff run signoff/ssu_top.toml -j 8 --record
#                    checks              the project's own checks (mk/checks.mk)
#                    fourstate           the four-state simulation (its own target, by name)
#                    handoff             the hand-off and its check (mk/handoff.mk)
#                  Every step runs whatever the status of those before it. The run ends with a table
#                  of each step's status and time (also in SIGNOFF_LOG/summary.txt, each step's log
#                  beside it) and fails if any step failed (make then ends with status 2).
#
# The top's sign-off reads the slice's run in build/signoff/ssu_slice (signoff help levels): the
# slice runs first. The sign-off configurations name build/ ([files]), so B must be build.
# --record writes a run's figures to runs/signoff.csv (signoff help project, record); after a
# failed build step the sign-off runs judge older databases, so they still run, but unrecorded.
# make -n signoff prints each step's own dry run and writes no log.
# Variables: SIGNOFF_LOG (default build/signoff/make_signoff).

SIGNOFF_LOG ?= $(SIGNOFF_DIR)/make_signoff
SIGNOFF_BUILD_STEPS := slice-final slice-views top-final
SIGNOFF_STEPS := $(SIGNOFF_BUILD_STEPS) signoff-run-slice signoff-run-top checks fourstate handoff
SIGNOFF_RECORD ?= --record
signoff_dry := $(findstring n,$(firstword -$(MAKEFLAGS)))

.PHONY: signoff signoff-run-slice signoff-run-top

signoff-run-slice:
	$(SIGNOFF) run signoff/ssu_slice.toml -j 6 $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/ssu_slice

signoff-run-top:
	$(SIGNOFF) run signoff/ssu_top.toml -j 8 $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/ssu_top

signoff:
	@[ "$(abspath $(B))" = "$(abspath build)" ] || \
	  { echo "make signoff: the sign-off configurations read build/, so B must be build, not $(B)"; exit 2; }
	+@set +e; log=$(SIGNOFF_LOG); dry=$(signoff_dry); rec="$(SIGNOFF_RECORD)"; table=; failed=0; \
	 [ -n "$$dry" ] || { mkdir -p $$log; rm -f $$log/*.log $$log/summary.txt; }; \
	 for s in $(SIGNOFF_STEPS); do \
	   echo "== signoff: $$s"; t0=$$(date +%s); out=$$log/$$s.log; [ -z "$$dry" ] || out=/dev/null; \
	   case $$s in signoff-run-*) $(MAKE) --no-print-directory $$s SIGNOFF_RECORD="$$rec" 2>&1 | tee $$out;; \
	     *) $(MAKE) --no-print-directory $$s 2>&1 | tee $$out;; esac; r=$${PIPESTATUS[0]}; \
	   t=$$(( $$(date +%s) - t0 )); note=; \
	   case $$s in signoff-run-*) note=$$(grep -o 'SIGNOFF [A-Z]*' $$out 2>/dev/null | tail -1); \
	     note="$${note:-no verdict}, $$([ -n "$$rec" ] && echo recorded || echo 'not recorded: a build step failed')";; esac; \
	   [ -z "$$dry" ] || note="dry run"; \
	   if [ $$r = 0 ]; then st=pass; else st="FAIL ($$r)"; failed=1; \
	     case " $(SIGNOFF_BUILD_STEPS) " in *" $$s "*) rec=;; esac; fi; \
	   table="$$table$$(printf '%-18s %-9s %3d:%02d:%02d  %s' $$s "$$st" $$((t / 3600)) $$((t % 3600 / 60)) $$((t % 60)) "$$note")"$$'\n'; \
	 done; \
	 summary="$$(printf '%-18s %-9s %9s  %s' step status time note)"$$'\n'"$$table"; \
	 echo "== signoff: summary"; printf '%s' "$$summary"; \
	 [ -n "$$dry" ] || printf '%s' "$$summary" > $$log/summary.txt; \
	 if [ $$failed = 0 ]; then echo "make signoff: every step passed"; else echo "make signoff: a step failed"; exit 1; fi
