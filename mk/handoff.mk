# Astilbe-SSU: the hand-off of both levels (requirements, Hand-off: slice and top GDS with
# abstracts), from each level's final database (7_eco). Included from the root Makefile; paths from
# the repository root.
#
#   make handoff         HANDOFF_DIR/ssu_slice/ and ssu_top/: GDS, abstract LEF, Liberty at SS, TT
#                        and FF, final netlist, SPEF, SDC of each mode (func, shift); README.md and
#                        MD5SUMS; then the hand-off check
#   make handoff-check   the check alone, on HANDOFF_CHECK_DIR (default HANDOFF_DIR)
#   make check-handoff   the check on the hand-off, and on three spoiled copies, which it must fail
#
# The slice's LEF and Liberty are the views the top was built on (make slice-views); they must be
# of the slice's final stage, so the rule stops unless SLICE_VIEW_STAGE is 7_eco. The top's views
# are new (flow/stages/handoff.tcl): one OpenROAD session a corner, with the slice's view at that
# corner and the top's own SPEF. Each level's files depend on a content stamp
# (HANDOFF_DIR/stamps/BLOCK, flow/tools/stamp.py), as the stages do.
# Variables: HANDOFF_DIR (default build/handoff), HANDOFF_THREADS (OpenROAD's thread count, 2: the
# sessions read and write, they don't optimise).

HANDOFF_DIR       ?= $(B)/handoff
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_THREADS   ?= 2
HANDOFF_LEVELS    := ssu_slice ssu_top
HANDOFF_CORNERS   := SS TT FF
HANDOFF_MODES     := func shift
HO := $(HANDOFF_DIR)

.PHONY: handoff handoff-check check-handoff

# The files of level $(1) in hand-off folder $(2).
handoff_files = $(addprefix $(2)/$(1)/$(1),.gds .lef $(HANDOFF_CORNERS:%=_%.lib) .v .spef $(HANDOFF_MODES:%=_%.sdc))
HANDOFF_FILES := $(foreach l,$(HANDOFF_LEVELS),$(call handoff_files,$(l),$(HO)))

# One session of flow/stages/handoff.tcl: $(1) block, $(2) what (view, sdc), $(3) its setting,
# $(4) the log's name.
handoff_session = BLOCK=$(1) HANDOFF_WRITE=$(2) $(3) HANDOFF_OUT=$(HO)/$(1) THREADS=$(HANDOFF_THREADS) \
  $(OPENROAD) -no_init -no_splash -exit flow/stages/handoff.tcl > $(HO)/logs/$(1)_$(4).log 2>&1 \
  || { tail -30 $(HO)/logs/$(1)_$(4).log; exit 1; }

# Layout, netlist and parasitics of level $(1): copies of its final stage's.
handoff_copy = cp $(B)/$(1)/7_eco.gds $(HO)/$(1)/$(1).gds; cp $(B)/$(1)/7_eco.v $(HO)/$(1)/$(1).v; \
  cp $(B)/$(1)/7_eco.spef $(HO)/$(1)/$(1).spef

handoff_stage_guard = test "$(SLICE_VIEW_STAGE)" = 7_eco || { echo "handoff: the slice's views are of \
  $(SLICE_VIEW_STAGE), not of its final stage 7_eco: set SLICE_VIEW_STAGE = 7_eco and rebuild them"; exit 1; }

# ---- Stamps: the level's final files, the slice's views (the slice's own, and the top's macro
# views), the script and the constraints ----
$(HO)/stamps/%: FORCE $(B)/%/7_eco.odb $(B)/%/7_eco.gds $(SLICE_VIEWS)
	@$(STAMP) $@ --var "$(TOOL_VERSIONS)" THREADS=$(HANDOFF_THREADS) SLICE_VIEW_STAGE=$(SLICE_VIEW_STAGE) --files \
	  $(addprefix $(B)/$*/7_eco.,odb gds v spef) $(SLICE_VIEWS) $(FLOW_LIB) flow/stages/handoff.tcl \
	  flow/$*/setup.tcl constraints/$*.sdc $(SRAM_VIEWS) $(kit_src)

# ---- The slice: its views copied from make slice-views, SDC of each mode written ----
$(call handoff_files,ssu_slice,$(HO)) &: $(HO)/stamps/ssu_slice | $(KIT_LIBS)
	@$(handoff_stage_guard)
	@mkdir -p $(HO)/ssu_slice $(HO)/logs; rm -f $(call handoff_files,ssu_slice,$(HO))
	@echo "== ssu_slice: handoff"
	@$(call handoff_copy,ssu_slice)
	@cp $(B)/ssu_slice/abstract/ssu_slice.lef $(foreach c,$(HANDOFF_CORNERS),$(B)/ssu_slice/abstract/ssu_slice_$(c).lib) $(HO)/ssu_slice/
	@for m in $(HANDOFF_MODES); do echo "== ssu_slice: handoff SDC $$m"; \
	  $(call handoff_session,ssu_slice,sdc,SIGNOFF_MODE=$$m,sdc_$$m); done

# ---- The top: abstract LEF and Liberty (one session a corner), SDC of each mode written ----
$(call handoff_files,ssu_top,$(HO)) &: $(HO)/stamps/ssu_top | $(KIT_LIBS)
	@$(handoff_stage_guard)
	@mkdir -p $(HO)/ssu_top $(HO)/logs; rm -f $(call handoff_files,ssu_top,$(HO))
	@echo "== ssu_top: handoff"
	@$(call handoff_copy,ssu_top)
	@for c in $(HANDOFF_CORNERS); do echo "== ssu_top: handoff view $$c"; \
	  $(call handoff_session,ssu_top,view,VIEW_CORNER=$$c,view_$$c); done
	@for m in $(HANDOFF_MODES); do echo "== ssu_top: handoff SDC $$m"; \
	  $(call handoff_session,ssu_top,sdc,SIGNOFF_MODE=$$m,sdc_$$m); done

# ---- README and checksums of the hand-off ----
HANDOFF_README = \
  '\# Astilbe-SSU: hand-off' '' \
  'Written by make handoff (mk/handoff.mk) from the final databases (7_eco); the source run is named in 4.' '' \
  '1. Files. One folder a level, ssu_slice/ and ssu_top/; BLOCK is the level:' '' \
  '| file | content | written by |' '|---|---|---|' \
  '| BLOCK.gds | layout; the top holds the slice layout, merged | copy of build/BLOCK/7_eco.gds (flow/tools/def2gds.py) |' \
  '| BLOCK.lef | abstract: pins, supply pins, obstructions of the layers used | slice: make slice-views on 7_eco; top: flow/stages/handoff.tcl |' \
  '| BLOCK_SS.lib, BLOCK_TT.lib, BLOCK_FF.lib | Liberty timing model at one corner, func mode, SDC without set_driving_cell, one OpenROAD session a corner | slice: make slice-views (extracted on 7_eco); top: flow/stages/handoff.tcl, with the slice view of the same corner and the top SPEF |' \
  '| BLOCK.v | final netlist, without taps and fill | copy of build/BLOCK/7_eco.v |' \
  '| BLOCK.spef | parasitics of the final database, the platform extraction rules | copy of build/BLOCK/7_eco.spef |' \
  '| BLOCK_func.sdc, BLOCK_shift.sdc | the committed SDC of each mode with its case analysis (func: scan_en 0, at the top scan_mode 0 too; shift: 1), read by OpenROAD on the final database with its SPEF at SS, TT and FF and written back | flow/stages/handoff.tcl |' '' \
  '2. Extraction corners. The kit has one set of extraction rules (the platform rcx_patterns.rules), so each level has one SPEF, which serves the SS, TT and FF corners alike; there is no SPEF per corner.' '' \
  '3. Modes and corners. The Liberty views model func mode only (scan_en held at 0; constraints README, 5). Each view carries the nominal voltage and temperature of the kit Liberty at its corner (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C); make handoff checks that, and that each SDC holds its mode clock and case analysis.' ''

$(HO)/README.md: $(HANDOFF_FILES)
	@printf '%s\n' $(HANDOFF_README) > $@.tmp
	@c=$$(git rev-parse --short HEAD); n=$$(git --no-optional-locks status --porcelain -uno | wc -l); \
	 [ $$n = 0 ] || c="$$c with $$n changed tracked files"; \
	 printf '%s\n' "4. Source run: commit $$c; SLICE_VIEW_STAGE $(SLICE_VIEW_STAGE); $(strip $(TOOL_VERSIONS)); written \
	$$(date -u '+%Y-%m-%d %H:%M UTC'). Each file's md5 is in MD5SUMS." >> $@.tmp
	@cd $(HO) && md5sum $(patsubst $(HO)/%,%,$(HANDOFF_FILES)) > MD5SUMS.tmp && mv MD5SUMS.tmp MD5SUMS
	@mv $@.tmp $@

# ---- The hand-off check on folder $(1): every listed file there and not empty; each Liberty
# names the library BLOCK_CORNER and the one cell BLOCK, with the nominal voltage and temperature
# of the kit's Liberty at that corner; each SDC holds its mode's clock and the case value of its
# mode on scan_en (and scan_mode at the top). Status 1 on a miss; a file or figure that can't be
# read is a miss. ----
handoff_case_ports_ssu_slice := scan_en
handoff_case_ports_ssu_top   := scan_mode scan_en
handoff_check = d=$(1); st=0; miss() { echo "handoff-check: FAIL: $$*"; st=1; }; \
  for f in $(foreach l,$(HANDOFF_LEVELS),$(call handoff_files,$(l),$$d)) $$d/README.md $$d/MD5SUMS; do \
    [ -s $$f ] || miss "$$f is missing or empty"; done; \
  nom() { awk -v k=$$1 '$$1 == k { gsub(/;/, "", $$3); print $$3 + 0; exit }' $$2 2>/dev/null || true; }; \
  $(foreach l,$(HANDOFF_LEVELS),$(foreach c,$(HANDOFF_CORNERS),\
    lib=$$d/$(l)/$(l)_$(c).lib; kit=$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(c)_nldm_220123.lib; \
    grep -q '^library ($(l)_$(c)) {' $$lib 2>/dev/null || miss "$$lib does not name library $(l)_$(c)"; \
    [ "$$(grep -c '^ *cell ' $$lib 2>/dev/null)" = 1 ] && grep -q '^ *cell ("$(l)") {' $$lib \
      || miss "$$lib does not hold the one cell $(l)"; \
    for k in nom_voltage nom_temperature; do v=$$(nom $$k $$lib); w=$$(nom $$k $$kit); \
      [ -n "$$w" ] || miss "$$kit: no $$k"; \
      [ -n "$$v" -a "$$v" = "$$w" ] || miss "$$lib: $$k '$$v', the kit's $(c) Liberty has '$$w'"; done;)) \
  $(foreach l,$(HANDOFF_LEVELS),$(foreach m,$(HANDOFF_MODES),\
    sdc=$$d/$(l)/$(l)_$(m).sdc; \
    grep -qF 'create_clock -name $(if $(filter func,$(m)),clk,scan_clk) ' $$sdc 2>/dev/null \
      || miss "$$sdc does not create clock $(if $(filter func,$(m)),clk,scan_clk)"; \
    $(foreach p,$(handoff_case_ports_$(l)),\
      grep -qF 'set_case_analysis $(if $(filter func,$(m)),0,1) [get_ports {$(p)}]' $$sdc 2>/dev/null \
        || miss "$$sdc does not hold $(p) at $(if $(filter func,$(m)),0,1)";))) \
  if [ $$st = 0 ]; then echo "handoff-check: PASS: $$d: $(words $(HANDOFF_FILES)) files, Liberty names and corners, SDC modes"; fi; \
  exit $$st

handoff: $(HO)/README.md
	@$(call handoff_check,$(HO))

handoff-check:
	@$(call handoff_check,$(HANDOFF_CHECK_DIR))

# The check passes on the hand-off and must fail on copies (links to its files, one file replaced):
# the top's FF view replaced by its SS view under the FF library name (a view of the wrong
# corner), the slice's SPEF empty, the top's shift SDC replaced by its func SDC.
check-handoff: $(HO)/README.md
	@$(call handoff_check,$(HO))
	@t=$$(mktemp -d); trap 'rm -rf $$t' EXIT; h=$(abspath $(HO)); \
	 spoil() { rm -rf $$t/x; mkdir -p $$t/x; cp -rs $$h/. $$t/x/; rm -f $$t/x/$$1; }; \
	 expect_fail() { if ( $(call handoff_check,$$t/x) ) > $$t/log 2>&1; then \
	     echo "check-handoff: FAIL: the check passed $$1"; exit 1; \
	   else echo "check-handoff: PASS: the check failed $$1, as it must: $$(grep -m1 FAIL $$t/log)"; fi; }; \
	 spoil ssu_top/ssu_top_FF.lib; sed 's/^library (ssu_top_SS) {/library (ssu_top_FF) {/' $$h/ssu_top/ssu_top_SS.lib > $$t/x/ssu_top/ssu_top_FF.lib; \
	 expect_fail "the SS view named FF"; \
	 spoil ssu_slice/ssu_slice.spef; : > $$t/x/ssu_slice/ssu_slice.spef; expect_fail "an empty SPEF"; \
	 spoil ssu_top/ssu_top_shift.sdc; cp $$h/ssu_top/ssu_top_func.sdc $$t/x/ssu_top/ssu_top_shift.sdc; \
	 expect_fail "the func SDC as the shift SDC"
